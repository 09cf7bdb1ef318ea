Release 4.2 timing ECO at the PDK's cell Liberty 0.1.4
=======================================================

Release 4.2 is release 4.1 signed off with the cell Liberty that the PDK
ships, revision 0.1.4, at every corner
(``signoff/mugwort_gl_compact_lib014.toml``). Its function, netlist logic,
register map (``ID`` 0x4D474C03), latency (42), pins, pin order and outline
are release 4.1's. This record gives the baseline, the attempts and what
failed on the way. Trial figures name their trial; the release figures are
in *Release 4.2*.

Baseline: release 4.1's layout under 0.1.4
-------------------------------------------

Trial ``lib014-base``: ``signoff run signoff/mugwort_gl_compact_lib014.toml
-D layout=build/eco/flow`` on release 4.1's final layout as it stands (the
closing build of ``b13d935``), before any change. SIGNOFF FAIL, 27 passed;
what failed, by class:

* ``slack``: setup at the slow corner in mode ``func``, -0.149 ns on 39 of
  10,998 endpoints, TNS -2.35 ns::

      fail setup/func/slow_1p08V_125C: -0.14853 ns (at least 0),
      u_rgb_to_ycc.luma_y[0]$_DFF_PP0_/Q to u_rgb_to_ycc.out_cr[9]$_DFF_PP0_/D;
      39 of 10998 endpoints miss, by 2.35 ns in all

  By unit and stage (the worst endpoint of each register group, slack in
  ns; the same layout and hand-off SPEF in the project's timer gave the
  same -0.149 ns and 39 endpoints):

  ==============  ======================================  ==========  =========
  unit            stage (capture registers)               worst       endpoints
  ==============  ======================================  ==========  =========
  rgb to YCbCr    color-difference scales (``out_cr``)    -0.149      3
  rgb to YCbCr    color-difference scales (``out_cb``)    -0.034      10
  knee            minimum and square (``square_u``)       -0.103      11
  decimator       last products and saturation            -0.103      11
                  (``filtered``)
  vertical        taps 2 and 3 with saturation            -0.047      7
  interpolator    (``out_c``)
  re-check        reciprocal (``recip_r``)                -0.032      4
  decimator       mirrored sums (``sum_held``)            -0.023      10
  re-check        three-pixel minimum (``limit_g``)       -0.002      2
  ==============  ======================================  ==========  =========

* hold: met everywhere, +0.057 ns at the fast corner in both modes
  (``u_procamp.out_odd`` scan data), +0.192 ns at the slow corner.
* slew, capacitance and fanout: ``electrical`` passed, 19 of 19; the SRAM's
  ``A_DOUT`` nets stay under the PDK's 0.064 pF.
