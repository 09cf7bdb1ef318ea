Release 4.3.1
=============

Release 4.3.1 of ``mugwort_gl`` is commit ``2ee2930``: release 4.3 with a
main testbench that drives the two saturation branches behind mutants 2
and 15 of release 4.3's draw. The RTL, model, constraints, flow, layout,
limits and sign-off configuration are release 4.3's, and its final DEF
and GDS equal release 4.3's, so a chip that took release 4.3 needs no new
mask. The fields are described in the verification plan (*Mugwort-GL
verification plan*, section Saturation fields), and the review of the plan
in the design review (section Release 4.3.1).

The commits after ``2ee2930`` add documents, records and three checks
that are run by hand (the survivor checks and the snapshot check of a
pixel reset). None of them is an input of the layout, the testbench or
the sign-off run.

Runs
----

All runs were made from a clean clone of ``2ee2930`` with an empty
``build/``, at the default thread count of 8.

``make signoff SIGNOFF_FLAGS=--record`` on ``2ee2930`` (signoff-431a, 72 minutes)
   Synthesis, layout, the routed stages, the hand-off views with their
   checks, the sign-off run with ``--record``, ``make checks``, the SPEF
   comparison and the second draw of the workload. Every step passed, and
   ``--record`` left ``runs/signoff.csv`` as it was. The sign-off run ended::

       PASS  bench        16 of 16 items passed, 214 s
       PASS  slack        42 of 42 items passed, 325 s
       PASS  coverage     3 of 3 items passed, 503 s
       PASS  power        4 of 4 items passed, 512 s
       PASS  mutants      2 of 2 items passed, 960 s
               note: all: 90.0% by the design's own bench alone, which is what binds at a release
               note: control: 75.0% by the design's own bench alone, which is what binds at a release
       PASS  drc          3 of 3 items passed, 1741 s
       PASS  rtl          7 of 7 items passed, 2514 s
       N/A   record       19 figures were written to runs/signoff.csv, not compared
       SIGNOFF PASS mugwort_gl_compact_lib014: 30 passed; not applicable: rebuilt, levels, faults, record

   Of the report's 105 figures, 101 equal release 4.3's closing run
   (signoff-43a) exactly, among them setup +0.053142 ns, hold +0.09047 ns,
   power 40.483 mW, 48,719 synthesized cells and ``bench_cycles`` 92,341.
   The second draw gave 40.679 mW, as before. The four that moved:

   ====================  ===========  =============
   figure                signoff-43a  signoff-431a
   ====================  ===========  =============
   ``lines_percent``     98.93        99.33
   ``branches_percent``  97.34        97.72
   ``mutants_percent``   86.67        93.33
   ``rtl_simulation_s``  14.7         21.8
   ====================  ===========  =============

``make check-same-layout`` on the same build
   The final DEF has release 4.3's digest, and the GDS XOR against
   signoff-43a's GDS is empty on all 34 layers (88 s). The GDS itself has
   another digest, since the writer stamps the time::

       DEF build/flow/final.def
         sha256       868b8a005de0847d970655a9803da452b00c78ca5d4db2ce8e491614f8b3ff1e
         release 4.3  868b8a005de0847d970655a9803da452b00c78ca5d4db2ce8e491614f8b3ff1e
       layers 34, differences 0, 4 processes, 87.9 s
       GDS same as the reference: PASS

   ======================  ====================================================================
   file                    SHA-256
   ======================  ====================================================================
   DEF, both runs          ``868b8a005de0847d970655a9803da452b00c78ca5d4db2ce8e491614f8b3ff1e``
   GDS of signoff-43a      ``dc0231d0f116b44b60edb7d6459b6e86b8b164515cdcb195bf2d9d24a0e32b78``
   GDS of signoff-431a     ``d4bfc75072ec98ddf013631848ff35111ec84599f722eaf8ba7b5eb9bc994913``
   ======================  ====================================================================

``make check-bench-insertions`` and ``make check-port-traces`` on the same clone
   The two bench files only gain lines against release 4.3's::

       tb/mg_tb_pkg.sv: 576 lines at the base, 691 now, 115 inserted, none removed or changed PASS
       tb/mugwort_gl_tb.sv: 2639 lines at the base, 2773 now, 134 inserted, none removed or changed PASS

   The simulator's traces of the 43 port nets of all twelve runs, inputs
   included, equal those of release 4.3's bench in full for eleven runs,
   and in the ``gamut`` run up to the start of its new fields::

       test=workload                504,180  none, both end at 638416.870 ns  PASS
       test=idle                    456,868  none, both end at 422800.924 ns  PASS
       test=gamut                   610,483  none, cut at 671390.140 ns       PASS
       test=bist,legalize           923,391  none, both end at 944941.816 ns  PASS
       PORT TRACES PASS: 12 of 12 runs equal

   So the workload drives the same cycles as before, and its power draw is
   the same (40.483 mW in both closing runs).

   The twelve bench runs of the closing run took 22.5 s of simulator
   wall time together (release 4.3: 19.3 s), and the ``gamut`` run now
   ends at 829 us (672 us before, watchdog 1400 us).

