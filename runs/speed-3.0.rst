Release 3.0 speed grade
=======================

Release 3.0 is the block signed off with ``clk_pix`` at 148.5 MHz
(6.734 ns) at the slow corner, with release 2.0's function, latency of 42
cycles, register map, pins and outline. This record gives the trial
baseline by stage, each cause and fix, the attempts that failed, and the
figures before and after. Trials are named by their work folder under
``build/`` (``x_NAME``), which is not kept; the figures quoted were read
from their reports when they ran.

Baseline
--------

Trial ``x_t1``: release 2.0's RTL synthesized and placed at 6.734 ns with
release 2.0's flow (scan flops, clock gates, 5% OCV and 0.25 ns setup
uncertainty in, ideal clocks at placement). Synthesis at its default
effort gave 48,406 cells. The placed slow-corner timing: WNS -0.897 ns,
TNS -283.5 ns, 651 failing endpoints. ``make stage-slacks`` on that
placement (``scripts/stage_slacks.tcl``; ``cells`` is the depth of the
worst path in cells, ``wire`` its wire delay in ns, ``fanout`` its
largest fanout)::

    unit           stage                                   slack failing cells  wire fanout
    mg_vinterp     taps 0 and 1                           -0.382       4    34 0.044      8
    mg_vinterp     taps 2 and 3 with saturation           -0.205      11    35 0.008      8
    mg_procamp     luma gain and offset                    0.465       0    29 0.009      8
    mg_procamp     chroma products of Cb                   0.991       0    30 0.011      8
    mg_procamp     chroma products of Cr and sums         -0.389      22    38 0.012      8
    mg_hinterp     odd-pixel interpolation                -0.070       7    35 0.009      7
    mg_ycc_to_rgb  chroma products and sums               -0.377      22    36 0.010      7
    mg_knee        vector and headroom                     0.021       0    33 0.011      5
    mg_knee        reciprocal                             -0.256      27    34 0.011      8
    mg_knee        ratio                                  -0.444      42    37 0.018      8
    mg_knee        minimum and square                     -0.633      14    58 0.018      8
    mg_knee        knee product and gain                  -0.140      10    33 0.018      7
    mg_knee        apply                                   0.039       0    36 0.034      7
    mg_rgb_to_ycc  luma products                          -0.397      11    39 0.031      6
    mg_rgb_to_ycc  color-difference scales                -0.499      23    37 0.011      6
    mg_decimate    mirrored sums and first products       -0.897      16    48 0.020      7
    mg_decimate    last products and saturation           -0.441      12    38 0.014      8
    mg_recheck     re-interpolation                       -0.174       4    32 0.009      5
    mg_recheck     color matrix sums                      -0.463      18    35 0.019      7
    mg_recheck     saturation, vector and headroom         0.070       0    27 0.007      6
    mg_recheck     reciprocal                             -0.336      27    32 0.010      8
    mg_recheck     ratio                                  -0.347      42    36 0.010      8
    mg_recheck     three-pixel minimum                    -0.192       6    39 0.011      8
    mg_recheck     apply                                  -0.054       1    36 0.006      6
    mg_line_store  SRAM read into the capture registers   -0.607     320     1 0.000      1
    mg_line_store  video address, data and enables         0.909       0     9 0.310      6
    mg_line_store  BIST ports into the SRAMs              -0.615       5     9 0.533      2
    mg_line_store  BIST ports into registers and gates     0.215       0     6 0.071      5
    mg_line_store  BIST read-back channel                  2.065       0    14 0.086      8
    mg_line_store  BIST read-back north register           3.038       0     7 0.049      6
    mg_line_store  bist_data_out ports                     0.437       0     3 0.130      2
    mg_flow        advance copies to their units           1.426       0    12 0.286      8
    mg_flow        flow control endpoints                 -0.283       3    13 0.186      6
    ports          video inputs                           -0.300       7     9 0.322      6
    ports          video readies                           1.028       0     4 0.225      3
    ports          video outputs                           1.036       0     3 0.059      3
    ports          AHB-Lite inputs                         4.539       0     8 0.121      6
    ports          AHB-Lite outputs                        1.554       0    17 0.103      7

