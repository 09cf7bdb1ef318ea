Release 2.0 power recovery
==========================

Release 2.0 is a new layout of release 1.1's function that must bring the
sign-off command's workload power (``power_mw``, typical corner, the
bench's ``workload`` run) from 38.83 mW to at most 34.9 mW, 10% less,
with every target met and release 1.1's pins and outline kept.

Baseline: release 1.1
---------------------

Source: the sign-off run of ``signoff/mugwort_gl_eco.toml`` in the closing
run of commit ``03c205c`` (run ``signoff-6`` of ``runs/README.rst``): its
``report.json`` figures and its ``power/instances.tsv``, summed by
``scripts/power_breakdown.py`` with the final DEF of the same run. Cell
classes are those of the script's header. The flattened logic carries no
unit name, so a logic, hold, repair or clock-buffer cell counts to the unit
of the nearest register by place. Registers, clock gates and SRAMs count
by name.

Sign-off figures (mW)::

    power_mw                    38.827
    internal_power_mw           25.780
    switching_power_mw          13.035
    leakage_power_mw             0.013
    clock_power_mw               8.015
    sequential_power_mw         16.639
    combinational_power_mw      13.250
    macro_power_mw               0.923

By cell class (mW)::

    class        cells  internal switching   leakage     total  share
    flops         4824    15.611     1.024    0.0034    16.639  42.9%
    clock         1835     4.173     3.841    0.0007     8.015  20.6%
    logic        39410     4.204     6.828    0.0049    11.037  28.4%
    hold          4090     0.538     0.320    0.0007     0.859   2.2%
    repair        6081     0.320     0.919    0.0008     1.239   3.2%
    ports          412     0.017     0.097    0.0001     0.115   0.3%
    srams            5     0.916     0.005    0.0020     0.923   2.4%
    physical    107108    -0.000     0.000    0.0001     0.000   0.0%
    all         163765                                  38.827

By unit (mW)::

    unit            cells   flops   clock   logic    hold  repair   ports   srams    total
    u_recheck       13118   4.879   1.772   2.994   0.283   0.191   0.000   0.000   10.119
    u_knee          10445   3.198   1.231   2.207   0.128   0.156   0.001   0.000    6.921
    u_decimate       7423   2.843   1.056   2.032   0.120   0.431   0.000   0.000    6.482
    u_line_store     7489   1.744   1.189   0.819   0.075   0.234   0.089   0.923    5.072
    u_hinterp        2250   1.317   0.618   0.624   0.104   0.061   0.002   0.000    2.725
    u_vinterp        2826   0.615   0.359   0.623   0.053   0.024   0.000   0.000    1.675
    u_rgb_to_ycc     3218   0.499   0.362   0.568   0.015   0.026   0.000   0.000    1.469
    u_procamp        2025   0.327   0.354   0.520   0.003   0.058   0.000   0.000    1.261
    u_ycc_to_rgb     2537   0.337   0.210   0.477   0.005   0.024   0.000   0.000    1.053
    u_flow           1638   0.635   0.367   0.038   0.008   0.004   0.002   0.000    1.053
    u_regs           3467   0.069   0.384   0.122   0.001   0.031   0.000   0.000    0.607
    u_output          213   0.165   0.109   0.013   0.065   0.000   0.021   0.000    0.375
    u_reset_sync        8   0.011   0.004   0.000   0.000   0.000   0.000   0.000    0.015

Where the 38.83 mW goes
~~~~~~~~~~~~~~~~~~~~~~~

* Registers, 16.6 mW (43%). Almost all of it is the clock pin's own
  energy: the scan flop's clock-pin tables give about 0.03 pJ a cycle
  whatever the data, nearly flat in input slew up to 0.17 ns. The workload
  is four 1920 x 12 fields sent back to back (0.998 pixels a cycle), and
  the activity of that run shows the pipeline's clock gates open in 97.3%
  of cycles. The gates that exist already stop the clock wherever a valid
  or field condition can: the line-store slots run at 24%, the register
  bank at 0.1%. A valid condition therefore saves nothing more on this
  workload. The 306 registers with a multiplexer enable (``$_DFFE_``) take
  1.4 mW. Their enable is ``advance`` (97% on) for all but about 60 bits.
