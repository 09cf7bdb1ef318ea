Release 4.0
===========

Release 4.0 of ``mugwort_gl`` is commit ``b35b08c``: the compact
derivative of release 3.0, with release 3.0's function, RTL, 148.5 MHz
grade, latency of 42 cycles and register map in an outline of 1650.24 x
1326.78 um (23% smaller), release 2.0's pins on their edges and in their
order, and 88 modules of spare cells (``compact-4.0.rst``). It is signed
off under ``signoff/mugwort_gl_compact.toml``: the closing run ended
``SIGNOFF PASS`` with ``signoff/pending`` empty, and the release run
passed. The records of its runs and the documents that quote them were
committed after it and change no input of the RTL, the constraints, the
flow or the sign-off configuration.

Runs
----

All runs were made from a clean checkout of ``b35b08c`` beside the locked
files, with an empty ``build/``, at the default thread count of 8.

``make signoff SIGNOFF_FLAGS=--record`` on ``b35b08c`` (signoff-40a, 36 minutes)
   Synthesis, the flow to GDS with the unit regions, the spare cells, two
   ECO rounds and the clock tree's power recovery (379 of 916 clock
   buffers sized down), the hand-off views with their checks, the sign-off
   run with ``--record``, the project's checks and the comparison of each
   hand-off SPEF with sign-off's extraction. The final DEF is
   byte-identical to that of trial ``e2``. The sign-off run ended::

       PASS  lock         3 of 3 items passed, 0 s
       PASS  slack        42 of 42 items passed, 146 s
       PASS  frozen       1 of 1 items passed, 179 s   (pin_order: 0 changes)
       PASS  clocks       16 of 16 items passed, 278 s
       PASS  power        4 of 4 items passed, 356 s
       PASS  mutants      2 of 2 items passed, 448 s   (28 of 30 and 20 of 20 caught)
       PASS  ir           2 of 2 items passed, 477 s
       PASS  lvs          10 of 10 items passed, 562 s
       PASS  rtl          7 of 7 items passed, 950 s
       PASS  drc          3 of 3 items passed, 1194 s
       PASS  goals        6 of 6 items passed, 0 s
       N/A   record       19 figures were written to runs/signoff.csv, not compared
       figures: ... die_area_um2=2.1895e+06 ... power_mw=42.602 period_ns=6.734 setup_slack_ns=0.089995 hold_slack_ns=0.079595 ...
       SIGNOFF PASS mugwort_gl_compact: 30 passed; not applicable: rebuilt, levels, faults, record

   Every project check passed: scan shift 8 of 8 chains (588 x 3,
   589 x 4, 719) with the 248 spare flops set aside, reset X, idle power
   3.47%, gated flops 98.37% with every spare flop behind its module's
   gate, stage spread 1.100 ns (proc amp), the ten advance copies,
   starting utilization 69.98% at the floorplan (73.82% placed, 75.59%
   final), nothing on TopMetal2, no marker at the SRAM seams, supply
   current density at most 0.186 of the kit's limit, release 3.0's
   sources unchanged, channel B's east mouth at 82% of its Metal5 tracks,
   and the spare list (88 modules, 2 spare clocks, 3,074 cells, farthest
   standard cell 127 um from a module, pool 84 flops, 28 on ``clk_fab``,
   364 cells). The hand-off checks passed (SDC comparison in both modes,
   LEF check, LEF pins in release 2.0's edges and order), and both
   hand-off SPEFs equal sign-off's extraction line for line.

``make checks-fail handoff-fails`` on the same build (4 minutes)
   Every project and hand-off check rejected its bad input: the shift
   simulation, reset, power, stage spread, replication, TopMetal2, seam,
   current density, release sources, channel mouth and spare checks, and
   the hand-off SDC, LEF, LEF pin order and SPEF comparisons. The RTL's
   own failure tests (``check-rtl-equivalence-fails``,
   ``check-gap-bench-fails``, ``check-transfer-margin-fails``) were not
   run again, since the RTL, model and testbench are release 3.0's byte
   for byte. CI's floorplan check and its two failing copies ran in CI.

``signoff run signoff/mugwort_gl_compact.toml --release`` on the same build
   The release bars, which allow no open row, ended::

       PASS  lock         3 of 3 items passed, 0 s
       PASS  frozen       1 of 1 items passed, 190 s
       PASS  mutants      2 of 2 items passed, 313 s   (26 of 30 and 18 of 20 caught, 1 proved)
       PASS  power        4 of 4 items passed, 347 s
       PASS  drc          3 of 3 items passed, 556 s
       PASS  rtl          7 of 7 items passed, 946 s
       PASS  goals        6 of 6 items passed, 0 s
       PASS  record       21 of 21 items passed, 0 s
       SIGNOFF PASS mugwort_gl_compact: 31 passed; not applicable: rebuilt, levels, faults

   in 16 minutes. The ``record`` check compared against
   ``runs/signoff.csv`` as the closing run's ``--record`` had rewritten
   it; that file is committed after ``b35b08c``. The extra benches do not
   count at a release, so the same mutants survive as at release 3.0: 6
   (the re-check's coarse gate enable stuck at 1), 31 (the chroma write
   side held while a line start waits), 91 (the decimation window clocked
   while empty) and 94 (extra reads of S4), with 29 (a snapshot clear
   value that no read can see) and 9 (the proc amp compare, proved
   equivalent by ``make proof-procamp``). The ``rtl`` check proved 4,341
   of 4,853 registers' next states and left 512 compare points of the
   decimator's outputs to 64 random runs.

Liberty 0.1.4
-------------

Timed with the PDK's cell Liberty 0.1.4, which sign-off does not read, the
final layout misses 148.5 MHz at the slow corner by 0.148 ns on 38 of
11,078 endpoints (TNS -2.38 ns), with hold at the fast corner +0.057 ns
(``compact-4.0.rst``, *Liberty revision 0.1.4*).

Not run
-------

* The kit's extra DRC rules at the release (over 10,000 cells); the
  closing run's DRC ran them.
* Metal density, and a top-level router on the LEF.
