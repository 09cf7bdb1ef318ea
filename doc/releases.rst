Mugwort-GL releases
===================

``mugwort_gl`` began as a 120 MHz block (release 1.0). Later releases
added the clip counter, lowered the power, raised the pixel clock to
148.5 MHz, shrank the outline and added the legalizer bypass controls.
Releases 4.2 and 4.3 move the compact block to the PDK's cell Liberty
revision 0.1.4, release 4.3.1 strengthens release 4.3's testbench, and
release 4.4 mends two crossings and returns to the outline frozen at RTL
freeze. Every release is rebuilt from its own commit with its own
configuration, and the head builds release 4.4 alone.

Release table
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - release
     - commit
     - what it is
     - rebuilt by
   * - 1.0
     - ``8c30ad4``
     - the block, RTL to GDS, at 120 MHz (``runs/release-1.0.rst``)
     - ``git checkout 8c30ad4``, then ``make signoff``
   * - 1.1
     - ``03c205c``
     - ``CLIP_COUNT`` and ``ID`` 0x4D474C02 as an ECO on release 1.0's
       routed layout, same pins and outline (``runs/release-1.1.rst``,
       ``runs/eco-1.1.rst``)
     - ``git checkout 03c205c``, then ``make signoff`` (rebuilds release
       1.0, then the ECO on it)
   * - 2.0
     - ``eae5ac8``
     - release 1.1's function in a new layout for lower power, with
       release 1.1's pins and outline, the 120 MHz grade
       (``runs/release-2.0.rst``, ``runs/power-2.0.rst``)
     - ``git checkout eae5ac8``, then ``make signoff``
   * - 3.0
     - ``b677599``
     - the full-size block at 148.5 MHz with release 2.0's function,
       latency, registers, pins and outline (``runs/release-3.0.rst``,
       ``runs/speed-3.0.rst``)
     - ``git checkout b677599``, then ``make signoff``
   * - 4.0
     - ``b35b08c``
     - the compact derivative: release 3.0's function, RTL, grade and
       latency in a 23% smaller outline, pins in release 3.0's order, and
       spare cells (``runs/release-4.0.rst``, ``runs/compact-4.0.rst``)
     - ``git checkout b35b08c``, then as that commit's README says:
       ``make signoff`` builds and signs off release 4.0
   * - 4.1
     - ``b13d935``
     - ``LEGALIZE`` (knee and re-check bypass) and ``ID`` 0x4D474C03 in
       the metal and via layers of release 4.0, with 107 of its spare
       cells (``runs/release-4.1.rst``, ``runs/eco-4.1.rst``)
     - ``git checkout b13d935``, then as that commit's README says:
       ``make signoff`` rebuilds release 4.0, then the change on it
   * - 4.2
     - ``6176e1a``
     - release 4.1 at the PDK's cell Liberty 0.1.4 by a timing ECO on its
       routed database (useful skew, sizing, power recovery), a new mask
       set. Power over the goal, so not signed off
       (``runs/release-4.2.rst``, ``runs/lib014-4.2.rst``)
     - ``git checkout 6176e1a``, then as that commit's README says:
       ``make signoff`` rebuilds releases 4.0 and 4.1, then the ECO on
       4.1
   * - 4.3
     - ``0592af3``
     - release 4.1's function, register map, latency, pins and outline in
       a new layout with the PDK's cell Liberty 0.1.4 in every stage, and
       RTL changes for power and timing. It replaces release 4.2 for a
       chip at 0.1.4 and is a new mask set with release 4.1's pins and
       outline
     - ``make signoff`` at ``0592af3`` (``runs/release-4.3.rst``)
   * - 4.3.1
     - ``2ee2930``
     - release 4.3 with a main testbench that drives the saturation
       branches release 4.3 added. Same RTL, layout and masks as release
       4.3
     - ``make signoff`` at ``2ee2930`` (``runs/release-4.3.1.rst``)
   * - 4.4
     - ``bd42f8e``
     - release 4.3.1's function with the counter snapshot and the status
       clear mended at the crossings, laid out again on the outline frozen
       at RTL freeze with release 2.0's pins, a new mask set
     - ``make signoff`` at the head or at ``bd42f8e`` (``README.rst``,
       ``runs/release-4.4.rst``)