* Clock network, 8.0 mW (21%): 1,835 buffers and gates. Release 1.0's tree
  had 1,395 buffers on ``clk_pix`` for 4,065 sinks, 1,058 of them leaves
  with mostly 3 to 5 sinks (limit 8), 10 to 11 levels, and 300 on
  ``clk_fab`` for 695 sinks. The 60 um cluster diameter, not the fanout
  limit of 8, sized the leaves. The release 1.1 ECO added leaf buffers on
  top. About 1.3 mW of the network's switching is the registers' clock pin
  capacitance, which no tree avoids.
* Logic, 11.0 mW (28%): the arithmetic of the knee, the re-check and the
  decimator (three reciprocals and three ratio multipliers each in the
  knee and the re-check).
* Hold cells, 0.86 mW (2.2%), 4,010 cells in release 1.1's netlist. At
  least 2,098 of them lie on scan links alone (their chains end only at
  scan data inputs), 267 on functional data inputs alone, the rest on
  SRAM pins, gates or mixed loads. The flow's hold margin of 0.2 ns pads
  nearly every scan link: a link between neighbours on one clock leaf has
  under 0.2 ns of hold slack at the fast corner.
* Repair buffers 1.24 mW, SRAMs 0.92 mW, port buffers 0.12 mW.

Release 1.1's function laid out afresh with release 1.0's flow unchanged
(the merged sources at commit ``0d4b2b5``, 4 threads, run ``b20-base``
below) gave 39.83 mW, clock 8.98, sequential 16.68,
combinational 13.24 mW, setup +0.653 ns: a fresh tree of 1,527 buffers on
``clk_pix`` (1,159 leaves) costs 1 mW more than release 1.1's. The savings
below are reckoned from that layout, and must reach 4.9 mW there.

Causes and fixes
----------------

Every trial below is a whole layout (about 4 minutes at 4 threads) judged
by the sign-off command's ``power``, ``slack`` and, where named,
``clocks`` and ``electrical`` checks (``signoff run ... -D flow=NAME``),
so that each fix is measured the same way as the goal. The trials ran at 4
threads from the merged sources, so figures differ from run to run by a
few tenths of a milliwatt from placement alone (compare ``c1`` with
``pd7``).

.. list-table::
   :header-rows: 1
   :widths: 10 40 9 8 9 9 8 8

   * - run
     - change (cumulative where marked +)
     - power
     - clock
     - regs
     - logic
     - setup
     - hold
   * - b20-base
     - release 1.0's flow on the merged sources
     - 39.83
     - 8.98
     - 16.68
     - 13.24
     - +0.653
     - +0.134
   * - d120
     - clock clusters up to 120 um (60 before)
     - 38.81
     - 8.04
     - 16.67
     - 13.18
     - +0.596
     - +0.075
   * - d120h
     - + hold margin 0.05 ns at every endpoint
     - 38.16
     - 7.79
     - 16.82
     - 12.63
     - +0.676
     - +0.106
   * - h
     - d120 + scan links 0.07 ns, other endpoints 0.2 ns
     - 38.49
     - 7.78
     - 16.80
     - 12.99
     - +0.689
     - +0.107
   * - s16
     - + clock slew aim 0.16 ns
     - 37.48
     - 6.83
     - 16.71
     - 13.02
     - +0.771
     - +0.092
   * - s19
     - h + clock slew aim 0.19 ns
     - 37.88
     - 7.16
     - 16.74
     - 13.05
     - +0.716
     - +0.105
   * - d200
     - h + clock clusters up to 200 um
     - 38.19
     - 7.62
     - 16.80
     - 12.85
     - +0.589
     - +0.110
   * - pd7
     - h + placement density 0.7
     - 37.02
     - 6.48
     - 16.83
     - 12.79
     - +0.509
     - +0.096
   * - c1
     - pd7 + clock slew aim 0.16 ns
     - 37.39
     - 6.93
     - 16.77
     - 12.77
     - +0.495
     - +0.116
   * - c2
     - h + density 0.8, clusters 150 um, slew 0.16 ns
     - 37.79
     - 7.37
     - 16.77
     - 12.73
     - +0.659
     - +0.098
   * - r1
     - c1 + RTL stores and sideband gates (first version)
     - 35.34
     - 6.58
     - 15.12
     - 12.72
     - +0.629
     - +0.035
   * - r2
     - c1 + RTL as reviewed (parity bits ungated)
     - 34.60
     - 6.54
     - 14.66
     - 12.48
     - +0.739
     - -0.032
   * - r3
     - r2 + clock tree built of inverters only
     - 33.64
     - 
     - 
     - 
     - +0.621
     - +0.125
   * - r4
     - r2 + spare slack given to power
     - 34.05
     - 6.16
     - 14.68
     - 12.29
     - +0.457
     - +0.048

