Compact derivative 4.0
======================

Release 4.0 is release 3.0's netlist in a core at 70% starting
utilization, with spare cells. All runs below used 8 threads unless noted
(4 for the trials) and the committed flow of their commit; the trials
that changed a setting name it.

Column trial
------------

The stacked SRAM column leaves three channels of ``(H - 968.70) / 3``.
We placed and routed globally the same netlist, with release 3.0's flow
and settings and the pins in their release order, in cores of the same
area (2,125,800 um2) at three shapes. ``scripts/channel_mouths.py`` counts
the global route's tracks across each channel's east mouth on Metal3 and
Metal5 from the route guides; channel B's mouth carries the most, since
the luma crosses the column there and the BIST trunks for S2 and S3 come
in from the east::

    run    mouth   height layer  tracks adjusted  used  of real
    a140   B east    87.9 Metal3    209      104   154    73.7%
    a140   B east    87.9 Metal5    209      178   195    93.3%
    a125   B east   111.8 Metal3    266      133   195    73.3%
    a125   B east   111.8 Metal5    266      226   218    82.0%
    a112   B east   135.7 Metal3    323      162   196    60.7%
    a112   B east   135.7 Metal5    323      275   248    76.8%
    rel3.0 B east   145.8 Metal3    347      174   205    59.1%
    rel3.0 B east   145.8 Metal5    347      295   250    72.0%

=====================  ==========  ==========  ==========  ===========
figure                 1.40:1      1.25:1      1.12:1      release 3.0
=====================  ==========  ==========  ==========  ===========
core (um)              1724 x      1630.08 x   1544 x      1968.48 x
                       1232        1304.10     1376        1406.16
channels (um)          87.9        111.8       135.7       145.8
east of column         69%         69%         73%         46%
gcell edges over the   533 (633    399 (628    201 (313    24 (24
adjusted capacity      tracks)     tracks)     tracks)     tracks)
edges over real        0           0           0           0
excess in the column   519 edges   466 edges   227 edges   14 edges
setup at global route  +0.097 ns   +0.071 ns   +0.066 ns   (3.0's flow)
detailed route         not run     0 markers   0 markers   0 markers
=====================  ==========  ==========  ==========  ===========

At 1.40:1 channel B's mouth took 93% of its real Metal5 tracks, and the
excess over the adjusted capacity lay in the column, horizontal in the
channels and vertical over the macros (TopMetal1 between the straps). At
1.25:1 and 1.12:1 the excess was nearly all vertical over S1 to S4, where
the BIST outputs and inputs run north to their pins, and both routed in
detail with no marker. We took 1.25:1: it routes, and it leaves the most
room east of the column. The channel rule is now 110 um, and the mouth
check (``make check-mouths``) holds each east mouth to 90% of a layer's
real tracks.

Unit placement
--------------

Placed freely in the 1.25:1 core (``a125``), the units took release 3.0's
arrangement (``make unit-wires``, routed lengths)::

    u_rgb_to_ycc  clusters 2 (55% at 1114 1119, 41% at 1218 641)
    u_decimate    centroid 1070 222, south of u_vinterp (1007 609)
    u_rgb_to_ycc -> u_decimate  41 signals, 41 registered, mean 477 um, max 726 um

The matrix splits by function: its luma products sit by the knee and its
chroma terms by the decimator. A first set of regions (``r125``) snaked
the units down, up and down three columns east of the line store; the
back matrix landed in one cluster, but the buses between the columns
grew and the signals between units took 383,594 um of wire at placement,
against 272,290 um free, with 562 gcell edges over the adjusted capacity.
The committed regions (``r2``, specification *Unit regions*) run two bands:
the north band from the vertical interpolator to the knee, the back matrix
between the bands, and the south band from the decimator to the re-check.

=============================  ==========  ==========  ==========
placement at 1.25:1            free        3 columns   2 bands
                               (a125)      (r125)      (r2)
=============================  ==========  ==========  ==========
matrix clusters                55% + 41%   98%         98%
matrix to decimator, mean      452 um      423 um      316 um
signals between units          272,290 um  383,594 um  261,287 um
edges over adjusted capacity   399         562         288
setup at global route          +0.071 ns   +0.051 ns   +0.097 ns
=============================  ==========  ==========  ==========

Lengths here are half-perimeters at placement. The regions guide the
start of placement rather than fence it, since the router's placer keeps
every other cell, the repairs' buffers too, out of a region that holds
cells, and the regions would hold only the registers that keep their
unit's name (``tools/README.rst``, *Compact layout*).

Wires between units, before and after
-------------------------------------

.. image:: ../doc/layout.png
   :width: 800
   :alt: Release 4.0's routed layout, cells coloured by unit: the north band
         from the vertical interpolator to the knee, the back matrix in the
         middle, the decimator and the re-check in the south band.

The picture is release 4.0's final layout (``make picture`` on the closing
build); release 3.0's is in its commit.

