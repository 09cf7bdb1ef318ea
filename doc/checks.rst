Project checks
==============

The sign-off command judges timing, layout, DRC, LVS and the bench. A few
targets of ``mugwort_gl`` lie outside it: the scan chains as a shift
register, the control outputs after reset, idle power and clock gating,
the balance of the arithmetic stages, the replicated advance registers,
utilization against the outline, the empty TopMetal2, the kit's DRC
deck across the back-to-back SRAM seams, the current density in the
supply grid, the SRAM channel mouths, the spare cells and the distance from
each port's pin to the cells on its net. We measure these
with our own short checks. Each prints its figures, writes them under
``build/checks/``, and exits non-zero on a miss or on anything it cannot
read: a missing file, a section it cannot parse, a simulation that stops
early, or a stage table entry that matches no register.

Running the checks
------------------

The targets are in ``scripts/checks.mk`` and run from the repository root:

* ``make checks`` runs all eleven checks, ``make check-scan`` and the like
  one of them.
* ``make checks-fail`` runs each check on one bad input and passes only
  when every check rejects its input.
* The layout checks take the database in ``LAYOUT_ODB``. By default this
  is the latest stage of the flow (placement, clock tree, route, final)
  whose database is not older than the stage before it, so that a stale
  routed database is never taken for the current one. The final stage is
  timed with its SPEF (``LAYOUT_SPEF``), earlier stages with parasitics
  estimated from placement.
* The reset check reads the netlist of the layout under check, written
  from its database, so that the scan flops and the spare cells are in it.
  ``RESET_NETLIST`` names another, such as the synthesized netlist.
* The spare cells (*Mugwort-GL specification*, *Spare cells*) are a class
  of their own in every check that meets them. The scan, reset, power and
  replication checks count them apart and say how many they set aside.
* The current density check reads the ``ir`` folder of a whole sign-off
  run (``CURRENT_SIGNOFF``, by default ``build/signoff/full``) and the
  final DEF (``CURRENT_DEF``, by default ``build/flow/final.def``).
  ``make signoff`` runs the checks after the sign-off command, so the
  folder is there. Without a sign-off run the check fails.
* The database scripts time the cells with the PDK's Liberty (revision
  0.1.4), which synthesis, the layout stages and sign-off read as well.
  ``CELL_LIBERTY_DIR`` names another folder, such as the flow platform's
  copies (revision 0.1.3), with which releases 4.0 and 4.1 were signed
  off. ``make stage-slacks`` names the file it read.
* ``make check-rtl-equivalence`` compares the RTL with release 4.1's
  merged RTL (commit ``53e5022``) in simulation, on random traffic and on
  directed segments at the skip boundaries, and ``make check-gap-bench``
  runs the bench with the bound checkers (*Verification plan*, sections
  RTL against the previous release and Bound checkers). Each has a
  ``-fails`` twin. Up to release 4.2 the miter's base was release 2.0.
* ``make check-skip`` runs the checks of the knee's and the re-check's
  skip rules with their twins (section Skip rules and power, below).
* ``make check-same-layout`` held release 4.3.1's final DEF and GDS to
  release 4.3's, and runs at commit ``833a90a`` (section Release 4.3
  layout, below).
* ``make check-snapshot-clear-ratio`` and ``make check-gate-recheck-scan``
  run two survivors of the mutant draw against the RTL (section Surviving
  mutants, below).
* ``make check-snapshot-in-reset`` reads the counters through the start of
  a pixel reset, with a ``-fails`` twin. Neither is part of ``make ci`` or
  ``make signoff`` (section Snapshot across a pixel reset, below).
* ``make hold-correlation`` measures the hold margins of the flow on the
  routed layout (*Mugwort-GL specification*, *Repair margins and ECO*).
* The hand-off's own checks run with ``make handoff``. Among them,
  ``check-handoff-lef-pins`` holds the LEF to release 2.0's pins, each on
  its edge and in its order, and ``check-handoff-lef-frozen`` to release 2.0's pins
  and outline as they are. ``make handoff-fails`` runs their twins.

``make signoff`` builds the hand-off views with their checks, runs the
sign-off command, and then runs the targets of ``SIGNOFF_SCRIPTS``:
``make checks``, ``check-handoff-spef`` and, from release 4.3,
``power-second-draw``. All of them run even when one fails, and any
failure fails the target. ``make ci`` runs none of the checks of ``make
checks``. Besides the bench, coverage, mutants and the early sign-off run, it runs
the floorplan check with its twin (``check-floorplan``,
``check-floorplan-fails``), ``check-placed``, ``equiv-placed`` and
``check-transfer-margin``. Release 4.3 added ``make check-skip`` (every
RTL check of the skip rules with its twin) and ``check-spef-opens-fails``. The checks retired with release 4.3 are listed
at the end.

Database scripts are OpenROAD Tcl and run in the router, which reads the
flow's databases. Simulations run in the simulator in four states with
the kit's cell models, no timing, and the SRAM's functional model. The
tool commands are in ``tools/``. Every run is held to three threads
(``CHECK_THREADS``), and the checks are meant to run one at a time.

Limits
------

=====================================  ===========================================
figure                                 limit
=====================================  ===========================================
scan chain delay                       exactly the listed chain length, inverted
                                       only with an odd number of inverters
flops at the reset's assertion         known, except the groups without reset
flops after reset                      all known
control outputs after reset            known in every cycle of the 64 watched
idle power, standard cells             at most 15% of the workload's
flops behind clock gates               at least 90%
stage spread within a unit             at most 20% of the 6.734 ns period (1.347 ns)
advance copies                         ten, each with loads, each in its own unit
starting utilization (floorplan)       70% +- 1%
shapes on TopMetal2 (and TopVia2)      none
supply current density                 the kit's limit of each layer (below)
spare flops                            in no chain, known at and after the reset,
                                       each behind its module's gate
spare modules                          the mix, ties and open outputs of
                                       ``flow/config.mk``, every standard cell
                                       within 150 um of one
=====================================  ===========================================

Scan shift
----------

The netlist is written from the database, and each chain is traced from
``scan_in[k]`` through the scan data pins to ``scan_out[k]``. The trace
must follow the flop order of ``scan_chains.tsv`` and counts the inverters
that repair left in the chain. Every flop of the database must lie in a
chain, except the spare flops, which must lie in none. The check prints
how many spare flops it set aside. Buffers and hold delay cells pass. The
simulation holds ``scan_en`` and ``scan_mode`` high with both clocks at
40 ns and the resets released, shifts random bits into all eight chains
for twice the longest chain plus 64 cycles, and looks for the pattern at
``scan_out[k]``. A chain passes when the pattern appears after exactly its
listed length. An inverted pattern is accepted only if the chain holds an
odd number of inverters. On a miss the bench searches every delay and
both polarities and reports the delay it found.

The bad input is the netlist with two flops of chain 2 (positions 100 and
300) trading scan inputs. The chain is cut to 379 flops and the flops in
between form a loop. The check reports chain 2 seen after 379 cycles
instead of 579 and fails.

Flops and control outputs after reset
-------------------------------------

The netlist of the layout starts from all X. Every input except the resets
holds an idle value (``scan_en`` and ``scan_mode`` low, no valid, AHB
idle with ``ahb_hready`` high). After four cycles both resets are
asserted together, ``rst_pix_n`` for 16 ``clk_pix`` cycles and
``rst_fab_n`` for 8 ``clk_fab`` cycles, released on a ``clk_fab`` edge.

Every flop is sampled right after the resets are asserted, before any
clock edge. There, only the register groups that the RTL gives no
asynchronous reset (the data-path stage registers and the like, 11 groups
listed in ``tests/scan/reset_x_tb.sv``) may still be unknown. Every flop
must be known once the resets are over. From then on the eight control
outputs (``vin_y_ready``, ``vin_c_ready``, ``vout_valid``,
``vout_line_start``, ``vout_field_start``, ``vout_field``,
``ahb_hreadyout``, ``ahb_hresp``) are sampled on 64 falling edges of
``clk_pix`` and must never be X or Z.

The spare flops are counted apart, in a line of their own. Tie cells hold
them in reset from the start, so they must be known at both samples.