Up to release 4.2 the head carried its earlier releases along: it built
release 4.0's layout, release 4.1's change on it and release 4.2's ECO on
that, and held its sources to release 3.0's and release 4.0's manifests.
Commit ``e374a87`` ended this. Release 4.1's patches are merged into
``rtl/``, ``model/`` and ``tb/`` (commit ``53e5022``), and ``eco/``,
``lib014/`` and ``tests/release/`` are gone with the targets that used
them (*Project checks*, section Retired with release 4.3). The
configurations of releases 2.0 to 4.2 stay at their commits. Their locked
limits files stay in ``signoff/``.

Release 4.4
-----------

Release 4.4 is commit ``bd42f8e``. It keeps release 4.3.1's function,
register map (``ID`` 0x4D474C03), latency of 42 cycles and testbench,
mends two defects of the crossings between ``clk_pix`` and ``clk_fab``,
and is laid out again on the outline that the requirements froze at RTL
freeze, so it is a new mask set with a new outline and release 2.0's pins.

* RTL. The counter snapshot's clock gate takes ``scan_en`` alone, so a
  pixel reset no longer loads the snapshot before its delayed clear and
  a counter read in the first cycles of the reset returns one whole
  snapshot. The status clear toggle is kept through a fabric reset and
  returned to 0 by the pixel reset, and the pixel side takes each of its
  edges, so a ``CLEAR_STATUS`` answered OKAY is not lost to a fabric reset
  in the next cycle, and no fabric reset alone clears a bit.
* Testbench. ``reset_pix`` reads the counters in every ``clk_fab`` cycle
  through 24 pixel resets after a drain, and ``reset_fab`` asserts
  ``rst_fab_n`` 0.1 to 8.7 ns after a ``CLEAR_STATUS``. Both fail on
  release 4.3.1's RTL and pass on release 4.4's.
* Layout. Core 1968.48 x 1406.16 um (1.4:1) at 53.70% starting
  utilization, die 1988.64 x 1428.84 um, release 2.0's pins as they are,
  the SRAM column with channels of 145.8 um, and release 4.0's unit
  regions and spare plan on this core. Every signal port gets a buffer at
  its pin, which the repairs keep and the legalizer cannot move. The
  timing round's useful skew counts every register on a leaf. A net that
  the final DEF's extraction shows open takes its shapes in path order.
* Sign-off. ``signoff/mugwort_gl_compact_lib014.toml`` holds the pins and
  outline to release 2.0's, feeds the grid at the frozen outline's straps
  and states the snapshot's crossing reason as the mended RTL makes it
  true.

The closing run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of ``bd42f8e``, ended ``SIGNOFF PASS mugwort_gl_compact_lib014: 30
passed``: setup +0.028 ns, hold +0.071 ns, power 38.99 mW on the workload
and 39.16 mW on a second draw, die 2,841,448 um2, every project check and
the hand-off checks passed. The release run ended ``SIGNOFF PASS`` (32
passed): the main bench alone catches 27 of 30 mutants (90%, bar 85%) and
16 of 20 in control logic (80%, bar 70%), faults 8 of 8, record 21 of 21
(``runs/release-4.4.rst``).

Release 4.3.1
-------------

Release 4.3.1 is commit ``2ee2930``. Release 4.3's release run failed the
mutant bar alone, because its main testbench, which was release 4.1's and
locked for the power work, never drove two saturation branches that
release 4.3 added. Release 4.3.1 adds two fields at the end of the
``gamut`` run and changes nothing else that the layout or the sign-off
run reads.

