Mugwort-GL integration notes
============================

``mugwort_gl`` is a flat hard macro of 1988.64 x 1428.84 um on IHP SG13G2.
The chip places two instances, one for each output channel. Each instance
contains five SRAMs in a column along its west edge, its own standard cells
and its own supply straps on TopMetal1. It uses Metal1 to TopMetal1 and
draws nothing on TopMetal2, which is left to the chip's supply grid. The
hand-off views (``make handoff``) are the GDS, the LEF, Liberty at the slow
and fast corners, the final netlist, a SPEF for each of the two corners and
both SDC files (see *Hand-off views*).

These notes are for release 4.4, a new mask set on the outline frozen at
RTL freeze: release 2.0's die and pins, which release 3.0 has too. Its
function, registers (``ID`` 0x4D474C03), latency, ports, clocks and
budgets are release 4.3's, with two crossings mended (see *Clocks and
resets*), and its hand-off views are built with the PDK's cell Liberty
revision 0.1.4 at the slow and fast corners (section Cell Liberty
revision). A chip that carries release 4.3 must change at the top to take
it. The instance grows from 1650.24 x 1326.78 um to release 2.0's outline,
and its pins and straps are those of release 2.0 and 3.0, not release
4.3's, so the chip's floorplan, its wiring to the pins and its supply grid
follow the new LEF. A chip built for release 3.0 keeps its floorplan,
its wiring and its grid.

Every figure below is release 4.4's, from its closing run (signoff-44a on
``bd42f8e``),
unless another release is named. The tables of pins, straps, scan chains
and the antenna state at the pins are printed by ``make
integration-tables`` (``scripts/integration_tables.py``), which reads the
final DEF and the scan chain list. Positions are in block coordinates,
with the origin at the south-west corner.

.. image:: layout.png
   :width: 1000
   :alt: The block with the SRAM column and channels A to C on the west,
         the standard cells colored by unit, and the pins on the edges.

The picture is drawn from signoff-44a's final DEF by ``make picture``
(``scripts/layout_picture.py``). Synthesis
leaves most cells with generated names, so a cell whose name carries no
unit is colored by the unit of the cells that it is wired to. The clock
tree, the coarse clock gates and the reset and scan enable buffers stay
grey.

Pins
----

Every signal pin is a rectangle that touches the die edge. The LEF
obstructs Metal1 to TopMetal1 over the whole block, so the chip reaches
each pin from outside the outline.

=================  =====  ======  ====  ========================  ================
interface          edge   layer   pins  span along the edge (um)  least pitch (um)
=================  =====  ======  ====  ========================  ================
luma stream        west   Metal3  15    864.78 to 876.54          0.84
chroma stream      west   Metal3  25    208.74 to 342.30          0.84
video output       east   Metal3  24    13.02 to 121.38           0.84
AHB-Lite slave     north  Metal2  86    796.32 to 1985.76         0.96
SRAM BIST          north  Metal2  209   13.92 to 794.40           0.96
clocks and resets  north  Metal2  4     954.72 to 1033.44         0.96
scan               north  Metal2  18    795.36 to 1891.68         0.96
=================  =====  ======  ====  ========================  ================

=====  ======  ====  ================  =================================
edge   layer   pins  least pitch (um)  shape, along x into the edge (um)
=====  ======  ====  ================  =================================
east   Metal3  24    0.84              0.20 x 0.72
north  Metal2  317   0.96              0.20 x 0.72
west   Metal3  40    0.84              0.20 x 0.72
=====  ======  ====  ================  =================================

The luma pins sit at the west mouth of channel B and the chroma pins at
channel A, so the frame-store reader should be placed west of the instance.
The south edge has no pins. Exact shapes are in the LEF, and sign-off
holds every pin and the outline to release 2.0's. Against release 4.3
each pin keeps its edge and its place in the order along the edge, and
the BIST pins over the column and the east pins keep their positions. The
luma pins lie 65.1 um further north, the chroma pins up to 29.0 um
further north over the taller mouth of channel A, and the north pins east
of the column up to 338.4 um further east, spread over the longer edge.

Supply
------

The block's supply pins are its TopMetal1 straps, which run north to south
over the whole core and are pins along their whole length. VDD and VSS
alternate, 37.8 um apart.

