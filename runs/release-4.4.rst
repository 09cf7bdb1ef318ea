Release 4.4
===========

Release 4.4 of ``mugwort_gl`` is commit ``bd42f8e``: release 4.3.1's
function, register map and testbench with two crossings between
``clk_pix`` and ``clk_fab`` mended, laid out again on the outline frozen
at RTL freeze with release 2.0's pins. It is a new mask set with a new
outline. The defects, the trials' findings and their covers are rows R1
to R6 of the design review (section Release 4.4).

The commits after ``bd42f8e`` add documents, records, the layout picture,
``make check-port-reach`` (run by hand on the closing build), a cell
checker in the knee's skip probe file (an extra bench of the sign-off
run, ``68c360f``), the count in ``make ci``'s closing line (``3e5d430``)
and a comment in the flow settings (``71a8262``). None of them changes the
layout or the main bench.

Mends
-----

The counter snapshot's clock gate took the pixel gates' test enable,
``scan_en`` or the pixel reset, so the snapshot loaded the cleared
counters and ``snap_fields + 1`` at every ``clk_pix`` edge of a pixel
reset until its clear at the eighth. It now takes ``scan_en`` alone. The
status clear toggle was reset by ``rst_fab_n`` and its edges masked while
the pixel side saw the fabric reset, so a clear whose toggle had not yet
reached the edge detector was lost. The toggle is now kept through a
fabric reset and cleared by the pixel reset as the fabric side sees it,
and the mask is gone.

Two tests in the main bench follow the failing cases (*Mugwort-GL
verification plan*, section Counter reads). On release 4.3.1's RTL the
sign-off command's bench check ended 14 of 16 items::

    ERROR at 425353.792 ns: FIELD_COUNT reads 6, 5.6 clk_pix cycles into a pixel reset at the drain end + 1, not 0, 1 or 2
    BENCH FAIL: reset_pix: 6 errors
    ERROR at 554580.796 ns: STATUS reads 00000004 after CLEAR_STATUS and rst_fab_n 0.1 ns after its data phase, GAP expected 0
    BENCH FAIL: reset_fab: 5 errors

On release 4.4's RTL both runs end ``BENCH PASS``. The ``reset_pix`` run
reads ``FIELD_COUNT`` 179 times through 24 resets (0 in 102 reads, the
first field's count in 47, the second's in 30). The two tests add 81 us
and 31 us of simulated time.

Trials
------

Each trial ran ``make final`` at 8 threads on the uncommitted or committed
head of the day, in a folder of its own, from the same synthesized
netlist (49,026 cells; a synthesis of ``bd42f8e`` gave the same netlist).
Slacks are the flow's own on the last extraction and, where a sign-off
run was made, sign-off's.

======  ==================================================  ==========  ==========  ========================
trial   change                                              setup ns    hold ns     result
======  ==================================================  ==========  ==========  ========================
t44a    the frozen outline, release 2.0's pins              +0.078      +0.083      sign-off FAIL on
                                                                                    ``parasitics``: one
                                                                                    spare tie net open
t44b    t44a with the final DEF's wire splice               +0.078      +0.083      sign-off: every check
                                                                                    passed but ``record``
                                                                                    (38.342 mW)
t44c    port buffers kept and fixed at their pins           +0.062      +0.091      two inputs still far
                                                                                    (605 and 609 um)
t44d    every signal port buffered at its pin               -0.007      +0.067      the round's useful
                                                                                    skew worsened a leaf
t44e    t44d with the useful skew judged on the whole leaf  +0.028      +0.071      sign-off's timing,
                                                                                    power and electrical
                                                                                    checks passed
                                                                                    (38.993 mW)
======  ==================================================  ==========  ==========  ========================

