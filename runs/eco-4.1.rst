Release 4.1 ECO
===============

Release 4.1 adds ``LEGALIZE`` (``KNEE_BYPASS`` and ``RECHECK_BYPASS``) to
release 4.0 in the metal and via layers alone. ``eco/legalize.tcl`` rewires
107 of release 4.0's spare cells on its routed database, and sign-off
compares the result with release 4.0's final DEF under ``[frozen]``
(base layers, pins and outline) and with the patched RTL, synthesized as
the reference, register by register. The figures below come from the
closing run of the release (*Release 4.1*, ``release-4.1.rst``) unless a
trial is named.

Taps on release 4.0's timing
----------------------------

We took the slack at each planned tap from sign-off's layout and
extraction of release 4.0 (``make eco-timing
ECO_TIMING_RUN=build/signoff/full`` on release 4.0's closing build), mode
``func``, ns:

==================================  ===========  ===========
tap                                 setup, slow  hold, fast
==================================  ===========  ===========
knee gain register D (``gain_g``)   0.365        0.479
re-check gain register D            0.235        0.454
write phase, response, ready D      4.940        0.209
word gate enable (spare, shut)      15.366       0.203
``ahb_hrdata[0]``                   1.943        0.504
``ahb_hrdata[1]``                   2.137        0.443
==================================  ===========  ===========

The register bank has several nanoseconds, so its change goes into the D
paths. The gain registers do not: the nearest modules lie 50 to 80 um from
the D drivers, and a gate with its detour costs about what the re-check
has. The force therefore enters through each gain flop's scan multiplexer
(scan enable OR the active bit, scan data gated by ``scan_en``), which
leaves the D paths alone. The specification and the model keep the forced
gain, since the register loads exactly 4096 either way, and sign-off's
equivalence check proves it against the patched RTL's forced
``gain_next``.

Spare mapping
-------------

The specification lists every used spare with its function and nets
(*Mugwort-GL specification*, section Metal-only change (release 4.1)). By
tile:

=========================  =============================================  =====
tiles                      function                                       cells
=========================  =============================================  =====
``m2x8`` (pool)            address decode, refusal, staged bits, word     27
                           gate, buffers towards the units
``m2x7``, ``m1x7`` (pool)  data-phase decode of ``data_word``, strobes    21
``m2x9``                   read-back and ``ID`` bit 0                     6
``m4x6``, ``m5x5``         run to the knee, active ``KNEE_BYPASS``        2
``m4x7``, ``m5x7``,        knee gain force (scan enable and data of 13    25
``m4x8``                   flops)
``m3x6``, ``m5x4``,        run to the re-check, active                    3
``m4x2``                   ``RECHECK_BYPASS``, run to its gain
``m4x1``, ``m5x0``,        re-check gain force                            23
``m5x1`` (pool)
=========================  =============================================  =====

The ECO stops if a net it touches ends with more than 8 loads. First
drafts stopped there three times: the delayed staged clear took 10 loads
(a spare buffer now drives the new ones), and the scan enable nets of the
staged bits' chain partner and of two first chain partners of the active
bits had 8 loads already (the staged bits take another scan enable net
nearby, and the active bits take partners whose scan enable nets have
room).

Clocks and skew
---------------

No spare clock is opened. The first trial hung the word gate and the
active bits on the nearest leaves with the fewest loads (``write_phase``'s
leaf and two coefficient leaves, all with ``buf_1`` drivers); sign-off
passed, but its clock slew rose from 106 to 129 ps (limit 150 ps), on the
re-check's leaf. The release takes nets with stronger drivers beside the
flops that the new ones talk to: the word gate joins six other staged
words' gates on ``clknet_leaf_4_clk_fab`` (``buf_16``), and the active
bits sit on ``buf_2`` leaves of their units' coefficient gates, beside
``knee_start`` and ``knee_span`` in the knee and ``gamut_high`` and
``k_g_cr`` in the re-check. The clock slew stays at 106 ps.

Clock arrival at the slow corner, mode ``func``, from ``make eco-timing``
on the closing build (ns):

==========================  =======  =========================================
new flop                    arrival  partners
==========================  =======  =========================================
``spare_m2x8_fabflop_1``    0.961    staged words 6 and 10: 1.154, 1.167;
                                     ``write_phase``: 1.050
``spare_m5x5_pixflop_1``    1.747    ``knee_start[10]`` (chain neighbour):
                                     1.746; ``gain_g[0]``, ``gain_g[12]``:
                                     1.737, 1.729
``spare_m5x4_pixflop_1``    1.607    ``k_g_cr[7]`` (chain neighbour): 1.607;
                                     ``limit_g[0]``, ``limit_g[12]``: 1.525
==========================  =======  =========================================

The staged bits are clocked 0.19 to 0.21 ns ahead of the other staged
words, because the word gate hangs one level above their leaves; this is
the new worst ``clk_fab`` port skew in sign-off's ``clocks`` check, 0.228
ns against 0.149 ns in release 4.0 (limit 0.5 ns). Each active bit is
clocked with its chain neighbour to the picosecond, and 0.01 to 0.08 ns
after the gain registers whose scan enable it drives, which helps the
hold of that path (0.458 and 0.517 ns at the fast corner).

Routing
-------

The ECO routes only the nets whose pins changed (245 by its own count,
``nets_rerouted`` 260 in sign-off's ``frozen``, which also counts nets
whose wires the router moved to make way). It runs in about 2 seconds and
leaves no marker and no antenna violation, with the router's antenna cure
held to metal bridges. Sign-off's ``frozen`` check finds no cell added,
removed, resized or moved, and the base layers, pins and outline equal
release 4.0's.

The GDS layers that differ from release 4.0's (``make check-eco-layers``):

::

    layer     kit name             group    shapes before shapes after XOR shapes      XOR um2 verdict
    1/0       Activ.drawing        base           3001203      3001203          0        0.000 same
    5/0       GatPoly.drawing      base           2549397      2549397          0        0.000 same
    6/0       Cont.drawing         base           6502111      6502111          0        0.000 same
    8/0       Metal1.drawing       routing        5374324      5374424          0        0.000 same
    10/0      Metal2.drawing       routing        2578711      2579316       7501      720.182 differs
    19/0      Via1.drawing         routing        1927270      1927370       1641        9.183 differs
    30/0      Metal3.drawing       routing        1081391      1082252       6649     1830.119 differs
    50/0      Metal4.drawing       routing         196272       196795       3483     3333.450 differs
    67/0      Metal5.drawing       routing          73045        73239        763     1354.778 differs
    126/0     TopMetal1.drawing    routing          10708        10728         20     1094.110 differs
    layers compared: 34, differing: 10 (... Via2, Via3, Via4 and TopVia1 as well)
    layers outside the routing stack that differ: 0 PASS

Metal1 gained 100 shapes that lie inside release 4.0's Metal1, so its mask
does not change. The masks to order are Via1 to TopVia1 and Metal2 to
TopMetal1.

Before and after
----------------

Release 4.0 is its closing run (``release-4.0.rst``), release 4.1 the
closing run of this release:

=============================  ==============  ==============
figure                         release 4.0     release 4.1
=============================  ==============  ==============
setup, slow, ``func`` (ns)      +0.090          +0.089
knee gain D, slow (ns)         +0.365          +0.346
re-check gain D, slow (ns)     +0.235          +0.230
``ahb_hrdata[0]``, slow (ns)   +1.943          +1.115
hold, fast (ns)                +0.080          +0.079
hold, slow (ns)                +0.223          +0.228
workload power (mW)            42.602          42.617
IR drop, worst rail            0.095%          0.095%
clock slew, typical (ps)       105.5           105.5
port skew ``clk_pix``, func    0.267 ns        0.267 ns
port skew ``clk_fab``, func    0.149 ns        0.228 ns
port skew, shift               0.910 ns        0.909 ns
registers                      4,839           4,843
timed endpoints                29,454          29,474
wire length (um)               2,889,723       2,904,282
vias                           440,774         441,497
idle / work (project check)    3.47%           3.48%
gated flops (project check)    98.37%          98.37%
stage spread, worst            1.100 ns        1.100 ns
current density, worst         0.186           0.186
spare cells unused             3,074           2,967
=============================  ==============  ==============

What failed on the way
----------------------

* The first equivalence run failed one register, ``u_regs.ahb_hreadyout``.
  Its flop resets to 1, so it holds the inverted value, and the refusal
  term had been ANDed into its D instead of ORed. Fixed in the ECO, and
  equivalence then passed on all 4,848 registers.
* The patched testbench first read ``LEGALIZE`` in every run's staged
  check. That shifted the random stimulus of every locked run, and the
  workload drew 43.65 mW, over the goal of 43.1 mW, on a layout that
  draws 42.62 mW with release 4.0's stimulus. The read now happens only in
  the legalize tests, so the locked runs keep release 4.0's register
  traffic. The workload's power depends on its random data by about 2.5%
  between these two draws, which no goal covers.
* Sign-off allows at most 12 bench runs, so the legalize test runs after
  ``bist`` in one run (``+test=bist,legalize``).

Not run or not checked
----------------------

* The channel mouth check: placement and global route are release 4.0's.
* The fault entries on the new RTL lines run only in the release run
  (``release = true``), each costing a bench run.
* A scan-shift simulation with the bypass bits set was not run: the shift
  check runs with the reset values, where the forced scan data play no
  part.
* Liberty 0.1.4, as information: timed with the PDK's cell Liberty revision 0.1.4 (which sign-off does
  not read; the SRAM's from the flow platform) in OpenROAD with the
  hand-off SPEF and the functional constraints with the change's own
  (``scripts/sdc_slacks.tcl``), release 4.1 misses 148.5 MHz at the slow
  corner by 0.149 ns on 39 of 11,086 endpoints (TNS -2.35 ns), with hold
  at the fast corner +0.057 ns. Release 4.0 in the same kind of session:
  -0.148 ns on 38 of 11,078 endpoints (TNS -2.38 ns), hold +0.057 ns.