Power, the network's (``clock``), registers' (``regs``) and logic's share
in mW, and setup and hold slack in ns, the worst over modes and corners.

We looked at the causes in the baseline's order.

Registers (16.6 mW)
  The workload keeps the pipeline's gates open, so gating on valid data
  cannot help. What remains is the number of register loads per cycle.
  Two kinds of register load every cycle without need: copies that only
  carry a value from stage to stage, and sideband bits that change only at
  line edges. The RTL change (*Mugwort-GL specification*, *Clock gating
  and scan*) puts the copies into rotating stores and gates the sideband,
  about 440 fewer loads a cycle. We expected 1.5 mW and measured 2.15 mW of
  register power and 0.3 mW of logic between ``c1`` and ``r2``. Its first
  version left the decimator's and re-check's sideband gates open on
  every advance, because the parity bits flip on every advance (review
  finding R21). The step from ``r1`` to ``r2`` is that fix.

Clock network (8.0 mW, 9.0 mW in a fresh layout)
  The 60 um cluster diameter held 3 to 5 registers a leaf. At 120 um most
  leaves drive 8 and the tree has a third fewer buffers (1.0 mW, ``d120``).
  200 um gave no more. The tree builder aimed at 92.5 ps of slew at the
  registers, while the registers' clock-pin energy is flat in slew up to
  0.17 ns and sign-off allows 150 ps at the typical corner. An aim of
  0.16 ns at the slow corner (about 100 ps typical) took 0.95 mW off
  (``s16``), and 0.19 ns did worse. Clock slew at the typical corner rises from
  release 1.0's 59 ps to 97 ps, and port skew from 0.131 to 0.182 ns
  (limit 0.5), both for this power.

Placement density
  The core is sized for 54% utilization and the placer spread the cells
  over all of it at a density of 0.55. At 0.7 the logic packs closer:
  clock wire 117 mm in place of 131 mm, 1.5 mW less (``pd7``). At 0.8 with
  150 um clusters (``c2``) it was worse again.

Hold padding (0.86 mW in 4,010 cells)
  The 0.2 ns margin was set in release 1.0 by one BIST input into an SRAM.
  We measured every endpoint's fast-corner hold slack on the routed
  ``b20-base`` layout from the placement estimate that the tree stage's
  repair uses and from the kit's extraction (``make hold-correlation``):

  ======================  =====  =====  =====  =====  =====
  class                   count  p50    p90    p99    max
  ======================  =====  =====  =====  =====  =====
  scan data inputs        4755   0.008  0.029  0.070  0.263
  functional data inputs  2834   0.011  0.104  0.192  0.313
  SRAM pins               649    0.116  0.213  0.325  0.368
  output ports            120    0.031  0.104  0.170  0.178
  ======================  =====  =====  =====  =====  =====

  Estimate minus extraction in ns, endpoints under 0.4 ns extracted. Scan
  links, most of the padding, need 0.07 ns. The others keep 0.2 ns, and the
  ECO on the extracted layout mends the rest. The hold cells fell from
  3,833 to 1,974 and the power by 0.3 mW (``d120`` to ``h``). A margin of
  0.05 ns everywhere (``d120h``) saved 0.33 mW more but leaves functional
  and SRAM endpoints to the ECO beyond what the measurement covers.

Spare slack
  Setup had 0.74 ns to spare. The router's setting that gives slack beyond
  the target to power in placement and setup repair took 0.55 mW more off
  (``r4``), setup +0.457 ns.