The sample at the assertion is what finds a missing reset. Every pixel
clock gate is held open during the pixel reset, so a flop that loses its
reset usually loads a known value from its next-state logic before the
reset ends. The bad input is the register bank's commit request with its
reset pin tied off. The pixel reset clears it within the reset, so the
later samples pass, and only the sample at the assertion sees it unknown.

Idle power and clock gating
---------------------------

The netlist of the database runs in a harness of its own
(``tests/power/``). After both resets it sets ``LINES`` to 10 over AHB
and commits, then sends one field of 1,920 x 10 pixels with chroma ahead
of luma: a luma ramp and smooth chroma with noise, and saturated chroma
patches that keep the knee and the re-check busy. The luma stream starts
in cycle 2,600 and never stalls, which the harness checks. Two windows
are dumped as VCD, each by its own run:

* the work window, 1,920 cycles from cycle 6,600, in the third and fourth
  lines,
* the idle window, the 20,000 cycles after the last accepted pixel, with
  both valid inputs low. The drain of the pipeline and the counter
  transfer fall inside it, as in the bench's idle run.

The harness is locked with ``clk_pix`` at 120 MHz. Each dump is read back
with ``read_vcd`` at the typical corner (1.20 V, 25 C), with ``clk_pix``
set to the dumps' own cycle, which both must share within 1%: the power
tool gives the clock trees up to the gates the constraints' period and
every pin behind a gate the dump's toggles, so the two must agree. Idle
and work power scale alike with the clock but for leakage (0.012 mW), so
the ratio stands for 148.5 MHz as well, and the gated share does not
depend on the clock. The sign-off command's own power figure is the
workload at the design file's 6.734 ns. ``report_power``'s totals less the
macro group give the standard-cell power. The SRAM macros are left out. Every pin of the
design must receive activity from the dump. The work dump is about
300 MB.

For the share of gated flops each flop's clock pin is traced back to its
port through buffers, inverters and clock gates. A flop counts as gated
when its path passes an ``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``. A path
through any other cell stops the check. The spare flops are left out of
the share, which they would only lift, and listed apart. Each must sit
behind its module's gate. The spare cells' own power is shown in each
window as a part of the cells' figure. The clock buffers that reach the
spare gates are counted with the clock tree.

The bad input is a work window without video (the harness's
``+idle_only=1``), which gives a ratio of about 102% and fails.

Stage spread
------------

``scripts/arithmetic_stages.tsv`` names every arithmetic stage of the
eight datapath units and the registers that capture its result, taken
from each unit's RTL. Registers that only carry luma or the sideband
along are left out. The decimation rows are for ``DECIM_TAPS = 11``, with
two product stages. From 13 taps on the decimator has three or four, and
the table needs a row for each. A row that matches no register stops the
check.

For each stage the worst setup path into its registers is found in mode
func at the slow corner (1.08 V, 125 C) with the functional constraints.
The spread of a unit is the largest minus the smallest worst slack among
its stages. Slack rather than arrival is used, because once the clock tree
is built each stage gate adds its own latency to the arrival. The table
is written to ``build/checks/stage_spread.txt``. A unit with one
arithmetic stage (the horizontal interpolator, the color matrix) has no
spread.

The bad input is the stage table with the knee's ratio stage pointed at
``gain_y``, which only takes the luma from the knee's store. Its worst
slack is 5.9 ns, the knee's spread grows to 5.7 ns, and the check fails.
Up to release 1.1 the bad input named ``ratio_y``, which release 2.0's
RTL no longer has.

Replicated registers
--------------------

Flops are grouped when they have the same data source and polarity (found
back through buffers and inverters), the same clock (back to its gate or
port) and the same reset value. Each group is listed in
``build/checks/replicated.txt`` with each copy's direct fanout, its loads
(input pins reached through buffers and inverters, scan data inputs left
out), the units whose registers and clock gates lie in its fanout cone,
and the loads that one register would carry for the whole group. The ten
advance copies of ``mg_flow`` must all be found, each with loads, each
reaching its own unit only. The knee's and the re-check's copies also
reach the flow's correction counters, through the pulse that counts a
corrected pixel, and that is allowed. The ten unreplicated registers with
the most loads are listed for comparison.

The spare flops have tied data inputs. They are set aside and counted.

``make listings`` copies both listings of a build into ``runs/`` with a
first line that names the script, the target and the layout, and with the
project's root taken off every path. It fails when a listing is missing or
an absolute path is left. ``make listings-fails`` gives it a copy whose
paths point elsewhere, and passes only when the copy is refused. The
listings in ``runs/`` are release 4.3's, from the closing build of
``0592af3`` (run signoff-43a).

The other groups found are equal by arithmetic, not copies made for load:
bit 0 of each knee magnitude equals bit 0 of its difference, and the top
bits of the re-check's matrix sums and of the decimator's first partial
sum are sign copies. Synthesis keeps them because every register keeps
its name.

The bad input is the netlist with the knee's advance copy left without
its output. The copy shows no loads and the check fails.

Utilization and TopMetal2
-------------------------

Utilization is the area of the standard cells (fill and decap cells left
out) and the macros over the core area. It is reported for every stage
database present, marked where a stage is older than the one before, and
the floorplan stage is held to the starting utilization of
``flow/config.mk`` +- 1%: 70% for release 4.0's compact outline (54% up
to release 3.0), the cells of the scan netlist and the macros over the
core. Release 4.0's floorplan holds 69.98%, its placed database 73.82%
with the spare cells in. Up to release 2.0 the check held the placed database instead,
where the placement's port buffers and repair had added under a point. At
148.5 MHz they add 1.4 points (the BIST trunks 0.6, timing-driven
repair buffers 1.2, less logic taken out), and release 3.0's placed
database fills 55.17%, which the former check rejects. The CI script on
the placed DEF reports the placed figure, and ``make check-floorplan``
holds the floorplan database to the band.

The TopMetal2 check reads the DEF (the flow's final DEF for the final
stage, otherwise one written from the database) and counts wires, vias
with a TopMetal2 shape, pins and fills on the layer. Vias come from the
DEF's own via section and the technology LEF. Tracks and blockages are
not drawn, so they are not counted. Once the final GDS exists, KLayout
counts every shape on GDS layer 134 (TopMetal2) and 133 (TopVia2) below
the top cell, macros included.

The bad input is the DEF with one TopMetal2 strap added to the supply
grid. The check counts it and fails.

SRAM seams
----------

S1 and S2, and S3 and S4, stand back to back 6 um apart. Sign-off's DRC
reads the SRAMs as black boxes, so the kit's deck never sees the shapes of
two macros face each other across the gap. ``make check-seams`` (in
``scripts/seams.mk``) runs the kit's deck over these seams in the final
GDS, where the macros' own layout is merged.

The SRAM placements are read from the final DEF, and each is matched to
its instance in the GDS by position and orientation. Two macros stacked
with facing edges less than 20 um apart form a seam, and exactly two
seams must be found. Around each seam a window is clipped from the GDS:
the full macro width plus 10 um at each end, and 10 um of each macro
above and below the gap. The kit's deck runs flat on each clip through
its own runner, with the main and the extra rule sets (862 rules) and
three threads. Density is left out, because a clip has no meaningful
density windows.

The cut at the window's border leaves slivers, open wells and lost ties,
which the deck marks by the thousand. On the final GDS the two clips held
11,230 and 11,332 markers, every one within 0.8 um of the cut. Only markers
that reach the seam zone are judged. The zone is the gap and 1 um of each
macro along it, over the macros' common width. Markers outside it are
counted in ``seams.txt`` and do not fail. The check fails on:

* any marker in the zone, or a marker without geometry,
* a missing file, tool or report, or a report that lacks a rule of
  either rule set (``NW.b``, ``NW.b1``, ``NW.a``),
* a component of the DEF that cannot be parsed, a macro without a
  matching instance in the GDS, or a seam count other than two,
* a deck run over 20 minutes on one clip.

We ran it on the final GDS, on the same GDS with S2 moved down, and on a
pair of the kit's SRAM cells placed as in the column (N below, FS
above):