* Field 1 drives the back matrix's luma sum below -2048 and above 2047 on
  a gray ramp, so that both saturated branches of ``B - Y`` and ``R - Y``
  reach the outputs. Field 2 drives the re-check's G excursion below
  -2048 with headroom left, with the knee bypassed. Before each field the
  bench counts, from the model, the chroma samples that the wrong
  saturation would change (3,410 and 1,320 of 10,240), and a count of 0
  fails the run (*Mugwort-GL verification plan*, section Saturation
  fields).
* The two bench files only gain lines against release 4.3's, the port
  traces of all twelve runs equal release 4.3's bench up to the new
  fields, and every mutant that release 4.3's bench caught is still
  caught.
* The final DEF has release 4.3's SHA-256, and the GDS differs from
  release 4.3's in no shape, so the masks are release 4.3's.

The closing run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of ``2ee2930``, ended ``SIGNOFF PASS mugwort_gl_compact_lib014: 30
passed``, with every figure of release 4.3 unchanged but coverage, the
mutant share and a run time. The release run ended ``SIGNOFF PASS``
(32 passed): the main bench alone catches 27 of 30 mutants (90%, bar
85%), and release 4.3's catches 25 (``runs/release-4.3.1.rst``).

Release 4.3
-----------

Release 4.3 is commit ``0592af3``. Release 4.2 closed timing at 0.1.4 but
drew 43.58 mW on the workload against the 43.1 mW goal. Release 4.3 keeps
release 4.1's function, register map (``ID`` 0x4D474C03), latency of 42
cycles, pins, pin order and outline, and is laid out again with 0.1.4 in
synthesis and in every layout stage. Its outputs equal release 4.1's bit
for bit for every coefficient set, every input and every cycle.

* RTL for power. Per component, the knee skips its reciprocal and ratio
  when ``h_C >= 2 * a_C`` and the re-check when ``h_C >= a_C``, because
  the result is then known (*Mugwort-GL specification*, section Skip
  rules (release 4.3)). The test is taken in the vector stage, clock
  gates hold the skipped component's operands and reciprocal registers,
  and the skipped result enters through the ratio stage's existing
  saturation, so every consumer, including the re-check's three-pixel
  minimum, reads the same values as before.
* RTL for timing. The knee's minimum and the re-check's limit take their
  clamps beside the compares, the vertical interpolator forms its four
  products in one stage, and the back matrix moves its luma saturation
  into its second stage.
* Layout. Release 4.0's floorplan, column, channels, unit regions and
  spare plan. The pins are placed from ``signoff/release-4.1.def``,
  release 4.1's final DEF reduced to die area, rows, macros and pins.
  After the clock tree's power recovery, release 4.2's data-cell power
  recovery and a timing round run on the routed layout.
* Sign-off. ``signoff/mugwort_gl_compact_lib014.toml`` names the head's
  design file and layout, runs the functional and shift constraints
  (release 4.1's legalize constraints named spare flops that a new
  layout does not have), keeps release 4.1's fault entries (moved onto
  the merged RTL) and holds pins and outline to release 4.1's. The ECO's
  moved-cell goal is dropped.

The closing run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of ``0592af3``, ended ``SIGNOFF PASS mugwort_gl_compact_lib014: 30
passed``: setup +0.053 ns, hold +0.090 ns, power 40.48 mW on the workload
and 40.68 mW on a second draw, against 44.80 mW for release 4.1's RTL laid
out the same way (``runs/release-4.3.rst``, ``runs/power-4.3.rst``). The
release run fails the mutant bar alone: the locked bench catches 25 of 30
mutants (83.3%, bar 85%), with the two new survivors in saturation
branches that it never drives and the project's miter catches.

Release 4.2
-----------

Release 4.2 is commit ``6176e1a``: release 4.1's function, netlist logic,
register map, latency, pins, pin order and outline, timed with the PDK's
cell Liberty 0.1.4 at every corner under
``signoff/mugwort_gl_compact_lib014.toml``. A timing ECO on release 4.1's
routed database (``lib014/`` at that commit) delays the capture clocks of
the failing stages where the next stage has the slack, sizes cells on the
paths left and sizes down cells with slack for power.

