Hand-off views of the routed block
==================================

The hand-off set of ``mugwort_gl`` is built by ``make handoff`` from a
results folder (``HANDOFF_FROM``, holding ``6_final.odb``, ``.def`` and
``.v``) and a GDS (``HANDOFF_GDS``) into ``HANDOFF_DIR``, by default the
flow's own final results and ``build/flow/handoff``. The set is the GDS, the
LEF, Liberty at the slow and fast corner, the routed netlist, a SPEF for
each of the two corners, and one SDC for each mode. The same target runs
the SDC comparison and the LEF check below. Given ``REFERENCE_LEF``, it also
compares the LEF with that of an earlier release. ``make handoff-fails``
runs every check on a broken input.

The figures here come from a clean build of commit 8c30ad4, release 1.0.
Its results folder and GDS were copied unchanged into a scratch folder, and
the checkout that holds this record ran on them::

    make handoff handoff-table clocks-routed HANDOFF_FROM=<copy> HANDOFF_GDS=<copy>/final.gds \
      REFERENCE_LEF=<release 1.0 hand-off>/mugwort_gl.lef
    make handoff-fails
    make check-handoff-spef SIGNOFF_PARASITICS=<sign-off run of that build>/parasitics

The reference LEF is the one that the same build handed off for release
1.0. A second run from the build's own results folder, into fresh
folders, rebuilt every file and gave the same views, SDC and LEF byte for
byte.

Parasitics
----------

The release review found that the SPEF and the Liberty views came from the
final report's extraction, with the flow platform's rules and nominal
capacitance at both corners, while sign-off extracts with the kit's rules
and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast
corner. The hand-off now extracts the routed DEF as sign-off does. The
routed DEF is saved as a database, and ``flow/extract.tcl``, the ECO's
extraction script, runs on it unchanged under the stock flow's run target,
with OpenROAD as the tool. Its ``slow.spef`` and ``fast.spef`` become
``mugwort_gl_slow.spef`` and ``mugwort_gl_fast.spef``. Each Liberty view,
the SDC comparison, the view table and the clock report read the SPEF of
their corner.

``check-handoff-spef`` compares each SPEF with the one that a sign-off run
of the same layout timed, line by line apart from the date. On release 1.0
both corners matched exactly::

    nets              57728      57728
    compare_spef: PASS (0 lines differ)

A copy of the slow SPEF with nominal capacitance fails::

    FAIL hand-off line 12: *C_UNIT 1 PF

We first ran the same script in the router on its own database, as the ECO
stage does. That extraction had 4.1% more capacitance in total than
sign-off's, and 7% more on the median net, so it is not used for the
hand-off.

Setup in mode ``func`` at the slow corner, timed on the routed DEF in the
timer that sign-off uses, in the session of ``check-handoff-sdc`` (both
corners loaded), against sign-off's own figure:

=================================  ========================  ================
parasitics                         standard-cell Liberty     worst setup (ns)
=================================  ========================  ================
final report's, nominal (before)   PDK, revision 0.1.4       0.467
router's, kit's rules              PDK, revision 0.1.4       0.332
hand-off's, as sign-off (after)    PDK, revision 0.1.4       0.448
hand-off's, as sign-off            flow platform, 0.1.3      0.556
sign-off run of the build          flow platform, 0.1.3      0.558
=================================  ========================  ================

The parasitics now agree with sign-off's, but the setup figure does not.
The remaining 0.110 ns comes from the standard-cell Liberty. Sign-off reads
the stock flow platform's copies (revision 0.1.3), while the project's flow
and the hand-off read the PDK's (revision 0.1.4), which are slower on this
block. The SRAM's Liberty is the same in both. With sign-off's copies and
the hand-off SPEF, hold came out at sign-off's figures (0.287 ns slow,
0.139 ns fast), and setup 1.1 ps below it, since the worst path starts at
a port and the reference pin of the two-corner session is another. Timed
at the slow corner alone, as sign-off times, it read 0.5575 ns, which is
sign-off's figure.

Constraints
-----------

The project's constraints take their port budgets from the sign-off
helper, which the SDC sources by its install path. An integrator's timer
has neither. ``flow/write_sdc.tcl`` reads each mode's constraints on the
routed layout with both corners loaded, asks the helper for each clock's
reference pin, and writes the constraints again with the clock and pin in
place of the call. The propagated clocks no longer depend on the flow's
switch. Everything else stays as written. The pins were the same in both
modes::

    clk_pix: u_line_store.out_taps[0]$_DFF_PP0_/CLK
    clk_fab: u_regs.g_staged[52].g_register.value[0]$_DFF_P_/CLK

``check-handoff-sdc`` times the routed DEF with the hand-off SPEF in the
timer that sign-off uses, both corners in one session, once with the
project's constraints and once with the hand-off SDC. It compares the worst
slack by corner, check and clock, and the slack of every endpoint, and
fails on a difference over 0.5 ps or on an endpoint timed by only one side.

=====  ==================  ==================  ==================
mode   endpoints compared  largest difference  worst setup (slow)
=====  ==================  ==================  ==================
func   58,116              0.000000 ns         0.4482 ns
shift  53,952              0.000000 ns         23.3677 ns
=====  ==================  ==================  ==================

With the functional video input budget raised from 3.3 to 3.4 ns in a
copy of the hand-off SDC, the check fails as it must::

    FAIL 192 endpoint slacks differ by more than 0.0005 ns