On t44a the global route ended with 56 tracks over the adjusted capacity
on 50 gcell edges and none short of real tracks, and detailed routing
left no marker. The layout passed every sign-off check but two:
``parasitics``, on ``spare_m7x0_low_12``, and ``record``, whose figures
are release 4.3's. The net's DEF held every shape (LVS passed, and so did
the router's own check), but its Metal4 branch and the stacked vias under
it came out in an order that the extraction reads as cut, and its eight
loads had no resistor path to the tie cell. Moving that branch after its
via in the DEF did not help; the same shapes in the path order that
OpenROAD's database rebuilds, with the patch rectangles kept, extracted
whole. ``make final`` now does this for any net that the final DEF's
extraction shows open, and stops unless the result extracts whole
(t44b: 1 net spliced, then 0 of 60,376 open).

On t44a and t44b the port buffers stood at their pins after placement,
but the legalizer at the clock tree pushed 76 of them more than 45 um
away (up to 240 um for the ``bist_data_out`` buffers), and two chroma
inputs reached the resize stage with an inverter 939 um and 931 um away
in place of their buffer. ``scan_en`` and ``scan_mode`` had none. On
t44c the kept and fixed buffers stayed, but the two inverters were left.
On t44d every port had its own buffer, within 46 um (``make
check-port-reach``), and the placement changed. Its timing round put a
skew buffer ahead of seven knee registers, whose leaf driver then saw
less load, and took an eighth register on the same leaf,
``u_knee.square_u[6]``, from above the round's 0.05 ns aim to -0.007 ns.
The round now judges a leaf's buffer by every register on the leaf
(t44e): it skewed three leaves and left that one, and ended at +0.028 ns
at ``u_knee.square_u[8]``.

Runs
----

The closing and release runs were made from a clean clone of ``bd42f8e``
with an empty ``build/``, at the default thread count of 8. Its final DEF
has the SHA-256 of t44e's,
``353e22e1ade89331decd91367c2f05d1b8ce4c9163c49308aae1985e04db6a3d``.

``make signoff SIGNOFF_FLAGS=--record`` on ``bd42f8e`` (signoff-44a, 95 minutes)
   Synthesis, layout, the routed stages with the final DEF's wire splice
   (one net), the hand-off views with their checks, the sign-off run with
   ``--record``, ``make checks``, the SPEF comparison and the second draw
   of the workload. Every step passed, and ``--record`` wrote 19 figures to
   ``runs/signoff.csv`` (9 rows changed). The sign-off run ended::

       PASS  bench        16 of 16 items passed, 291 s
       PASS  slack        42 of 42 items passed, 452 s
       PASS  power        4 of 4 items passed, 731 s
       PASS  mutants      2 of 2 items passed, 1275 s
               note: all: 90.0% by the design's own bench alone, which is what binds at a release
               note: control: 75.0% by the design's own bench alone, which is what binds at a release
       PASS  drc          3 of 3 items passed, 2676 s
       PASS  rtl          7 of 7 items passed, 3268 s
               note: not a full proof: 547 of 16057 compare points rest on 20000 random cycles (u_decimate.filtered[0], ...)
       PASS  goals        6 of 6 items passed, 0 s
       N/A   record       19 figures were written to runs/signoff.csv, not compared
       SIGNOFF PASS mugwort_gl_compact_lib014: 30 passed; not applicable: rebuilt, levels, faults, record

   The project's checks on the same build::

       2_floorplan     49313       735790.0     750512.0      2767997.8    53.70%   54 +- 1   PASS
       idle / work, standard cells     4.09%   limit 15%   PASS
       flops behind clock gates       98.37%   limit 90%   PASS
       spread, 3 stages                              1.113     <= 1.347  PASS   (proc amp)
       east mouths over 90% of a layer's real tracks: 0
       pool near u_regs, u_flow, u_output: 7 modules, 84 flops, 28 on clk_fab, 364 cells (at least 74, 24, 330)
       current density PASS   (663338 segments, worst 0.203 of the limit, a Metal1 cell pin)
       compare_spef: PASS (0 lines differ)
       second draw (+test=workload +seed=2): power_mw 39.163

   Against release 4.3.1's closing run (signoff-431a):

   ===========================  ==============  ==============
   figure                       signoff-431a    signoff-44a
   ===========================  ==============  ==============
   die                          1650.24 x       1988.64 x
                                1326.78 um      1428.84 um
   starting utilization         69.98%          53.70%
   synthesized cells            48,719          49,026
   placed cells                 62,763          62,631
   setup, ``func`` slow         +0.053 ns       +0.028 ns
   hold, ``func`` fast          +0.090 ns       +0.071 ns
   power on the workload        40.483 mW       38.993 mW
   second draw                  40.679 mW       39.163 mW
   clock power                  not compared    7.01 mW
   wire length                  3,103,900 um    2,885,232 um
   IR drop, VDD                 0.068%          0.062%
   clock slew, typical          110.8 ps        103.2 ps
   port skew, ``func`` clk_pix  0.207 ns        0.235 ns
   ===========================  ==============  ==============

   The larger core holds the units with less crowding. The routed wire is
   7% shorter and the workload draws 1.49 mW less, so the power goal is met
   by 4.1 mW.

``make check-port-reach`` on the same build (by hand, added after ``bd42f8e``)
   ::

       port reach: 359 ports, farthest 46.3 um, 0 over 60 um PASS

   The farthest is a hold cell on ``bist_en``'s net. The clock ports feed
   their root buffers 217 um (``clk_pix``) and 422 um (``clk_fab``) from
   their pins, which the check lists and does not judge. Its twin, with
   ``vout_valid``'s buffer moved 200 um, failed as it must.

``.ci/run`` on a fresh clone of ``bd42f8e``, empty ``HOME`` (35 minutes)
   ``ci: 6 passed, 0 failed``, beside the closing run. The count in that
   line was a fixed 6 at ``bd42f8e``; seven targets ran and passed, the
   twin of the wire splice among them, and the line counts them from
   ``3e5d430``.

``.ci/run`` on a fresh clone of ``7723d99``, empty ``HOME`` (34 minutes)
   ``ci: 7 passed, 0 failed``, with the knee skip probe's cell checker in
   ``make check-skip``.

``signoff run signoff/mugwort_gl_compact_lib014.toml --release`` on the same build (release-44r, 59 minutes)
   ``SIGNOFF PASS mugwort_gl_compact_lib014: 32 passed; not applicable:
   rebuilt, levels``. ``faults`` passed 8 of 8 (each caught by the
   ``bist,legalize`` run), ``record`` 21 of 21 against the closing run's
   figures, ``goals`` 6 of 6. The mutant bar counts the main bench alone
   ("90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2
   set aside)" and "80 % (at least 70), 16 of 20 caught (1 others proved
   equivalent)")::

       note: survivor 7 (all): rtl/mg_clock_gate.sv:9: u_gate_recheck.enable stuck at 1 at pin GATE of u_gate_recheck.u_cell
       note: survivor 10 (all): rtl/mg_procamp.sv:42: u_procamp.luma_sum[2] stuck at 0 in 'value > 15'sd2047', ...
       note: survivor 30 (all): rtl/mg_flow.sv:547: bit 5 of a constant inverted in 'if (snapshot_clear) begin', ...
       note: survivor 91 (control): rtl/mg_decimate.sv:129: 'in_valid | (|ahead_valid)' stuck at 1 ...
       note: survivor 94 (control): rtl/mg_line_store.sv:458: u_line_store.read_request stuck at 1 ...
       note: survivor 98 (control): rtl/mg_knee.sv:158: 'difference[c][9:0] != 10'd0' inverted, ...
       note: survivor 108 (control): rtl/mg_knee.sv:158: 'difference[c][12:10] == 3'b000' stuck at 0 ...

   The closing run's mutant table has the extra benches catch 7, 91 and
   94. No bench caught 98 and 108, since the knee's skip probes bind into
   ``mg_knee``, which the mutant check's flat netlist lacks. A cell
   checker added to the probe file after ``bd42f8e`` fails every knee skip
   run of both when the mutant check's own commands are run with it by
   hand, and passes the same runs with no mutant (*Mugwort-GL verification
   plan*, section Surviving mutants). Both only keep the knee's reciprocal
   running where it could skip, and no port shows them.


Not checked
-----------

* The two tests run at 148.5 MHz in the bench; 120 MHz was run by hand
  on both RTLs, not by the sign-off command.
* The rtl check compares 547 of its 16,057 points on 20,000 random cycles,
  not by proof (its own note).
* The wire splice of the final DEF was needed for one net, a spare tie
  net. It keeps every shape, so DRC, LVS and the GDS are those of the
  router's layout, but the order of the paths that the extraction reads is
  OpenROAD's, not the router's.
* Setup closes at +0.028 ns, under the timing round's aim of 0.05 ns.
* The clock ports' nets run 217 um (``clk_pix``) and 422 um (``clk_fab``)
  to their root buffers, which no check judges.
* Metal density is not checked (the block has cell fill only), as before.