It is **not signed off**. ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of ``6176e1a`` with an empty ``build/`` rebuilt releases 4.0
and 4.1 (both SIGNOFF PASS) and ended ``SIGNOFF OPEN
mugwort_gl_compact_lib014``. Every check passed but the workload power
goal, 43.58 mW against 43.1 mW, which is the one row of
``signoff/pending``. Timing, DRC, LVS, antennas, IR drop, equivalence with
release 4.1's patched RTL, the frozen pins and outline, the project's
checks, the hand-off checks and the SPEF comparison pass. The release run
(``signoff run signoff/mugwort_gl_compact_lib014.toml --release``) fails on
that goal alone, with faults 8 of 8 and record 21 of 21
(``runs/release-4.2.rst``). CI (``.ci/run``, empty ``HOME``) passed on
``6176e1a`` and again on ``20bee51``, after the records. At 0.1.4 release
4.1's layout missed setup by 0.149 ns and drew 43.72 mW. The baseline, the
trials and why the power stays over are recorded in
``runs/lib014-4.2.rst``.

The records, documents and pictures, and the reason text of the pending
row, were committed after ``6176e1a`` and change no input of the layout or
of sign-off's checks. After them the two ECO scripts were refactored to
share their session setup, and the stages rerun on release 4.1's layout
gave a final DEF with the same digest as the closing run's.

.. image:: eco-4.2.png
   :width: 600
   :alt: Release 4.2's change: the cells that the timing ECO resized in
         red, its clock buffers for useful skew in blue, over release
         4.2's cells and the SRAM column.

``eco-4.2.png`` shows the changed cells and ``layout-4.2.png`` the routed
block. Changes from release 4.1:

* Sign-off: the compact derivative's limits with the PDK's cell Liberty
  0.1.4 at the slow, typical and fast corners (locked), the PDK's SRAM
  Liberty by role, release 4.1's design, modes and constraints, and
  ``[frozen]`` pins and outline against release 4.1's final DEF, with a
  goal of at most 400 moved cells from the ECO's displacement rule.
* Layout: three timing rounds and a power recovery on release 4.1's routed
  database, each on the OpenROAD extraction of the layout before it, every
  timer command at 0.1.4. 36 clock buffers delay the capture registers of
  the failing stages (useful skew, recorded with the stages on both sides),
  a few cells are sized up where fill stands beside them, and 1,557 cells
  in all differ in size from release 4.1's, most of them sized down for
  power on paths with 0.10 ns to spare. Every unchanged cell and spare is
  locked. Fill is taken out only within 10 um of a changed cell, and 10
  cells moved, each by its growth. The clock tree is not rebuilt.
* Function, RTL, patches, constraints, scan chains and spare cells are
  release 4.1's. The equivalence check compares the new netlist with
  release 4.1's patched RTL, and every spare of release 4.1 keeps its
  master and place (``make lib014-check-spares-kept``).
* Views: GDS, LEF, netlist, SPEF, SDC, and Liberty at the slow and fast
  corners written with 0.1.4 (``make lib014-handoff``), a clock report
  (``make lib014-clocks``), and the same layout's timing with 0.1.3 as
  information (``make lib014-timing-013``). Release 4.2 changes base
  layers, so a chip that carries release 4.0 or 4.1 takes it as a new mask
  set, with its LEF, whose antenna figures changed at eight pins.

At its commit ``make lib014-final`` builds the layout in ``build/lib014``,
``make lib014-checks``, ``make lib014-handoff`` and ``make lib014-fails``
run its checks, views and failing twins, and ``make lib014-picture`` draws
the two pictures.

Figures
~~~~~~~

Figures are from the sign-off run in the closing run of commit
``6176e1a`` (recorded in ``runs/signoff.csv``), timed with the PDK's cell
Liberty 0.1.4, unless the row names one of the project's checks (``make
lib014-checks`` on the same layout). Release 4.1's figure, from the same
closing run and timed with the flow platform's revision 0.1.3 as it was
signed off, follows in brackets where it differs.