Note that one reference pin per clock cannot match every way of timing
the project's constraints. Sign-off reads them at one corner per session,
and the helper then picks the register nearest the mean at that corner
alone. Timed that way (mode ``func`` only, hand-off SPEF), the hand-off SDC
moved port paths by up to 6.9 ps at the slow corner (the output hold of
``vin_y_ready``) and 1.9 ps at the fast corner. With the earlier
parasitics, a hand-off SDC resolved in the router's own timer picked
another clk_pix pin and moved port slacks by up to 5.7 ps in the sign-off
timer, so the budgets are resolved in the sign-off timer.

Timing views
------------

Each corner's Liberty view is written in a session of its own from the
functional constraints without the port drivers, with that corner's SPEF.
``make handoff-table`` runs ``scripts/port_timing.tcl`` twice at each
corner with every port budget at zero against the clock edge at the port
and no clock uncertainty: on the routed block with the same SPEF, and on
the view alone in a top of its own, in a plain timer with the project's
derates. ``scripts/view_table.py`` then picks the worst port of each
interface from the view, at the slow corner for setup and late
clock-to-output and at the fast corner for the rest. All times are in ns,
for a 25 fF load on every output.

=========  ======================  =====================  =========  ==========  =========  ==========
interface  figure                  worst port             slow view  slow block  fast view  fast block
=========  ======================  =====================  =========  ==========  =========  ==========
video in   setup                   ``vin_c_valid``        1.839      1.839       0.732      0.732
video in   hold                    ``vin_y_data[5]``      1.034      1.034       0.478      0.478
video in   clock to output, late   ``vin_c_ready``        4.733      4.729       1.770      1.770
video in   clock to output, early  ``vin_y_ready``        3.137      3.137       1.237      1.237
video out  clock to output, late   ``vout_field_start``   3.038      3.037       1.225      1.225
video out  clock to output, early  ``vout_data[17]``      2.290      2.291       0.948      0.948
AHB-Lite   setup                   ``ahb_haddr[9]``       2.370      2.369       0.799      0.796
AHB-Lite   hold                    ``ahb_hwdata[8]``      0.486      0.486       0.229      0.229
AHB-Lite   clock to output, late   ``ahb_hrdata[0]``      6.473      6.465       2.475      2.474
AHB-Lite   clock to output, early  ``ahb_hreadyout``      1.838      1.838       0.733      0.733
BIST       setup                   ``bist_mask[46]``      2.442      2.442       0.908      0.908
BIST       hold                    ``bist_mask[56]``      0.909      0.909       0.481      0.481
BIST       clock to output, late   ``bist_data_out[6]``   3.731      3.731       1.430      1.430
BIST       clock to output, early  ``bist_data_out[60]``  2.445      2.446       0.976      0.976
scan       setup                   ``scan_in[1]``         0.104      0.104       -0.060     -0.060
scan       hold                    ``scan_in[0]``         0.911      0.911       0.419      0.419
scan       clock to output, late   ``scan_out[2]``        3.132      3.130       1.298      1.297
scan       clock to output, early  ``scan_out[7]``        1.891      1.891       0.780      0.780
=========  ======================  =====================  =========  ==========  =========  ==========

Setup and hold agree within 3 ps (``ahb_haddr[9]`` at the fast corner)
and clock-to-output within 8 ps (``ahb_hrdata[0]``, late, at the slow
corner). Note that the views' clock-to-output arcs leave out the 5%
derates, which the top's own derates put back. A top timed without
derates will therefore see clock-to-output 5% short.

The views are written and the block column is timed in the router's
timer. Timed on the routed DEF in the timer that sign-off uses, with the
same SPEF and Liberty, every port's figure came within 4.7 ps of the block
column (the hold of ``vin_y_field`` at the slow corner). With sign-off's
standard-cell Liberty instead, the block is faster at every port, so the
views are pessimistic against sign-off by up to:

=========================  ==========  ==========
figure                     slow (ns)   fast (ns)
=========================  ==========  ==========
input setup                0.462       0.182
input hold                 0.063       0.038
clock to output, late      0.141       0.087
clock to output, early     0.102       0.045
=========================  ==========  ==========

The largest setup difference is on ``rst_fab_n`` and the largest
clock-to-output differences are on ``ahb_hrdata``.

Abstract
--------

The LEF abstract blocks Metal1 to Metal5 over the whole block, and
TopMetal1 everywhere except over the 52 supply straps (4 um wide, VDD and
VSS) and one TopMetal1 spacing (1.64 um) around them, so that the top can
drop its TopMetal2 vias onto the strap pins. ``check-handoff-lef``
compares the abstract with the routed DEF::

    edge     layer        DEF   LEF
    east     Metal3        24    24
    north    Metal2       317   317
    west     Metal3        40    40
    VDD      TopMetal1     26    26
    VSS      TopMetal1     26    26
    TopMetal1 open area 533846.5 um2, straps with their spacing 533846.5 um2

Every signal pin has its DEF shape and layer, and every strap pin lies on
a strap of the DEF. A copy with ``vout_valid`` moved to Metal4 fails::

    FAIL pin vout_valid [('Metal4', (1987.92, 121.28, 1988.64, 121.48))] against the DEF's [('Metal3', ...)]