===  =========  ======  ==========  ==========  ============  ===========  ================
net  layer      straps  width (um)  pitch (um)  first x (um)  last x (um)  y (um)
===  =========  ======  ==========  ==========  ============  ===========  ================
VDD  TopMetal1  26      4.00        75.60       61.48         1951.48      11.12 to 1417.72
VSS  TopMetal1  26      4.00        75.60       23.68         1913.68      10.71 to 1418.13
===  =========  ======  ==========  ==========  ============  ===========  ================

The chip's grid on TopMetal2 lands on the straps through TopVia2 at every
crossing with a strap of its own net. A 4 um strap takes two TopVia2 across
(TV2.a 0.90 um, TV2.b 1.06 um, TV2.c 0.50 um enclosure).

The sign-off IR-drop analysis assumed east-west TopMetal2 straps every
90 um, VDD and VSS in turn. VDD straps are centred at y = 45 + 180k um and
VSS straps at y = 135 + 180k um, so on the 1428.84 um die each strap is
fed at 8 points (VDD at y = 45 to 1305 um, VSS at y = 135 to 1395 um),
208 points a net. The points are listed under ``[power]`` in
``signoff/mugwort_gl_compact_lib014.toml`` and are written from the routed
DEF by ``flow/power_sources.tcl``. In run signoff-44a, with ideal supplies
at those points, the static drop was 0.062% on VDD (0.74 mV) and 0.050% on
VSS (0.60 mV) against 3%, at 38.99 mW on the workload (typical corner,
148.5 MHz), so nearly all of the budget is left to the chip grid. The worst supply
segment carries 20% of the kit's current density limit (a cell's Metal1
supply pin on VSS), and the straps under 1% (*Project checks*, section
Supply current density). A grid that crosses every strap of each net at
least every 180 um feeds the block as analysed. Rows at other
positions (those of an instance flipped north to south, for example) move
the feed points but keep their spacing. A coarser grid should be analysed
again with its own crossings.

The spacing of the chip's TopMetal2 straps is governed by rule TM2.bR of
*SG13G2 Open Source Layout Rules* (Rev. 0.4, section 5.25 TopMetal2).
TopMetal2 lines must be at least 5.00 um apart where at least one of them
is wider than 5.0 um and they run in parallel for more than 50.0 um. The
straps over the block run in parallel for its whole width, so with straps
every 90 um a strap may be at most 85 um wide. TM2.bR is a recommended rule
and runs in the kit's KLayout deck only with its recommended rules switched
on. The plain rule TM2.b asks for 2.00 um.

Clocks and resets
-----------------

========  ====================  ==============  ==========================================
clock     functional mode       scan shift      clocks
========  ====================  ==============  ==========================================
clk_pix   148.5 MHz (6.734 ns)  25 MHz (40 ns)  the data path, line store, BIST and counters
clk_fab   60 MHz (16.667 ns)    25 MHz (40 ns)  the AHB slave and the staged registers
========  ====================  ==============  ==========================================

The two clocks are asynchronous to each other, and every crossing between
them is synchronized inside the block. Both clock pins enter at the middle
of the north edge. The Liberty views give the insertion delay of the
block's clock trees (``min_clock_tree_path`` and ``max_clock_tree_path``)
and time every port from its clock pin. The constraints assume a setup
uncertainty of 0.25 ns on ``clk_pix`` and 0.5 ns on ``clk_fab``, and
0.05 ns for hold.

==============  ====================================  ================  ============================
reset           assertion and release                 minimum length    clock needed during reset
==============  ====================================  ================  ============================
``rst_pix_n``   asynchronous, released through the    16 ``clk_pix``    ``clk_pix``
                block's own two-flop synchronizer     cycles
``rst_fab_n``   asserted at any time, released on a   8 ``clk_fab``     ``clk_fab``
                ``clk_fab`` edge as HRESETn and       cycles
                timed like an AHB input
==============  ====================================  ================  ============================

``vin_y_ready``, ``vin_c_ready`` and ``vout_valid`` are their registers
ANDed with ``rst_pix_n``, so they fall within a gate delay of the pin.
Their registers are clear whenever ``rst_pix_n`` rises, so the path from
the pin to these outputs carries only the asynchronous assertion. The
functional SDC declares it false for setup, and the chip should treat it
the same way. The Liberty views carry the arcs.