.. list-table::
   :header-rows: 1
   :widths: 30 24 36 10

   * - target
     - limit
     - measured
     - state
   * - pixel clock, setup at the slow corner
     - 6.734 ns, 250 ps uncertainty
     - +0.025 ns worst (mode ``func``) [+0.089], +17.14 ns (``shift``)
       [+17.37]
     - met
   * - fabric clock, setup
     - 16.667 ns, 500 ps uncertainty
     - included in the worst figure above
     - met
   * - hold at the slow and fast corners
     - 50 ps uncertainty
     - +0.188 ns slow [+0.228], +0.036 ns fast [+0.079]
     - met
   * - port budgets
     - 3.3 ns in, 4.2 ns out, AHB 7.5 ns
     - ``sdc`` and ``slack`` pass. Port skew in mode ``func`` 0.272 ns on
       ``clk_pix`` [0.267] and 0.228 ns on ``clk_fab``, limit 0.5 ns.
       0.906 ns in shift mode (an SRAM capture register, limit 1.2 ns
       with macros) [0.909]
     - met
   * - modes
     - functional and scan shift at 25 MHz
     - both timed at three corners
     - met
   * - slew, capacitance, fanout
     - Liberty limits, fanout 8
     - no pin over (``electrical``), the SRAM's ``A_DOUT`` within the
       PDK's 0.064 pF
     - met
   * - clock slew at the registers, typical corner
     - 150 ps
     - 110 ps [106 ps]
     - met
   * - clock insertion delay, slow
     - none
     - ``clk_pix`` 1.374 to 2.736 ns (mean 1.790), ``clk_fab`` 1.069 to
       1.326 ns (``make lib014-clocks``). Release 4.0: ``clk_pix`` 1.356
       to 2.712 ns, ``clk_fab`` 1.042 to 1.308 ns
     - recorded
   * - timing ECO on release 4.1
     - release 4.1's pins and outline, unchanged cells and spares locked
     - ``frozen`` (pins, outline) passes against release 4.1's final DEF.
       36 cells added, 0 removed, 1,557 resized, 10 moved (goal at most
       400), 4,359 nets routed again, every spare in place (project check)
     - met
   * - outline
     - die area 2,160,000 to 2,220,000 um2
     - 2,189,505 um2 (1650.24 x 1326.78 um), release 4.0's
     - met
   * - pins, pin order
     - release 2.0's edges and order along each edge
     - release 4.1's pins (``frozen``), and the hand-off LEF's pins in
       release 2.0's edges and order (project check)
     - met
   * - power on the workload
     - at most 43.1 mW (typical corner)
     - 43.58 mW [42.62 at 0.1.3, release 4.1's layout at 0.1.4: 43.72]
     - **missed**
   * - utilization
     - 70% starting utilization
     - release 4.0's: 69.98% at the floorplan, 73.82% placed. 75.34% final
       [75.59%]
     - met
   * - channels
     - at least 110 um, each east mouth at most 90% of a layer's real
       tracks
     - release 4.0's: 111.8 um, channel B 82% of its Metal5 tracks (not
       checked again, since placement and global route are release 4.0's)
     - met
   * - layers
     - Metal1 to TopMetal1
     - nothing above TopMetal1, no shape on TopMetal2 (project check)
     - met
   * - static IR drop
     - 3% per rail
     - 0.101% worst rail (VDD) [0.095%]
     - met
   * - supply current density
     - the kit's limits per layer
     - worst 0.172 of the limit, a cell's Metal1 supply pin (project
       check) [0.186]
     - met
   * - throughput
     - at least 0.99 pixels per cycle
     - 0.998 pixels per cycle (workload run)
     - met
   * - latency, fixed
     - at most 50 cycles
     - 42 in every run, spread 0
     - met
   * - idle power
     - at most 15% of full load
     - 3.49% (project check, typical corner at 0.1.4) [3.48%]
     - met
   * - flops behind clock gates
     - at least 90%
     - 98.37%, the 244 unused spare flops apart
     - met
   * - stage spread per unit
     - 20% of the period (1.347 ns)
     - worst 1.055 ns (proc amp, project check) [1.100]
     - met
   * - scan
     - full scan, 8 chains
     - release 4.1's chains, which shift exactly: 588, 589, 588, 589,
       590, 589 and 589 flops on the pixel chains and 721 on the fabric
       chain (project check)
     - met
   * - spare cells
     - every standard cell within reach, a pool for release 1.1's change
     - release 4.1's 3,074 in place, 2,967 unused with 244 flops (217 on
       ``clk_pix``, 27 on ``clk_fab``), the farthest standard cell
       127.6 um from an unused module, stated (project check)
     - met
   * - DRC and LVS
     - no marker
     - ``drc`` (the kit's deck) and ``lvs`` pass, the SRAMs as the kit's
       black boxes
     - met
   * - size
     - about 32,000 placed cells
     - 57,546 placed cells, 3,074 of them spares, as release 4.0. 60,760
       final [60,723]
     - above plan

Closed and open
~~~~~~~~~~~~~~~

Closed for release 4.2: timing with the PDK's cell Liberty 0.1.4 at every
corner in both modes (setup, hold, slew, capacitance and fanout, port
budgets, clock slew), DRC, LVS, antennas, IR drop, the equivalence of the
ECO's netlist with release 4.1's patched RTL, pins and outline held to
release 4.1's, the spare pool kept in place, the hand-off views with 0.1.4
and their checks, the clock report, the integration notes and the
project's checks on its layout, each failing on its bad input. Review
rows L1 and L3 are closed.

Open at the release:

* The workload power is 43.58 mW against the 43.1 mW goal
  (``signoff/pending``, review row L2). At 0.1.4 release 4.1's layout
  draws 43.72 mW, with 0.86 mW more switching power on the logic nets
  from the larger pin capacitance. The ECO's power recovery took 0.28 mW
  off, while its skew buffers add 0.14 mW. Attempts 2 (a new layout at
  0.1.4) and 3 (a moved stage boundary) were not run, because their
  condition is a stage that attempt 1 cannot close, and by release 3.0's
  record neither lowers the power (``runs/lib014-4.2.rst``). The clock
  tree's power recovery did not run either, since setup ends under its
  0.10 ns floor.
* Setup is +0.025 ns at ``u_knee.square_u[7]``, under the ECO's 0.05 ns
  aim, and hold +0.036 ns at the fast corner (release 4.1 at 0.1.3: +0.089
  and +0.079 ns). The knee's square stage can be delayed no further
  without taking the next stage's margin.
* Release 4.2 was checked on one workload draw, as release 4.1 was, and no
  scan-shift simulation runs with the bypass bits set.

Release 4.1
-----------

Release 4.1 is commit ``b13d935``: release 4.0 with the staged register
``LEGALIZE`` at 0x068 (``KNEE_BYPASS``, ``RECHECK_BYPASS``) and ``ID``
0x4D474C03, made in the metal and via layers of release 4.0's routed
database with 107 of its spare cells, under
``signoff/mugwort_gl_compact_eco.toml``. Every cell of release 4.0, fill
included, keeps its master, place and orientation, so the layers below
Metal1 are release 4.0's.

It is **signed off**. ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of ``b13d935`` with an empty ``build/`` rebuilt and signed off
release 4.0 (``SIGNOFF PASS mugwort_gl_compact``, 30 passed, the same
figures and a byte-identical final DEF), then ended ``SIGNOFF PASS
mugwort_gl_compact_eco`` with 30 checks passed and ``signoff/pending``
empty. Every project check, every hand-off check and both SPEF
comparisons passed for both releases. ``signoff run
signoff/mugwort_gl_compact_eco.toml --release`` on the same build ended
``SIGNOFF PASS`` as well, with its eight fault entries caught
(``runs/release-4.1.rst``). The records and the documents that quote them
were committed after ``b13d935`` and change no input of the RTL, the
patches, the constraints, the flow or the sign-off configurations. The two
picture scripts were refactored after it to share their drawing code, and
redraw ``layout.png`` and ``eco-4.1.png`` byte-identical from the closing
build. Releases 4.0 and 4.1 stay signed off with the flow platform's cell
Liberty (revision 0.1.3), which sign-off reads by default for the kit, and
their views are for that revision (*Mugwort-GL integration notes*).

.. image:: eco-4.1.png
   :width: 600
   :alt: Release 4.1's change: the used spare cells in red with their
         tiles, the new wires in blue, from the register bank's modules
         to the knee and the re-check.

``eco-4.1.png`` shows the used spares and the new wires, and
``runs/eco-4.1.rst`` records the taps, the spare mapping, the clocks, the
routing and what failed on the way. Changes from release 4.0:

* Function: ``LEGALIZE`` at 0x068 behaves as every staged register (ERROR
  while a commit is pending, cleared by the delayed staged clear, copied
  at field start). ``KNEE_BYPASS`` and ``RECHECK_BYPASS`` force each
  unit's gain to 4096, so its counter counts nothing, and ``ID`` reads
  0x4D474C03 (*Mugwort-GL specification*, section Bypass controls
  (release 4.1)).
* Sources: the RTL, model and testbench changes were patches in ``eco/``
  applied to a copy under ``build/eco/src``, and the head's sources stayed
  release 4.0's, byte for byte. The patched RTL was synthesized only as
  the reference for sign-off's equivalence check.
* Layout: ``eco/legalize.tcl`` rewires 107 spare cells by name on release
  4.0's ``6_final.odb`` and routes only the changed nets (245). The gain
  force enters through the gain registers' scan multiplexers, since their
  D paths had 0.365 and 0.235 ns of slack. No spare clock is opened, and
  the word gate and the active bits hang on running clock nets that had at
  most 7 loads. In the register bank's tiles the change used 54 cells
  and 2 fabric flops, and it left 2,967 spare cells, 27 of them flops on
  ``clk_fab``. Sign-off's ``frozen`` check holds the base layers, pins
  and outline to release 4.0's final DEF, with goals of 0 added, removed,
  resized and moved cells.
* Constraints: ``constraints/mugwort_gl_legalize.sdc`` adds the two staged
  bits to the staged set's exceptions in both modes, and the qualified
  crossing names them.
* Checks: the GDS layers that differ from release 4.0's (``make
  check-eco-layers``: Metal2 to TopMetal1 and Via1 to TopVia1, nothing
  below Metal1), the project's checks with used spares counted as
  ordinary cells, the release 4.0 sources manifest, eight fault entries
  on the new RTL lines in the release run, and the patched copy's bench,
  coverage and mutants in CI.