* power: ``goals`` failed on ``power_mw``, 43.722 mW against 43.1 (release
  4.1 drew 42.617 mW under 0.1.3). Internal 26.632, switching 17.077,
  leakage 0.013 mW. By cell class, against the same layout under 0.1.3
  (sign-off's instance tables):

  ========  =====  =========  ==========  =========  ==========
  class     cells  0.1.4 mW   internal    switching  vs 0.1.3
  ========  =====  =========  ==========  =========  ==========
  register  5087   18.275     16.630      1.642      +0.051
  logic     46634  15.983     5.568       10.409     +0.864
  clock     1428   6.802      2.813       3.989      +0.142
  buffer    5756   1.501      0.470       1.030      +0.048
  SRAM      5      1.161      1.151       0.007      0.000
  ========  =====  =========  ==========  =========  ==========

  (clock: instances named ``clkbuf``/``clkload`` and the clock gates; buffer:
  other buffers and delay cells; logic: the rest but fill.) The rise is
  switching power on the logic nets, 0.86 mW, from the upper end of 0.1.4's
  pin capacitance ranges, which the power analysis loads drivers with;
  internal power moved by under 0.01 mW. So the baseline leaves no power
  budget for the change: 43.1 mW less the baseline is -0.62 mW.
* ``frozen`` could not run, since its start is the layout itself, and
  ``record`` had no row yet; neither is a fault of the layout.

Attempt 1: timing ECO on release 4.1's routed database
------------------------------------------------------

``lib014/layout.mk`` runs three timing rounds (``lib014/timing_eco.tcl``)
and a power recovery (``lib014/power_recovery.tcl``) on release 4.1's
``6_final.odb``, each on the OpenROAD extraction of the layout before it,
in the order round 1, round 2, power recovery, round 3; then the stock
flow's final report and GDS. Every timer command reads the PDK's revision:
the stages' sessions (one scene for each mode and corner), the final
report and the hand-off views.

Timer against sign-off
~~~~~~~~~~~~~~~~~~~~~~

On release 4.1's layout the stage's session read -0.149 ns and TNS -2.41
ns where sign-off read -0.1485 and -2.35 ns. On the released layout, the
last round's figures beside sign-off's (trial ``lib014-t1``; the closing
run's layout is byte-identical):

=================================  ==========  ========
endpoint (setup, slow, ``func``)   ECO timer   sign-off
=================================  ==========  ========
``u_knee.square_u[7]``             0.025       0.0253
``u_knee.square_u[4]``             0.033       0.0339
worst hold, fast                   0.057       0.0364
=================================  ==========  ========

Hold differs: the last round adds skew buffers whose new nets it times
unannotated, and sign-off's extraction put ``u_vinterp.stage_a_sum_q[11]``
at +0.036 ns (its scan data from ``u_line_store.channel_b_q[31]``), still
above the ECO's 0.03 ns margin.

What the rounds do
~~~~~~~~~~~~~~~~~~

1. Useful skew. For each register under the 0.05 ns setup margin the round
   reads what it needs (margin less its setup slack) and what it can give:
   the slack of every path that it launches in both modes, less the
   margin, and the hold slack of each of its data pins in both modes, less
   the 0.03 ns hold margin. The registers of one clock leaf that can give
   some delay share one buffer inserted ahead of their clock pins; the
   smallest buffer first, then delay cells, and the first that leaves every
   member its margins is kept, or else the one that leaves the worst member
   best, if that beats no buffer. The clock slew at the delayed registers
   stays within the tree's aim of 0.16 ns at the slow corner in the
   round's timing. The largest register clock slew at the slow corner is
   173.5 ps on release 4.2's layout and 173.6 ps on release 4.1's, both
   at 0.1.4 (``make lib014-clocks``); at the typical corner sign-off read
   110.3 ps on both.
2. Sizing: on each path still under the margin, each cell one size up in
   turn, kept only if that path gains, the worst slack of the mode does not
   fall below the margin or where it was, and no other scene loses its
   floor; and only where fill stands beside the cell, so that it keeps its
   origin or moves left by its growth.
3. Hold: a delay cell ahead of each data pin still under the hold margin,
   if setup allows (none was needed).

The clock tree is not rebuilt: leaves are split for the skew buffers, and
no other clock cell changes. Skew buffers stand on fill within 25 um of
the centre of their registers; fill is taken out within 10 um of every
changed cell and put back after the route.

Useful skew, stages on both sides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delayed registers capture the failing stages and launch into later
stages of the same unit with slack to give: ``out_cr``/``out_cb`` of the
color-difference scales launch into the decimator with 1.8 to 5.2 ns,
``filtered`` into the output stage with 1.5 to 2.9 ns, ``square_u`` into
the knee's product and gain with 0.18 to 0.67 ns. The knee's registers
``square_u[1]``/``[2]`` launch with only 0.084 ns, so the leaf that they
share with ``square_u[4]``/``[5]``/``[7]`` could not be delayed as a whole;
its three failing registers got a buffer of their own, and
``square_u[7]`` (+0.025 ns) is the release's worst setup endpoint.

Each unit's arithmetic stages, worst setup slack in ns from the project's
stage check at the PDK's revision on each release's own final SPEF
(``runs/stage_spread.txt`` at commit ``b13d935`` for release 4.1,
``make lib014-checks`` for release 4.2; the check's own extraction reads a little apart from
sign-off's):

==============  ====================================  ===========  ===========
unit            stage                                 release 4.1  release 4.2
==============  ====================================  ===========  ===========
vinterp         taps 0 and 1                          0.049        0.104
vinterp         taps 2 and 3 with saturation          -0.039       0.075
procamp         luma gain and offset                  0.389        0.194
procamp         chroma products of Cr and sums        0.081        0.086
hinterp         odd-pixel interpolation               0.082        0.071
ycc to rgb      chroma products and sums              0.074        0.063
knee            reciprocal                            0.015        0.066
knee            ratio                                 0.036        0.061
knee            minimum and square                    -0.079       0.049
knee            knee product and gain                 0.102        0.087
knee            apply                                 0.218        0.182
rgb to ycc      luma products                         0.094        0.069
rgb to ycc      color-difference scales               -0.133       0.071
decimate        mirrored sums and first products      0.018        0.075
decimate        last products and saturation          -0.088       0.086
recheck         reciprocal                            -0.015       0.072
recheck         ratio                                 0.030        0.094
recheck         three-pixel minimum                   0.028        0.097
==============  ====================================  ===========  ===========

Power recovery
~~~~~~~~~~~~~~

Each data cell above the smallest drive of its function (spares, clock
drivers, the ECO's own cells and inverters and buffers of drive 2 aside)
goes one size down and keeps it only if every path through it keeps 0.10
ns of setup at the slow corner in both modes, every scene keeps its worst
setup and hold at the floors of 0.10 and 0.08 ns or where they started,
and no slew, capacitance or fanout violation is added. The smaller cell
keeps its origin; its nets are routed again and the freed sites filled.

The leaves-first clock power recovery of release 4.0's flow does not run:
the plan runs it once its floors of 0.10 and 0.08 ns are met, and setup
ends at +0.025 ns. A trial on round 2's layout (``lib014-cp``) found room
for ``clk_pix``'s mean arrival to move by 0.006 ns, sized down 56
buffers, most on ``clk_fab``, and took out every fill cell, which the
plan's fill rule forbids. The room is small because the video inputs'
port paths have about 0.05 ns (``vin_c_line_start``), under the 0.10 ns
floor, and the port budgets count from the mean clock arrival that the
recovery moves.

Two scratch trials on trial ``lib014-t1``'s layout measured what the
recovery could give if those bounds were set aside (release 4.0's script
with a fixed room, not a flow of the project):

* ``lib014-cpx``: room 0.1 ns for every clock's mean, slew aim 0.16 ns:
  89 buffers sized down, 43.353 mW.
* ``lib014-cpy``: room 0.1 ns, slew aim 0.22 ns at the slow corner: 441
  buffers sized down, 43.123 mW, still over the goal; sign-off's
  ``slack`` failed at -0.046 ns on ``vin_c_line_start`` to
  ``u_line_store.vin_c_ready`` (the mean moved 0.10 ns later) and the
  registers' clock slew at the typical corner rose to 146.8 ps of 150.

So the clock tree holds about 0.6 mW that the routed ECO cannot take
without giving away the port budgets' and the clock slew's margins, and
even then the goal is missed by 0.02 mW.

Trials
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 52 14 10 10

   * - trial
     - change
     - setup ns
     - hold ns
     - power mW
   * - lib014-base
     - release 4.1 as it stands (sign-off)
     - -0.149
     - +0.057
     - 43.722
   * - lib014-rsz
     - the router's own setup repair with 0.05 ns of margin, with and
       without its skip options, ``-few_cells``, a move sequence and a
       price of area for period: no cell changed (*Tools*, section
       Release 4.2)
     - -0.149
     - +0.057
     - n/a
   * - lib014-d4
     - first skew and sizing: only registers whose need fit what they
       could give were delayed, the rest of their leaf came earlier
       (-0.187 ns after skew); stopped: a resized cell moved 19.5 um
     - -0.092 (ECO)
     - n/a
     - n/a
   * - lib014-d6
     - a leaf's registers share one buffer; path slack over every group
       (the first version read one group); stopped: a new buffer landed
       17.7 um from its aim
     - +0.030 (ECO)
     - n/a
     - n/a
   * - lib014-d8
     - rounds 1 and 2, each on its extraction
     - +0.025 (ECO)
     - +0.057
     - n/a
   * - lib014-d10
     - power recovery of every drive above the smallest (2,358 cells): an
       incremental route gave a BIST net 0.241 pF for 0.072 pF, with 14
       slew and 16 capacitance violations
     - -0.737 (sign-off)
     - +0.056
     - 43.611
   * - lib014-t1
     - rounds 1 and 2, power recovery without drive-2 inverters and
       buffers, round 3 on the recovered layout's extraction; new and
       larger cells placed on fill by the round
     - +0.025 (sign-off)
     - +0.036
     - 43.584

In the closing run the rounds gave, in the ECO's timer: round 1, 20 skew
buffers and 28 cells sized up, -0.149 to -0.015 ns; round 2 on its
extraction, -0.019 to +0.031 ns with 8 skew buffers; the power recovery,
1,536 cells sized down in 3,622 trials, 3,882 nets routed again; round 3
on the recovered layout's extraction, +0.025 ns with 8 skew buffers and 3
cells sized up.

Trial ``lib014-t1`` is the released flow: the closing run of commit
``6176e1a``, from a clean clone, rebuilt its final DEF byte for byte (the
same digest), with the per-round limits of the release (130 resized cells)
in place of the trial's 400, which no round reached. Its full sign-off run
ended SIGNOFF FAIL with 29 checks passed and only ``goals`` (power) and
``record`` (no row yet) failed: DRC, LVS, antenna, IR drop, equivalence
with release 4.1's patched RTL, crossings, gate-level simulation and the
frozen pins and outline all passed. ``cells_moved`` was 10, against the
goal of 400 written before the first trial.

Power on the released layout against the baseline, by instance (sign-off's
instance tables of trials ``lib014-base`` and ``lib014-t1``): the resized
cells themselves draw 0.158 mW less (227 flops from sdfrbpq_2 to _1, 0.026
mW; 216 inverters from inv_4, 0.038 mW; 1,146 other cells, 0.095 mW), the
unchanged cells 0.119 mW less, mostly drivers whose loads got smaller, and
the 36 skew buffers draw 0.140 mW. Net: 43.722 to 43.584 mW.

Attempts 2 and 3
----------------

Not run. The plan runs attempt 2 (a new layout of release 4.1's function
with 0.1.4 in every stage) if attempt 1 cannot close a stage, and attempt 3
(a moved stage boundary) if a stage still misses; attempt 1 closed every
stage at sign-off, worst +0.025 ns. Neither addresses the power miss:
release 3.0's record measured a layout repaired against 0.1.4 at 0.39 mW
more power than one repaired against the platform's revision
(*Release 3.0 speed grade*, section Liberty revisions), and a moved boundary
changes no capacitance on the logic nets, where the 0.86 mW went. This is
a judgement from those records, not from a run of either attempt.

Open
----

* Power: 43.58 mW against 43.1 mW, listed in ``signoff/pending``; release
  4.2 is not signed off.
* Setup ends at +0.025 ns, under the ECO's 0.05 ns aim: the knee's
  ``square_u[7]`` can be delayed no further without taking the margin of
  ``square_u[1]`` and ``[2]``, and sizing found no room beside the cells
  on that path (31 sizes left out for want of room in round 3).
* Hold ends at +0.036 ns at the fast corner (release 4.1: +0.079 under
  0.1.3), under the 0.08 ns floor of the power recovery, which holds only
  for the paths that it changes.
* Not checked: a scan-shift simulation with the bypass bits set (as for
  release 4.1); the ECO's cells against a second workload draw.
