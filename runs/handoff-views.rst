Hand-off views of the routed block
==================================

The hand-off set of ``mugwort_gl`` is built by ``make handoff`` from the
final routed database into ``build/flow/handoff``: GDS, LEF, Liberty at the
slow and fast corner, the routed netlist, its SPEF, and one SDC for each
mode. The same target runs two checks on the set, the SDC comparison and
the LEF check below. ``make handoff-fails`` runs both on broken inputs.

The figures here come from the closing run's build (commit ``8c30ad4``,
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

    clk_pix: u_line_store.out_taps[18]$_DFF_PP0_/CLK
    clk_fab: u_regs.g_staged[50].g_register.value[3]$_DFF_P_/CLK

``check-handoff-sdc`` times the routed DEF with its SPEF in the timer that
sign-off uses, both corners in one session, once with the project's
constraints and once with the hand-off SDC. It compares the worst slack by
corner, check and clock, and the slack of every endpoint, and fails on a
difference over 0.5 ps or on an endpoint timed by only one side.

=====  ==================  ==================  ==================
mode   endpoints compared  largest difference  worst setup (slow)
=====  ==================  ==================  ==================
func   58,116              0.000000 ns         0.4671 ns
shift  53,952              0.000000 ns         23.5024 ns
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
video in   setup                   ``vin_c_valid``        1.541      1.541       0.676      0.676
video in   hold                    ``vin_y_data[9]``      1.023      1.023       0.457      0.457
video in   clock to output, late   ``vin_c_ready``        4.417      4.413       1.815      1.815
video in   clock to output, early  ``vin_y_ready``        2.984      2.984       1.237      1.237
video out  clock to output, late   ``vout_field_start``   2.936      2.936       1.243      1.242
video out  clock to output, early  ``vout_data[17]``      2.253      2.254       0.951      0.952
AHB-Lite   setup                   ``ahb_haddr[8]``       2.187      2.186       0.846      0.844
AHB-Lite   hold                    ``ahb_hwdata[8]``      0.502      0.502       0.224      0.224
AHB-Lite   clock to output, late   ``ahb_hrdata[0]``      6.155      6.148       2.548      2.547
AHB-Lite   clock to output, early  ``ahb_hrdata[17]``     1.785      1.785       0.747      0.747
BIST       setup                   ``bist_mask[46]``      2.279      2.279       1.014      1.014
BIST       hold                    ``bist_mask[56]``      1.031      1.031       0.444      0.444
BIST       clock to output, late   ``bist_data_out[6]``   3.646      3.645       1.505      1.505
BIST       clock to output, early  ``bist_data_out[60]``  2.396      2.396       0.995      0.995
scan       setup                   ``scan_in[1]``         0.042      0.042       -0.016     -0.016
scan       hold                    ``scan_in[0]``         0.960      0.960       0.444      0.444
scan       clock to output, late   ``scan_out[2]``        3.093      3.091       1.305      1.303
scan       clock to output, early  ``scan_out[7]``        1.872      1.873       0.789      0.789
=========  ======================  =====================  =========  ==========  =========  ==========

Setup and hold agree within 2 ps (``ahb_haddr[8]`` at the fast corner)
and clock-to-output within 7 ps (``ahb_hrdata[0]``, late, at the slow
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
    clk_pix  registers   4055     1.715     1.834     1.954     0.239      93.6
    clk_pix  macros         5     1.666     1.678     1.704     0.038     108.8
    clk_pix  all         4060     1.666     1.834     1.954     0.288     108.8
    clk_fab  registers    695     1.209     1.269     1.302     0.093      90.8
    clk_fab  all          695     1.209     1.269     1.302     0.093      90.8

Mode ``func``, fast corner::

    clock    sinks       pins  min (ns) mean (ns)  max (ns) skew (ns) slew (ps)
    clk_pix  registers   4055     0.721     0.781     0.833     0.112      42.7
    clk_pix  macros         5     0.712     0.716     0.722     0.010      46.7
    clk_pix  all         4060     0.712     0.781     0.833     0.121      46.7
    clk_fab  registers    695     0.513     0.538     0.550     0.037      41.6
    clk_fab  all          695     0.513     0.538     0.550     0.037      41.6

Not checked
-----------

* The hand-off SDC was timed only in OpenSTA. Its pin names hold
  brackets, which a timer that reads them as a pattern would not match.
* The LEF was not read by a top-level router, and the GDS was copied
  unchanged and not compared with the LEF.
* The views were compared in mode ``func`` only. No view was written at
  the typical corner or for mode ``shift``.
* The largest input loads in the slow view are ``scan_en`` (0.058 pF) and
  ``scan_mode`` (0.055 pF), which have no port buffer because they are
  held by case analysis. The video inputs are at most 0.015 pF, since
  their port buffers stand at the pins (0.315 pF before that change).
* The SPEF, the views and the SDC comparison use the final report's
  extraction with the flow platform's rules file. Sign-off and the ECO
  extract with the kit's rules: on the closing layout the comparison read
  setup 0.467 ns at the slow corner where sign-off read 0.558 ns.