An ECO release keeps the pins, the outline and the obstructions, so its
LEF must equal the previous release's. ``check-handoff-lef-same
REFERENCE_LEF=...`` (``scripts/compare_lef.py``) compares the outline, every
pin's direction, use, shapes and antenna figures, the obstructions and the
other statements, and ignores comments. Against release 1.0's own
hand-off LEF::

                          reference   hand-off
    pins                        383        383
    pin shapes                  433        433
    obstructions                162        162
    compare_lef: PASS (0 faults)

A copy with ``vout_valid`` moved one pitch (0.84 um) north fails::

    FAIL pin vout_valid [('Metal3', (1987.92, 122.12, 1988.64, 122.32))] against the reference's [('Metal3', (1987.92, 121.28, 1988.64, 121.48))]

Clocks
------

``make clocks-routed`` writes ``build/flow/clocks_routed.txt`` with the
late arrival at every register clock pin, by clock, at both corners in
both modes, each in a session of its own on the routed database with that
corner's SPEF. Skew is the spread of these arrivals. Mode ``shift`` gave
the same figures as ``func``, since the gates are not held closed in
either. With the corner-scaled parasitics, the slow corner's mean arrivals
are 21 ps (clk_fab) and 39 ps (clk_pix) later than with the earlier SPEF,
and the fast corner's 3 to 4 ps earlier.

Mode ``func``, slow corner::

    clock    sinks       pins  min (ns) mean (ns)  max (ns) skew (ns) slew (ps)
    clk_pix  registers   4055     1.756     1.873     2.008     0.252      93.9
    clk_pix  macros         5     1.707     1.719     1.743     0.036     110.5
    clk_pix  all         4060     1.707     1.872     2.008     0.301     110.5
    clk_fab  registers    695     1.228     1.290     1.325     0.097      89.4
    clk_fab  all          695     1.228     1.290     1.325     0.097      89.4

Mode ``func``, fast corner::

    clock    sinks       pins  min (ns) mean (ns)  max (ns) skew (ns) slew (ps)
    clk_pix  registers   4055     0.714     0.778     0.833     0.119      40.7
    clk_pix  macros         5     0.715     0.718     0.720     0.006      45.5
    clk_pix  all         4060     0.714     0.778     0.833     0.119      45.5
    clk_fab  registers    695     0.509     0.534     0.547     0.038      39.4
    clk_fab  all          695     0.509     0.534     0.547     0.038      39.4

The report runs in the router's timer with the PDK's Liberty, so its
figures are not sign-off's clock figures.

Release 1.1
-----------

``make eco-handoff`` builds the release 1.1 set the same way from the
ECO's results folder into ``build/eco/handoff``, and
``check-handoff-lef-same`` holds its LEF to release 1.0's: pins, layers,
obstructions and every antenna figure are equal. The figures below come
from the ECO layout of commit ``03c205c``, whose DEF the closing run of
release 1.1 rebuilt byte for byte, with ``make eco-handoff-table
eco-clocks-routed``.

Views against the block, mode ``func``, ns::

    =========  ======================  =====================  =========  ==========  =========  ==========
    interface  figure                  worst port             slow view  slow block  fast view  fast block
    =========  ======================  =====================  =========  ==========  =========  ==========
    video in   setup                   ``vin_c_valid``        1.842      1.842       0.732      0.732
    video in   hold                    ``vin_y_data[5]``      1.037      1.037       0.479      0.479
    video in   clock to output, late   ``vin_c_ready``        4.735      4.731       1.770      1.770
    video in   clock to output, early  ``vin_y_ready``        3.139      3.140       1.238      1.238
    video out  clock to output, late   ``vout_valid``         3.434      3.434       1.398      1.398
    video out  clock to output, early  ``vout_data[8]``       2.689      2.691       1.100      1.101
    AHB-Lite   setup                   ``ahb_haddr[8]``       2.489      2.488       0.834      0.832
    AHB-Lite   hold                    ``ahb_hwdata[8]``      0.489      0.489       0.230      0.230
    AHB-Lite   clock to output, late   ``ahb_hrdata[7]``      7.224      7.216       2.736      2.735
    AHB-Lite   clock to output, early  ``ahb_hrdata[2]``      2.005      2.005       0.802      0.802
    BIST       setup                   ``bist_mask[46]``      2.441      2.441       0.908      0.908
    BIST       hold                    ``bist_data_in[1]``    1.066      1.066       0.474      0.474
    BIST       clock to output, late   ``bist_data_out[6]``   3.731      3.731       1.430      1.430
    BIST       clock to output, early  ``bist_data_out[31]``  2.799      2.801       1.097      1.097
    scan       setup                   ``scan_in[1]``         0.104      0.104       -0.060     -0.060
    scan       hold                    ``scan_in[0]``         0.911      0.911       0.420      0.420
    scan       clock to output, late   ``scan_out[4]``        3.250      3.249       1.335      1.335
    scan       clock to output, early  ``scan_out[7]``        2.040      2.040       0.829      0.829
    =========  ======================  =====================  =========  ==========  =========  ==========

