Hand-off views of the routed block
==================================

The hand-off set of ``mugwort_gl`` is built by ``make handoff`` from the
final routed database into ``build/flow/handoff``: GDS, LEF, Liberty at the
slow and fast corner, the routed netlist, its SPEF, and one SDC for each
mode. The same target runs two checks on the set, the SDC comparison and
the LEF check below. ``make handoff-fails`` runs both on broken inputs.

The figures here come from the closing run's build (commit ``05686b8``,
``make signoff`` from a clean checkout), followed by
``make handoff-table clocks-routed`` in the same checkout.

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

    clk_pix: u_recheck.k_r_cr[11]$_DFF_PP1_/CLK
    clk_fab: u_regs.g_staged[50].g_register.value[8]$_DFF_P_/CLK

``check-handoff-sdc`` times the routed DEF with its SPEF in the timer that
sign-off uses, both corners in one session, once with the project's
constraints and once with the hand-off SDC. It compares the worst slack by
corner, check and clock, and the slack of every endpoint, and fails on a
difference over 0.5 ps or on an endpoint timed by only one side.

=====  ==================  ==================  ==================
mode   endpoints compared  largest difference  worst setup (slow)
=====  ==================  ==================  ==================
func   58,116              0.000000 ns         0.4479 ns
shift  53,952              0.000000 ns         24.4426 ns
=====  ==================  ==================  ==================

With the functional video input budget raised from 3.3 to 3.4 ns in a
copy of the hand-off SDC, the check fails as it must::

    FAIL 192 endpoint slacks differ by more than 0.0005 ns

Note that one reference pin per clock cannot match every way of timing
the project's constraints. Sign-off reads them at one corner per session,
and the helper then picks the register nearest the mean at that corner
alone. Timed that way (mode ``func`` only), the hand-off SDC moved port
paths by up to 2.6 ps at the slow corner and 4.7 ps at the fast corner.
The chosen pin's early and late arrivals spread wider than those of the
single-corner pins, although its midpoint is within 1.3 ps of the mean. A
hand-off SDC resolved in the router's own timer instead picked another
clk_pix pin and moved port slacks by up to 5.7 ps in the sign-off timer,
so the budgets are resolved in the sign-off timer.

Timing views
------------

Each corner's Liberty view is written in a session of its own from the
functional constraints without the port drivers. ``make handoff-table``
runs ``scripts/port_timing.tcl`` twice at each corner with every port
budget at zero against the clock edge at the port and no clock
uncertainty: on the routed block, and on the view alone in a top of its
own, in a plain timer with the project's derates. ``scripts/view_table.py``
then picks the worst port of each interface from the view, at the slow
corner for setup and late clock-to-output and at the fast corner for the
rest. All times are in ns, for a 25 fF load on every output.

=========  ======================  =====================  =========  ==========  =========  ==========
interface  figure                  worst port             slow view  slow block  fast view  fast block
=========  ======================  =====================  =========  ==========  =========  ==========
video in   setup                   ``vin_c_line_start``   1.714      1.714       0.715      0.714
video in   hold                    ``vin_y_data[3]``      1.158      1.158       0.441      0.441
video in   clock to output, late   ``vin_c_ready``        3.746      3.747       1.553      1.553
video in   clock to output, early  ``vin_y_ready``        2.853      2.853       1.179      1.179
video out  clock to output, late   ``vout_data[0]``       2.560      2.560       1.075      1.075
video out  clock to output, early  ``vout_data[17]``      2.132      2.133       0.893      0.893
AHB-Lite   setup                   ``ahb_haddr[8]``       2.208      2.207       0.857      0.853
AHB-Lite   hold                    ``ahb_hwdata[6]``      0.518      0.518       0.228      0.228
AHB-Lite   clock to output, late   ``ahb_hrdata[10]``     6.079      6.074       2.536      2.536
AHB-Lite   clock to output, early  ``ahb_hrdata[12]``     1.713      1.714       0.721      0.721
BIST       setup                   ``bist_en``            2.556      2.556       1.064      1.063
BIST       hold                    ``bist_mask[2]``       1.072      1.072       0.429      0.429
BIST       clock to output, late   ``bist_data_out[5]``   3.267      3.267       1.354      1.354
BIST       clock to output, early  ``bist_data_out[30]``  2.246      2.248       0.935      0.936
scan       setup                   ``scan_in[7]``         0.094      0.094       0.025      0.025
scan       hold                    ``scan_in[1]``         0.953      0.953       0.407      0.407
scan       clock to output, late   ``scan_out[0]``        2.934      2.932       1.226      1.225
scan       clock to output, early  ``scan_out[7]``        1.787      1.787       0.753      0.753
=========  ======================  =====================  =========  ==========  =========  ==========

Setup and hold agree within 4 ps (``ahb_haddr[8]`` at the fast corner)
and clock-to-output within 5 ps (``ahb_hrdata[10]``, late, at the slow
corner). Note that the views'
clock-to-output arcs leave out the 5% derates, which the top's own
derates put back. A top timed without derates will therefore
see clock-to-output 5% short.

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

Clocks
------

``make clocks-routed`` writes ``build/flow/clocks_routed.txt`` with the
late arrival at every register clock pin, by clock, at both corners in
both modes, each in a session of its own on the routed database with its
SPEF. Skew is the spread of these arrivals. Mode ``shift`` gave the same
figures as ``func``, since the gates are not held closed in either.

Mode ``func``, slow corner::

    clock    sinks       pins  min (ns) mean (ns)  max (ns) skew (ns) slew (ps)
    clk_pix  registers   4055     1.486     1.604     1.734     0.247     106.1
    clk_pix  macros         5     1.401     1.474     1.559     0.158     114.9
    clk_pix  all         4060     1.401     1.604     1.734     0.333     114.9
    clk_fab  registers    695     1.097     1.187     1.231     0.134      95.2
    clk_fab  all          695     1.097     1.187     1.231     0.134      95.2

Mode ``func``, fast corner::

    clock    sinks       pins  min (ns) mean (ns)  max (ns) skew (ns) slew (ps)
    clk_pix  registers   4055     0.630     0.686     0.738     0.109      48.5
    clk_pix  macros         5     0.607     0.628     0.660     0.053      49.6
    clk_pix  all         4060     0.607     0.685     0.738     0.131      49.6
    clk_fab  registers    695     0.464     0.505     0.527     0.062      44.9
    clk_fab  all          695     0.464     0.505     0.527     0.062      44.9

Not checked
-----------

* The hand-off SDC was timed only in OpenSTA. Its pin names hold
  brackets, which a timer that reads them as a pattern would not match.
* The LEF was not read by a top-level router, and the GDS was copied
  unchanged and not compared with the LEF.
* The views were compared in mode ``func`` only. No view was written at
  the typical corner or for mode ``shift``.
* The video inputs loaded their drivers with up to 0.295 pF in the views
  of the layout before closure (``vin_y_data[9]``, ``vin_c_field_start``),
  which the top must drive. This was not measured again on the closing
  layout.
* The SPEF, the views and the SDC comparison use the final report's
  extraction with the flow platform's rules file. Sign-off and the ECO
  extract with the kit's rules: on the closing layout the comparison read
  setup 0.448 ns at the slow corner where sign-off read 0.559 ns.