``make unit-wires`` on the final DEFs (routed lengths, signals traced
through repeaters from driver to loads):

==================================  ===================  ===================
figure                              release 3.0          release 4.0
==================================  ===================  ===================
back matrix clusters                54% + 43%            98%
matrix to decimator, 41 registered  mean 433, max 682    mean 349, max 744
knee to matrix                      mean 86, max 905     mean 280, max 1367
color matrix to knee                mean 89, max 484     mean 123, max 624
decimator to re-check               mean 79, max 524     mean 72, max 262
signals between units               2,537, 296,206 um    2,436, 313,108 um
longest: ``bist_active_q``          3,729 um             5,978 um
longest: ``chroma_words_q``         2,674 um             3,308 um
==================================  ===================  ===================

Lengths in um. The bus that the placer had stretched, from the matrix to
the decimator, is shorter, and the matrix is whole. The bus into the
matrix from the knee, which lies above it in the north band, grew, and
the signals between units took 6% more wire. The longest wires are still
the line store's status to the flow control (``bist_active_q`` and the
word counts), which run from the channels to the flow control's cluster;
the flow control places freely and landed north of the vertical
interpolator. They carry slow status and met timing.

Power
-----

With the regions the clock tree spreads over more of the core: on the
routed trials, before the spare cells, ``a125`` drew 42.19 mW with no
clock buffer sized down (its port paths left the power recovery no
room), and ``r2`` 42.73 mW with 270 buffers taken one size down, largest
first. The review also asked for a larger region of the back matrix
(``r3``, bottom edge at 0.22): it drew 43.19 mW, with the recovery held
by the BIST inputs' setup slack (0.094 ns against a floor of 0.10).

Taking the leaves first (``CLOCK_POWER_ORDER = leaves``) on ``r2``'s
routed layout sized down 423 buffers and drew 42.28 mW, with setup
+0.041 ns and hold +0.064 ns at sign-off. That order is now the flow's.
On the closing layout of release 4.0 (spares and setup margin in), the
power recovery run again with the largest first (``flowS``, from the same
second ECO round) sized down 166 buffers and drew 43.33 mW, over the goal,
with setup +0.095 ns; the leaves first took 379 down and drew 42.60 mW.

Spares and setup margin
-----------------------

With the spare cells in (``m1``), the routed extraction read -0.239 ns,
the two ECO rounds ended at -0.129 ns (the router's extraction) and
sign-off read -0.030 ns on four endpoints of the knee
(``u_knee.square_u``). The ECO sizes only, and its setup repair stopped
where further steps gained less than they cost. Pricing the period
higher in the ECO alone (``e1``) changed nothing (``tools/README.rst``,
*Compact layout*). The repairs after the tree and at global route
now aim 0.2 ns above the target (``SETUP_SLACK_MARGIN``, ``e2``): the
routed extraction then read -0.265 ns, but the ECO rounds ended at
+0.102 ns, and sign-off read +0.090 ns of setup, +0.080 ns of hold and
42.60 mW, with 379 clock buffers sized down.

Spare pool by unit, tried
-------------------------

The second review (C15) found the pool sized only in total: the three
``u_regs`` pool tiles hold 12 of the 28 flops on ``clk_fab``, where
release 1.1's ``CLIP_COUNT`` took 24, and the two ``u_flow`` tiles 16 of
the 50 pixel-clock flops of its counter. A trial (``t41``) gave each pool
unit a share of its own (``u_regs`` 24 flops on ``clk_fab`` and 100
cells, ``u_flow`` 50 on ``clk_pix`` and 220 cells, ``u_output`` 10 cells),
chosen from each unit's densest tiles, and a spare check that holds each
share; that check rejects release 4.0's layout::

    the pool modules of u_regs carry 24 flops on clk_pix, 12 on clk_fab and 156 cells, short of 0, 24 and 100
    the pool modules of u_flow carry 16 flops on clk_pix, 8 on clk_fab and 104 cells, short of 50, 0 and 220

The pool grew to 14 modules (168 flops, 56 on ``clk_fab``, 728 cells).
The ECO rounds ended at +0.052 ns in the router's extraction, but
sign-off's read -0.133 ns on two BIST address inputs into S1
(``bist_addr[3]`` to ``A_BIST_ADDR[3]``), and the clock tree's power
recovery, held by those port paths, sized no buffer down. A second trial
(``t42``) gave each unit's pool modules only the flops of its share (8 on
``clk_fab`` in each of three ``u_regs`` modules, 10 on ``clk_pix`` in each
of five ``u_flow`` modules, 2 in one ``u_output`` module): 9 modules, 82
flops, 24 on ``clk_fab``, 436 cells, and every share held. Sign-off then
read +0.110 ns of setup, but 43.17 mW, over the goal, and a slew of
1.007 ns at S4's ``A_DIN[0]`` against 0.595 ns, which the router's
extraction had not shown. The release keeps the pool sized in total, and
C15 stays open.