The AHB read data leaves 0.75 ns later than in release 1.0 at the slow
corner (``ahb_hrdata[7]`` 7.224 against 6.473 ns), since the read
multiplexer now has the clip count among its inputs; the budget allows
9.167 ns. Clock arrival in mode ``func`` at the slow corner::

    clock    sinks       pins  min (ns) mean (ns)  max (ns) skew (ns) slew (ps)
    clk_pix  registers   4105     1.762     1.879     2.104     0.342     209.1
    clk_pix  macros         5     1.708     1.720     1.745     0.038     110.5
    clk_pix  all         4110     1.708     1.879     2.104     0.397     209.1
    clk_fab  registers    719     1.232     1.297     1.329     0.097      89.4
    clk_fab  all          719     1.232     1.297     1.329     0.097      89.4

The new flops hang on leaf buffers of their own beside the old leaves, so
the latest pixel-clock register arrives 0.096 ns later than in release 1.0
(2.104 against 2.008 ns).

Release 2.0
-----------

Release 2.0 is a new layout with release 1.1's pins and outline. Its set
comes from the closing run of commit ``eae5ac8`` (``make signoff`` runs
``make handoff``), whose final DEF is byte-identical to that of the trial
layout ``build/x_f8`` on which the tables below were printed with
``make handoff-table clocks-routed``. Two things changed in the hand-off:

* Every timing of the hand-off (the views, the SDC comparison, the view
  table and the clock report) reads the flow platform's Liberty, which
  sign-off reads, in place of the PDK's. View and block now agree within
  6 ps at every port.
* ``check-handoff-lef-pins`` holds the LEF to release 1.1's
  (``signoff/release-1.1.lef``): the outline and every pin's direction,
  use and shapes are equal. It lists the pin figures that follow the
  layout: 353 of the 383 pins have other antenna figures, and the
  obstructions are the new layout's (162 rectangles, as before). A copy
  with ``vout_valid`` moved one pitch fails it
  (``check-handoff-lef-pins-fails``).

Views against the block, mode ``func``, ns::

    =========  ======================  =====================  =========  ==========  =========  ==========
    interface  figure                  worst port             slow view  slow block  fast view  fast block
    =========  ======================  =====================  =========  ==========  =========  ==========
    video in   setup                   ``vin_c_field_start``  1.844      1.844       0.743      0.743
    video in   hold                    ``vin_c_data[0]``      0.883      0.883       0.380      0.380
    video in   clock to output, late   ``vin_c_ready``        3.374      3.373       1.324      1.324
    video in   clock to output, early  ``vin_y_ready``        2.621      2.622       1.034      1.035
    video out  clock to output, late   ``vout_data[18]``      3.037      3.036       1.180      1.180
    video out  clock to output, early  ``vout_data[17]``      2.414      2.414       0.961      0.961
    AHB-Lite   setup                   ``ahb_hwdata[2]``      2.631      2.631       0.900      0.900
    AHB-Lite   hold                    ``ahb_haddr[4]``       0.351      0.351       0.210      0.210
    AHB-Lite   clock to output, late   ``ahb_hrdata[22]``     7.756      7.750       2.836      2.835
    AHB-Lite   clock to output, early  ``ahb_hresp``          1.785      1.785       0.723      0.723
    BIST       setup                   ``bist_select[4]``     2.474      2.474       0.683      0.683
    BIST       hold                    ``bist_mask[16]``      1.026      1.026       0.400      0.400
    BIST       clock to output, late   ``bist_data_out[2]``   4.056      4.056       1.488      1.487
    BIST       clock to output, early  ``bist_data_out[34]``  2.472      2.472       0.972      0.972
    scan       setup                   ``scan_in[7]``         -0.256     -0.256      -0.149     -0.149
    scan       hold                    ``scan_in[0]``         0.912      0.912       0.418      0.418
    scan       clock to output, late   ``scan_out[6]``        3.232      3.232       1.278      1.278
    scan       clock to output, early  ``scan_out[7]``        1.990      1.990       0.795      0.795
    =========  ======================  =====================  =========  ==========  =========  ==========

Clock arrival in mode ``func`` at the slow corner::

    clock    sinks       pins  min (ns) mean (ns)  max (ns) skew (ns) slew (ps)
    clk_pix  registers   4120     1.585     1.776     1.892     0.307     151.8
    clk_pix  macros         5     1.677     1.695     1.702     0.024     109.1
    clk_pix  all         4125     1.585     1.776     1.892     0.307     151.8
    clk_fab  registers    719     1.135     1.185     1.219     0.084     114.8
    clk_fab  all          719     1.135     1.185     1.219     0.084     114.8

At the typical corner sign-off reads 97 ps of clock slew at the registers
against 59 ps in release 1.0 (limit 150 ps), because the tree aims at a
slower edge for power (``runs/power-2.0.rst``). The AHB read data leaves
at 7.756 ns at the slow corner against a budget of 9.167 ns.

Release 3.0
-----------

Release 3.0 is the 148.5 MHz grade with release 2.0's pins and outline.
Its set comes from the closing run of commit ``b677599`` (``make signoff``
runs ``make handoff``), on whose build the tables below were printed with
``make handoff-table clocks-routed``. ``check-handoff-lef-pins`` holds the
LEF to release 2.0's (``signoff/release-2.0.lef``): the outline and every
pin's direction, use and shapes are equal, and 356 of the 383 pins have
other antenna figures; the obstructions are the layout's own (162
rectangles). The functional SDC has ``clk_pix`` at 6.734 ns, with the port
budgets in nanoseconds as before. Both SPEF files equal sign-off's
extraction line for line (``check-handoff-spef``, 58,107 nets).

