Release 1.1
===========

Release 1.1 of ``mugwort_gl`` is commit ``03c205c``: release 1.0's design,
constraints and flow, unchanged, with the clip counter of ``eco/`` built as
an ECO on release 1.0's routed database. The records of its runs were
committed after it and change no input of the RTL, the patches, the
constraints or the flows.

Runs
----

Both runs were made on one build of ``03c205c``, from a clean checkout
with an empty ``build/``, at the default thread count of 8.

``make signoff SIGNOFF_FLAGS=--record`` (signoff-6, 79 minutes)
   Release 1.0 from the RTL to GDS with its ECO stage and hand-off views,
   the release 1.1 ECO on its routed database with its own hand-off views
   (the LEF held equal to release 1.0's), both sign-off configurations with
   ``--record``, the project's checks on both layouts and the comparison of
   each hand-off SPEF with sign-off's extraction. It ended::

       SIGNOFF PASS mugwort_gl: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
       SIGNOFF PASS mugwort_gl_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

   and every project check passed on both layouts (scan shift 8 of 8 chains, reset X, idle power 3.23%, gated flops 98.36%, stage spread 1.348 ns, replicated registers 10 of 10, utilization, TopMetal2, SRAM seams, on the ECO layout; the same on release 1.0 with 98.34% and 1.359 ns). Release
   1.0's DEF was byte-identical to its closing run's. ``lock`` was not
   applicable in that checkout, which had no copy of the locked limits
   beside it; it passed in the working checkout.

``signoff run signoff/mugwort_gl_eco.toml --release``
   The release bars on the same build, from a checkout of ``03c205c`` with
   the recorded figures, ended::

       PASS  lock         1 of 1 items passed
       PASS  mutants      2 of 2 items passed   (28 of 30 and 17 of 20 caught)
       PASS  goals        8 of 8 items passed
       PASS  record       21 of 21 items passed
       SIGNOFF PASS mugwort_gl_eco: 31 passed; not applicable: rebuilt, levels, faults

   in 16 minutes. The probed bench is an extra bench, which a release run
   does not count, so the mutants that change only power (survivors 6,
   92, 98 and 99: a clock gate, SRAM reads and selects, a valid bit that
   keeps a gate open) survive there, as in release 1.0. With the probed
   bench, signoff-6 caught 29 of 30 and 20 of 20; the one survivor left
   (9, the proc amp compare) is proved equivalent by
   ``make proof-procamp``.

Tools
-----

The tool versions are those of ``tools/README.rst`` at ``03c205c``;
sign-off was ``signoff 1.6d``.

Not checked or open
-------------------

* ``CLIP_COUNT`` cannot saturate (at most 8,380,416 samples a field), so
  the saturating branch is not covered by any test.
* The power workload never clips at the output, so the counter's own
  switching is missing from the work power and the idle ratio.
* Counters written one fabric cycle apart would pass the bench, which
  reads one register per cycle.
* The probed bench is an extra bench, which a release run does not count.
* The hand-off views use the PDK's standard-cell Liberty, sign-off the
  flow platform's older copy; the views read setup about 0.11 ns lower.
* The RTL comparison left 510 of 16,048 points in the decimator to 20,000
  random cycles rather than proof.
* Metal density and supply current density were not judged, and capture
  mode is not constrained as a mode of its own, as in release 1.0.
* The size is above the plan: 57,795 placed cells against about 32,000.
