Runs
====

One row per run that decided something. Setup slack is at the slow corner
in mode ``func``, hold at the fast corner. Slacks after placement and
global route come from the flow's own timing (estimated parasitics), and
routed figures from the sign-off command (extracted parasitics).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - synth-taps
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,004 cells at 11 taps
     - ``synth-taps.rst``
   * - place-1
     - global placement, 15 taps
     - -0.185
     - -0.185
     - not run
     - not run
     - not run
     - 53.95% of 2000.16 x 1428.84 um
     - ``place-capture.rst``
   * - place-2
     - global placement, 15 taps
     - +0.423
     - 0
     - not run
     - not run
     - not run
     - 53.95% of 2000.16 x 1428.84 um
     - ``place-capture.rst``
   * - place-3
     - global placement, 11 taps
     - +0.222
     - 0
     - not run
     - not run
     - not run
     - 53.9% of 1973.76 x 1409.94 um
     - ``synth-taps.rst``
   * - cts-2
     - clock tree, 11 taps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - skew 0.14 ns, slew 109 ps
     - ``cts-root-cluster.rst``
   * - route-1
     - sign-off timing, 2 um gaps
     - +0.713 (shift -3.911)
     - -3.911
     - +0.027
     - 0 over real capacity
     - 0
     - 54.8%
     - ``route-shift-bounds.rst``
   * - signoff-1
     - whole sign-off run, 2 um gaps
     - +0.731
     - 0
     - +0.031
     - 0 over real capacity
     - 0
     - 54.8%
     - ``signoff-first-pass.rst``
   * - signoff-2
     - whole sign-off run with ``--record``, 6 um gaps
     - +0.434
     - 0
     - -0.029
     - 0 over real capacity
     - 0
     - 54.7% of 1968.48 x 1406.16 um
     - ``signoff-first-pass.rst``
   * - signoff-3
     - whole sign-off run with ``--record``, repair margins
     - +0.740
     - 0
     - +0.107
     - 0 over real capacity
     - 0
     - 55.7% of 1968.48 x 1406.16 um
     - ``signoff-first-pass.rst``
   * - closure-1
     - ECO stage, write drivers kept from repair
     - not run
     - not run
     - not run
     - 0 over real capacity
     - 0 router markers
     - not recorded
     - ``closure.rst``
   * - closure-2
     - sign-off slack and electrical, ECO limits before timing
     - +0.523
     - 0
     - +0.144
     - 0 over real capacity
     - 0 router markers
     - not recorded
     - ``closure.rst``
   * - closure-3
     - sign-off slack and electrical, ECO in the new order
     - +0.526
     - 0
     - +0.126
     - 0 over real capacity
     - 0 router markers
     - not recorded
     - ``closure.rst``
   * - closure-4
     - sign-off slack and electrical, write drivers after placement
     - +0.559
     - 0
     - +0.132
     - 0 over real capacity
     - 0 router markers
     - not recorded
     - ``closure.rst``
   * - closure-5
     - whole sign-off run on closure-4's layout
     - +0.559
     - 0
     - +0.132
     - 0 over real capacity
     - 0
     - 55.8% of 1968.48 x 1406.16 um
     - ``closure.rst``
   * - signoff-4
     - ``make signoff`` with ``--record`` from a clean checkout, commit
       ``05686b8``: SIGNOFF PASS, project checks pass
     - +0.559
     - 0
     - +0.132
     - 0 over real capacity
     - 0
     - 55.8% of 1968.48 x 1406.16 um
     - ``closure.rst``
   * - release-check
     - ``signoff run --release`` on signoff-4's build: SIGNOFF PASS
     - +0.559
     - 0
     - +0.132
     - 0 over real capacity
     - 0
     - 55.8% of 1968.48 x 1406.16 um
     - ``closure.rst``
   * - closure-6
     - sign-off slack and electrical, port buffers at their pins
     - +0.558
     - 0
     - +0.139
     - 0 over real capacity
     - 0 router markers
     - not recorded
     - ``closure.rst``
   * - signoff-5
     - ``make signoff`` with ``--record`` from a clean checkout, commit
       ``8c30ad4``: SIGNOFF PASS, project checks pass
     - +0.558
     - 0
     - +0.139
     - 0 over real capacity
     - 0
     - 56.0% of 1968.48 x 1406.16 um
     - ``closure.rst``
   * - release-1.0
     - ``signoff run --release`` on signoff-5's build
     - +0.558
     - 0
     - +0.139
     - 0 over real capacity
     - 0
     - 56.0% of 1968.48 x 1406.16 um
     - ``release-1.0.rst``
   * - eco-1
     - ECO, clip flags combinational to the counters, repaired (router's
       timer, extracted where unchanged)
     - -3.163
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - ``eco-1.1.rst``
   * - eco-2
     - ECO, clip flags registered in the output unit, repaired (router's
       timer)
     - -3.251
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - ``eco-1.1.rst``
   * - eco-3
     - ECO, as eco-2 with new cells drawn to their connections, repaired
       (router's timer)
     - -1.388
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - ``eco-1.1.rst``
   * - eco-4
     - ECO, clip flags registered in the flow unit, routed and extracted:
       sign-off ``--only logic,timing,layout``, all passed but power and
       IR (bench of release 1.0)
     - +0.553
     - 0
     - +0.137
     - not recorded
     - 0
     - 402 cells added
     - ``eco-1.1.rst``
   * - eco-5
     - ECO with the hold pass of touched inputs: whole sign-off run,
       frozen placement and the cell bound failed
     - +0.553
     - 0
     - +0.139
     - not recorded
     - 0
     - 704 cells added
     - ``eco-1.1.rst``
   * - eco-6
     - ECO with release 1.0's cells locked and the pin nets held: whole
       sign-off run, all passed but the record (no row yet)
     - +0.552
     - 0
     - +0.138
     - not recorded
     - 0
     - 56.4% of 1968.48 x 1406.16 um
     - ``eco-1.1.rst``
   * - signoff-6
     - ``make signoff`` with ``--record`` from a clean checkout, commit
       ``03c205c``: SIGNOFF PASS for release 1.0 and for the release 1.1
       ECO, project checks pass on both layouts (release 1.1 figures)
     - +0.552
     - 0
     - +0.138
     - 0 over real capacity
     - 0
     - 56.4% of 1968.48 x 1406.16 um
     - ``eco-1.1.rst``
   * - release-1.1
     - ``signoff run --release`` of the ECO configuration on signoff-6's
       build
     - +0.552
     - 0
     - +0.138
     - 0 over real capacity
     - 0
     - 56.4% of 1968.48 x 1406.16 um
     - ``release-1.1.rst``
   * - b20-base
     - release 1.0's flow on release 1.1's merged sources (commit
       ``0d4b2b5``), whole layout, sign-off ``power``, ``slack``,
       ``clocks``: 39.83 mW
     - +0.653
     - 0
     - +0.134
     - not recorded
     - not run
     - not recorded
     - ``power-2.0.rst``
   * - power-trials
     - 14 whole layouts (d120 to r4) of clock tree, hold margin, density,
       RTL and repair settings, each judged by sign-off ``power`` and
       ``slack``: 39.83 to 34.05 mW
     - +0.457 to +0.771
     - 0
     - -0.032 to +0.125
     - not recorded
     - not run
     - 54% placed
     - ``power-2.0.rst``
   * - f8
     - release 2.0's settings at 8 threads, sign-off ``power``, ``slack``,
       ``clocks``, ``electrical``, ``frozen``, project checks and hand-off:
       34.05 mW, all passed but the replicated-register check (output
       unit's advance copy)
     - +0.457
     - 0
     - +0.109
     - not recorded
     - not run
     - 55.2% of 1968.48 x 1406.16 um
     - ``power-2.0.rst``
   * - signoff-7
     - ``make signoff`` with ``--record`` from a clean checkout, commit
       ``eae5ac8``: SIGNOFF PASS (30 passed, lock judged, power 34.05 mW),
       project checks and hand-off checks pass, DEF equal to f8's
     - +0.457
     - 0
     - +0.109
     - 0 over real capacity
     - 0
     - 55.2% of 1968.48 x 1406.16 um
     - ``release-2.0.rst``
   * - release-2.0
     - ``signoff run --release`` on signoff-7's build
     - +0.457
     - 0
     - +0.109
     - 0 over real capacity
     - 0
     - 55.2% of 1968.48 x 1406.16 um
     - ``release-2.0.rst``
   * - x_t1
     - release 2.0's RTL and flow at 6.734 ns, placed (the 3.0 baseline)
     - -0.897
     - -283.5
     - not run
     - not run
     - not run
     - 48,406 synthesized cells
     - ``speed-3.0.rst``
   * - speed-trials
     - 23 whole layouts (x_t2 to x_u70) of synthesis effort and margin,
       SRAM capture, BIST trunks, density, power price and Liberty
       revision, each judged by sign-off ``slack``, ``power`` and most by
       ``clocks``: 42.69 to 44.18 mW
     - -0.287 to +0.221
     - not recorded
     - +0.095 to +0.108 (last five)
     - not recorded
     - not run
     - not recorded
     - ``speed-3.0.rst``
   * - signoff-30a
     - ``make signoff`` with ``--record`` from a clean checkout, commit
       ``5d40681`` (trial x_t16's flow, DEF equal): SIGNOFF OPEN (29
       passed, power goal open at 43.519 mW), project checks pass
     - +0.071
     - 0
     - +0.116
     - 0 over real capacity
     - 0
     - 56.8% final
     - ``release-3.0.rst``
   * - signoff-30b
     - ``make signoff`` with ``--record`` from a clean checkout, commit
       ``8fc32b0`` (trial x_mix's flow, DEF equal): SIGNOFF OPEN (29
       passed, power goal open at 43.132 mW), project checks, hand-off
       checks and failure tests pass
     - +0.122
     - 0
     - +0.101
     - 0 over real capacity
     - 0
     - 56.4% final
     - ``release-3.0.rst``
   * - release-30b
     - ``signoff run --release`` on signoff-30b's build: SIGNOFF FAIL on
       the power goal alone (30 passed, record 21 of 21)
     - +0.122
     - 0
     - +0.101
     - 0 over real capacity
     - 0
     - 56.4% final
     - ``release-3.0.rst``
   * - clock-power
     - the clock tree's power recovery on signoff-30b's layout, judged by
       sign-off ``slack``, ``clocks``, ``electrical`` and ``power``:
       x_cp1 (router's extraction, mean clock arrival not followed, 461
       buffers) 41.73 mW; x_cp2 (sign-off's extraction, mean bounded, 160
       buffers) 42.78 mW
     - -0.010 (x_cp1), +0.094 (x_cp2)
     - 0 (x_cp2)
     - +0.070, +0.076
     - not recorded
     - not run
     - not recorded
     - ``speed-3.0.rst``
   * - signoff-30c
     - ``make signoff`` with ``--record`` from a clean checkout, commit
       ``b677599`` (x_cp2's flow, DEF equal): SIGNOFF PASS (30 passed,
       power 42.78 mW), project checks, hand-off checks and failure tests
       pass
     - +0.094
     - 0
     - +0.076
     - 0 over real capacity
     - 0
     - 56.4% final
     - ``release-3.0.rst``
   * - release-3.0
     - ``signoff run --release`` on signoff-30c's build: SIGNOFF PASS
       (31 passed, record 21 of 21)
     - +0.094
     - 0
     - +0.076
     - 0 over real capacity
     - 0
     - 56.4% final
     - ``release-3.0.rst``
   * - column-trial
     - the compact core at 1.40, 1.25 and 1.12:1 (a140, a125, a112),
       placed and routed globally, a125 and a112 also in detail
     - +0.097, +0.071, +0.066 (global route)
     - 0
     - not run
     - 533, 399, 201 edges over the adjusted capacity, 0 over real
     - 0 markers (a125, a112)
     - 69.98% at the floorplan
     - ``compact-4.0.rst``
   * - unit-regions
     - the units free (a125), in three columns (r125), in two bands (r2)
       and with a larger back matrix (r3), before the spares; r2 judged by
       sign-off ``slack`` and ``power`` with the largest and the leaves
       first: 42.73 and 42.28 mW
     - +0.071, +0.051, +0.097 (global route); r2 +0.047, r2 leaves first
       +0.041, r3 +0.094 (sign-off)
     - 0 (sign-off)
     - +0.070, +0.064, +0.102
     - 399, 562, 288 edges over the adjusted capacity, 0 over real
     - not recorded
     - not recorded
     - ``compact-4.0.rst``
   * - spares-margin
     - the spares in: m1 (release 3.0's setup margins), e1 (the ECO's
       area price), e2 (0.2 ns setup margin after the tree and at global
       route), each to the final layout
     - -0.030 (m1, sign-off), -0.066 (e1, stage), +0.090 (e2, sign-off)
     - -0.075 (m1)
     - +0.088, +0.087, +0.080
     - 264 edges over the adjusted capacity (e2), 0 over real
     - 0
     - 75.6% final
     - ``compact-4.0.rst``
   * - signoff-40a
     - ``make signoff`` with ``--record`` from a clean checkout, commit
       ``b35b08c`` (e2's flow, DEF equal): SIGNOFF PASS (30 passed,
       power 42.60 mW), project checks, hand-off checks and failure tests
       pass
     - +0.090
     - 0
     - +0.080
     - 0 over real capacity
     - 0
     - 75.59% final
     - ``release-4.0.rst``
   * - pool-by-unit
     - the spare pool with a share for each unit: t41 (14 modules of the
       pool mix), t42 (9 modules with each unit's flops only), judged by
       sign-off ``slack``, ``power``, ``clocks`` and ``electrical``; t42
       43.17 mW and a slew miss at S4; neither kept
     - -0.133 (t41), +0.110 (t42)
     - -0.19 (t41)
     - +0.082 (t42)
     - not recorded
     - not run
     - not recorded
     - ``compact-4.0.rst``
   * - release-4.0
     - ``signoff run --release`` on signoff-40a's build: SIGNOFF PASS
       (31 passed, record 21 of 21)
     - +0.090
     - 0
     - +0.080
     - 0 over real capacity
     - 0
     - 75.59% final
     - ``release-4.0.rst``
   * - eco-41 trials
     - release 4.1's ECO on release 4.0's routed database, sign-off subsets
       on the changed DEF: equivalence failed on ``ahb_hreadyout`` (held
       inverted) and passed once mended; the first clock taps on
       ``buf_1`` leaves raised the clock slew to 129 ps; the bench's
       extra ``LEGALIZE`` read drew 43.65 mW; each mended
     - +0.089
     - 0
     - +0.079
     - release 4.0's
     - 0 markers
     - 75.59% final
     - ``eco-4.1.rst``
   * - signoff-41a
     - ``make signoff SIGNOFF_FLAGS=--record`` on ``b13d935``: release 4.0
       (SIGNOFF PASS, 30 passed, DEF equal), then release 4.1 (SIGNOFF
       PASS, 30 passed, 42.62 mW, 107 spares, 0 cells added or moved),
       project checks, hand-off checks and SPEF comparisons pass
     - +0.089
     - 0
     - +0.079
     - release 4.0's
     - 0
     - 75.59% final
     - ``release-4.1.rst``
   * - release-41r
     - ``signoff run signoff/mugwort_gl_compact_eco.toml --release`` on
       signoff-41a's build: SIGNOFF PASS (32 passed, faults 8 of 8, record
       21 of 21)
     - +0.089
     - 0
     - +0.079
     - release 4.0's
     - 0
     - 75.59% final
     - ``release-4.1.rst``
   * - lib014-base
     - sign-off under ``mugwort_gl_compact_lib014`` (PDK cell Liberty
       0.1.4) on release 4.1's final layout as it stands: SIGNOFF FAIL,
       setup and power (43.722 mW) failed; hold, electrical, DRC, LVS
       passed
     - -0.149
     - -2.35
     - +0.057
     - release 4.0's
     - 0
     - 75.59% final
     - ``lib014-4.2.rst``
   * - lib014 trials
     - release 4.2's timing ECO: the router's own setup repair changed
       nothing (lib014-rsz); own skew and sizing stopped on a 19.5 um move
       and a 17.7 um landing (d4, d6); rounds 1 and 2 reached +0.025 in
       the ECO's timer (d8); a power recovery of every drive routed a BIST
       net 3.4 times longer and failed at -0.737 (d10); the released flow
       (t1) passed every check but power, 43.584 mW; clock power trials
       with their bounds set aside drew 43.353 and 43.123 mW and broke a
       port path (cpx, cpy)
     - -0.737 (d10), +0.025 (t1)
     - 0 (t1)
     - +0.036 (t1)
     - release 4.0's
     - 0 (t1)
     - 75.34% final (t1)
     - ``lib014-4.2.rst``
   * - signoff-42a
     - ``make signoff SIGNOFF_FLAGS=--record`` on ``6176e1a``: releases 4.0
       and 4.1 SIGNOFF PASS (30 passed each, figures unchanged), then
       release 4.2 SIGNOFF OPEN (29 passed, power 43.584 mW open; 36 cells
       added, 1,557 resized, 10 moved), project checks, hand-off checks,
       SPEF comparisons and the spare pool pass
     - +0.025
     - 0
     - +0.036
     - release 4.0's
     - 0
     - 75.34% final
     - ``release-4.2.rst``
   * - release-42r
     - ``signoff run signoff/mugwort_gl_compact_lib014.toml --release`` on
       signoff-42a's build: SIGNOFF FAIL on the power goal alone (31
       passed, faults 8 of 8, record 21 of 21, mutants 26 of 30 and 18 of
       20)
     - +0.025
     - 0
     - +0.036
     - release 4.0's
     - 0
     - 75.34% final
     - ``release-4.2.rst``
   * - base43
     - ``make final`` on ``e374a87`` (release 4.1's merged RTL, 0.1.4 in
       every stage), sign-off with ``--only
       parasitics,slack,electrical,clocks,power``: 44.799 mW, the
       baseline of release 4.3; a full sign-off run on the same layout
       passed every check but slack and record
     - -0.140
     - -1.394
     - +0.098
     - 366 edges over the adjusted capacity at global route, 226 after
       its repairs, 0 over real
     - 0
     - 76.6% final (cells and macros in the core)
     - ``power-4.3.rst``
   * - t43k, t43a, t43b
     - trials of release 4.3's RTL: the knee's changes alone (t43k,
       43.620 mW), all changes with the decimator's (t43a, 39.213 mW,
       setup missed) and without it (t43b, 40.483 mW), each after the
       routed stages of ``7bca5e1``
     - +0.022 (t43k), -0.294 (t43a), +0.053 (t43b)
     - 0 (t43b)
     - +0.090 (t43b)
     - t43k: 376 edges over the adjusted capacity at global route, 226
       after its repairs, 4 after the power recovery, 0 over real; t43a
       and t43b not kept
     - 0
     - not measured
     - ``power-4.3.rst``
   * - signoff-43a
     - ``make signoff SIGNOFF_FLAGS=--record`` on ``0592af3``: SIGNOFF PASS
       mugwort_gl_compact_lib014, 30 passed, 40.483 mW (second draw
       40.679 mW); project checks, hand-off checks, LEF pins and outline
       against release 4.1's and the SPEF comparison pass
     - +0.053
     - 0
     - +0.090
     - 733 edges over the adjusted capacity at global route, 318 after
       its repairs, 12 after the power recovery, 0 over real
     - 0
     - 76.53% final
     - ``release-4.3.rst``
   * - release-43r
     - ``signoff run signoff/mugwort_gl_compact_lib014.toml --release`` on
       signoff-43a's build: SIGNOFF FAIL on the mutant bar alone (31
       passed; mutants 25 of 30 on the locked bench against 85%, control
       16 of 20; faults 8 of 8; record 21 of 21)
     - +0.053
     - 0
     - +0.090
     - signoff-43a's build: 733, 318 and 12 edges over the adjusted
       capacity, 0 over real
     - 0
     - 76.53% final
     - ``release-4.3.rst``
   * - signoff-431a
     - ``make signoff SIGNOFF_FLAGS=--record`` on ``2ee2930`` (release
       4.3.1, the strengthened bench): SIGNOFF PASS
       mugwort_gl_compact_lib014, 30 passed, 40.483 mW (second draw
       40.679 mW); final DEF with release 4.3's digest and GDS XOR empty
       (``make check-same-layout``); port traces equal to release 4.3's
       bench
     - +0.053
     - 0
     - +0.090
     - same layout as signoff-43a (same DEF)
     - 0
     - 76.53% final
     - ``release-4.3.1.rst``
   * - release-431r
     - ``signoff run signoff/mugwort_gl_compact_lib014.toml --release`` on
       signoff-431a's build: SIGNOFF PASS, 32 passed; mutants
       27 of 30 on the main bench alone (90%), control 16 of 20; faults
       8 of 8; record 21 of 21
     - +0.053
     - 0
     - +0.090
     - same layout as signoff-43a (same DEF)
     - 0
     - 76.53% final
     - ``release-4.3.1.rst``
   * - t44a
     - ``make final``: the frozen outline (1.4:1, 54%) with release 2.0's
       pins, release 4.4's RTL; sign-off FAIL on ``parasitics`` (a spare
       tie net extracted open) and ``record``
     - +0.078
     - 0
     - +0.083
     - 56 tracks on 50 gcell edges over the adjusted capacity at the end
       of global route, 0 short of real tracks
     - 0
     - 58.67% final
     - ``release-4.4.rst``
   * - t44b
     - t44a's layout with the final DEF's wire splice: every sign-off
       check passed but ``record`` (38.342 mW)
     - +0.078
     - 0
     - +0.083
     - t44a's
     - 0
     - 58.67% final
     - ``release-4.4.rst``
   * - t44c
     - port buffers kept from the repairs and fixed at their pins
     - +0.062
     - 0
     - +0.091
     - 65 tracks on 59 edges over the adjusted capacity, 0 short of real
     - not run
     - not run
     - ``release-4.4.rst``
   * - t44d
     - every signal port buffered at its pin; the timing round's useful
       skew made a leaf worse
     - -0.007
     - not read
     - +0.067
     - 70 tracks on 65 edges over the adjusted capacity, 0 short of real
     - not run
     - not run
     - ``release-4.4.rst``
   * - t44e
     - t44d with the useful skew judged on the whole leaf; sign-off's
       slack, clocks, electrical, parasitics, frozen, placement and power
       checks passed (38.993 mW)
     - +0.028
     - 0
     - +0.071
     - t44d's
     - not run
     - 58.82% final
     - ``release-4.4.rst``
   * - signoff-44a
     - ``make signoff SIGNOFF_FLAGS=--record`` on ``bd42f8e`` (release
       4.4, the frozen outline): SIGNOFF PASS mugwort_gl_compact_lib014,
       30 passed, 38.993 mW (second draw 39.163 mW); final DEF equal to
       t44e's; every project check, the hand-off checks and the SPEF
       comparison passed
     - +0.028
     - 0
     - +0.071
     - t44e's layout (same DEF): 70 tracks on 65 edges over the adjusted
       capacity at global route, 0 short of real tracks
     - 0
     - 58.82% final
     - ``release-4.4.rst``
   * - release-44r
     - ``signoff run signoff/mugwort_gl_compact_lib014.toml --release`` on
       signoff-44a's build: SIGNOFF PASS, 32 passed; mutants 27 of 30 on
       the main bench alone (90%), control 16 of 20; faults 8 of 8; record
       21 of 21
     - +0.028
     - 0
     - +0.071
     - signoff-44a's layout
     - 0
     - 58.82% final
     - ``release-4.4.rst``

Other files
-----------

* ``mutants-4.3.csv`` is the mutant table of run release-43r, the release
  run on signoff-43a's build, as the sign-off command wrote it.
