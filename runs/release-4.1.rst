Release 4.1
===========

Release 4.1 of ``mugwort_gl`` is commit ``b13d935``: release 4.0 with the
staged register ``LEGALIZE`` (``KNEE_BYPASS``, ``RECHECK_BYPASS``) and
``ID`` 0x4D474C03, made in the metal and via layers of release 4.0's
routed database with 107 of its spare cells (``eco-4.1.rst``). It is
signed off under ``signoff/mugwort_gl_compact_eco.toml``, and release 4.0
under ``signoff/mugwort_gl_compact.toml`` in the same ``make signoff``:
the closing run ended ``SIGNOFF PASS`` for both with ``signoff/pending``
empty, and the release run of release 4.1 passed. The records of its runs
and the documents that quote them were committed after it and change no
input of the RTL, the patches, the constraints, the flow or the sign-off
configurations.

Runs
----

All runs were made from a clean checkout of ``b13d935`` beside the locked
files, with an empty ``build/``, at the default thread count of 8.

``make signoff SIGNOFF_FLAGS=--record`` on ``b13d935`` (signoff-41a, 77 minutes)
   Release 4.0 first: synthesis, the flow to GDS, its hand-off views, the
   sign-off run, the project's checks and the SPEF comparison, as in
   ``release-4.0.rst``, ending ``SIGNOFF PASS mugwort_gl_compact: 30
   passed`` with the same figures (setup +0.090 ns, hold +0.080 ns, 42.60
   mW) and a final DEF byte-identical to release 4.0's closing run. Then
   release 4.1: the patched copy and its reference synthesis, the ECO on
   release 4.0's ``6_final.odb`` (107 spares, 245 nets routed again, no
   marker), the final report and GDS, the hand-off views with their
   checks, the sign-off run with ``--record``, the project's checks on the
   changed layout with the GDS layer comparison, and the SPEF comparison.
   The sign-off run of release 4.1 ended::

       PASS  lock         2 of 2 items passed, 0 s
       PASS  equiv        6 of 6 items passed
       PASS  frozen       3 of 3 items passed   (base_layers, pins, outline)
       PASS  slack        42 of 42 items passed
       PASS  clocks       16 of 16 items passed
       PASS  power        4 of 4 items passed
       PASS  mutants      2 of 2 items passed
       PASS  lvs          10 of 10 items passed, 697 s
       PASS  rtl          7 of 7 items passed, 1076 s
       PASS  drc          3 of 3 items passed, 1366 s
       PASS  goals        10 of 10 items passed, 0 s   (cells added, removed, resized and moved all 0)
       N/A   faults       8 faults are planted only at a release; no [[fault]] is listed for this run
       N/A   record       19 figures were written to runs/signoff.csv, not compared
       figures: ... power_mw=42.617 period_ns=6.734 setup_slack_ns=0.08937 hold_slack_ns=0.079313 ...
       SIGNOFF PASS mugwort_gl_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   Every project check passed on release 4.1: the GDS layers (10 differ,
   Metal2 to TopMetal1 and Via1 to TopVia1, none below Metal1), scan shift
   8 of 8 chains (588, 589, 588, 589, 590, 589, 589 and 721 flops), reset
   X (698 of 4,843 flops unknown at the assertion, all without a reset by
   design, none after), idle power 3.48%, gated flops 98.37%, stage spread
   1.100 ns (proc amp), the ten advance copies, utilization, nothing on
   TopMetal2, no marker at the SRAM seams, current density at most 0.186
   of the kit's limit, release 3.0's and release 4.0's sources unchanged,
   and the spare list (107 used, 2,967 cells left with 217 flops on
   ``clk_pix`` and 27 on ``clk_fab``, the farthest standard cell 127.6 um
   from an unused module, stated). The hand-off checks passed (SDC
   comparison in both modes, LEF check, LEF equal to release 4.0's), and
   both hand-off SPEFs equal sign-off's extraction.

``signoff run signoff/mugwort_gl_compact_eco.toml --release`` on the same build (signoff-41r, 20 minutes)
   ``SIGNOFF PASS mugwort_gl_compact_eco: 32 passed; not applicable:
   rebuilt, levels``. The release bars hold: mutants 26 of 30 caught by the
   design's own bench (86.7%, at least 85%) and 18 of 20 in control logic
   (90%, at least 70%), with the survivors of release 4.0's release run
   (the re-check's coarse gate enable stuck at 1, which changes only power,
   and the proc amp compare that ``make proof-procamp`` proves
   equivalent); ``record`` 21 of 21 against the closing run's figures; and
   ``faults`` 8 of 8, each fault patch on the new RTL lines caught by the
   ``bist,legalize`` run::

       PASS  faults       8 of 8 items passed, 141 s
       legalize_refusal_missing: write of LEGALIZE answered OKAY, not ERROR
       legalize_readback_swap: LEGALIZE reads 00000002, expected 00000001
       legalize_id_bit: ID reads 4d474c02, expected 4d474c03
       legalize_knee_late: field 3 line 0 pixel 0: ...
       legalize_fabric_clear: field 21 line 0 pixel 0: ...
       PASS  record       21 of 21 items passed, 0 s

   The copies that the fault check plants lack 132 built files over 1 MB
   (the project is over 3 GB), which the bench does not read.

``make eco-checks-fail eco-handoff-fails checks-fail handoff-fails eco-picture-fails`` on the same build (12 minutes)
   Every project and hand-off check rejected its bad input, for release 4.1
   and for release 4.0: the layer comparison (a NAND gate moved a site),
   the shift simulation, reset, power, stage spread, replication,
   TopMetal2, seam, current density, both sources checks, the SPEF, LEF,
   SDC and pin-order comparisons, the channel mouths (release 4.0), and
   the picture script's refusal of a spare table that the DEF does not
   match.

``.ci/run`` with an empty ``HOME`` in a fresh clone of ``b13d935`` (14 minutes)
   ``ci: 11 passed, 0 failed``: both sources checks and their twins, the
   head's bench, coverage and mutants, the flow through global placement
   with its checks, the early sign-off run, the field-start wait, and
   release 4.1's patch refusal twin with its bench, coverage and mutants.

Liberty 0.1.4
-------------

Timed with the PDK's cell Liberty 0.1.4, which sign-off does not read, the
final layout of release 4.1 misses 148.5 MHz at the slow corner by 0.149
ns on 39 of 11,086 endpoints (TNS -2.35 ns), with hold at the fast corner
+0.057 ns; release 4.0 gave -0.148 ns on 38 endpoints and +0.057 ns
(``eco-4.1.rst``, *Not run or not checked*).

Not run
-------

* The kit's extra DRC rules at the release (over 10,000 cells); the
  closing run's DRC ran them.
* A scan-shift simulation with the bypass bits set.
