Release 3.0
===========

Release 3.0 of ``mugwort_gl`` is commit ``b677599``: the 148.5 MHz speed
grade, with release 2.0's function, latency of 42 cycles, register map,
pins, pin shapes and outline (``speed-3.0.rst``). It is signed off: the
closing run ended ``SIGNOFF PASS`` with ``signoff/pending`` empty, and the
release run passed. Its flow is that of ``8fc32b0``, which missed the
power goal by 0.03 mW, with the clock tree's power recovery after the ECO
rounds (``speed-3.0.rst``, *Clock power recovery*). The records of its
runs and the documents that quote them were committed after it and change
no input of the RTL, the constraints, the flow or the sign-off
configuration.

Runs
----

All runs were made from clean checkouts beside the locked files, each with
an empty ``build/``, at the default thread count of 8.

``make signoff SIGNOFF_FLAGS=--record`` on ``b677599`` (signoff-30c, 42 minutes)
   Synthesis, the flow to GDS with its two ECO rounds and the clock tree's
   power recovery, the hand-off views with their checks, the sign-off run
   with ``--record``, the project's checks and the comparison of each
   hand-off SPEF with sign-off's extraction. The layout up to the second
   ECO round is that of signoff-30b (its ECO reports equal), and the final
   DEF is byte-identical to that of trial ``x_cp2``. The power recovery
   sized down 160 of 920 clock buffers and routed 244 nets again. The
   sign-off run ended::

       PASS  lock         3 of 3 items passed, 0 s
       PASS  slack        42 of 42 items passed, 169 s
       PASS  frozen       3 of 3 items passed, 199 s
       PASS  clocks       16 of 16 items passed, 309 s
       PASS  power        4 of 4 items passed, 372 s
       PASS  mutants      2 of 2 items passed, 527 s   (28 of 30 and 20 of 20 caught)
       PASS  drc          3 of 3 items passed, 1504 s
       PASS  goals        6 of 6 items passed, 0 s
       N/A   record       19 figures were written to runs/signoff.csv, not compared
       figures: ... power_mw=42.781 period_ns=6.734 setup_slack_ns=0.093574 hold_slack_ns=0.076001 ...
       SIGNOFF PASS mugwort_gl_148: 30 passed; not applicable: rebuilt, levels, faults, record

   Every project check passed: scan shift 8 of 8 chains (588 x 3, 589 x 4,
   719), reset X (696 of 4,839 flops unknown at the assertion, all without
   reset by design, none after), idle power 3.02%, gated flops 98.37%,
   stage spread 1.124 ns (proc amp), replicated registers with the ten
   advance copies, starting utilization 53.74% at the floorplan (55.02%
   placed, 56.38% final), nothing on TopMetal2, no marker at the SRAM
   seams. The hand-off checks passed (SDC comparison in both modes, LEF
   check, LEF pins and outline equal to release 2.0's with 356 pins'
   antenna figures changed), and both hand-off SPEFs equal sign-off's
   extraction line for line.

``signoff run signoff/mugwort_gl_148.toml --release`` on the same build
   The release bars, which allow no open row, ended::

       PASS  lock         3 of 3 items passed, 0 s
       PASS  frozen       3 of 3 items passed, 214 s
       PASS  mutants      2 of 2 items passed, 272 s   (26 of 30 and 18 of 20 caught, 1 proved)
       PASS  power        4 of 4 items passed, 391 s
       PASS  rtl          7 of 7 items passed, 999 s
       PASS  goals        6 of 6 items passed, 0 s
       PASS  record       21 of 21 items passed, 0 s
       SIGNOFF PASS mugwort_gl_148: 31 passed; not applicable: rebuilt, levels, faults

   in 17 minutes. Its DRC left out the kit's extra rules, as the command
   does at a release of over 10,000 cells; the closing run's DRC had run
   them. The extra benches do not count at a release, so the same mutants
   survive there as on signoff-30b's build: 6 (the re-check's coarse gate
   enable stuck at 1), 31 (the chroma write side held while a line start
   waits), 91 (the decimation window clocked while empty) and 94 (extra
   reads of S4), with 29 (a snapshot clear value that no read can see) and
   9 (the proc amp compare, proved equivalent by ``make proof-procamp``).