Stage by stage
--------------

The closing layout, setup at the slow corner in mode ``func``:

=====================================  ==========  =========  ========  ==================
stage                                  WNS (ns)    TNS (ns)   failing   other
=====================================  ==========  =========  ========  ==================
placement, ideal clocks                -0.724      -270.5     662       release 3.0: -1.183
                                                                        ns, 741 failing
clock tree and global route            +0.057      0          0         264 edges over the
(estimated parasitics)                                                  adjusted capacity
routed, extracted (router)             -0.265                           0 markers
first ECO round                        +0.055                           23 cells changed
second ECO round                       +0.102                           6 cells changed
clock tree power recovery              +0.114                           379 buffers down
(sign-off's extraction)
sign-off                               +0.090      0          0         hold +0.080 ns
=====================================  ==========  =========  ========  ==================

The placement figures are timed with ideal clocks before the repair that
follows the tree, so the SRAM reads, whose capture registers are clocked
0.95 ns late only once the tree stands, and the deepest stages (the
knee's squares, the decimator's sums) miss there by up to 10.8% of the
period (release 3.0's flow: 17.6%). The guide of about 5% was judged at
global route, after the tree and its repair, where every endpoint met.

Hold margins
------------

The hold margins (0.07 ns for scan links, 0.2 ns for the rest) were set on
release 2.0's layout. ``make hold-correlation`` on ``e2``'s routed layout
(placement estimate minus the kit's extraction, fast corner, mode
``func``, endpoints under 0.4 ns)::

    class                     count     p50     p90     p95     p99     max
    scan data inputs           4728   0.005   0.023   0.033   0.067   0.143
    functional data inputs     2482   0.009   0.044   0.063   0.122   0.208
    SRAM pins                   665   0.014   0.084   0.134   0.202   0.224
    clock gate enables          128   0.005   0.055   0.084   0.102   0.103
    output ports                110   0.020   0.111   0.123   0.128   0.155

Scan links stay within 0.07 ns for 99% of them and functional inputs and
ports within 0.2 ns, as on release 2.0's layout, so the margins stand. The
SRAM pins reach 0.224 ns, which the ECO mends as before.

Final layout
------------

The closing run of release 4.0 (``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of ``b35b08c``, 8 threads, 36 minutes) rebuilt
``e2``'s layout: its final DEF is byte for byte the trial's. It ended
``SIGNOFF PASS mugwort_gl_compact`` with 30 checks passed, every project
check passed and both hand-off SPEFs equal to sign-off's extraction
(``release-4.0.rst``). Figures of release 3.0 are from its closing run
(``b677599``); those of the project's checks from ``make checks`` on each
layout.

==================================  ======================  ======================
figure                              release 3.0             release 4.0
==================================  ======================  ======================
die (um, um2)                       1988.64 x 1428.84,      1650.24 x 1326.78,
                                    2,841,448               2,189,505
core (um)                           1968.48 x 1406.16       1630.08 x 1304.10
channels                            145.8 um                111.8 um
utilization, floorplan              53.74%                  69.98%
utilization, placed / final         55.02% / 56.38%         73.82% / 75.59%
cells east of the column, final     44.8% of the area       71.1% (67.9% without
                                                            the spares)
global route, edges over the        24 (24 tracks)          264 (320 tracks)
adjusted capacity
global route, edges over the real   0                       0
capacity
channel B mouth, Metal5             72% of real tracks      82%
setup, func, slow / typ / fast      +0.094 / +1.270 /       +0.090 / +1.286 /
(ns)                                +1.678                  +1.682
setup, shift, slow / typ / fast     +16.957 / +18.134 /     +17.368 / +18.318 /
(ns)                                +18.776                 +18.847
TNS, every mode and corner          0                       0
hold, slow / typ / fast (ns)        +0.258 / +0.145 /       +0.223 / +0.137 /
                                    +0.076                  +0.080
power (mW)                          42.781                  42.602
  registers / clock / logic         18.18 / 7.32 / 12.96    18.23 / 6.65 / 13.31
  hold / repair / ports / SRAMs     0.26 / 2.77 / 0.13 /    0.25 / 2.88 / 0.12 /
                                    1.16                    1.16
clock buffers sized down            160 (largest first)     379 (leaves first)
placed / final cells                54,197 / 57,559         57,546 / 60,723 (3,074
                                                            of them spares)
clock slew, typical                 106 ps                  106 ps
clk_pix arrival, slow, registers    1.319 to 2.729 ns,      1.356 to 2.712 ns,
(``make clocks-routed``)            mean 1.707              mean 1.761
clk_pix register skew, slow         1.410 ns                1.357 ns
SRAM capture after its macro, slow  1.03 to 1.10 ns         1.03 to 1.10 ns
port skew, func / shift             0.257 / 0.973 ns        0.267 / 0.910 ns
static IR drop, VDD / VSS           0.063% / 0.061%         0.095% / 0.053%
current density, worst segment      0.178 of the limit      0.186 of the limit
idle / workload, standard cells     3.02%                   3.47%
flops behind clock gates            98.37%                  98.37% (spares apart)
stage spread, worst unit            1.124 ns (proc amp)     1.100 ns (proc amp)
wire length                         2.73 m                  2.89 m
spare cells                         none                    88 modules, 3,074
                                                            cells, 43,130 um2,
                                                            248 flops
==================================  ======================  ======================

The compact layout draws 0.18 mW less than release 3.0 with spares that
take 2% of the core, most of it from the clock network, where the leaves
first order took 379 buffers down. Setup at the slow corner is 4 ps below
release 3.0's. Wire length grew by 6%, with the data path folded into two
bands and the logic packed round the spare modules.

Liberty revision 0.1.4
----------------------

As information beside sign-off's figures, the final layout timed with the
PDK's cell Liberty (revision 0.1.4, the SRAM's from the flow platform) in
OpenROAD, with the hand-off SPEF and the functional SDC
(``scripts/sdc_slacks.tcl``, as in *Release 3.0 speed grade*, section
Liberty revisions), beside release 3.0's layout in the same session:

=========================  ============================  ============================
figure                     release 3.0                   release 4.0
=========================  ============================  ============================
setup, slow, worst         -0.115 ns                     -0.148 ns
endpoints under zero       100 of 10,981                 38 of 11,078
TNS                        -3.41 ns                      -2.38 ns
hold, fast, worst          +0.056 ns                     +0.057 ns
=========================  ============================  ============================

With sign-off's revision (0.1.3) the same session gives +0.090 ns and
+0.080 ns on release 4.0, sign-off's own figures. Release 4.0 misses
148.5 MHz under 0.1.4 by more at the worst endpoint but on fewer
endpoints.

What stays open
---------------

* The regions guide the start of placement and do not fence it, and no
  check judges the arrangement; the unit report shows it.
* The scan chains are stitched on the first placement, before the units
  are mapped onto their regions.
* Pin positions are checked for order and edge, not for the places that
  the specification keeps over the column and on the east edge.
* Setup at the slow corner is 0.090 ns, with the margin of the repairs
  after the tree and at global route doing most of the work. A small
  change to the flow moved the deep stages by 0.1 ns either way on the
  trials.
* Under the PDK's Liberty 0.1.4 the layout misses 148.5 MHz (above).
