Release 4.2
===========

Release 4.2 of ``mugwort_gl`` is commit ``6176e1a``: release 4.1's
function, netlist logic, register map (``ID`` 0x4D474C03), latency, pins,
pin order and outline, timed with the PDK's cell Liberty, revision 0.1.4,
at every corner under ``signoff/mugwort_gl_compact_lib014.toml``, after a
timing ECO on release 4.1's routed database (*Release 4.2 timing ECO at the
PDK's cell Liberty 0.1.4*). It is **not signed off**: the closing run
ended ``SIGNOFF OPEN`` with every check passed but the workload power
goal, 43.58 mW against 43.1 mW, the one row of ``signoff/pending``, and
the release run failed on that goal alone. Releases 4.0 and 4.1 were
rebuilt and signed off first by the same ``make signoff``. The records of
these runs and the documents that quote them were committed after
``6176e1a``; they change no input of the RTL, the patches, the
constraints, the flow or the sign-off configurations. The reason text of
the pending row was corrected after it (0.28 and 0.14 mW for 0.25 and 0.11
mW); its key and the goal are unchanged.

Runs
----

All runs were made from a clean clone of ``6176e1a`` beside the locked
files, with an empty ``build/``, at the default thread count of 8, except
where noted.

``make signoff SIGNOFF_FLAGS=--record`` on ``6176e1a`` (signoff-42a, 119 minutes)
   Release 4.0: ``SIGNOFF PASS mugwort_gl_compact: 30 passed``. Release
   4.1: ``SIGNOFF PASS mugwort_gl_compact_eco: 30 passed``. Their project
   checks, hand-off checks and SPEF comparisons passed, and their rows of
   ``runs/signoff.csv`` came out unchanged. Then release 4.2: the
   extraction of release 4.1's final layout, rounds 1 and 2, the power
   recovery and round 3, each on the extraction before it, the final
   report and GDS (the final DEF has the digest of trial ``lib014-t1``),
   the hand-off views with their checks, the sign-off run with
   ``--record``, the project's checks, the SPEF comparison, the spare
   pool against release 4.1's, the clock report and the 0.1.3 timing as
   information. The sign-off run of release 4.2 ended::

       PASS  lock         3 of 3 items passed, 0 s
       PASS  equiv        6 of 6 items passed, 196 s
       PASS  electrical   19 of 19 items passed, 208 s
       PASS  slack        42 of 42 items passed, 210 s
       PASS  frozen       2 of 2 items passed, 306 s   (pins, outline)
       PASS  clocks       16 of 16 items passed, 362 s
       PASS  power        4 of 4 items passed, 452 s
       PASS  ir           2 of 2 items passed, 598 s
       PASS  lvs          10 of 10 items passed, 700 s
       PASS  rtl          7 of 7 items passed, 1067 s
       PASS  drc          3 of 3 items passed, 1452 s
       OPEN  goals        6 of 7 items passed, 0 s
               fail power_mw: 43.584 (at most 43.1) [open: 43.58 mW on release 4.2's layout against 43.1 mW: ...]
       N/A   record       19 figures were written to runs/signoff.csv, not compared
       figures: ... power_mw=43.584 period_ns=6.734 setup_slack_ns=0.025251 hold_slack_ns=0.036388 ...
       SIGNOFF OPEN mugwort_gl_compact_lib014 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

   The ``frozen`` figures: 36 cells added, 0 removed, 1,557 resized, 10
   moved (goal at most 400), 4,359 nets routed again. The ``rtl`` check
   noted that 509 of its 16,105 compare points rest on 20,000 random
   cycles rather than a proof (``u_decimate.filtered`` among them), as it
   did for release 4.1's netlist; the ``equiv`` check proved the netlist
   against release 4.1's patched RTL.

   Every project check passed on release 4.2: scan shift 8 of 8 chains
   (588, 589, 588, 589, 590, 589, 589 and 721 flops), reset X (698 of
   4,843 flops unknown at the assertion, all without a reset by design,
   none after), idle power 3.49%, gated flops 98.37%, stage spread 1.055
   ns (proc amp), the ten advance copies, utilization (75.34% final),
   nothing on TopMetal2, no marker at the SRAM seams, current density at
   most 0.172 of the kit's limit, release 3.0's and release 4.0's sources
   unchanged, the spare list (2,967 cells left with 217 flops on
   ``clk_pix`` and 27 on ``clk_fab``, the farthest standard cell 127.6 um
   from an unused module, stated) and every one of release 4.1's 3,074
   spare cells in its master, place and orientation. The hand-off checks
   passed (SDC comparison in both modes, LEF check, pins in release 2.0's
   edges and order), both hand-off SPEFs equal sign-off's extraction, and
   the 0.1.3 timing of the same layout gave setup +0.152 ns at the slow
   corner and hold +0.061 ns at the fast one, as information.

``signoff run signoff/mugwort_gl_compact_lib014.toml --release`` on the same build (release-42r, 21 minutes)
   ``SIGNOFF FAIL mugwort_gl_compact_lib014 (not signed off): 31 passed;
   failed: goals``: at a release nothing may stay open, and the power goal
   is. Every other bar held: mutants 26 of 30 caught by the design's own
   bench (86.7%, at least 85%) and 18 of 20 in control logic (90%),
   ``record`` 21 of 21 against the closing run's figures, and ``faults`` 8
   of 8, each fault patch on release 4.1's RTL lines caught by the
   ``bist,legalize`` run::

       PASS  faults       8 of 8 items passed, 156 s
       legalize_id_bit: ID reads 4d474c02, expected 4d474c03
       legalize_refusal_missing: write of LEGALIZE answered OKAY, not ERROR
       legalize_readback_swap: LEGALIZE reads 00000002, expected 00000001
       legalize_knee_late: field 3 line 0 pixel 0: ...
       legalize_fabric_clear: field 21 line 0 pixel 0: ...
       PASS  record       21 of 21 items passed, 0 s

``make lib014-fails`` on the same build, 4 threads (12 minutes)
   Every failing twin of release 4.2 rejected its bad input (19 of 19):
   the shift simulation, reset, power, stage spread, replication,
   TopMetal2, seams, current density, both sources checks, the spare
   check, the SPEF, LEF, pin-order and SDC comparisons, the 0.1.3 summary,
   the moved spare and the change picture. The run was started at 4
   threads, which the ECO's stamps cover, so it ran the ECO chain again
   first: the final DEF came out with the same digest.

``.ci/run`` with an empty ``HOME`` in a fresh clone of ``6176e1a``, 6 threads (13 minutes)
   ``ci: 11 passed, 0 failed``.

Not run
-------

* The kit's extra DRC rules at the release (over 10,000 cells); the
  closing run's DRC ran them.
* Attempts 2 and 3 of the plan (*Release 4.2 timing ECO at the PDK's cell
  Liberty 0.1.4*, section Attempts 2 and 3).
* A scan-shift simulation with the bypass bits set.
