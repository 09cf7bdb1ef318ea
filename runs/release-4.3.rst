Release 4.3
===========

Release 4.3 of ``mugwort_gl`` is commit ``0592af3``: release 4.1's
function, register map (``ID`` 0x4D474C03), latency of 42, pins, pin order
and outline, with the knee's and the re-check's skip rules and four
timing changes in the RTL, laid out again on release 4.0's floorplan with
the PDK's cell Liberty 0.1.4 in every stage, under
``signoff/mugwort_gl_compact_lib014.toml``. It replaces release 4.2 for a
chip at 0.1.4 and is a new mask set. The baseline, the RTL changes and the
trials are in *Release 4.3 power and timing at the PDK's cell Liberty
0.1.4*.

The closing run ended ``SIGNOFF PASS`` with the power goal met by 2.6 mW.
The release run fails the mutant bar alone: the locked bench catches 25
of 30 mutants (83.3%, bar 85%). The commits after ``0592af3`` change the
records, the documents, the floorplan check's source of the pin order and
the log folder of ``make check-skip``; none is an input of the layout or
the sign-off run.

Runs
----

All runs were made from a clean clone of ``0592af3`` beside the locked
files, with an empty ``build/``, at the default thread count of 8.

``make signoff SIGNOFF_FLAGS=--record`` on ``0592af3`` (signoff-43a, 61 minutes)
   Synthesis, layout, the ECO rounds, the clock tree's power recovery, the
   data-cell power recovery and the timing round, the final report and
   GDS, the hand-off views with their checks, the sign-off run with
   ``--record``, ``make checks``, the SPEF comparison and the second draw
   of the workload. Every step passed. The sign-off run ended::

       PASS  frozen       2 of 2 items passed, 179 s   (pins, outline: 0 changes)
       PASS  electrical   19 of 19 items passed, 273 s
       PASS  slack        42 of 42 items passed, 274 s
       PASS  power        4 of 4 items passed, 375 s
       PASS  ir           2 of 2 items passed, 514 s
       PASS  lvs          10 of 10 items passed, 582 s
       PASS  mutants      2 of 2 items passed, 659 s
       PASS  drc          3 of 3 items passed, 1215 s
       PASS  goals        6 of 6 items passed, 0 s
       N/A   record       19 figures were written to runs/signoff.csv, not compared
       figures: ... synth_cells=48719 die_area_um2=2.1895e+06 cell_area_um2=8.7641e+05
         wire_length_um=3.1039e+06 power_mw=40.483 period_ns=6.734 setup_slack_ns=0.053142
         hold_slack_ns=0.09047 ...
       SIGNOFF PASS mugwort_gl_compact_lib014: 30 passed; not applicable: rebuilt, levels, faults, record

   * Setup +0.053 ns at the slow corner in ``func``
     (``u_decimate...operand_held[5][1]`` to ``u_decimate.filtered[6]``),
     hold +0.090 ns at the fast corner in both modes (``scan_in[4]`` into
     the knee's delay store), +0.289 ns at the slow corner; ``shift``
     setup +17.13 ns.
   * Power 40.483 mW on the workload (internal 24.879, switching 15.591,
     leakage 0.013); the second draw (``+test=workload +seed=2``, ``make
     power-second-draw``) 40.679 mW. IR drop 0.068% on VDD.
   * Clock slew at the registers 110.8 ps at the typical corner; port
     skew 0.207 ns (``clk_pix``) and 0.053 ns (``clk_fab``) in ``func``,
     1.008 ns in ``shift`` (bound 1.2 ns, an SRAM capture register).
   * Global route overflow (``build/flow/logs/ihp-sg13g2/mugwort_gl/base/5_1_grt.log``,
     ``build/flow/routed/power/eco.log``): 733 gcell edges over the
     adjusted capacity, 318 after the stage's repairs, 12 after the power
     recovery's reroute, none over the real capacity.
   * ``mutants``: 26 of 30 (86.7%) and 18 of 20 (90%) with the probed
     benches; the locked bench alone 25 of 30 and 15 of 20.
   * ``rtl``: 4,288 of 4,842 registers' next states proved; 554 compare
     points of the decimator's outputs rest on 64 random runs of 20,000
     cycles. ``equiv`` proved the final netlist equal to the synthesized
     one on every register, output and macro input.

   The project's checks: every scan chain shifted (eight chains, 588 to
   721 flops), no register unknown after the resets, idle power 3.69% of
   the workload's, 98.37% of the flops behind clock gates, every stage
   met and the largest spread 1.041 ns (the proc amp, limit 1.347 ns),
   current density, the seams, the channel mouths (largest 80.1% of
   Metal5's real tracks at B) and the spare check (90 modules) passed.
   The hand-off LEF equals release 4.1's in pins and outline
   (``check-handoff-lef-release41``, 383 pins, 0 with new shapes) and
   keeps release 2.0's edges and order.

``make clocks-routed`` on the same build
   Register clock arrival at the slow corner 1.49 to 2.77 ns on
   ``clk_pix`` (mean 1.71, slew 172.3 ps), 1.24 to 1.33 ns on ``clk_fab``;
   the SRAM clocks 1.56 to 1.67 ns with their capture registers 0.93 to
   1.11 ns later.

``signoff run signoff/mugwort_gl_compact_lib014.toml --release`` on the same build (release-43r, 40 minutes)
   ``SIGNOFF FAIL mugwort_gl_compact_lib014 (not signed off): 31 passed;
   failed: mutants``. ``faults`` passed 8 of 8 (each LEGALIZE fault on
   the merged RTL caught by the ``bist,legalize`` run), ``record`` 21 of
   21 against the closing run's figures, ``goals`` 6 of 6. The mutant bar
   counts the locked bench alone::

       FAIL  mutants      1 of 2 items passed, 468 s
               fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
               note: survivor 2 (all): rtl/mg_recheck.sv:659: bit 0 of a constant inverted in
                 '(difference < -13'sd2048) ? -12'sd2048 : difference[11:0]', ... u_recheck.g_vector[1].u_vector.excursion
               note: survivor 7 (all): rtl/mg_clock_gate.sv:9: u_gate_recheck.enable stuck at 1 at pin GATE of u_gate_recheck.u_cell
               note: survivor 10 (all): rtl/mg_procamp.sv:42: u_procamp.luma_sum[2] stuck at 0 in 'value > 15'sd2047', ...
               note: survivor 15 (all): rtl/mg_rgb_to_ycc.sv:47: 'value < -17'sd2048' inverted, in the logic of u_rgb_to_ycc.b_minus_y
               note: survivor 30 (all): rtl/mg_flow.sv:546: bit 5 of a constant inverted in 'if (snapshot_clear) begin', ...

   The control mutants passed, 16 of 20 (80%, bar 70%). Survivors 2 and
   15 lie in saturation branches of the new RTL that the locked bench
   never drives; the miter's ``saturation_limits`` segment drives both,
   and plants 12 and 13 of its table reproduce and catch them. Survivor
   10 is proved equivalent by ``make proof-procamp``, 30 cannot reach a
   read, and 7 changes only power (*Verification plan*, Surviving
   mutants). A mutant-only run with the bench's random run on seed 2, and
   one with sign-off's patience at 12, left the same survivors. The
   design, the locked bench and the draw were left as they are.