``make signoff SIGNOFF_FLAGS=--record`` on ``8fc32b0`` (signoff-30b, 40 minutes)
   The flow without the clock tree's power recovery. Synthesis, the flow to GDS with its two ECO rounds, the hand-off views
   with their checks (SDC comparison in both modes, LEF check, the LEF's
   pins and outline against release 2.0's), the sign-off run with
   ``--record``, the project's checks and the comparison of each hand-off
   SPEF with sign-off's extraction. The final DEF is byte-identical to
   that of trial ``x_mix``. The sign-off run ended::

       PASS  lock         3 of 3 items passed
       PASS  frozen       3 of 3 items passed
       PASS  slack        42 of 42 items passed
       PASS  clocks       16 of 16 items passed
       PASS  power        4 of 4 items passed
       PASS  mutants      2 of 2 items passed   (28 of 30 and 20 of 20 caught)
       PASS  drc          3 of 3 items passed, 1467 s
       OPEN  goals        5 of 6 items passed
               fail power_mw: 43.132 (at most 43.1) [open: ...]
       figures: ... power_mw=43.132 period_ns=6.734 setup_slack_ns=0.12233 hold_slack_ns=0.10135
       SIGNOFF OPEN mugwort_gl_148 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

   Every project check passed: scan shift 8 of 8 chains (588 x 3, 589 x 4,
   719), reset X (696 of 4,839 flops unknown at the assertion, all without
   reset by design, none after), idle power 3.11%, gated flops 98.37%,
   stage spread 1.124 ns (proc amp), replicated registers with the ten
   advance copies, starting utilization 53.74% at the floorplan (55.02%
   placed, 56.43% final), nothing on TopMetal2, no marker at the SRAM
   seams. The hand-off checks passed (SDC comparison in both modes, LEF
   check, LEF pins and outline equal to release 2.0's with 356 pins'
   antenna figures changed), and both hand-off SPEFs equal sign-off's
   extraction line for line.

``signoff run signoff/mugwort_gl_148.toml --release`` on signoff-30b's build
   The release bars, which allow no open row, ended::

       PASS  lock         3 of 3 items passed
       PASS  frozen       3 of 3 items passed
       PASS  mutants      2 of 2 items passed   (26 of 30 and 18 of 20 caught, 1 proved)
       PASS  power        4 of 4 items passed
       FAIL  goals        5 of 6 items passed
               fail power_mw: 43.132 (at most 43.1) [open: ...]
       PASS  record       21 of 21 items passed
       SIGNOFF FAIL mugwort_gl_148 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

   in 16 minutes, on the power goal alone, as expected: a release allows
   no open row. The extra benches do not count at a release, so the
   mutants that only change power or clocking survive there: 6 (the
   re-check's coarse gate enable stuck at 1), 31 (the chroma write side
   held while a line start waits), 91 (the decimation window clocked while
   empty) and 94 (extra reads of S4), with 29 (a snapshot clear value that
   no read can see) and 9 (the proc amp compare, proved equivalent by
   ``make proof-procamp``).

``make signoff SIGNOFF_FLAGS=--record`` on ``5d40681`` (signoff-30a, 39 minutes)
   The flow before the layout stages took sign-off's cell Liberty (trial
   ``x_t16``'s layout, DEF equal). It ended ``SIGNOFF OPEN mugwort_gl_148
   (not signed off): 29 passed; open: goals``, with setup +0.071 ns, hold
   +0.116 ns at the fast corner and 43.519 mW against the goal, and every
   project check passed. Its record in ``runs/signoff.csv`` was replaced
   by signoff-30b's, and that by signoff-30c's.

Failure tests
-------------

``make checks-fail handoff-fails integration-tables-fails`` on
signoff-30c's build rejected every bad input, in 4 minutes: the swapped
scan chain, the register bank flop without reset, the workload without
video (idle ratio 102.22%), the regrouped knee (spread 4.248 ns), the
advance copy that drives nothing, the TopMetal2 strap, the SRAM pair
0.5 um apart, the changed video input budget in the hand-off SDC, the
moved pin in the LEF (three checks), the SPEF with nominal capacitance and
the shortened scan chain list. ``make check-rtl-equivalence-fails
check-gap-bench-fails check-transfer-margin-fails`` on the same checkout
rejected the planted RTL difference, each of the bound checkers' faults
and the third acknowledge stage of the field-start wait, in 87 seconds.
The same tests had passed in the same way on signoff-30b's build.

Tools
-----

The tool versions are those of ``tools/README.rst``; sign-off was
``signoff 1.6d``.

Not checked or open
-------------------

* Timed with the PDK's later cell Liberty (revision 0.1.4), which sign-off
  does not read, the layout misses 148.5 MHz at the slow corner by up to
  0.116 ns on 103 endpoints, with hold met by 0.056 ns at the fast corner
  (``speed-3.0.rst``, *Liberty revisions*).
* ``CLIP_COUNT`` cannot saturate (at most 8,380,416 samples a field), and
  the power workload never clips at the output.
* The probed bench and the bound checkers are extra benches, which a
  release run does not count. Mutant 29 (a cleared snapshot value that no
  read can see) survives every bench.
* The comparison with release 2.0's RTL is a simulation at 11 taps, and
  the sign-off command's RTL check proved the next state of 4,340 of
  4,853 registers and left the other 513 to 64 random runs of 20,000
  cycles rather than proof (signoff-30c).
* Metal density and supply current density were not judged, and capture
  mode is not constrained as a mode of its own.
* The size is above the plan: 54,197 placed cells against about 32,000.
* The clock tree's power recovery follows the mean clock arrival with the
  router's timer and the port paths' slack, not with sign-off's choice of
  reference register: sign-off read setup 6 ps and hold 8 ps below the
  stage's own figures.