Causes, by the miss:

* Arithmetic stages (up to -0.90 ns): logic depth. Their worst paths are
  29 to 58 cells deep with under 0.05 ns of wire and fanout within the
  cell limit of 8. The deepest are the decimator's mirrored sums and first
  products, the knee's minimum and square, and the colour conversions.
* SRAM read into the capture registers (-0.607 ns, all 320 bits): the
  macro. Its clock-to-output is 6.42 to 6.73 ns at the slow corner, 5%
  more with the late derate, plus the flop's setup and the uncertainty.
* BIST inputs into the macros (-0.615 ns): wire. The inputs reach the
  pins in the same cycle from the north edge, 1.1 mm from channel A, and
  the repair drove that wire from small buffers (an x1 buffer with 1.5 ns
  of slew on one routed trial).
* Video inputs and flow control (-0.30 ns): logic depth after the 3.3 ns
  input budget (``vin_c_line_start`` to ``vin_c_ready``'s register,
  ``vin_y_valid`` to ``vin_y_ready``'s).

The figures read from release 2.0's hand-off views before the trial
agree: the BIST inputs took about 4.2 ns from the mean clock arrival to
the macro's setup, and ``vin_c_field_start`` and ``bist_data_out`` missed
by 0.44 and 0.11 ns.

Fixes
-----

Each fix was judged on whole trial layouts, at placement and then by the
sign-off command's ``slack``, ``clocks``, ``electrical`` and ``power``
checks on the routed layout.

Synthesis effort. At high effort (``tools/synth.tcl``) the placed
arithmetic stages came to -0.40 ns at worst (knee -0.31, decimator -0.40,
RGB to YCbCr -0.16) for 1.5% more area; the rest met. Synthesis sizes
every path to its own estimate of the clock and gives what is left to
area, so the layout's wires then push deep stages below zero and the
repair buffers them. 0.2 ns of extra setup uncertainty in synthesis alone
gave fewer repair buffers (trial ``x_m20``: 43.50 mW against 43.77 mW).

SRAM capture. A two-cycle read is false for BIST, whose reads come every
cycle, so the read takes one cycle: after the clock tree,
``flow/sram_clocks.tcl`` puts delay cells behind each slot's capture gate
until its registers are clocked 0.95 ns after the macro. The first trials
put the delay ahead of the gate and ran the macro 0.25 ns late for the
BIST inputs; that failed twice. The BIST inputs gained nothing, because
hold padding at the near macros grew by as much (the macro's hold time at
the slow corner is 0.38 ns), and the capture registers, which are on the
scan enable's paths in shift mode, came 1.36 ns from the mean clock
arrival against 1.2 ns allowed. Behind the gate the delay cells toggle
only for a read, which took 0.5 mW off the clock class. The macro clock
is now only kept from running early. The scan stitching keeps the capture
registers from a chain's first and last place, where a scan port would
make them port registers in the functional mode too (one trial failed the
0.5 ns port skew that way).

BIST inputs. ``flow/bist_trunks.tcl`` rebuilds each BIST data, mask and
address input before the resize step: the tree that placement and repair
made is taken apart, and a chain of x8 buffers, one per channel from
north to south, each with an x4 local driver for its channel's pins, takes
its place. A first version without protection was sized down to x1 and
padded for hold in the trunk (-0.26 ns at sign-off); kept from the
repairs, the trunks met. ``bist_select`` also reached each macro's clock
gate, which samples its enable a gate delay before the macro sees the
clock (-0.146 ns into S1): the SRAM gates now open for all of BIST, and
the select only reaches ``A_BIST_MEN``.

Reset race. The locked bench's ``reset_both`` run asserted ``rst_pix_n``
at the very instant of a falling pixel edge at 6.734 ns and found
``vin_c_ready`` and ``vout_valid`` still high there. The readies and
``vout_valid`` are now their registers ANDed with ``rst_pix_n``; the
setup path from ``rst_pix_n`` to them is false, asserted by the counter
probes (design review R35).

Layout settings for power. The router prices power against area
(``set_opt_config -area_per_power 1``), which lines registers up for their
clock: two pairs of trials drew 0.23 and 0.74 mW less.

Stage spread
------------

The release 2.0 review asked why the knee's and the re-check's spread grew
in release 2.0 (0.837 to 1.090 ns, 0.769 to 1.281 ns). Comparing the two
releases' routed layouts path by path: the RTL of the deep stages was
unchanged and their wires are under 0.005 ns, but release 2.0's repair
sized their cells down (the knee's minimum and square lost 18 of its 33
x2 cells, the re-check's matrix sums 9 of 9). That is the router's
setting that gives slack beyond the target to power
(``set_opt_config -spend_slack 1``): deep stages give their slack back
down to the target, while the shallow vector stages are all x1 cells and
keep theirs. A release 2.0 trial without the setting read spreads of 0.834
and 0.877 ns, one with it 1.109 and 1.288 ns, matching the release. At
148.5 MHz every deep stage sits near its target and the spread is smaller
(see the result).

Trials
------

Routed trials, each judged by the sign-off command's ``slack``,
``clocks`` and ``power`` checks (``signoff run ... -D flow=x_NAME --only
power,slack,clocks``). Setup is the worst slack of both modes at the slow
corner, power the workload figure at the typical corner (goal 43.1 mW).
Threads: 5 up to ``x_t9``, 7 from ``x_d75`` on, 8 for ``x_t10``,
``x_t16``, ``x_t18`` and the last five; the flow's results depend on the
thread count.

=======  ================================================  ========  =========  ===============
trial    change from the trial before it                   setup ns  power mW   failed
=======  ================================================  ========  =========  ===============
x_t2     high-effort synthesis, readies gated by the        -0.245    43.86     slack, clocks
         reset, SRAM capture 0.9 ns late (delays ahead of
         the gates), macro 0.25 ns late
x_t3     delays behind the gates, macro not late,           -0.115    43.10     slack
         capture 1.0 ns after the macro
x_t4     BIST input trunks, not kept from the repairs       -0.259    43.39     slack
x_t5     trunks kept, SRAM gates open for all of BIST       +0.165    43.77
x_t6     x_t5 with the router's power price                 +0.067    43.55
x_m20    x_t5 with 0.2 ns synthesis margin                  -0.023    43.50     slack, clocks
x_t8     capture 0.95 ns, x2 scan flops barred              -0.173    44.18     slack
x_t9     x_t8 with the power price                          +0.057    43.44
x_t10    x_t9 with synthesis margin, x2 flops allowed        +0.018    43.61
x_d75    x_t10 at placement density 0.75                    -0.022    43.22     slack
x_d80    x_t10 at placement density 0.8                     +0.076    43.89     clocks
x_t11    x_d75 with a power price of 2                      +0.221    43.58
x_t13    x_d75 with a power weight in synthesis             -0.102    43.84     slack
x_t14    x_d75 with default synthesis effort                +0.092    43.46
x_t16    x_d75 with ``bist_write`` as a trunk and chains     +0.071    43.52
         kept off the capture registers (the committed
         flow)
x_t17    x_t16 with setup repair ending at -0.15 ns         -0.110    43.36     slack
x_t18    x_t16 without timing-driven placement              -0.099    43.50     slack
x_t19    x_t16 without the setup repair's last pass         +0.075    43.51
x_lib    x_t16 with sign-off's cell Liberty in synthesis    -0.153    42.84     slack
         and layout (see *Liberty revisions*)
x_m15    x_lib with 0.15 ns of setup margin in the clock    -0.157    42.99     slack
         tree's and global route's repairs
x_m25    the same with 0.25 ns                              -0.198    42.98     slack
x_mix    x_t16 with sign-off's cell Liberty in the layout   +0.122    43.13
         stages only (the committed flow)
x_u70    x_lib with 0.70 ns of setup uncertainty in         -0.287    42.69     slack
         synthesis in place of 0.45
=======  ================================================  ========  =========  ===============

Up to ``x_t19`` eight trials of the flow's kind drew 43.2 to 43.9 mW,
and what separates them is mostly noise of some 0.3 mW between equal
flows. Against release 2.0's figures scaled by 148.5/120 (42.14 mW), the
flops (18.1 mW), the clock network (7.4 mW) and the SRAMs (1.16 mW) cost
what they did, and the logic with its repair buffers about 1.4 mW more:
the decimator's repair alone grew from 0.33 to 1.15 mW. The last four
trials follow the cause of the gap between the router's timing and
sign-off's, below.

Liberty revisions
-----------------

On every routed trial the router's timing read the slow-corner setup 0.2
to 0.4 ns below sign-off's, and its ECO repaired toward its own figure.
The cause is the standard-cell Liberty, not the parasitics. Sign-off reads
the flow platform's copies (revision 0.1.3). Synthesis, the layout stages
and the project's checks read the PDK's (revision 0.1.4). The two have the
same delay and constraint tables (mean ratio 1.0000 over 74 cells) and the
same nominal pin capacitances, but 0.1.4 gives each input pin's rise and
fall capacitance as a range in place of one figure. At the slow corner
the range's upper end, which the timer loads drivers with for setup, lies
12% above 0.1.3's figure on average (median 9%, at most 65%, over 412
ranges), and its lower end, used for hold, 10% below. Release
1.0's hand-off record had seen the same difference at 120 MHz (0.110 ns
on the ports, ``runs/handoff-views.rst``).