``signoff run signoff/mugwort_gl_compact_lib014.toml --release`` on the same build (release-431r, 46 minutes)
   ``SIGNOFF PASS mugwort_gl_compact_lib014: 32 passed; not applicable:
   rebuilt, levels``. ``faults`` passed 8 of 8 (each caught by the
   ``bist,legalize`` run), ``record`` 21 of 21 against the closing run's
   figures, ``goals`` 6 of 6. The mutant bar counts the main bench alone,
   27 of 30 (90%, bar 85%) over all modules and 16 of 20 (80%, bar 70%)
   in control logic (the items of ``report.json``: "90 % (at least 85), 27
   of 30 caught" and "80 % (at least 70), 16 of 20 caught")::

       PASS  mutants      2 of 2 items passed, 586 s
               note: all: set aside by rule, without proof, and redrawn: 19, 26. ...
               note: survivor 7 (all): rtl/mg_clock_gate.sv:9: u_gate_recheck.enable stuck at 1 at pin GATE of u_gate_recheck.u_cell
               note: survivor 10 (all): rtl/mg_procamp.sv:42: u_procamp.luma_sum[2] stuck at 0 in 'value > 15'sd2047', ...
               note: survivor 30 (all): rtl/mg_flow.sv:546: bit 5 of a constant inverted in 'if (snapshot_clear) begin', ...

   ``make check-mutants-kept`` compares its table with release 4.3's
   release run (release-43r) on the same draw::

       draw     verdict      before   after
       all      caught           25      27
       all      survived          5       3
       control  caught           16      16
       control  survived          4       4
       moved: 2 survived -> caught, 15 survived -> caught
       MUTANTS KEPT PASS: 41 of 53 caught before, 0 of them lost

   The mutant check's own commands for mutants 2 and 15
   (``mutants/runs/2.log.cmd`` and ``15.log.cmd``, both the ``gamut``
   run) end ``BENCH FAIL: gamut: too many errors``, the first mismatches
   at pixel 174 of field 17 (mutant 2) and at pixel 0 of field 16, in the
   luma-low branch (mutant 15). The same command with no mutant selected
   ends ``BENCH PASS`` at 829 us.

Survivors
---------

The three survivors of the main bench were studied with a side-by-side
bench (the block and a mutated copy on the same inputs, every output
compared at both clock edges), committed as project checks:

* 10 is proved equivalent (``make proof-procamp``, 9 s).
* 30, the snapshot clear value, reaches ``ahb_hrdata`` only when two
  ``clk_fab`` periods exceed seven ``clk_pix`` periods. ``make
  check-snapshot-clear-ratio`` finds no difference in 200 runs each at
  148.5/60 and 120/60 MHz, and 14 of 200 at 148.5/25 MHz. No port-level
  test exists within the interface's clocks.
* 7, the re-check's gate held open, changes ``vout_data`` while
  ``vout_valid`` is low, and only after ``scan_en`` is raised on the RTL
  after certain idle gaps (``make check-gate-recheck-scan``: 3 of 24 runs
  with ``scan_en`` high, 0 of 24 with it low). The specification does not
  define the RTL's outputs under ``scan_en`` (silicon shifts its scan
  chains then), so the main bench has no expected value to hold and gets
  no field for it.

While doing so we found that the snapshot changes during the first cycles
of a pixel reset, against the specification's Resets section. ``make
check-snapshot-in-reset`` holds the design to the rule and fails (164 of
680 runs read ``FIELD_COUNT`` 4 to 8), and passes on a copy whose
snapshot gate is not held open by the reset. Release 4.3.1 keeps release
4.3's RTL, so the check stays in as a listed miss.

Not checked
-----------

* The mutant bar was met on release 4.3's draw only (seed 1). No other
  draw was run.
* The survivor and snapshot checks run at 148.5 and 120 MHz with a 60 MHz
  fabric clock and the stated sweeps. They are simulations, not proofs.
* The layout comparison reads the DEF and the flattened GDS. The netlist,
  SPEF and hand-off views of signoff-431a were not compared with release
  4.3's, beyond what the sign-off run and ``make checks`` judge.