At its commit ``make eco-final`` builds the change in ``build/eco/flow``,
``make eco-checks`` and ``make eco-handoff`` run its checks and views, and
``make eco-sources``, ``make eco-synth`` and ``make eco-bench`` prepare
and test the patched copy.

Closed for release 4.1: the RTL, model and testbench patches, the ECO on
release 4.0's routed database, the equivalence of the changed netlist with
the patched RTL, timing at 148.5 MHz in both modes at every corner, power
under the goal, the base layers, pins and outline held to release 4.0's,
the changed-layer list, the hand-off views with their checks, the
integration notes and the project's checks, each failing on its bad input.
Review rows C17 (a clock for a used spare flop) and C18 (checks that
expect every spare unused) are closed.

Open at the release, each tied to the metal-only change:

* The staged ``LEGALIZE`` bits are clocked about 0.2 ns ahead of the other
  staged words, because their gate hangs one level above the leaves. The
  ``clk_fab`` port skew is therefore 0.228 ns against 0.149 ns (limit
  0.5 ns). The knee's gain register lost 0.019 ns of setup slack to the
  new wires beside it (0.346 ns).
* No scan-shift simulation runs with the bypass bits set, where the forced
  scan data would show.
* The reset bench names the used flops' registers by the ECO's function
  text, so a renamed function fails the check rather than passing.