Each reset needs its clock running for its whole minimum length, because
the clock gates' latches and the staged and snapshot registers need clock
edges to reach their reset state. At power-up both resets are asserted
together. They may be released in either order. After the pixel reset is
released, firmware reads ``STATUS`` until ``PIX_RESET`` is 0 before it
writes ``CONTROL``, because a write to ``CONTROL`` gets an ERROR response
while it is set (see *Mugwort-GL interface*, section AHB-Lite slave).

A counter read or a ``CLEAR_STATUS`` may meet the start of either reset,
with the outcome that *Mugwort-GL interface*, section Where requests
meet, gives.

The chip must reset each channel's frame-store reader with the same
``rst_pix_n`` as the instance, or restart it in step with it. After a
pixel reset the block drops each stream until a pair or pixel that carries
both its field start and line start, and a chroma line already stored is
lost, so the reader must restart luma and chroma at the start of the same
field (see *Mugwort-GL specification*, section Chroma line store).

The two instances may share ``clk_fab`` and ``rst_fab_n``. Each instance is
its own AHB-Lite slave with a 4 KB window (``ahb_haddr[11:0]``). The chip's
decoder drives ``ahb_hsel``, and ``ahb_hready`` takes the bus's HREADY, the
multiplexed ``ahb_hreadyout`` of every slave.

Port budgets
------------

Budgets are the external delays of the constraints, counted from the mean
clock arrival at the block's port registers rather than from the clock
pin. Every input is driven by an ``sg13g2_buf_4`` and every output sees
25 fF. A chip path with a weaker driver or a larger load must be timed
with the Liberty views.

==============================================  =========  ================  =================
ports                                           clock      input max / min   output max / min
==============================================  =========  ================  =================
``vin_*`` (ready outputs included)              clk_pix    3.3 / 0.0 ns      3.3 / 0.0 ns
``vout_*``                                      clk_pix                      4.2 / 0.0 ns
``bist_*``                                      clk_pix    3.3 / 0.0 ns      4.2 / 0.0 ns
``rst_pix_n``, ``scan_en``, ``scan_mode``       clk_pix    3.3 / 0.0 ns
``scan_in[6:0]``, ``scan_out[6:0]``             clk_pix    3.3 / 0.0 ns      4.2 / 0.0 ns
``ahb_*``, ``rst_fab_n``                        clk_fab    7.5 / 0.0 ns      7.5 / 0.0 ns
``scan_in[7]``, ``scan_out[7]``                 clk_fab    3.3 / 0.0 ns      4.2 / 0.0 ns
every port, scan shift mode                     its clock  10.0 / 0.0 ns     10.0 / 0.0 ns
==============================================  =========  ================  =================

Functional mode holds ``scan_en`` and ``scan_mode`` low, and scan shift
mode holds both high. The minimum of 0 ns asks the chip to hold each input
until the block's clock edge, and the block changes no output before that
edge.

The budgets of the 148.5 MHz grade are release 2.0's in nanoseconds, not
scaled with the period, so the chip keeps the same margins on its side.
In the slow view of release 4.4 (run signoff-44a, ``make handoff-table``)
the inputs with the largest setup time at the pin are
``vin_c_field_start`` (1.448 ns) and ``bist_write`` (1.236 ns), and the
AHB read data (``ahb_hrdata[4]``) leaves at 8.719 ns against the 9.167 ns
that its budget leaves in the 16.667 ns fabric cycle. Release 4.3's slow
view gave 1.286 ns (``vin_y_valid``), 1.133 ns (``bist_write``) and
8.282 ns.

Of the 249 inputs, 247 load the chip with at most 0.0129 pF in the slow
view (0.0040 pF is typical), since the first cell on every signal input's
net stands within 46.3 um of its pin (*Mugwort-GL specification*,
section Floorplan). The largest loads are:

=====================  ==========  ===============================================
input                  load (pF)   inside the block
=====================  ==========  ===============================================
``clk_pix``            0.0665      three coarse clock gates and the spare clock's
                                   gate within 38 um of the pin, root buffer of
                                   its tree 217 um from it
``clk_fab``            0.0659      the spare clock's gate 34 um from the pin, root
                                   buffer of its tree 422 um from it
``vin_c_data[18]``     0.0129      port buffer 45 um from the pin
``vin_c_data[8]``      0.0115      port buffer 37 um from the pin
``bist_en``            0.0096      hold delay cell 46 um from the pin, ahead of
                                   its port buffer