Not taken
  OpenROAD's ``repair_timing -recover_power`` stopped on a session with
  two corners loaded. A tree of inverters alone (``r3``) drew 1 mW less but
  broke the clock slew limit (320 ps at registers, slow corner). Synthesis
  with a power weight (``-power 1`` of the synthesis script's command) gave
  0.8% more cells, and its gating of words is not available with the
  register names kept, so it was not laid out. SRAM reads (0.92 mW) follow
  the line schedule that the bench checks, one read every four cycles, and
  were left. The sign-off power counts no glitches, and none of the fixes
  claims a saving from glitches.

Second ECO round
  ``r2`` missed hold by 0.032 ns at a BIST input into S2. The ECO had
  sized up a buffer on that path for capacitance and routed its net again,
  then timed the new net on an estimate. Hold is now repaired once more
  after the limits, and a second ECO round extracts the first round's
  layout and repairs what remains.

Result
------

Release 2.0 against release 1.1, both from their closing runs (``make
signoff SIGNOFF_FLAGS=--record`` from a clean checkout, commit ``03c205c``
for release 1.1 and commit ``eae5ac8`` for release 2.0), summed by
``scripts/power_breakdown.py``. The trial layout ``r4`` and its run at 8
threads with the second ECO round (``f8``) gave the same power, and
``f8``'s DEF equals the closing run's. Idle ratio and gated share are
from ``make checks`` in the same runs.

Sign-off figures, mW:

=====================  ===========  ===========  ========
figure                 release 1.1  release 2.0  change
=====================  ===========  ===========  ========
power                  38.827       34.053       -12.3%
internal               25.780       21.861       -15.2%
switching              13.035       12.180       -6.6%
leakage                0.013        0.012
clock network          8.015        6.161        -23.1%
sequential             16.639       14.680       -11.8%
combinational          13.250       12.289       -7.3%
SRAMs                  0.923        0.923
=====================  ===========  ===========  ========

By cell class, cells and mW:

========  ===========  ===========  =========  =========
class     cells, 1.1   cells, 2.0   mW, 1.1    mW, 2.0
========  ===========  ===========  =========  =========
flops     4,824        4,839        16.639     14.680
clock     1,835        1,372        8.015      6.161
logic     39,410       40,329       11.037     10.814
hold      4,090        1,734        0.859      0.332
repair    6,081        5,148        1.239      1.023
ports     412          448          0.115      0.119
SRAMs     5            5            0.923      0.923
========  ===========  ===========  =========  =========

By unit, mW:

=============  =======  =======
unit           1.1      2.0
=============  =======  =======
u_recheck      10.119   8.401
u_knee         6.921    6.194
u_decimate     6.482    5.505
u_line_store   5.072    4.597
u_hinterp      2.725    2.321
u_vinterp      1.675    1.866
u_rgb_to_ycc   1.469    1.383
u_procamp      1.261    1.059
u_ycc_to_rgb   1.053    0.951
u_flow         1.053    0.824
u_regs         0.607    0.510
u_output       0.375    0.428
=============  =======  =======

The logic of a unit counts by the nearest register, so units whose cells
sit closer together in the denser placement (the vertical interpolator,
the output stage) take some logic of their neighbours.

Timing, clocks and gating:

===================================  ===========  ===========
figure                               release 1.1  release 2.0
===================================  ===========  ===========
setup, slow corner (ns)              +0.552       +0.457
hold, fast corner (ns)               +0.138       +0.109
hold, slow corner (ns)               +0.286       +0.340
clock slew at registers, typ (ps)    127          97
clock skew at registers (ns)         0.319        0.293
port skew (ns)                       0.187        0.182
idle power / work power              3.23%        3.29%
flops behind clock gates             98.36%       98.37%
placed cells                         57,795       55,007
utilization, final                   56.39%       55.21%
static IR drop, worst rail           0.069%       0.051%
===================================  ===========  ===========

Release 1.0 had 59 ps of clock slew at the typical corner and 0.131 ns of
port skew. Release 2.0's tree aims at a slower edge for power (see Clock
network), which gives 97 ps. Port skew is lower than release 1.1's ECO
tree, which had hung leaf buffers at the ends of the trunks, and higher
than release 1.0's. Both are well inside their limits (150 ps and
0.5 ns). At the slow corner the clock report reads 151.8 ps of slew at the
registers, against 209.1 ps for release 1.1 with the PDK's Liberty
(``runs/handoff-views.rst``).