Measured on ``x_t16``'s routed layout (the closing layout of commit
``5d40681``), one session with both corners, the timer that sign-off uses,
the hand-off SPEF (sign-off's extraction):

===================  ==========================================  ==========
cell Liberty         setup, slow                                 hold, fast
===================  ==========================================  ==========
0.1.3 (sign-off's)   +0.063 ns (``bist_en`` into S0)             +0.116 ns
0.1.4 (the PDK's)    -0.112 ns (knee), 36 endpoints, -1.16 ns    +0.097 ns
===================  ==========================================  ==========

Sign-off's own figure, one corner a session, was +0.071 ns; the port path
differs by the reference pin of a two-corner session. The knee's worst
endpoint (``square_u``) reads +0.204 ns with 0.1.3. In the router with the ECO's extraction
the same layout read +0.107 ns with 0.1.3 and -0.157 ns with 0.1.4, which
is the "router's pessimism" of the trials above.

Trials:

* ``x_lib``: sign-off's revision for the cells in synthesis and in every
  layout stage. The SRAM's Liberty stays the PDK's: the platform's copy
  gives ``A_DOUT`` a capacitance limit of 6.4e-14 pF, so the repair
  buffered every read-data pin and the clock report found no capture
  register (a first run stopped there). 0.68 mW less power, but the
  knee's minimum and square missed by 0.153 ns (48 endpoints).
* ``x_m15`` and ``x_m25``: the same with 0.15 and 0.25 ns of setup margin
  in the repairs after the clock tree and global route. The knee's stage
  still missed, by 0.157 and 0.198 ns: repair in the layout does not mend a
  stage that synthesis built too deep for the clock.
* ``x_mix``: synthesis keeps the PDK's revision, which acts as a guard band
  of about 0.25 ns on the deep stages, and the layout stages read
  sign-off's. Setup +0.122 ns and 43.13 mW, against +0.071 ns and 43.52 mW
  for ``x_t16``: 348 fewer hold cells (0.17 mW), 673 fewer repair cells
  (0.23 mW) and 0.11 mW less in the clock network. This is the committed
  flow (``flow/config.mk``).
* ``x_u70``: sign-off's revision everywhere again, with the guard band
  given to synthesis as 0.25 ns more setup uncertainty (0.70 ns in all)
  instead of the PDK's capacitances. Synthesis then judged the clock out of
  reach by 1.18 ns of its own estimate and aimed only at what it could
  reach (``tools/README.rst``, *Synthesis*), with 876 fewer cells; the knee
  missed by 0.287 ns at 42.69 mW. With the PDK's revision and 0.45 ns it
  estimates a miss of 0.63 ns and still works on every path.

What it gives up: timed with the PDK's revision the layout has a little
less margin than before. In the same session as the table above, the
closing layout (``x_mix``'s, byte for byte) reads -0.138 ns at the slow
corner with 0.1.4, 98 of 10,981 endpoints under zero and -4.56 ns in all,
and hold +0.077 ns at the fast corner (``x_t16``: -0.112 ns, 36
endpoints and -1.16 ns, and +0.097 ns). With sign-off's revision it reads +0.126 ns and +0.101 ns. Neither
layout meets 148.5 MHz under 0.1.4. Sign-off does not read that revision,
and the hand-off Liberty views are made from sign-off's, so the chip's own
timing of the block sees sign-off's figures; the integration notes say
so. The session::

    FLOW_SCRIPTS=$PWD/flow DEF=<results>/6_final.def LEF_FILES="<tech, cell and SRAM LEF>" \
      CORNERS="slow fast" LIBERTY_SLOW="<cells> <SRAM>" LIBERTY_FAST="<cells> <SRAM>" \
      SPEF_SLOW=build/flow/handoff/mugwort_gl_slow.spef SPEF_FAST=build/flow/handoff/mugwort_gl_fast.spef \
      SDC=constraints/mugwort_gl_func.sdc SLACKS=<out>.tsv openroad -no_init -threads 1 -exit scripts/sdc_slacks.tcl

with the cells' Liberty from ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``
(0.1.4) or ``$FLOW_HOME/platforms/ihp-sg13g2/lib`` (0.1.3), the SRAM's
from the latter, as ``check-handoff-sdc`` reads them. Release 3.0's
layout (``b677599``, after the clock tree's power recovery) reads
-0.116 ns at the slow corner with 0.1.4, 103 endpoints under zero and
-3.47 ns in all, and hold +0.056 ns at the fast corner, in a router
session (``read_db`` of the final database, the hand-off SPEF, the
functional SDC, the PDK's cell and SRAM Liberty); the same session gives
``x_mix``'s layout -0.139 ns, 98 endpoints, -4.61 ns and +0.076 ns.

Power: ``x_mix`` was 0.03 mW over the goal, inside the spread of equal
flows. Of its 2.77 mW of repair cells, 1.57 mW are setup rebuffers (4,428
cells) and 1.09 mW logic that the setup repair wrote anew (4,009 cells),
1.22 mW of it in the decimator. The clock tree's power recovery below
took the layout under the goal.

Clock power recovery
--------------------

Cause. On the closing layout of ``8fc32b0`` (43.13 mW) the clock
buffers drew 7.1 mW, and many were larger than their loads need: the tree
builder roots every branch behind a clock gate in an ``sg13g2_buf_8``
(72 such roots drew 0.85 mW, most driving one to eight cells at 30 to
70 ps of slew at the typical corner), and 18 leaves were ``sg13g2_buf_16``
and 150 ``sg13g2_buf_8``. A probe on that database with sign-off's
Liberty, typical SPEF and workload activity (OpenROAD, instance power
summed) gave each ``clkbuf_*`` cell of x8 or x16 one size less (333
cells): 1.25 mW less, with the largest register clock slew unchanged
(0.124 ns in that session). Sizing the 253 x2 scan flops down instead
gave only 0.033 mW, since their power is their activity, not their size.

Fix: a scripted stage on the routed layout after the second ECO round
(``flow/clock_power.tcl``, ``5_6_clock_power.odb``). It takes each clock
buffer one size down, in passes, and keeps a change only where setup and
hold stay above floors of 0.10 and 0.08 ns in both modes at both
corners, the clock slew below the tree's aim, no limit breaks, no
register is clocked later than the latest one was, and the mean clock
arrival, from which the port budgets count, moves no further than the
port paths' slack above the floors and the port registers' distance from
the mean allow. Branches that reach an SRAM, a register on a port path or
a register that the port budgets count from keep their buffers. The
buffers keep their places and only their nets are routed again.

Trials on the closing layout of ``8fc32b0`` (folders ``x_cp1`` and
``x_cp2``), sign-off's ``slack``, ``clocks``, ``electrical`` and
``power`` checks:

=======  =================================================  ========  ========  =========
trial    stage                                              setup ns  hold ns   power mW
=======  =================================================  ========  ========  =========
x_cp1    router's extraction; mean arrival not followed     -0.010    +0.070    41.73
x_cp2    sign-off's extraction; mean arrival bounded        +0.094    +0.076    42.78
=======  =================================================  ========  ========  =========

``x_cp1`` sized down 461 buffers. Its session read 5% more wire
capacitance than sign-off's extraction and a worst setup of 0.050 ns
where sign-off reads 0.122 ns, so its floor of 0.10 ns fell to 0.050 ns,
and it did not follow the mean clock arrival, which moved 0.12 ns later
at the slow corner. Sign-off, which counts the port budgets from the
register nearest the new mean, then missed ``bist_en`` into SRAM 0's
``A_BIST_MEN`` by 0.010 ns. ``x_cp2`` extracts in OpenROAD on the DEF,
which gives sign-off's SPEF, and bounds the move of the mean: the BIST
inputs into the SRAMs, at 0.122 ns the worst path of the layout, leave
0.022 ns above the floor at the slow corner, and that bound, not slack
or slew, ended the passes. It sized down 160 of 920 buffers (45 were
kept for SRAMs and port registers); the mean moved 0.022 ns at the slow
corner and 0.001 ns at the fast one. Sign-off read the worst setup 6 ps
and the worst hold 8 ps below the stage's own figures (the register that
the budgets count from changed, and the clock nets were routed again).
Clock power fell from 7.66 to 7.32 mW and flop power by 0.01 mW; clock
slew at the typical corner rose from 101 to 106 ps.

Failed and not taken
--------------------

* Default synthesis effort: 0.5 ns worse on the deep stages.
* Macro clock 0.25 ns late, delay cells ahead of the capture gate: see
  above.
* Scan flops kept from sizing up (an x2 flop's clock pin draws 5.8 uW
  against 3.6 uW every cycle): more buffers took their place and the
  trial drew 0.4 mW more.
* Placement density 0.8: 0.3 mW more than 0.7.
* Decimator lookahead with Booth-recoded coefficients: the stage that
  missed most met at +0.03 ns, but the last stage stayed at -0.39 ns, and
  it added 214 flops, about 0.8 mW at the workload's gating.
* Power recovery on the routed layout. The router's own recovery
  (``repair_timing -recover_power 100``) resized no cell on ``x_t16`` or
  ``x_mix``, with either Liberty revision and setup margins of 0, 0.05
  and 0.15 ns; OpenROAD's crashed on the routed DEF. A scripted probe that
  gave each logic or repair cell with at least 0.35 ns of setup slack the
  next smaller drive, keeping 0.25 ns (the revision difference), found
  only 863 such cells of about 4,400 above the smallest drive, changed
  732, cut the combinational power of a vectorless estimate by 0.5%, and
  left 27 slew and 18 capacitance violations for the limit repair to buy
  back. Not taken.

Result
------

The closing run of commit ``b677599`` (signoff-30c, ``release-3.0.rst``)
rebuilt ``x_cp2``'s layout byte for byte, and ended ``SIGNOFF PASS``:
148.5 MHz is met in both modes at every corner, and the workload draws
42.78 mW against the goal of 43.1 mW. "Before" is the trial baseline
``x_t1`` where it was measured, and release 2.0 at 120 MHz from its own
closing run; "after" is release 3.0. The stage table is that of the
closing run of ``8fc32b0``, the layout before the clock tree's power
recovery, which changed only clock buffers; its sign-off figures and
power are given beside release 3.0's below.

Slack by stage, ns, slow corner, mode ``func``, ``make stage-slacks``. The
baseline is placed (estimated parasitics) with the PDK's cell Liberty
(0.1.4); release 3.0 is the routed layout with the flow's final
extraction, once with the PDK's Liberty as the baseline and once with
sign-off's (``CELL_LIBERTY_DIR=$FLOW_HOME/platforms/ihp-sg13g2/lib``,
commit ``a6e2865``'s script on the same database). The failing endpoints
under 0.1.4 are the gap of *Liberty revisions*; sign-off reads 0.1.3::

    unit           stage                                                 x_t1   3.0 PDK   3.0 s-o
    mg_vinterp     taps 0 and 1                                        -0.382     0.034     0.348
    mg_vinterp     taps 2 and 3 with saturation                        -0.205    -0.018     0.242
    mg_procamp     luma gain and offset                                 0.465     0.183     0.477
    mg_procamp     chroma products of Cb                                0.991     1.124     1.326
    mg_procamp     chroma products of Cr and sums                      -0.389    -0.000     0.238
    mg_hinterp     odd-pixel interpolation                             -0.070     0.045     0.367
    mg_ycc_to_rgb  chroma products and sums                            -0.377    -0.090     0.196
    mg_knee        vector and headroom                                  0.021     0.324     0.665
    mg_knee        reciprocal                                          -0.256    -0.088     0.192
    mg_knee        ratio                                               -0.444    -0.112     0.176
    mg_knee        minimum and square                                  -0.633    -0.084     0.224
    mg_knee        knee product and gain                               -0.140    -0.039     0.262
    mg_knee        apply                                                0.039     0.125     0.417
    mg_rgb_to_ycc  luma products                                       -0.397    -0.084     0.248
    mg_rgb_to_ycc  color-difference scales                             -0.499     0.055     0.317
    mg_decimate    mirrored sums and first products                    -0.897     0.010     0.330
    mg_decimate    last products and saturation                        -0.441    -0.129     0.176
    mg_recheck     re-interpolation                                    -0.174     0.106     0.401
    mg_recheck     color matrix sums                                   -0.463    -0.012     0.308
    mg_recheck     saturation, vector and headroom                      0.070     0.282     0.611
    mg_recheck     reciprocal                                          -0.336    -0.035     0.251
    mg_recheck     ratio                                               -0.347    -0.031     0.242
    mg_recheck     three-pixel minimum                                 -0.192     0.048     0.275
    mg_recheck     apply                                               -0.054    -0.008     0.306
    mg_line_store  SRAM read into the capture registers                -0.607     0.224     0.243
    mg_line_store  video address, data and enables into the SRAMs       0.909     1.396     1.511
    mg_line_store  BIST ports into the SRAMs                           -0.615     0.172     0.253
    mg_line_store  BIST ports into registers and clock gates            0.215     0.771     0.844
    mg_line_store  BIST read-back channel                               2.065     2.365     2.519
    mg_line_store  BIST read-back north register                        3.038     1.390     1.561
    mg_line_store  bist_data_out ports                                  0.437     0.584     0.611
    mg_line_store  other endpoints                                        n/a     0.224     0.243
    mg_flow        advance copies to their units                        1.426     1.406     1.488
    mg_flow        flow control endpoints                              -0.283     0.563     0.690
    ports          video inputs                                        -0.300     0.394     0.507
    ports          video readies                                        1.028     0.657     0.711
    ports          video outputs                                        1.036     1.041     1.086
    ports          AHB-Lite inputs                                      4.539     4.956     5.026
    ports          AHB-Lite outputs                                     1.554     2.221     2.317
    mg_regs        register bank endpoints                                n/a     3.301     3.329
    mg_output      output stage endpoints                                 n/a     4.069     4.161

Sign-off figures, ns (setup is WNS; TNS was 0 in every mode and corner of
release 3.0):

======================  =====================  =================  =========  =================
figure                  x_t1 (placed)          release 2.0        8fc32b0    release 3.0
======================  =====================  =================  =========  =================
period                  6.734                  8.333              6.734      6.734
setup, func, slow       -0.897 (TNS -283.5)    +0.457             +0.122     +0.094
setup, func, typical    not run                not recorded       +1.273     +1.270
setup, func, fast       not run                not recorded       +1.676     +1.678
setup, shift, slow      not run                +22.9              +16.974    +16.957
setup, shift, typical   not run                not recorded       +18.143    +18.134
setup, shift, fast      not run                not recorded       +18.782    +18.776
hold, slow              not run                +0.340             +0.311     +0.258
hold, typical           not run                not recorded       +0.195     +0.145
hold, fast              not run                +0.109             +0.101     +0.076
======================  =====================  =================  =========  =================

Power on the workload at the typical corner, mW, by class
(``scripts/power_breakdown.py`` on sign-off's instance power). Release
2.0's column is at 120 MHz, and scaled by 148.5/120 beside it; ``x_t16``
is the closing run of ``5d40681``:

===========  ===========  =============  ======  =======  ===========
class        2.0, 120     2.0 scaled     x_t16   8fc32b0  release 3.0
===========  ===========  =============  ======  =======  ===========
flops        14.68        18.17          18.13   18.19    18.18
clock        6.16         7.62           7.77    7.66     7.32
logic        10.81        13.38          12.90   12.96    12.96
hold         0.33         0.41           0.43    0.26     0.26
repair       1.02         1.26           3.00    2.77     2.77
ports        0.12         0.15           0.13    0.13     0.13
SRAMs        0.92         1.14           1.16    1.16     1.16
all          34.05        42.14          43.52   43.13    42.78
===========  ===========  =============  ======  =======  ===========

Cells, area and clocks:

==================================  =======================  ============================
figure                              release 2.0 (120 MHz)    release 3.0
==================================  =======================  ============================
synthesized cells                   47,521                   48,578 (x_t1: 48,406)
placed / final cells                55,007 placed            54,197 / 57,559
utilization, floorplan              not recorded             53.74%
utilization, placed / final         54.20% / 55.21%          55.02% / 56.38%
clock slew at registers, typical    97 ps                    106 ps (8fc32b0: 101)
clock slew at registers, slow       152 ps                   159 ps (8fc32b0: 154)
clk_pix insertion, slow             1.585 to 1.892 ns        1.319 to 2.729 ns
                                    (mean 1.776)             (mean 1.707; 8fc32b0:
                                                             1.446 to 2.743, 1.687)
clk_pix skew at registers, slow     0.307 ns                 1.410 ns, with the SRAM
                                                             capture registers 1.03 to
                                                             1.10 ns after their macros
clk_fab insertion, slow             1.135 to 1.219 ns        1.140 to 1.340 ns
port skew, func / shift             0.182 ns (func)          0.257 / 0.973 ns
                                                             (8fc32b0: 0.230 / 1.006)
idle ratio (project check)          3.29%                    3.02% (8fc32b0: 3.11%)
gated flops (project check)         98.37%                   98.37%
worst stage spread                  1.311 ns                 1.124 ns (proc amp;
                                                             knee 0.430, re-check 0.351)
==================================  =======================  ============================

The clock figures come from ``make clocks-routed`` on the closing layout
(the timer that sign-off uses, sign-off's Liberty) and sign-off's
``clocks`` check; the idle ratio and gated share from ``make checks``,
which times the locked power bench's dumps at their own 8.333 ns cycle
(``doc/checks.rst``).