=====================  ==========  ===============================================

Distances are Manhattan, from the pin's centre to the cell's.

Inside the block the SRAM read takes one cycle: each slot's capture
registers are clocked 1.00 to 1.06 ns after their macro at the slow corner
(0.41 to 0.46 ns at the fast, ``make clocks-routed``), by delay cells
behind the capture clock gate. No multicycle or false path covers the
read. The one timing exception new in this grade is the false setup path from ``rst_pix_n`` to
the readies and ``vout_valid`` (see *Clocks and resets*).

Power
-----

On the sign-off workload at 148.5 MHz and the typical corner the block
draws 38.99 mW in run signoff-44a, about 32 mA from the 1.2 V supply.
Sign-off's power report splits it as below, with release 4.3's closing
run beside it:

=================  ===========  ===========
group              4.4 (mW)     4.3 (mW)
=================  ===========  ===========
registers          16.31        16.60
clock network      7.01         7.36
other cells        14.51        15.36
SRAMs              1.16         1.16
total              38.99        40.48
=================  ===========  ===========

The 4,002 spare cells draw 0.004 mW of the total. In the idle window
of the power bench, with the clocks running, the standard cells draw
4.09% of their workload power (*Project checks*, section Idle power and
clock gating). A second draw of the workload (``+seed=2``) gives
39.16 mW, which is reported and is not a limit. Release 3.0 drew
42.78 mW on the same outline, and release 2.0 34.05 mW at 120 MHz.

Hand-off views
--------------

The views of release 4.4 were built by ``make handoff`` in run signoff-44a
from the final database and passed every hand-off check. Each Liberty
view was written with the PDK's cell and SRAM Liberty of its corner, cells
at revision 0.1.4, in a session of its own. The LEF equals release 2.0's
in pins and outline (``check-handoff-lef-frozen``, 383 pins, none with a
new shape), so a chip built for release 2.0 or 3.0 keeps its wiring to the
pins. Its obstructions and the antenna figures of the pins follow the new
layout, so the chip's antenna check must read them from this LEF. The
functional SDC is at 148.5 MHz.

========================  ==================================================
file                      contents
========================  ==================================================
``mugwort_gl.gds``        the layout
``mugwort_gl.lef``        the abstract, with the pins, the strap pins and the
                          obstructions
``mugwort_gl_slow.lib``   timing at the slow corner (1.08 V, 125 C)
``mugwort_gl_fast.lib``   timing at the fast corner (1.32 V, -40 C, the SRAMs
                          at -55 C)
``mugwort_gl.v``          the routed netlist
``mugwort_gl_slow.spef``  parasitics of the routed netlist at the slow corner
``mugwort_gl_fast.spef``  parasitics of the routed netlist at the fast corner
``mugwort_gl_func.sdc``   constraints of the functional mode
``mugwort_gl_shift.sdc``  constraints of the scan shift mode
========================  ==================================================

The SPEF files hold the parasitics that sign-off timed. The routed layout
was extracted with the PDK's extraction rules and the via resistances of
the technology LEF, and the wire capacitance is scaled by 1.12 at the slow
corner and 0.88 at the fast corner (``*C_UNIT``). Resistance is nominal at
both. Each Liberty view was written from the SPEF of its corner, with the
functional constraints and no port drivers.

Every timing of the hand-off, like sign-off and every stage of the
layout, reads revision 0.1.4. At every port figure of ``make
handoff-table`` the views agree with the block's own timing within
0.010 ns. The views' clock-to-output arcs leave out the block's 5%
derates, so the chip must time them with its own derates.

The SDC files need nothing outside themselves. Each clock's reference pin
for the port budgets is written in, as resolved on this layout, and the
clocks are propagated.

Test access
-----------

SRAM BIST
~~~~~~~~~

The chip's BIST controller runs on ``clk_pix`` and reaches the five SRAMs
of each instance through the ``bist_*`` pins. It raises ``bist_en`` at
least four cycles before its first access and keeps it high until four
cycles after its last, on a stopped channel only. ``bist_select`` has one
bit per macro (S0 to S4). A write goes to every selected macro, and a read
must select exactly one. If ``bist_read`` is sampled at rising edge
``k``, ``bist_data_out`` holds the read word from edge ``k + 3`` until the
next read's data. While ``bist_en`` is high every SRAM of the instance is
clocked, and only the selected ones are enabled. One controller can serve both instances if it multiplexes
their ``bist_data_out``. The full protocol is in *Mugwort-GL interface*,
section SRAM BIST.