===============================  ======  ====================  =======
input                            gap     markers in the zone   outcome
===============================  ======  ====================  =======
final GDS, S1/S2 and S3/S4       6 um    none                  pass
final GDS, S2 moved down         2 um    none                  pass
final GDS, S2 moved down         0.5 um  NW.b 260              fail
pair of SRAM cells               6 um    none                  pass
pair of SRAM cells               2 um    none                  pass
pair of SRAM cells               0.5 um  NW.b 260              fail
===============================  ======  ====================  =======

Note that the deck marks nothing across a 2 um seam. The NWell of each
macro reaches its back edge, so the PWell between them is as wide as the
gap, above the 1.8 um of NW.b1. The deck also takes the NWells of both
macros as one net, so NW.b (0.62 um) is the rule that applies, and it
marks the seam only below 0.62 um. The nwell rules run over the whole GDS
with S2 at 2 um marked nothing either. We could not reproduce the 1,032
NW.b1 markers at 2 um of the run record (First whole sign-off runs).

``make check-seams-fails`` builds the pair 0.5 um apart and passes only
when the check fails with NW.b in the zone. ``make check-seams-pair``
runs the same pair at 6 um (``SEAM_PAIR_GAP``), which must pass. A clip
takes about 2 minutes, most of it in the extra rule set, and the final
GDS about 4 minutes.

Not covered:

* Markers more than 1 um inside a macro are not judged, so an effect of
  the seam that the deck marks deeper (a latch-up distance, for example)
  is missed, as is anything near the window's border.
* Net-aware rules see the nets of the clip, not of the chip, because the
  connections outside the window are cut.
* Only macros stacked one above the other are paired, in orientations N,
  S, FN and FS. The pin sides, the channels and the standard cells at the
  ends of a seam lie outside the zone.
* Density and antenna rules are not run.

Supply current density
----------------------