Views against the block, mode ``func``, ns::

    =========  ======================  =====================  =========  ==========  =========  ==========
    interface  figure                  worst port             slow view  slow block  fast view  fast block
    =========  ======================  =====================  =========  ==========  =========  ==========
    video in   setup                   ``vin_c_line_start``   1.146      1.146       0.411      0.411
    video in   hold                    ``vin_y_data[3]``      0.826      0.826       0.380      0.380
    video in   clock to output, late   ``vin_y_ready``        4.091      4.090       1.513      1.513
    video in   clock to output, early  ``vin_c_ready``        2.095      2.096       0.769      0.770
    video out  clock to output, late   ``vout_valid``         2.675      2.674       1.032      1.032
    video out  clock to output, early  ``vout_valid``         1.900      1.901       0.703      0.704
    AHB-Lite   setup                   ``ahb_hwdata[4]``      2.673      2.673       0.896      0.896
    AHB-Lite   hold                    ``rst_fab_n``          0.489      0.489       0.220      0.220
    AHB-Lite   clock to output, late   ``ahb_hrdata[3]``      7.918      7.911       2.815      2.814
    AHB-Lite   clock to output, early  ``ahb_hreadyout``      1.684      1.685       0.693      0.693
    BIST       setup                   ``bist_en``            1.349      1.349       0.477      0.477
    BIST       hold                    ``bist_read``          0.678      0.678       0.375      0.375
    BIST       clock to output, late   ``bist_data_out[28]``  3.346      3.346       1.277      1.277
    BIST       clock to output, early  ``bist_data_out[53]``  2.253      2.254       0.903      0.904
    scan       setup                   ``scan_in[1]``         -0.114     -0.114      -0.058     -0.058
    scan       hold                    ``scan_in[3]``         0.986      0.986       0.395      0.395
    scan       clock to output, late   ``scan_out[0]``        3.033      3.032       1.200      1.200
    scan       clock to output, early  ``scan_out[7]``        1.737      1.737       0.710      0.710
    =========  ======================  =====================  =========  ==========  =========  ==========

Clock arrival in mode ``func`` at the slow corner::

    clock    sinks       pins  min (ns) mean (ns)  max (ns) skew (ns) slew (ps)
    clk_pix  registers   4120     1.319     1.707     2.729     1.410     159.4
    clk_pix  macros         5     1.622     1.639     1.656     0.034      58.7
    clk_pix  all         4125     1.319     1.707     2.729     1.410     159.4
    clk_fab  registers    719     1.140     1.231     1.340     0.200     159.5
    clk_fab  all          719     1.140     1.231     1.340     0.200     159.5

The latest pixel-clock registers are the SRAM capture registers, clocked
1.03 to 1.10 ns after their macros (``flow/sram_clocks.tcl``), so the
register skew is no longer the tree's alone. The figures are each port's
own setup, hold or clock-to-output time at the pin; a negative setup time
(``scan_in``, as in release 2.0) lets the data arrive after the clock edge
at the pin, since the clock reaches the registers later. The worst video
input setup time is shorter than release 2.0's (1.146 against 1.844 ns at
the slow corner, 0.411 against 0.743 ns at the fast one); the cause was
not looked into. The clock tree's power recovery sized down 160 clock
buffers away from the port registers. Against the layout of ``8fc32b0``
(1.446 to 2.743 ns, mean 1.687) the pixel-clock mean came 0.02 ns later
and the earliest register 0.13 ns earlier (smaller buffers load their
drivers less), and no view figure moved by more than 0.04 ns.

Release 4.0
-----------

Release 4.0 is the compact derivative, with release 2.0's pins on their
edges and in their order along each edge, at new positions, in an
outline of 1650.24 x 1326.78 um. Its set comes from the closing run of
commit ``b35b08c`` (``make signoff`` runs ``make handoff``), on whose
build the tables below were printed with ``make handoff-table
clocks-routed``. ``check-handoff-lef-pins`` now holds the LEF to release
2.0's (``signoff/release-2.0.lef``) by ``scripts/compare_lef_order.py``:
every signal pin's direction, use, layer, shape, edge and place in the
order along its edge are equal, and the supply straps keep their layer and
width (21 VDD and 22 VSS straps, against 26 each). Its failing copy swaps
two north pins. The functional SDC has ``clk_pix`` at 6.734 ns, with the
port budgets in nanoseconds as before. Both SPEF files equal sign-off's
extraction line for line (``check-handoff-spef``).