Scan
~~~~

The block has full mux-D scan in eight chains. ``scan_en`` high shifts
every chain and opens every clock gate. ``scan_mode`` high disables the
SRAMs, which are tested by BIST only, and bypasses the pixel reset
synchronizer, so that ``rst_pix_n`` drives the pixel domain's resets
directly. Both resets must therefore be held high while shifting. Chains 0
to 6 shift on ``clk_pix`` and chain 7 on ``clk_fab``. A chip chain that
joins chains of the two clocks needs a lockup latch between them.

=====  =======  =====  ==========  ===========
chain  clock    flops  input       output
=====  =======  =====  ==========  ===========
0      clk_pix  588    scan_in[0]  scan_out[0]
1      clk_pix  588    scan_in[1]  scan_out[1]
2      clk_pix  589    scan_in[2]  scan_out[2]
3      clk_pix  588    scan_in[3]  scan_out[3]
4      clk_pix  589    scan_in[4]  scan_out[4]
5      clk_pix  588    scan_in[5]  scan_out[5]
6      clk_pix  589    scan_in[6]  scan_out[6]
7      clk_fab  721    scan_in[7]  scan_out[7]
=====  =======  =====  ==========  ===========

The project's scan check shifts each chain through in simulation and
must see its pattern after exactly the listed length (see *Project
checks*, section Scan shift). Capture, with ``scan_mode`` high and
``scan_en`` low, was not timed as a mode of its own.

Spare cells
-----------

The block carries 117 modules of spare cells and two spare clocks for a
metal-only change: 4,002 cells of 55,180 um2, among them 277 scan flops
on ``clk_pix`` and 29 on ``clk_fab``, 124 clock buffers, and NAND2, NOR2,
inverters, MUX2, XOR2, AND-OR cells and buffers. One module stands in
each tile of at most 140 um, so every standard cell lies within 150 um of
one, and the seven modules of the pool near the register bank, the flow
control and the output stage carry 84 flops (28 on ``clk_fab``) and 364
cells, enough for a change the size of release 1.1's clip counter. Their
inputs are tied low and their outputs left open. Spare flops are scan
flops held in reset, in no chain, behind clock gates that stay shut on a
spare clock that does not toggle (*Mugwort-GL specification*, section
Spare cells). ``make check-spares`` lists every spare by module, region
and type in ``build/checks/spare_list.tsv`` from the final DEF, for the
next change. Every spare cell is free. On the final DEF of signoff-44a the
check finds all 119 modules, the two of the spare clocks included, with
every standard cell within 131.4 um of one.

Fill, density and antenna
-------------------------

The rows are filled with plain fill cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``). Decap cells are left out because they break rule M1.b.
The block has no metal fill on any layer, and its metal density was not
checked. The global density rules of *SG13G2 Open Source Layout Rules*
therefore fall to the chip: 35% to 60% on Metal1 to Metal5 (M1.j, M1.k,
Mn.j, Mn.k) and 25% to 70% on TopMetal1 and TopMetal2 (TM1.c, TM1.d, TM2.c,
TM2.d). The chip's fill step must cover the block area in the merged GDS or
make up the difference elsewhere. The TopMetal1 straps alone cover about
10.3% of the block.

The sign-off antenna check of signoff-44a found no net inside the block
that breaks a rule. At the edge the state is:

========================  =====  =============================================
pins                      count  ports
========================  =====  =============================================
input, gates only         228    the others
input, wired to nothing   20     ahb_htrans[0], ahb_hwdata[31:14], vin_c_field
input, with a diode       1      clk_fab
output, one driving cell  132    132 sg13g2_buf
========================  =====  =============================================

Every signal port's first cell stands within 46.3 um of its pin, and no
signal input got a diode. Only ``clk_fab``, whose net runs 422 um to the
root buffer of its tree, got one from the antenna repair. The chip's wire to
an input adds to the antenna ratio of the gates behind it, so the chip's
antenna check must read the pins' gate, diffusion and partial metal areas
from the LEF.

Keep-outs
---------

* Nothing of the chip's may lie over the block on Metal1 to TopMetal1.
* TopMetal2 over the block is free for the chip's supply grid. Chip wires
  on TopMetal2 there must keep TM2.bR spacing to the grid's straps.
