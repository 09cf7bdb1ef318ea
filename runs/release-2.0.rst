Release 2.0
===========

Release 2.0 of ``mugwort_gl`` is commit ``eae5ac8``: release 1.1's
function, register map and pins in a new layout that draws 34.05 mW on the
sign-off workload against release 1.1's 38.83 mW (``power-2.0.rst``). The
records of its runs, the documents that quote them, and one fix of a
failure test (below) were committed after it. None of them changes an
input of the RTL, the constraints, the flow or the sign-off configuration.

Runs
----

Both runs were made on one build of ``eae5ac8``, from a clean checkout
beside the locked files with an empty ``build/``, at the default thread
count of 8.

``make signoff SIGNOFF_FLAGS=--record`` (signoff-7, 44 minutes)
   Synthesis, the flow to GDS with its two ECO rounds, the hand-off views
   with their checks (SDC comparison in both modes, LEF check, the LEF's
   pins and outline against release 1.1's), the sign-off run with
   ``--record``, the project's checks and the comparison of each hand-off
   SPEF with sign-off's extraction. The sign-off run ended::

       PASS  lock         3 of 3 items passed
       PASS  frozen       3 of 3 items passed
       PASS  power        4 of 4 items passed
       PASS  goals        6 of 6 items passed
       PASS  drc          3 of 3 items passed, 1682 s
       figures: ... power_mw=34.053 period_ns=8.333 setup_slack_ns=0.457192 hold_slack_ns=0.109265
       SIGNOFF PASS mugwort_gl: 30 passed; not applicable: rebuilt, levels, faults, record

   Every project check passed: scan shift 8 of 8 chains (588 x 3, 589 x 4,
   719), reset X (696 of 4,839 flops unknown at the assertion, all without
   reset by design, none after), idle power 3.29%, gated flops 98.37%,
   stage spread 1.311 ns, replicated registers with the ten advance copies,
   utilization 54.20% at placement, nothing on TopMetal2, no marker at the
   SRAM seams. Both hand-off SPEFs equal sign-off's extraction line for
   line. The final DEF is byte-identical to that of the trial layout ``f8``
   of the power record.

``signoff run signoff/mugwort_gl.toml --release``
   The release bars on the same build, with the recorded figures, ended::

       PASS  lock         3 of 3 items passed
       PASS  frozen       3 of 3 items passed
       PASS  mutants      2 of 2 items passed   (26 of 30 and 17 of 20 caught, 1 proved)
       PASS  power        4 of 4 items passed
       PASS  goals        6 of 6 items passed
       PASS  record       21 of 21 items passed
       SIGNOFF PASS mugwort_gl: 31 passed; not applicable: rebuilt, levels, faults

   in 19 minutes. The extra benches do not count at a release, so the
   mutants that only change power or clocking survive there: 6 (the
   re-check's coarse gate enable stuck at 1), 31 (the chroma write gate
   held open while a line start waits), 91 (the decimation window clocked
   while empty), 94 (extra reads of S4) and 98 (S1's BIST enable without
   its select), with 29 (a snapshot clear value that no read can see) and
   9 (the proc amp compare, proved equivalent by ``make proof-procamp``).
   With the extra benches the closing run caught 28 of 30 and 20 of 20.

Failure tests
-------------

``make checks-fail handoff-fails`` on the same build rejected every bad
input but one: the stage spread's bad input pointed the knee's ratio stage
at ``ratio_y``, a copy that release 2.0's RTL no longer has, so the check
stopped on an unmatched name instead of judging a spread. The bad input now
names ``gain_y``, which takes the luma from the knee's store, and with that
fix the target rejected it as it must (the knee's spread 5.708 ns against 1.667). The other checks'
failure tests, the RTL comparison's and the bound checkers' were run on
the working tree of the same sources (``power-2.0.rst``,
``doc/verification.rst``).

Tools
-----

The tool versions are those of ``tools/README.rst`` at ``eae5ac8``;
sign-off was ``signoff 1.6d``.

Not checked or open
-------------------

* ``CLIP_COUNT`` cannot saturate (at most 8,380,416 samples a field), and
  the power workload never clips at the output.
* The probed bench and the bound checkers are extra benches, which a
  release run does not count.
* The comparison with release 1.1's RTL is a simulation at 11 taps.
* The RTL comparison left 512 of 16,093 points in the decimator to 20,000
  random cycles rather than proof.
* Metal density and supply current density were not judged, and capture
  mode is not constrained as a mode of its own, as in release 1.0.
* The size is above the plan: 55,007 placed cells against about 32,000.