Eight groups of release 4.2's baseline
--------------------------------------

Worst setup of each group on the release layout (``make checks``, stage
table, router's SPEF, slow corner), against release 4.2's baseline on
release 4.1's layout at 0.1.4:

==============  ==================================  =========  =======
unit            stage                               4.2 base   4.3
==============  ==================================  =========  =======
knee            minimum and square                  -0.103     +0.110
back matrix     color-difference scales             -0.149     +0.103
decimator       last products and saturation        -0.103     +0.086
decimator       mirrored sums and first products    -0.023     +0.087
vertical        taps (now tap products)             -0.047     +0.170
interpolator
re-check        reciprocal                          -0.032     +0.123
re-check        three-pixel minimum                 -0.002     +0.101
==============  ==================================  =========  =======

The back matrix's ``out_cb`` and ``out_cr`` are one stage and one row.

Margins against releases 4.1 and 4.2
------------------------------------

=========================  ===========  ===========  ===========
figure                     4.1 (0.1.3)  4.2 (0.1.4)  4.3 (0.1.4)
=========================  ===========  ===========  ===========
setup, slow, ``func``      +0.089       +0.025       +0.053
hold, fast                 +0.079       +0.036       +0.090
power on the workload      42.62        43.58        40.48
power margin to 43.1 mW    0.48         -0.48        2.62
second draw                not run      not run      40.68
=========================  ===========  ===========  ===========