Views against the block, mode ``func``, ns::

    =========  ======================  =====================  =========  ==========  =========  ==========
    interface  figure                  worst port             slow view  slow block  fast view  fast block
    =========  ======================  =====================  =========  ==========  =========  ==========
    video in   setup                   ``vin_y_valid``        1.017      1.016       0.359      0.358
    video in   hold                    ``vin_c_data[10]``     0.957      0.957       0.381      0.381
    video in   clock to output, late   ``vin_c_ready``        3.888      3.887       1.517      1.517
    video in   clock to output, early  ``vin_y_ready``        1.858      1.858       0.692      0.692
    video out  clock to output, late   ``vout_valid``         2.945      2.945       1.125      1.124
    video out  clock to output, early  ``vout_valid``         1.652      1.653       0.646      0.647
    AHB-Lite   setup                   ``ahb_hwdata[0]``      3.390      3.390       1.069      1.069
    AHB-Lite   hold                    ``ahb_hwdata[7]``      0.304      0.304       0.186      0.186
    AHB-Lite   clock to output, late   ``ahb_hrdata[2]``      8.104      8.094       2.942      2.940
    AHB-Lite   clock to output, early  ``ahb_hresp``          1.666      1.667       0.685      0.686
    BIST       setup                   ``bist_en``            1.378      1.378       0.519      0.518
    BIST       hold                    ``bist_select[3]``     0.957      0.957       0.438      0.438
    BIST       clock to output, late   ``bist_data_out[42]``  3.406      3.406       1.274      1.274
    BIST       clock to output, early  ``bist_data_out[32]``  2.379      2.380       0.938      0.938
    scan       setup                   ``scan_in[7]``         -0.260     -0.260      -0.142     -0.142
    scan       hold                    ``scan_in[5]``         1.060      1.060       0.427      0.427
    scan       clock to output, late   ``scan_out[0]``        3.321      3.321       1.296      1.295
    scan       clock to output, early  ``scan_out[7]``        2.087      2.087       0.812      0.812
    =========  ======================  =====================  =========  ==========  =========  ==========

Clock arrival in mode ``func`` at the slow corner::

    clock    sinks       pins  min (ns) mean (ns)  max (ns) skew (ns) slew (ps)
    clk_pix  registers   4120     1.356     1.761     2.712     1.357     170.3
    clk_pix  macros         5     1.577     1.620     1.662     0.085      60.2
    clk_pix  spares       219     1.556     1.666     1.749     0.193     131.2
    clk_pix  all         4344     1.356     1.756     2.712     1.357     170.3
    clk_fab  registers    719     1.042     1.202     1.308     0.266     152.0
    clk_fab  spares        29     1.054     1.126     1.144     0.090     152.5
    clk_fab  all          748     1.042     1.199     1.308     0.266     152.5

The spare flops hang on gates that stay shut, so their arrivals are
listed apart. The capture registers are clocked 1.03 to 1.10 ns after
their macros, as in release 3.0. The worst scan input setup time is now
-0.260 ns (``scan_in[7]``), against -0.114 ns.

Release 4.1
-----------

Release 4.1 is release 4.0's layout with ``LEGALIZE`` wired from its spare
cells in the metal and via layers. Its views come from the closing run of
commit ``b13d935`` (``make signoff`` runs ``make eco-handoff``), built as
release 4.0's from ``build/eco/flow`` with each mode's constraints followed
by the change's own, into ``build/eco/handoff``; the table below was
printed with ``make eco-handoff-table`` on that build. The LEF equals
release 4.0's (``check-handoff-lef-same`` against it), and both SPEF files
equal sign-off's extraction line for line (``eco-check-handoff-spef``).
The only figure that moves is the AHB read data: ``ahb_hrdata[0]`` now
passes the new read-back gates, and its clock-to-output grows from 8.104
to 8.638 ns at the slow corner.

Views against the block, mode ``func``, ns::

    =========  ======================  =====================  =========  ==========  =========  ==========
    interface  figure                  worst port             slow view  slow block  fast view  fast block
    =========  ======================  =====================  =========  ==========  =========  ==========
    video in   setup                   ``vin_y_valid``        1.012      1.011       0.357      0.357
    video in   hold                    ``vin_c_data[10]``     0.957      0.957       0.381      0.381
    video in   clock to output, late   ``vin_c_ready``        3.895      3.894       1.520      1.520
    video in   clock to output, early  ``vin_y_ready``        1.858      1.858       0.692      0.692
    video out  clock to output, late   ``vout_valid``         2.952      2.952       1.127      1.126
    video out  clock to output, early  ``vout_valid``         1.653      1.654       0.647      0.647
    AHB-Lite   setup                   ``ahb_hwdata[0]``      3.599      3.599       1.202      1.202
    AHB-Lite   hold                    ``ahb_hwdata[7]``      0.310      0.310       0.189      0.189
    AHB-Lite   clock to output, late   ``ahb_hrdata[0]``      8.638      8.633       3.129      3.128
    AHB-Lite   clock to output, early  ``ahb_hresp``          1.674      1.674       0.688      0.689
    BIST       setup                   ``bist_en``            1.378      1.378       0.519      0.518
    BIST       hold                    ``bist_select[3]``     0.957      0.957       0.438      0.438
    BIST       clock to output, late   ``bist_data_out[42]``  3.407      3.406       1.274      1.274
    BIST       clock to output, early  ``bist_data_out[32]``  2.380      2.380       0.938      0.938
    scan       setup                   ``scan_in[7]``         -0.270     -0.270      -0.146     -0.146
    scan       hold                    ``scan_in[5]``         1.061      1.061       0.427      0.427
    scan       clock to output, late   ``scan_out[0]``        3.324      3.324       1.298      1.296
    scan       clock to output, early  ``scan_out[7]``        2.090      2.090       0.813      0.814
    =========  ======================  =====================  =========  ==========  =========  ==========

No clock report was printed for release 4.1: ``flow/handoff.mk``'s clock
rule reads the project's constraints without the change's own. The clock
arrival at the new flops is in ``eco-4.1.rst``.

Release 4.2
-----------