Release 4.0
-----------

Release 4.0 is commit ``b35b08c``, the compact derivative: release 3.0's
function, RTL, 148.5 MHz grade (``clk_pix`` 6.734 ns at the slow corner),
latency of 42 cycles and register map (``ID`` 0x4D474C02) in an outline
23% smaller, with 88 modules of spare cells, under
``signoff/mugwort_gl_compact.toml``. It was signed off from its own
commit (``runs/release-4.0.rst``). Until commit ``e374a87`` the head still
built it byte for byte, with its sources held to release 4.0's manifest
(``make check-release40-sources``).

The RTL had been frozen since release 1.0 at ``DECIM_TAPS = 11``. The
outline comes from the synthesized scan netlist at 70% starting
utilization and the column trial's shape:

================  =========================================
core              1630.08 x 1304.10 um (1.250:1)
die               1650.24 x 1326.78 um
die area          2,189,505 um2 (limit 2,160,000 to 2,220,000)
================  =========================================

``runs/compact-4.0.rst`` records the column trial, the placement trials,
causes, fixes and failed attempts. Changes from release 3.0:

* RTL, reference model, locked testbench, design file (``design_148.json``)
  and register map are unchanged, byte for byte (``make
  check-release-sources`` against a manifest of release 3.0's files).
* Outline: core 1630.08 x 1304.10 um at 1.25:1, chosen by a global-route
  trial of the SRAM column at 1.40, 1.25 and 1.12:1. The channels are
  111.8 um (rule: at least 110 um), and channel B's east mouth takes 82% of
  its real Metal5 tracks (``make check-mouths``, at most 90%).
* Pins: release 2.0's edges and order along each edge, mapped onto the new
  outline (``flow/pin_order.tcl``), checked by the floorplan check, by
  sign-off's ``frozen`` check (``pin_order``) and by the hand-off LEF
  check, each with a failing copy.
* Unit regions: after global placement each arithmetic unit is mapped
  onto its region, in data-flow order in two bands, and placement goes on
  from there (``flow/unit_regions.tcl``). The back matrix now stays in one
  cluster beside the decimator.
* Spare cells: 88 modules on tiles of at most 140 um, every standard cell
  within 150 um of one, and a pool near the register bank, flow control
  and output stage for a change the size of release 1.1's clip counter.
  Spare scan flops sit behind clock gates on spare clocks that do not
  toggle (``flow/spares.tcl``, ``make check-spares``).
* Flow: the repairs after the clock tree and at global route aim 0.2 ns
  above the setup target, and the clock tree's power recovery takes the
  leaves first (379 buffers sized down). Taking the largest first sized
  166 down on the same layout and drew 43.33 mW, over the goal.
* Checks: supply current density against the kit's limits (``make
  check-current``), the channel mouths, the spares, and the project's
  checks counting the spares as a class of their own.

Closed for release 4.0: the compact outline and its floorplan, pins, unit
regions, spare cells, clock trees, routing, the ECO rounds, the clock
tree's power recovery, GDS, timing, power, the hand-off views and the
checks. Its layout keeps every port buffer, and its tree keeps ``clk_pix``
within the fanout limit (``electrical`` passes).

Open at the release:

* Setup at the slow corner is +0.090 ns (release 4.1: +0.089 ns) and
  power 0.50 mW under the goal (release 4.1: 0.48 mW), both with the
  margins of the repairs and the leaves-first power recovery. Small
  changes to the flow moved the deep stages by 0.1 ns either way on the
  trials.
* Pin positions are checked for edge and order, not for the places that
  the specification keeps.

Releases 1.0 to 3.0
-------------------

These releases are described by their records under ``runs/`` and by the
README at each commit. Release 3.0's configuration and those before it
stay at their commits.