Sign-off's IR-drop check solves the supply grid at the workload's power
and writes the current of every segment of VDD and VSS to
``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` in its output folder.
The currents are DC averages of the workload at the typical corner (1.20
V, 25 C), as sign-off's power check computes them (42.78 mW at 148.5 MHz
for release 3.0). Sign-off does not judge them. ``make check-current``
judges every segment against the kit's limit for its layer and writes
``build/checks/current/current_density.txt``.

The limits are DC averages. The process specification (*SG13G2 Process
Specification*, Rev. 1.2, section 2.15 Maximum Current Densities) states
them for 11 years at 105 C. The technology LEF, the flow platform's and
the kit's own, gives the same figures as ``DCCURRENTDENSITY AVERAGE``,
with no temperature. The check reads the LEFs when it runs, takes the
specification's figures from ``scripts/current_limits.tsv``, and uses the
strictest on each layer:

==================  ============  ======================================
layer               limit         source
==================  ============  ======================================
Metal1              1 mA/um       specification and LEF
Metal2 to Metal5    2 mA/um       specification and LEF
TopMetal1           15 mA/um      specification and LEF
TopMetal2           16 mA/um      specification and LEF
Cont                0.3 mA a cut  specification only
Via1 to Via4        0.4 mA a cut  specification and LEF
TopVia1             1.4 mA a cut  specification and LEF
TopVia2             10 mA a cut   specification and LEF
==================  ============  ======================================

The two sources differ for narrow wires only. Below 0.36 um on Metal1 and
0.3 um on Metal2 to Metal5 the specification allows a fixed current (0.36
and 0.6 mA), while the LEF keeps its density. The LEF is stricter there
and is used, which matters for the cells' own supply pins (0.235 to
0.26 um). The LEF's figures for the cut layers equal the specification's
per via, so they are read per cut. Read in the LEF's own unit for a cut
layer, mA per um2 of cut, they would be 28 times stricter for Via1 to
Via4 and 5.7 times for TopVia1, and release 3.0's worst vias would reach
0.48 and 0.07 of them.

Each segment is matched to the shapes of its net: the special wires of the
DEF (Metal1 rails 0.44 um, Metal5 straps 2 um over the SRAMs, TopMetal1
straps 4 um), the block pins, the via arrays of the DEF's VIAS section or
the LEF, the SRAMs' Metal4 supply pins and the standard cells' Metal1
supply pins, each placed from its LEF. A metal segment takes the width
across it of the narrowest shape that holds both its ends. The solver
puts the cells' currents on nodes inside their supply pins, and a segment
from the rail to such a node takes the narrower of the two touching
shapes that hold its ends. A via segment is matched to the nearest via
array whose two metals touch the shapes holding its nodes, because the
solver's nodes lie on the wires around a via and not always inside it.
Its current is shared evenly by the array's cuts.

The check prints the limits and their sources, the three worst segments
of each layer (current, width or cuts, density, limit, ratio and place),
and the worst ratio by kind of shape. It fails on:

* any segment over its limit,
* a segment that no shape holds, or a via segment without a via array,
* a missing file, a missing column or a line that cannot be read,
* a wire, via or pin form of the DEF or LEF that it does not read.

A layer with segments but no limit in any source is listed as unchecked
and does not fail. On release 3.0 every layer that carries segments has a
limit. Its closing run's sign-off output and final DEF gave:

==========  ========  ===========  ==========================================
layer       segments  worst ratio  worst segment
==========  ========  ===========  ==========================================
Metal1       541,454       0.178   0.042 mA in a flop's VSS pin, 0.235 um
                                   (rails 0.150, 0.066 mA in 0.44 um)
Via1           6,915       0.017   0.070 mA in 10 cuts, rail to TopMetal1
Via2           6,915       0.017   the same stack
Via3           6,915       0.017   the same stack
Metal4        12,684       0.0007  SRAM supply pin, 2.81 um
Via4          20,323       0.017   the same stack (SRAM arrays 0.0001)
Metal5        14,620       0.0005  strap over the SRAMs, 2 um
TopVia1        9,015       0.012   the same stack, 4 cuts
TopMetal1      9,047       0.0075  0.448 mA in a 4 um strap
==========  ========  ===========  ==========================================

The bad input is a copy of the VDD file with its first Metal1 segment, on
a rail of 0.44 um, raised to 1 mA. The check finds it at 2.27 times the
limit and fails.

Not covered:

* The limits hold for 105 C. The slow timing corner is 125 C, and the kit
  gives no derating, so a block that runs above 105 C is not covered.
* Only DC averages at the typical corner are judged. The fast corner's
  higher supply draws more. The kit states no RMS or peak limit, so
  neither is checked, and signal wires are not checked at all.
* Cont, Metal2 and Metal3 wires, TopVia2 and TopMetal2 carry no segment.
  The solver's grid starts at the cells' Metal1 supply pins and ends at
  the SRAMs' Metal4 pins, so the cells' contacts and the SRAMs' own grid
  are not seen, and the chip's grid on TopMetal2 is not part of the block.
* A via array's current is taken as evenly shared by its cuts.

Channel mouths
--------------

``make check-mouths`` reads the placed DEF, for the SRAM column, and the
global route's guides. At the east mouth of each channel it counts, on
Metal3 and Metal5 (the layers that cross the mouth), the nets whose route
crosses the gcell edge just east of the macros, one track each for every
gcell row, and compares them with the real tracks of the mouth at a pitch
of 0.42 um. Each layer may take at most 90% of its real tracks. The west
mouths, where the video pins enter, are listed and not judged. The
global route's adjusted capacity (the router's reserve of 50% on Metal3
and 15% on Metal5) is listed too, and may be exceeded.

The bad input is the same route held to half the real tracks, which fails
at channel B. The check reads the guides as the global route wrote them,
not the detailed routes.

Spare cells
-----------

``make check-spares`` reads the layout's DEF (the final DEF, or one written
from the database under check) and the modules that the flow inserted
(``spares.tsv`` beside the databases, written by ``flow/spares.tcl``). It
writes the list for the next change to ``build/checks/spare_list.tsv``:
every module with its region (a channel, a tile east of the column, or a
spare clock at its pin), its place, the unit with the most registers
within the reach, its pool unit and its cells by type. The summary gives
cells and area by type, modules by region, the flops on each clock and
the pool.

The check fails on:

* a module whose cells by type differ from the flow's record, a record
  that differs from the plain or the pool mix of ``flow/config.mk`` with a
  gate for each clock that has flops, or a spare cell that the flow did
  not insert,
* a spare input that is not tied to a tie cell of its own module, other
  than the clock and enable of a gate and the clock of a flop,
* a tie cell without loads, with loads outside its module or with more
  than 8,
* a spare output that is not open, other than a gate's enable from its
  first flop, a module gate's clock to its flops and a spare clock to the
  modules' gates,
* a module gate that is not on its spare clock, a spare clock's gate that
  is not on its clock port, or a flop that its module's gate does not
  clock, through the tree's buffers,
* a spare cell more than 140 um (``SPARE_TILE``) from the place where the
  flow put its module, which finds a spare clock's gate moved off its pin,
* a standard cell more than 150 um (``SPARE_REACH``) from every module,
  Manhattan, from its centre to the mean of the module's cell centres,
* a pool module without a register of its unit within the reach, or a
  pool short of 74 flops, 24 on ``clk_fab``, or 330 cells (ties left out),
* a component it cannot read, or a net that names no component.

The bad inputs are module ``m0x0`` taken out of the DEF, cells and
connections, which fails on the module's counts, and the output of
``spare_a0_nand2_0`` wired to the scan enable's net, which fails on the
open output. ``make check-spares-fails`` passes only when both are
rejected. Note that m0x0 stands in the empty south-west corner east of
S0, so taking it out leaves every standard cell within the reach.

Port reach
----------

``make check-port-reach`` reads the layout's DEF and, for every signal
port, the Manhattan distance from the centre of its pin to the centre of
the farthest cell on its net. No such cell may lie more than 60 um from
the pin, which holds the specification's rule that every port's buffer
stands at its pin (section Floorplan) and leaves room for a hold cell
beside the buffer. The clock ports, whose nets feed the tree's root
buffers, are listed and not judged, and the inputs that the sign-off
configuration lets go unread are passed over. A net of any other port
without a cell, or a cell that the LEF does not size, stops the check.

The bad input is the final DEF with the first cell on ``vout_valid``'s
net moved 200 um west, which must fail on that port alone
(``make check-port-reach-fails``).

Clock slew
----------

Neither mode's constraints limit the slew on clock paths
(``set_max_transition -clock_path``), so we measure no clock slew of our
own. If a limit is added, a check of the slew at every clock tree pin at
each corner and mode is needed with it.

Skip rules and power (release 4.3)
----------------------------------

Release 4.3 adds the checks of the knee's and the re-check's skip rules,
a power breakdown by pipeline stage, a second draw of the workload, the
hand-off LEF against release 4.1's and the finder of open nets in the
routed stages. What the skip checks prove and how they work is in the
verification plan (*Verification plan*, section Skip rules (release
4.3)). ``make check-skip``, which ``make ci`` runs, runs every skip
check marked for it below, with its twin.

.. list-table::
   :header-rows: 1
   :widths: 24 36 26 14

   * - target
     - checks
     - bad input of the ``-fails`` twin
     - runs in
   * - ``check-skip-rules``
     - the model's ratio over every ``a`` from 0 to 2048 and ``h`` from 0
       to 2047: monotone in ``h``, at least 4096 for ``h >= a`` and
       ``a = 0``, 8191 for ``h >= 2a``, each on its closed-form count of
       points
     - the saturation rule moved to ``h >= 2a - 1``
     - ``make check-skip``
   * - ``check-knee-skip-test``
     - the knee alone on every registered pair ``(a, h)``: the early flag
       equals ``h >= 2a``, and the unskipped ratio of every such
       component reaches 16382
     - the early test without its bound on ``C - y``, and the rule
       loosened to ``h >= 2a - 1``
     - ``make check-skip``
   * - ``check-knee-minimum``
     - SAT proof of the knee's minimum and square stage against release
       4.1's, for every ratio up to 16382 and every knee start and span
     - the clamp to the knee span one step late
     - ``make check-skip``
   * - ``check-knee-skip-probes``
     - the bench with the knee's skip probe, runs ``gamut``, ``workload``,
       ``commit``, ``reset_pix``, ``idle`` and ``random`` seed 1
     - operand gates that ignore the flag, and reciprocal gates that open
       on bubbles
     - ``make check-skip``
   * - ``check-recheck-skip-test``
     - SAT proof that the re-check's early test equals ``h >= a`` on the
       registered values, for every ``C``, ``y`` and gamut limit
     - the test without its term for a headroom of 2047 and more
     - ``make check-skip``
   * - ``check-recheck-ratio-sweep``
     - the re-check's ratio stage on every ``a`` and ``h``, against the
       model unskipped and at 16382 skipped
     - the skip flag left out of the saturation
     - ``make check-skip``
   * - ``check-recheck-neighbour``
     - the re-check against release 4.1's on the skipped neighbour and on
       random lines, seeds 1 to 3
     - ratio registers held while all three components skip
     - ``make check-skip``
   * - ``check-recheck-skip-probe``
     - the bench with the re-check's skip probe, run ``gamut``
     - vector gates left open on skipped components
     - ``make check-skip``
   * - ``check-rtl-equivalence``
     - the block against release 4.1's merged RTL, three random seeds of
       200,000 cycles and five directed segments
     - the knee's store never written. ``-hits-fails``: a segment that
       misses its boundaries, and one whose set did not land
     - ``make check-skip``
   * - ``check-rtl-equivalence-skip-fails``
     - each of the thirteen plants of the table (eleven wrong skips and two
       saturation mutants) makes its own
       segment mismatch
     - ``-plants-fails``: an empty table, an expression that misses its
       file, and a plant that only adds a comment
     - ``make check-skip``
   * - ``skip-counts``
     - the workload's skip counts through the model, seeds 1 and 2,
       written to ``runs/skip-counts.txt``
     - a probe whose re-check ignores the odd neighbour
     - by hand, the twin in ``make check-skip``
   * - ``power-breakdown``
     - sign-off's instance power by unit, pipeline stage and class
     - a row cut to five columns, and an instance that the DEF lacks
     - by hand, after a sign-off run
   * - ``power-second-draw``
     - sign-off's power check on the workload drawn from seed 2
     - none, the figure is judged by sign-off
     - ``make signoff``
   * - ``check-handoff-lef-frozen``
     - each pin's direction, use and shapes and the outline against
       release 2.0's hand-off LEF
     - ``vout_valid`` moved one pitch (0.84 um) north
     - ``make handoff``, the twin in ``make handoff-fails``
   * - ``check-spef-opens-fails``
     - the finder of open nets that every routed stage runs on the SPEF
       of the stage before it
     - a SPEF with a net whose second load hangs off a resistor that
       reaches no other node, and one with a resistor line cut short
     - ``make ci``
   * - ``check-splice-wires-fails``
     - the splice of path-ordered wires into the final DEF for nets that
       its extraction shows open
     - a copy of a net's paths short of a wire segment, and one short of a
       via (a whole copy must pass and keep the patch)
     - ``make ci``

The skip counts rewrite a committed file, so they are run by hand when
the workload or the rules change, and the table says that it is
generated. The two skip probes also stand as extra benches of the
sign-off configuration, which ``make signoff`` runs.

Power breakdown
~~~~~~~~~~~~~~~

``make power-breakdown`` reads sign-off's instance power of the run in
``POWER_SIGNOFF`` (by default the folder of ``make signoff``) and the
final DEF of the same layout (``FINAL_DEF``), and writes its tables to
``build/power/``. Registers are assigned to a stage by the endpoint
patterns of the stage table (``scripts/arithmetic_stages.tsv``), clock
gates by the registers they clock, and clock buffers to the clock tree of
their unit. Every other cell goes to the first registers that its output
reaches in the DEF's nets, split equally where it reaches several. It
writes one table by unit and stage, and one by stage and class for the
knee and the re-check.

The instance table must match the DEF's components one for one, and the
sum must agree with the ``power_mw`` of the sign-off report within 1%. A short row, a
stray instance or a missing report stops it. ``POWER_REPORT=`` (empty)
leaves out the comparison with the report, so that the tables of a
sign-off run still going can be read.

Second draw of the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload's power moves with its random data, so ``make
power-second-draw`` runs sign-off's power check alone on the final layout
with the workload drawn from seed 2 in place of the bench's seed 1, and
prints its ``power_mw``. The output goes to ``build/signoff/draw2``
(``POWER_DRAW_OUT``). The goal of 43.1 mW applies to the locked draw, and
this figure is reported beside it. The target fails without a final DEF
and whenever the sign-off run fails. It has no twin, because it judges
nothing of its own.

Hand-off LEF against the frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps the pins and outline frozen at RTL freeze, which release
2.0 and 3.0 carry. ``check-handoff-lef-frozen`` compares the hand-off LEF
with release 2.0's (``signoff/release-2.0.lef``) pin by pin, in
direction, use and shapes, and in outline. Obstructions and antenna
figures follow the layout and are left out. The twin moves ``vout_valid``
one pitch north and must fail on that pin.

Open nets in the routed stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each routed stage (the data-cell power recovery and the last timing
round) lists the nets whose extraction leaves a pin cut off from its
driver (``scripts/spef_opens.py`` on the slow SPEF of the stage before
it) and routes them again. A net left open this way once failed sign-off's
parasitics check. A SPEF line that the finder cannot read stops the
stage. ``check-spef-opens-fails`` feeds it a small SPEF with one whole net
and one whose second load is cut off, which must give exactly the second
net, and the same SPEF with a resistor line cut short, which must be
refused.

The final DEF is extracted once more. Each net that shows open there
takes the same shapes in the path order that OpenROAD's database rebuilds
from them, with its patch rectangles kept (``scripts/splice_wires.py``),
and the extraction of the result must show no open net. The splice stops
unless every wire interval, via and patch of each net is the same before
and after. ``check-splice-wires-fails`` splices a small net from a whole
copy, which must pass and keep its patch, and from copies short of a wire
segment and of a via, which must be refused.

Bench against release 4.3 (release 4.3.1)
-----------------------------------------

Release 4.3.1 is release 4.3 with a stronger main testbench. The RTL,
model, constraints, flow and layout are release 4.3's, so the new bench
may only add to the old one. Three checks hold it to that. They compare
with the bench of ``BENCH_BASE`` (by default ``0592af3``, release 4.3 as
signed off), read from git, and write under
``build/checks/bench_compare/``. The targets are in
``scripts/bench_compare.mk`` and are run by hand.

``make check-saturation-fields-fails`` shows that the two new fields see
the faults that they are written for. It runs the ``gamut`` run on the
RTL, which must pass, and on a copy for each ``saturation_limits`` row of
the miter's plant table, which must end ``BENCH FAIL`` with its first
mismatch after the fields start. A table with other than two such rows
fails it. It took 20 s on the release's sources:

.. code-block:: text

   plant 1 (back matrix Cb saturation with its low compare inverted where luma is above 2047): first mismatch at 686221.536 ns, fields from 671390.140 ns, as it must
   plant 2 (re-check G excursion saturates to -2047 below -2048): first mismatch at 760032.910 ns, fields from 671390.140 ns, as it must

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - target
     - checks
     - bad input of the ``-fails`` twin
   * - ``check-bench-insertions``
     - ``tb/mugwort_gl_tb.sv`` and ``tb/mg_tb_pkg.sv`` hold every line of
       the base's copies, in order and unchanged, and the check prints how
       many lines each file gained
     - one line changed in the bench and one removed from its package,
       each named by its line number at the base. A copy with one line
       added must pass first
   * - ``port-traces``, ``check-port-traces``
     - the bench nets at the ports of ``dut`` in every run of the design
       file, equal between the base's bench and the new one
     - one value flipped in the new ``idle`` trace, one flipped in the new
       host trace before the cut, and the host's log without its cut line
   * - ``check-mutants-kept``
     - every mutant that release 4.3's release run caught is caught in
       ``MUTANTS_AFTER``, on the same draw
     - the first caught mutant turned survivor, and the change texts of the
       draw over all modules moved on by one row

Insertions only
~~~~~~~~~~~~~~~

A file passes when the base's lines form a subsequence of its own. A line
that differs only in white space counts as changed. On a failure the
check lists the first five lines of the base that were changed or removed.

Port traces
~~~~~~~~~~~

``make port-traces`` runs the twelve runs of the design file's bench,
each with ``+period_ns=6.734`` last, as sign-off does, once on the base's
bench and once on the bench of ``TRACE_NEW_BENCH`` (by default the
working tree's). A small module (``tests/traces/port_trace.sv``) is bound
into the bench and dumps the 43 bench nets wired to the ports of ``dut``.
The simulations run four at a time, each on one thread. The inputs'
hashes are stored with the traces, and ``make check-port-traces`` refuses
traces that are older than the bench, RTL, model or case files, or of
another base.

``scripts/compare_traces.py`` reads both dumps of each run. Every run
except the host (``TRACE_HOST``, by default ``test=gamut``) must give the
same value changes at the same times and end at the same time. The host
run gains fields at its end, and the new bench prints
``saturation fields start at <t> ns`` (``%0.3f``) just before their first
register write. The host is compared on every change before that time,
and both traces must reach it. The line must stand exactly once in the
host's new log and in no other run's new log. Both sides of every run
must exit 0 and end with ``BENCH PASS``. A dump whose signals are not
exactly the nets at the ports of ``dut`` in its bench fails, and so does
a line that the parser does not know. The table (run, changes compared,
first difference, verdict) is written to
``build/checks/bench_compare/port_traces.txt``.

The 24 simulations took 30 to 34 s and the comparison 8 to 9 s. Each
twin links the real traces and replaces the one file that it changes,
and must leave exactly one run failing.

Mutants kept
~~~~~~~~~~~~

``runs/mutants-4.3.csv`` is the mutant table of release 4.3's release
run. ``make check-mutants-kept MUTANTS_AFTER=<folder>/mutants/mutants.csv``
compares a later table with it. Both must list the same mutant numbers,
each with the same draw and change text, and no mutant caught before may
be anything else after. The check prints the count of each verdict for
each draw and every mutant whose verdict moved. The release run counts
the main bench alone, while other runs count the extra benches as well,
so the later table must also come from a release run. By default
``MUTANTS_AFTER`` is the table of ``build/signoff/release``, and the check
fails while that run has not been made.

Surviving mutants (release 4.3.1)
---------------------------------

Mutants 7 and 30 of release 4.3's draw survive the main bench
(*Verification plan*, sections Snapshot clear against the clock ratio and
Re-check gate under scan enable). One check for each runs it in the
simulator beside the RTL. The testbench (``tests/survivors/``) drives the
block and a mutated copy with the same inputs and compares every output
at the falling edge of both clocks. The copy is made from ``rtl/`` by a
sed edit at every run, and the edit must change the file. The targets are
in ``tests/survivors/survivors.mk``, write under
``build/checks/survivors/`` and are run by hand.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - target
     - checks
     - bad input of the ``-fails`` twin
   * - ``check-snapshot-clear-ratio``
     - mutant 30 over 8 ``clk_fab`` phases, 5 reset points and 5 offsets
       at seven clock pairs. No run differs at 60 MHz with 148.5 or
       120 MHz, and at least one differs at 148.5 MHz with 25 MHz
     - a copy without the mutant at 148.5/25 MHz, a copy whose snapshot
       holds bit 5 in every field at 148.5/60 MHz (one run), and a log
       without its RESULT line
   * - ``check-gate-recheck-scan``
     - mutant 7 with idle gaps of 96 to 119 cycles and a burst of 8
       cycles. At least one run differs with ``scan_en`` high in the
       burst, and none with it low
     - a copy without the mutant with ``scan_en`` high, a copy whose
       re-check gate never opens with ``scan_en`` low, and a missing log

A run counts only when the simulator exits 0 and its log holds exactly
one RESULT line with at least one valid output pixel. The check fails on
any other run and names it, so a crash or a cut log is never taken for a
run without differences. Each clock pair or ``scan_en`` level must show
what ``SNAPSHOT_CLOCKS`` or the target requires: none, some, or any
(reported only). The table (clocks or ``scan_en`` level,
runs, runs with a difference, requirement, verdict) and up to eight
differing runs per row are printed and written to ``table.txt`` in the
check's folder.

The simulations run four at a time (``SURVIVOR_JOBS``), each on one
thread. Run on commit ``c097971`` while a sign-off run used about eight
other cores:

======================================  ===========  ===========
target                                  simulations  time
======================================  ===========  ===========
``check-snapshot-clear-ratio``          1,400        98 to 116 s
``check-snapshot-clear-ratio-fails``    201          20 s
``check-gate-recheck-scan``             48           4 to 5 s
``check-gate-recheck-scan-fails``       48           5 s
======================================  ===========  ===========

Each twin rejected its three inputs.

Snapshot across a pixel reset
-----------------------------

The counter snapshot is held data for the fabric side. The
specification's Resets section clears it eight ``clk_pix`` cycles after
``rst_pix_n`` falls, so a transfer captured early in a pixel reset must
still find the snapshot of the last completed field. The testbench
(``tests/snapshot_reset/``) runs the block alone at 148.5 MHz and 60 MHz.
It sends three fields with clipped samples, the last two with the same
codes so that their counts are equal, and reads the four counter
registers of the second field. While the third field drains, it reads
``FIELD_COUNT`` in every other ``clk_fab`` cycle and the other three
counters in between, and ``rst_pix_n`` falls at one sweep point and stays
low for 20 ``clk_pix`` cycles.

Every read must return the second field's count or 0, and
``FIELD_COUNT`` must read 2, 3 or 0. Any other value is printed with its
time and counts as a run outside the rule. A run counts only when the
simulator exits 0 and its log holds exactly one RESULT line with at least
one read, so a crash or a cut log fails the check. The sweep points are:

* the reset 38 to 54 ``clk_pix`` cycles after the last luma pixel of the
  third field (``RESET_SNAP_AFTER``),
* 8 ``clk_fab`` phases in eighths of its period (``RESET_SNAP_PHASES``),
* 5 offsets into the ``clk_pix`` cycle, 0.5 to 6.2 ns
  (``RESET_SNAP_OFFSETS``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - target
     - input
     - outcome required
   * - ``check-snapshot-in-reset``
     - the RTL, 680 runs
     - no read outside the rule
   * - ``check-snapshot-in-reset-fails``
     - a copy of ``mg_flow`` in ``build/checks/snapshot_reset/held_open``
       whose snapshot gate takes the test enable that the pixel reset
       holds open, 680 runs
     - runs outside the rule and none that cannot run, and the same logs
       with one RESULT line deleted must name that log as one that cannot
       run

The copy is made in the build folder by a sed edit and is never a change
to ``rtl/``. The targets are in ``tests/snapshot_reset/snapshot_reset.mk``
and write the table (reset delay, runs, runs that read ``FIELD_COUNT`` 3,
runs with a read outside the rule, first bad read) to ``table.txt`` under
``build/checks/snapshot_reset/``. The simulations run four at a time
(``RESET_SNAP_JOBS``), each on one thread. Run on commit ``5c0859c``:

=================================  ===========  ====  ==========================================
target                             simulations  time  result
=================================  ===========  ====  ==========================================
``check-snapshot-in-reset``        680          74 s  PASS, 0 runs outside the rule
``check-snapshot-in-reset-fails``  680          61 s  fails as required: 164 runs read
                                                      ``FIELD_COUNT`` 4 to 8, cut log named
=================================  ===========  ====  ==========================================

Release 4.3 layout (release 4.3.1)
----------------------------------

Release 4.3.1 changes only the testbench, so a build of it must give
release 4.3's layout. ``make check-same-layout`` compares the final DEF
and GDS of a build (``SAME_DEF`` and ``SAME_GDS``, by default the
``build/flow/final.def`` and ``final.gds`` that sign-off reads) with those
of release 4.3's closing run (commit ``0592af3``, run signoff-43a). The
results are in ``build/checks/same_layout/``.

* The DEF must equal release 4.3's byte for byte. Its SHA-256 is compared
  with the digest in ``runs/release-4.3-layout.txt``, and when the two
  differ the check prints the first 20 lines of ``diff`` against release
  4.3's DEF (``REF_DEF``).
* The GDS holds the time at which the library and each cell were
  written, so two builds of one layout never share its bytes. It is
  compared with release 4.3's GDS (``REF_GDS``) by ``scripts/gds_xor.py``
  in KLayout instead. The top cell is flattened on every layer/datatype
  present in either file, the two are XORed, and the texts are compared
  by string and place. Each layer is listed with its shape and text
  counts, the polygons left by the XOR and the texts that differ. The
  layers are shared among four processes (``XOR_JOBS``).
* The reference GDS must have the digest recorded in the same file, so
  that no other copy is taken for release 4.3's.

The check fails on a DEF with another digest, on any polygon left by the
XOR, on a layer whose shape count or texts differ, on a layer present in
one file only, and on another top cell, set of cell names or top cell
box. It also fails when it cannot run: a missing DEF, GDS or digest, a
reference GDS with another digest, a file that KLayout cannot read, a
comparison that writes no report or one that runs over 30 minutes
(``XOR_TIMEOUT``).

``make layout-digests`` writes ``runs/release-4.3-layout.txt`` from the
copy of signoff-43a's build folder (``REF_BUILD``). Both digests equal
the ones that the sign-off report of signoff-43a gives for its inputs
``build/flow/final.def`` and ``build/flow/final.gds``:

======  ================================================================
file    SHA-256
======  ================================================================
DEF     ``868b8a005de0847d970655a9803da452b00c78ca5d4db2ce8e491614f8b3ff1e``
GDS     ``dc0231d0f116b44b60edb7d6459b6e86b8b164515cdcb195bf2d9d24a0e32b78``
======  ================================================================

Note that the layout depends on the thread count, so the build under
check must run at the default 8 threads, as release 4.3's did.

We ran the check on release 4.3's own files and on a rebuild of commit
``c57b637`` (``make final`` at 8 threads in a new build folder):

==========================  ================  ==============================  ======
layout                      DEF               GDS                             time
==========================  ================  ==============================  ======
release 4.3 against itself  release 4.3's     34 layers, 0 differences        66 s
rebuild of ``c57b637``      release 4.3's     34 layers, 0 differences        68 s
==========================  ================  ==============================  ======

The rebuild's GDS differs from release 4.3's in 1,326 bytes, all of them
in the time stamps of the library and cell header records (BGNLIB and
BGNSTR).

Where signoff-43a's build folder is gone, ``REF_BUILD`` may name a rebuild
of ``0592af3`` at 8 threads. Its GDS has another digest, so it is taken
as the reference only when the DEF beside it has the recorded DEF digest.
With the rebuild of ``c57b637`` as the reference, release 4.3's own files
passed (34 layers, 0 differences, 77 s), and the same rebuild's GDS beside
the DEF with a moved cell was refused as a reference.

``make check-same-layout-fails`` runs the check on bad inputs made from
release 4.3's files in ``build/checks/same_layout/bad/`` and passes only
when each is rejected:

=====================================================  ==================================================
bad input                                              outcome
=====================================================  ==================================================
DEF with one cell (``ANTENNA_1``) moved 1 dbu          rejected, ``diff`` shows the line
GDS with a 1 um square on empty Metal3 (30/0)          rejected, one shape more and 1 XOR polygon on 30/0
GDS with pin ``ahb_haddr[0]`` (10/2) moved 1 dbu east  rejected, 2 XOR polygons on 10/2
GDS cut short after 1 MB                               rejected, KLayout cannot read it, no report
GDS that does not exist                                rejected
=====================================================  ==================================================

The twin took 169 s, most of it in the two XOR runs (71 and 86 s).

Not covered:

* Properties attached to shapes (net names) and the size and
  orientation of texts are not compared in the GDS. The DEF holds the
  nets.
* Two equal shapes on one layer merge in the XOR, so a shape added on top
  of an equal one shows only in the shape count.
* The reference is a copy of signoff-43a's build folder outside the
  repository. Only its digests are committed.
* The check is not part of ``make checks``, ``make signoff`` or ``make
  ci``, and the netlist, SPEF and hand-off views of the build are not
  compared.

Figures
-------

Measured by ``make checks`` in the closing run of release 3.0 (``make
signoff`` from a clean checkout of commit ``b677599``), on the final
database with its SPEF and the PDK's cell Liberty. Release 2.0's figure
follows in brackets where it differs.

===============================  ==============================================
check                            figure
===============================  ==============================================
scan shift                       8 chains (588 x 3, 589 x 4, 719), each seen
                                 after exactly its length, none inverted
flops and control outputs        696 of 4,839 flops unknown at the reset's
after reset                      assertion, all in the groups without reset,
                                 none after the resets, 8 of 8 outputs known
idle power                       0.95 mW idle against 31.53 mW work, 3.02%,
                                 both timed at the dumps' 8.333 ns cycle
                                 [1.01 against 30.82 mW, 3.29%]
flops behind clock gates         4,760 of 4,839 (98.4%), clk_pix 4,067 of
                                 4,120 and clk_fab 693 of 719
stage spread                     largest in the proc amp, 1.124 ns, then the
                                 knee 0.430 and the re-check 0.351 ns
                                 [1.311, 1.090, 1.281]
advance copies                   10, 98 loads as one register
utilization                      53.74% at the floorplan (the limit), 55.02%
                                 after placement, 56.38% final [52.89%,
                                 54.20%, 55.21%]
TopMetal2                        nothing in the final DEF or GDS
SRAM seams                       2 seams, no marker in either zone
supply current density           worst 0.178 of the limit (Metal1, a cell's
                                 supply pin), vias 0.017, TopMetal1 0.0075,
                                 measured later on the closing run's
                                 sign-off output
===============================  ==============================================

Release 2.0's knee and re-check spread further than release 1.1's because
its flow gave slack beyond the target to power, which sized the deep
stages down (*Release 3.0 speed grade*, section Stage spread). At 148.5 MHz every
deep stage sits near its target, and the spread is smaller.

Failure tests
-------------

===========================  ===============================================  ========
check                        bad input                                        outcome
===========================  ===============================================  ========
spare cells                  module m0x0 taken out, and apart from that a     rejected
                             spare output wired to the scan enable
scan shift                   two flops of chain 2 trade scan inputs           rejected
flops after reset            no reset on the register bank's commit request   rejected
idle power                   a work window without video                      rejected
stage spread                 the knee's ratio stage pointed at ``gain_y``     rejected
replicated registers         the knee's advance copy without its output       rejected
utilization and TopMetal2    a TopMetal2 strap in the DEF                     rejected
SRAM seams                   two SRAMs back to back 0.5 um apart              rejected
supply current density       a Metal1 rail segment raised to 1 mA             rejected
===========================  ===============================================  ========

All seven were run by ``make checks-fail`` on the closing run's build of
release 3.0 (commit ``b677599``), and each rejected its input: the
swapped chain, the flop without reset, the workload without video (idle
ratio 102.22%), the regrouped knee (spread 4.248 ns), the copy that drives
nothing, the strap and the SRAM pair 0.5 um apart. The current density
check was added later, and ``make check-current-fails`` on the closing
run's sign-off output and final DEF rejected the raised segment at 2.27
times its limit.

Release 4.3's twins that run without a layout were run on the head at
commit ``7bca5e1``, one at a time, and each rejected its input. So did
the checks themselves on the unchanged RTL. The simulations ran with one
thread, except the knee sweep on the unchanged RTL, which ran with three:

===================================  ====================================================  =========
twin                                 outcome                                               time
===================================  ====================================================  =========
``check-skip-rules-fails``           saturation rule broken, first at ``a = 1``,           1 s
                                     ``h = 1`` (``s = 4096``)
``check-knee-skip-test-fails``       early flag wrong in 261,632 of 25,166,847             259 s
                                     components, ratio below 16382 in 3,072 with
                                     ``h >= 2a - 1``
``check-knee-minimum-fails``         proof fails                                           1 s
``check-recheck-skip-test-fails``    proof fails with a counterexample                     under 1 s
``check-recheck-ratio-sweep-fails``  ratio 0 at ``a = 0``, where the model gives 8191      31 s
``check-recheck-neighbour-fails``    41 mismatches in 1,734 cycles (seed 1)                2 s
``check-spef-opens-fails``           the cut net found alone, the short line refused       1 s
===================================  ====================================================  =========

On the unchanged RTL the model's sweep took 1 s, the knee sweep about
2 minutes, the knee minimum proof 48 s, the re-check proof 1 s, the ratio
sweep 30 s (4,242,660 points, the least ratio where ``h >= a`` being
8191) and the neighbour comparison 1 s for three seeds. The probe runs,
the miter and its plants, the skip counts, the power breakdown and the
second draw were not run for these figures.

Run times
---------

With three threads, on the placed database: scan shift 1.4 s, reset
0.2 s, idle power 68 s (two simulations of 8,500 and 41,800 cycles and
two power reports), stage spread 0.6 s, replicated registers 0.2 s,
utilization and TopMetal2 2 s. All six took 69 s on the placed database
and 73 s on the routed one, and the six failure tests 26 s and 34 s. The
seam check took 227 s on the final GDS and its failure test 109 s, with
one thread a job. The current density check and its failure test take
14 s each, on one thread.

Release 1.1
-----------

Release 1.1 was an ECO on release 1.0's layout, and its commit
(``03c205c``) held ``make eco-checks``, which ran these checks on the ECO
layout. Two of its allowances are now the checks' own: ``u_flow.snap_clip``
is in the reset bench's groups without reset, and the output unit's
advance copy may reach the flow unit (``ADVANCE_REACH``), because the clip
flags are decoded from it and counted there.

Not covered
-----------

* The power windows are short against a real field, and the picture is
  synthetic. Idle power rests on the typical corner only.
* The utilization limit covers the floorplan database only, the scan
  netlist before placement. Later stages are reported.
* The gated-flop count takes a flop as gated when a gate lies on its
  clock path. It does not check that the gate's enable ever closes.
* The idle ratio sits far below its limit, so one coarse gate held open
  does not fail the check. With the re-check's coarse gate tied open, the
  final database of the earlier run went from 3.3% to 5.2%.
* The reset check cannot see a missing reset on a register of the groups
  that the RTL leaves without one.
* The power breakdown assigns logic cells to stages by the registers
  they reach, shared equally, so the split between stages is an
  attribution and not a measurement. The second draw is a single other
  seed of the same workload.
* ``check-skip`` is a set of simulations and SAT proofs on the RTL. It
  does not time the skip gates' enables, which sign-off's timing and
  clock-gating checks cover.

Retired with release 4.3
------------------------

The head builds release 4.3 alone. Releases 4.0 to 4.2 are rebuilt from
their commits (*Mugwort-GL releases*), so the checks that held the head
to earlier releases' sources or ran on their layouts were retired with
release 4.3, together with their failing twins and the folders that held
them (``tests/release/``, ``eco/`` and ``lib014/``). None of them is run
by ``make checks``, ``make signoff`` or ``make ci`` at the head. They
still run at the commits of their releases, and the sections below
describe them as they stood there.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - retired targets
     - what they did
     - commits
   * - ``check-release-sources``, ``release-manifest``
     - release 3.0's RTL, model, testbench, design file and register table
       against their manifest
     - ``b35b08c`` to ``6176e1a``
   * - ``check-release40-sources``, ``release40-manifest``
     - release 4.0's sources, flow, constraints and configuration against
       their manifest
     - ``b13d935``, ``6176e1a``
   * - ``eco-*``, ``check-eco-layers``
     - release 4.1's patched copy with its bench, coverage and mutants,
       and its layout, checks, views, sign-off, changed layers, timing and
       picture
     - ``b13d935``, ``6176e1a``
   * - ``lib014-*``
     - release 4.2's timing ECO, its checks, views, clock report, 0.1.3
       timing, spare pool against release 4.1's, picture and sign-off
     - ``6176e1a``

The failing twins of these targets were retired with them.

Release 3.0 sources
~~~~~~~~~~~~~~~~~~~

Releases 4.0 to 4.2 kept release 3.0's RTL, reference model, locked
testbench, design file and register map byte for byte (commit
``b677599``). ``tests/release/release-3.0.sha256`` holds the SHA-256 of
every file under ``rtl/``, ``model/`` and ``tb/``, of ``design_148.json``,
and of section Registers of the interface notes (*Mugwort-GL interface*),
listed as ``doc/interface.rst#Registers``. That section holds the
register table, the reset values and the status and counter bits.
The register map is defined there and in the RTL, and the testbench's
package repeats it. Only the section of the document is hashed, so that
the document can gain text about later releases.
The section runs from its title to the next heading of its level, less
the blank lines before that heading.

The manifest is generated by ``make release-manifest``, which runs
``scripts/release_sources.py`` on ``git show`` of each file at the
release's commit and so needs the history back to it. ``make
check-release-sources`` hashes the working tree and compares it with the
manifest, so it needs no history and runs in a shallow clone as well. It
fails on:

* a file or the section that differs from the manifest,
* a file or the section that is missing,
* a file under ``rtl/``, ``model/`` or ``tb/`` that the manifest does not
  list,
* a manifest that cannot be read.

It ran with ``make checks`` and in CI.

The bad inputs are copies of the sources, and the unchanged copy must
pass first. With the ID in ``rtl/mg_regs.sv`` changed by one byte
(``32'h4D474C03``) the check reports that file and fails. With the same
byte changed in the register table it reports the section and fails. A
paragraph added to the copy under Releases must pass.

Added after release 3.0, the check found the 25 files and the register
section as at ``b677599``. ``make check-release-sources-fails`` rejected
both changed bytes and passed the copy with a paragraph added under
Releases. The check took under a second and its failure test 2.5 s.

Not covered: the constraints, the flow, the project's own benches under
``tests/`` and the rest of the interface notes. The release 4.0 check
below holds the constraints and the flow.

Release 4.0 sources
~~~~~~~~~~~~~~~~~~~

Release 4.1 changed only metal and via layers of release 4.0's layout
(commit ``b35b08c``), and up to release 4.2 ``make signoff`` rebuilt
release 4.0 before it, so the head had to keep release 4.0's sources byte
for byte.
``make check-release40-sources`` works as the release 3.0 check does, with
its own manifest, ``tests/release/release-4.0.sha256``, written by ``make
release40-manifest``. The manifest lists 76 files:

* every file under ``rtl/``, ``model/``, ``tb/`` and ``flow/``, where a
  file that the manifest does not list fails as well,
* ``design_148.json``,
* release 2.0's pins (``signoff/release-2.0.def``), which the placement
  reads,
* both modes' constraints in ``constraints/``,
* the compact configuration and its limits in ``signoff/``,
* the synthesis script, the layout settings and the route repair script
  in ``tools/``.

The RTL, model, testbench and design file are also release 3.0's, so both
checks hold them. Every listed file was unchanged from ``b35b08c`` to the
head when the manifest was written. The results are in
``build/checks/release40/``.

The bad inputs are copies of the listed files, and the unchanged copy must
pass first. With the TopMetal1 stripes' offset in ``flow/pdn.tcl``
changed by one byte (13.7 um) the check reports that file and fails, and
it does the same with ``patience`` changed by one byte in
``signoff/mugwort_gl_compact.toml``. ``make
check-release40-sources-fails`` passed the unchanged copy and rejected
both changed bytes, each with its file named. The check took under a
second and its failure test 1.7 s.

Not covered: the release 4.1 patch under ``eco/``, the Makefile and its
make includes, the other files of ``signoff/``, ``tools/`` and
``scripts/``, the benches under ``tests/`` and the documents.

Release 4.1 layout checks
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.1 is release 4.0's routed layout with spare cells wired into the
logic in the metal and via layers (``eco/layout.mk``). ``make eco-checks``
runs the checks above on its final database in ``build/eco/flow``, each in
a make of its own, with the patched design file (``eco/design.json``),
each mode's constraints followed by the change's own, and the results in
``build/eco/checks``. Every check runs, and any failure fails the target.
``make eco-checks-fail`` runs the failing twins on the same inputs.
Utilization lists release 4.0's floorplan, placement, clock tree and route
with the changed final database. The channel mouths are left out, since
placement and the global route are release 4.0's. The current density
check reads the ``ir`` folder of release 4.1's sign-off run
(``build/signoff/eco``), so it fails until ``make eco-signoff`` has run.

The ECO writes the table of the spare cells that it uses
(``spares_used.tsv`` beside the changed databases, columns ``spare``,
``cell``, ``function`` and ``pins``, a row for each wiring of a cell). A
listed cell counts as an ordinary cell in every check:

* the scan check wants a used flop in a chain and an unused one in none.
  The change forces the gain registers of the knee and the re-check
  through their scan multiplexers, so their chain data passes used spare
  gates, which pass it while ``scan_en`` is high. The trace follows used
  inverters, NAND and NOR gates as inverters and used buffers and
  multiplexers as buffers. Other used cells end a path, as ordinary logic
  does. The shift simulation confirms the polarity,
* the reset bench judges a used flop as the register of the patched RTL
  that it holds, which ``eco/layout.mk`` finds by its function. The two
  staged LEGALIZE bits belong to the staged set, so they may be unknown
  at the reset's assertion, and the two active bits must be known there,
* the power and replication checks count used flops with the others,
* the spare check judges only the unused cells. A tie may lose its loads,
  and once a module's gate is used its first flop's output may be open.
  Once the first flop is used, the gate's enable must come from a tie of
  its module, so that the gate stays shut. The list for the next change
  gives each module's cells left by type and a ``used`` column. The
  reach of the cells left is stated and not judged.

A listed name that is not a spare cell of the layout stops every check.

Changed layers
^^^^^^^^^^^^^^

``make check-eco-layers`` compares the final GDS of release 4.1 with
release 4.0's, layer by layer, for the mask order. Each layer/datatype of
either file is flattened into a hierarchical region and the two are
XORed. Any area left is a difference. Texts are compared by string and
place. Every layer is listed with its name from the kit's layer table
(``sg13g2.lyp``), its shape counts and the XOR's shapes and area, in
``build/eco/checks/layers.txt``. Only the routing stack may differ,
Metal1 to TopMetal2 with Via1 to TopVia2, every datatype. A difference on
any other layer fails, on the base layers (wells, implants, Activ,
GatPoly, Cont and the others below Metal1) as well as on markers such as
the placement boundary. On release 4.1's final GDS the 34 layers took
162 s. Metal2 to TopMetal1 and Via1 to TopVia1 differ, 10 layers, and
nothing else. Metal1 gained 99 shapes, which lie within release 4.0's
Metal1, so its mask does not change.

The bad input is a copy of the changed GDS with one NAND gate moved a site
(0.48 um) east. Activ, GatPoly, Cont and pSD differ and the check fails.
The NWell of the row hides the move, since the wells merge. A Metal2 box
added to the top cell was listed as a difference on Metal2 and passed.

Release 4.2 layout checks
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.2 is release 4.1's routed layout after a timing ECO at the PDK's
cell Liberty 0.1.4 (``lib014/layout.mk``). ``make lib014-checks`` runs the
checks above on its final database in ``build/lib014/flow``, as ``make
eco-checks`` does for release 4.1: release 4.1's design file, constraints,
scan chains and spare lists, results in ``build/lib014/checks``, every
check in a make of its own, and ``make lib014-checks-fail`` for the twins.
The layout checks read the PDK's cell Liberty, as they do for every
release. The layer comparison of release 4.1 does not apply, since release
4.2 is a new mask set, and the channel mouths are left out, since
placement and the global route are release 4.0's. The current density
check reads the ``ir`` folder of release 4.2's sign-off run
(``build/signoff/lib014``).

Three checks are release 4.2's own:

* ``make lib014-check-spares-kept`` (``scripts/spares_kept.py``): every
  spare cell of release 4.1's final DEF stands in release 4.2's with the
  same master, place and orientation, and none is added or taken away.
  The bad input is a copy of release 4.2's DEF with the unused spare
  ``spare_a0_nand2_3`` moved a site east.
* ``make lib014-timing-013`` (``scripts/slack_summary.py``): the same
  layout's endpoint slacks in mode ``func`` with the flow platform's cell
  Liberty (revision 0.1.3) and the hand-off SPEF, summed up as the worst
  setup at the slow corner and hold at the fast one. It is information
  beside sign-off's figures, not a bar; it fails only when the timer
  cannot run or its table lacks a side or holds a line it cannot read. The
  bad input is the table without its fast-corner hold rows.
* ``make lib014-picture`` (``scripts/change_picture.py``) compares release
  4.1's and release 4.2's final DEFs cell by cell (fill aside), writes the
  table of resized, added, moved and removed cells and draws them. It
  refuses two layouts with no change between them, or with another die or
  other SRAM places; the bad input is release 4.1's DEF against itself.

``make lib014-fails`` runs every failing twin of release 4.2: those of
the checks above, of the hand-off views and of these three.