Release 4.2 is release 4.1's layout after a timing ECO at the PDK's cell
Liberty 0.1.4. Its views are built as release 4.1's from
``build/lib014/flow`` with release 4.1's constraints into
``build/lib014/handoff`` (``make lib014-handoff``, which ``make signoff``
runs), with every timing of the hand-off at revision 0.1.4: the Liberty
views of the slow and the fast corner are written with the PDK's cell and
SRAM Liberty of their corner, each in a session of its own. Both SPEF files
equal sign-off's extraction line for line (``lib014-check-handoff-spef``),
the SDC check and the LEF checks pass, and the LEF's pins keep release
2.0's edges and order. The LEF is not release 4.1's: the ECO routed some
port nets again, and the antenna figures of eight pins changed (a first
comparison with release 4.0's LEF listed them). The table below was
printed with ``make lib014-handoff-table`` on trial ``lib014-t1``'s layout,
which the closing run of commit ``6176e1a`` rebuilt with the same DEF.
Against release 4.1's table (timed at 0.1.3) the figures grow with the
larger pin capacitance: ``ahb_hrdata[0]``'s clock-to-output from 8.638 to
9.178 ns at the slow corner, still within the AHB budget at sign-off.

Views against the block, mode ``func``, ns::

    =========  ======================  =====================  =========  ==========  =========  ==========
    interface  figure                  worst port             slow view  slow block  fast view  fast block
    =========  ======================  =====================  =========  ==========  =========  ==========
    video in   setup                   ``vin_y_valid``        1.291      1.291       0.476      0.476
    video in   hold                    ``vin_c_data[10]``     1.098      1.098       0.443      0.443
    video in   clock to output, late   ``vin_c_ready``        4.165      4.165       1.597      1.597
    video in   clock to output, early  ``vin_y_ready``        2.048      2.048       0.754      0.754
    video out  clock to output, late   ``vout_valid``         2.925      2.925       1.125      1.124
    video out  clock to output, early  ``vout_valid``         1.836      1.837       0.704      0.705
    AHB-Lite   setup                   ``ahb_hwdata[0]``      3.775      3.774       1.281      1.281
    AHB-Lite   hold                    ``ahb_hwdata[7]``      0.354      0.354       0.209      0.209
    AHB-Lite   clock to output, late   ``ahb_hrdata[0]``      9.178      9.169       3.319      3.318
    AHB-Lite   clock to output, early  ``ahb_hresp``          1.658      1.658       0.678      0.678
    BIST       setup                   ``bist_en``            1.361      1.361       0.536      0.536
    BIST       hold                    ``bist_select[2]``     0.873      0.873       0.429      0.429
    BIST       clock to output, late   ``bist_data_out[42]``  3.427      3.427       1.287      1.286
    BIST       clock to output, early  ``bist_data_out[32]``  2.357      2.358       0.924      0.924
    scan       setup                   ``scan_in[7]``         -0.244     -0.244      -0.132     -0.132
    scan       hold                    ``scan_in[1]``         1.015      1.015       0.455      0.455
    scan       clock to output, late   ``scan_out[0]``        3.685      3.685       1.426      1.425
    scan       clock to output, early  ``scan_out[7]``        2.081      2.081       0.807      0.807
    =========  ======================  =====================  =========  ==========  =========  ==========

The clock report (``make lib014-clocks``, each mode and corner in a
session of its own, at 0.1.4) gives ``clk_pix`` at the slow corner 1.374
to 2.736 ns at the registers (mean 1.790), the SRAMs at 1.595 to 1.684 ns,
and ``clk_fab`` 1.069 to 1.326 ns; the registers' clock slew is at most
173.5 ps at the slow corner. Release 4.1's layout in the same report at
0.1.4 (its hand-off SPEF): ``clk_pix`` 1.377 to 2.735 ns (mean 1.786),
``clk_fab`` 1.065 to 1.327 ns, slew at most 173.6 ps.

Release 4.3
-----------

Release 4.3 is a new layout of release 4.1's function with release 4.1's
pins and outline. ``make signoff`` of its closing run (signoff-43a on
``0592af3``) built the views with ``make handoff`` from the final
database, with the PDK's cell and SRAM Liberty (cells at 0.1.4) at the
slow and the fast corner, each in a session of its own: GDS, LEF, Liberty
at both corners, netlist, SPEF at both corners and the SDC of both modes.
Every hand-off check passed. The LEF holds release 2.0's edges and order
(``check-handoff-lef-pins``) and equals release 4.1's LEF in pins and
outline (``check-handoff-lef-release41``: 383 pins, 0 with new shapes);
its obstructions and antenna figures are those of the new layout. The
hand-off SPEF equals sign-off's extraction (``check-handoff-spef``).

``make handoff-table`` on the same build (view against block, ns):

.. code-block:: text

    =========  ======================  =====================  =========  ==========  =========  ==========
    interface  figure                  worst port             slow view  slow block  fast view  fast block
    =========  ======================  =====================  =========  ==========  =========  ==========
    video in   setup                   ``vin_y_valid``        1.286      1.286       0.481      0.481
    video in   hold                    ``vin_c_data[0]``      0.964      0.964       0.388      0.388
    video out  clock to output, late   ``vout_valid``         3.027      3.026       1.170      1.170
    AHB-Lite   setup                   ``ahb_hwdata[2]``      3.275      3.275       1.103      1.103
    AHB-Lite   clock to output, late   ``ahb_hrdata[4]``      8.282      8.275       2.986      2.984
    BIST       setup                   ``bist_write``         1.133      1.133       0.508      0.508
    scan       setup                   ``scan_in[1]``         0.173      0.173       -0.017     -0.017
    =========  ======================  =====================  =========  ==========  =========  ==========

The clock report (``make clocks-routed``, each mode and corner in a
session of its own) gives ``clk_pix`` at the slow corner 1.491 to 2.767
ns at the registers (mean 1.712, slew at most 172.3 ps), the SRAMs at
1.558 to 1.666 ns, and ``clk_fab`` 1.240 to 1.332 ns.

Release 4.4
-----------

Release 4.4 is a new layout on the outline frozen at RTL freeze with
release 2.0's pins. ``make signoff`` of its closing run (signoff-44a on
``bd42f8e``) built the views with ``make handoff`` from the final
database, with the PDK's cell and SRAM Liberty (cells at 0.1.4) at the
slow and the fast corner, each in a session of its own: GDS, LEF, Liberty
at both corners, netlist, SPEF at both corners and the SDC of both modes.
Every hand-off check passed. The LEF holds release 2.0's edges and order
(``check-handoff-lef-pins``) and equals release 2.0's LEF in pins and
outline (``check-handoff-lef-frozen``: 383 pins, 0 with new shapes). The
hand-off SPEF equals sign-off's extraction (``check-handoff-spef``: 0
lines differ).