* Routing room must be left along the north edge, which holds most of
  the pins, at the two west channel mouths and at the south end of the
  east edge.

Legalizer bypass (release 4.1)
------------------------------

Release 4.1 adds the staged register ``LEGALIZE`` at 0x068 (bit 0
``KNEE_BYPASS``, bit 1 ``RECHECK_BYPASS``, reset 0) and reads 0x4D474C03
at ``ID``. Pins, clocks, resets and budgets are those of release 4.0.
Firmware that never writes ``LEGALIZE`` gets release 4.0's video.

Firmware sets the bypass as it sets any coefficient:

#. Wait until ``COMMIT_PENDING`` is clear. A write to ``LEGALIZE`` while a
   commit is pending gets the ERROR response and is lost.
#. Write ``LEGALIZE``, together with any other staged registers.
#. Write ``CONTROL.COMMIT``. The bits take effect with the next field.

The fabric reset clears the staged value only. The active bits in the
knee and the re-check hold until the next commit or the pixel reset.

``KNEE_BYPASS`` forces unity gain in the knee, which is not an exact
pass-through for colors that the proc amp drives past the sample range
(*Mugwort-GL specification*, section Bypass controls (release 4.1)).

In release 4.1 the change is made in the metal and via layers of release
4.0, with 107 of its spare cells (*Mugwort-GL specification*, section
Metal-only change (release 4.1)). Release 4.4 carries it in its RTL and
its own layout and uses no spare cell for it.

Cell Liberty revision
---------------------

Each release's views are for one revision of the standard-cell Liberty:

=======  ============================================  =====================
release  cell Liberty of its sign-off and views        layout
=======  ============================================  =====================
4.0      flow platform's copies, revision 0.1.3        release 4.0's
4.1      flow platform's copies, revision 0.1.3        release 4.0's cells,
                                                       new metal and vias
4.2      the PDK's, revision 0.1.4, at every corner    release 4.1's, with a
                                                       timing ECO
4.3      the PDK's, revision 0.1.4, at every corner    new, with release
                                                       4.1's pins and outline
4.4      the PDK's, revision 0.1.4, at every corner    new, on the outline
                                                       frozen at RTL freeze
                                                       with release 2.0's
                                                       pins
=======  ============================================  =====================

A chip that signs off with the PDK's revision 0.1.4 takes release 4.4. It
is laid out again with revision 0.1.4 in every stage, so every layer may
differ from earlier releases'. Its pins (shape, edge, place and order
along the edge) and outline equal release 2.0's, which sign-off holds
against release 2.0's final DEF. A chip built for release 2.0 or 3.0 keeps
its floorplan and its wiring to the pins, and one that carries release 4.3
must change at the top (see the opening of these notes). Its function,
registers (``ID`` 0x4D474C03), latency and budgets are release 4.3's, with
the two crossing mends. Its hand-off views (``make handoff``) were built
with revision 0.1.4 in run signoff-44a: the Liberty views at the slow and
the fast corner, and the SPEF files from sign-off's extraction of its
layout. The LEF's obstructions and the antenna figures of the pins follow
the new layout, so a chip takes release 4.4's LEF with its GDS.

Release 4.3, the compact block at revision 0.1.4 (1650.24 x 1326.78 um,
release 4.1's pins and outline), and release 4.2, which is not signed off
because its workload power is over the goal, keep their notes at their
commits (``0592af3`` and ``6176e1a``).

What the chip provides
----------------------

* VDD (1.2 V) and VSS on a TopMetal2 grid over the straps, as above.
* ``clk_pix`` at 148.5 MHz for each channel, and ``clk_fab`` at 60 MHz.
* ``rst_pix_n`` for each channel, shared with that channel's reader, and
  ``rst_fab_n`` released on a ``clk_fab`` edge.
* ``scan_en`` and ``scan_mode`` low in functional mode, and every
  ``scan_in`` driven, tied low if the tester does not reach it.
  ``scan_out`` may be left open.
* ``bist_en`` low and the other ``bist_*`` inputs driven whenever BIST is
  not running.
* The AHB inputs as the bus defines them. ``ahb_htrans[0]``,
  ``ahb_hwdata[31:14]`` and ``vin_c_field`` are wired to nothing inside
  and need no tie.