``make handoff-table`` on the same build (view against block, ns):

.. code-block:: text

    =========  ======================  =====================  =========  ==========  =========  ==========
    interface  figure                  worst port             slow view  slow block  fast view  fast block
    =========  ======================  =====================  =========  ==========  =========  ==========
    video in   setup                   ``vin_c_field_start``  1.448      1.448       0.542      0.542
    video in   hold                    ``vin_c_data[18]``     0.520      0.520       0.303      0.303
    video in   clock to output, late   ``vin_c_ready``        3.659      3.657       1.499      1.498
    video in   clock to output, early  ``vin_y_ready``        2.171      2.171       0.827      0.827
    video out  clock to output, late   ``vout_valid``         2.925      2.924       1.106      1.105
    video out  clock to output, early  ``vout_data[14]``      2.134      2.134       0.851      0.851
    AHB-Lite   setup                   ``ahb_hwdata[4]``      2.901      2.901       0.973      0.973
    AHB-Lite   hold                    ``rst_fab_n``          0.436      0.436       0.224      0.224
    AHB-Lite   clock to output, late   ``ahb_hrdata[4]``      8.719      8.709       3.124      3.122
    AHB-Lite   clock to output, early  ``ahb_hresp``          1.840      1.840       0.754      0.754
    BIST       setup                   ``bist_write``         1.236      1.236       0.514      0.513
    BIST       hold                    ``bist_en``            0.765      0.765       0.337      0.337
    BIST       clock to output, late   ``bist_data_out[1]``   3.175      3.174       1.238      1.237
    BIST       clock to output, early  ``bist_data_out[51]``  2.243      2.244       0.906      0.907
    scan       setup                   ``scan_in[1]``         0.344      0.344       0.032      0.032
    scan       hold                    ``scan_in[4]``         0.734      0.734       0.362      0.362
    scan       clock to output, late   ``scan_out[0]``        3.160      3.159       1.253      1.252
    scan       clock to output, early  ``scan_out[7]``        1.834      1.834       0.754      0.754
    =========  ======================  =====================  =========  ==========  =========  ==========

The clock report (``make clocks-routed``, each mode and corner in a
session of its own) gives ``clk_pix`` at the slow corner 1.467 to 2.819
ns at the registers (mean 1.731, slew at most 158.6 ps), the SRAMs at
1.659 to 1.762 ns, and ``clk_fab`` 1.295 to 1.428 ns. In the slow view the
largest signal input load is 0.0129 pF (``vin_c_data[18]``), with
``scan_en`` at 0.0050 pF and ``scan_mode`` at 0.0058 pF, since every
signal port has its own buffer at its pin. The clock inputs are
0.0665 pF (``clk_pix``) and 0.0659 pF (``clk_fab``), whose nets run to the
trees' root buffers.

Not checked
-----------

* Up to release 1.1 the views, the view table and the clock report used
  the PDK's standard-cell Liberty, not the copies that sign-off reads, and
  the views were pessimistic against sign-off at every port (see *Timing
  views*). Release 2.0's use sign-off's.
* The hand-off SDC was timed only in OpenSTA. Its pin names hold
  brackets, which a timer that reads them as a pattern would not match.
* The corner SPEF files differ from the nominal extraction only in their
  capacitance unit (1.12 and 0.88 pF), as sign-off's do. Resistance is
  nominal at both corners.
* The LEF was not read by a top-level router, and the GDS was copied
  unchanged and not compared with the LEF.
* The views were compared in mode ``func`` only. No view or SPEF was
  written at the typical corner, and no view for mode ``shift``.
* In release 4.0's slow view the largest input loads were ``scan_mode``
  (0.063 pF) and ``scan_en`` (0.061 pF), which had no port buffer because
  they are held by case analysis. Release 4.3's slow view gave 0.157 pF on
  ``vin_c_data[10]`` and ``vin_c_data[0]``, whose input buffers stood about
  800 um from the pins, so release 4.3 did not meet the specification's
  rule that every port's buffer stands at its pin. Release 4.4 meets it
  (``make check-port-reach``).