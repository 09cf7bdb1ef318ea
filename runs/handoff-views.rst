Hand-off views of the routed block
==================================

The hand-off set of ``mugwort_gl`` is built by ``make handoff`` from the
final routed database into ``build/flow/handoff``: GDS, LEF, Liberty at the
slow and fast corner, the routed netlist, its SPEF, and one SDC for each
mode. The same target runs two checks on the set, the SDC comparison and
the LEF check below. ``make handoff-fails`` runs both on broken inputs.

The figures here come from a copy of the flow's routed results written at
17:30 on the day of the run (after commit 72b469d), with the scripts of
the commit that adds this record, on top of d3a77e6. The commands were::

    make -j3 handoff handoff-table clocks-routed handoff-fails THREADS=3 \
      HANDOFF_FROM=<copy of the routed results> HANDOFF_GDS=<copy of final.gds> \
      HANDOFF_DIR=... HANDOFF_WORK=... CLOCKS_ROUTED=...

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

    clk_pix: u_rgb_to_ycc.k_y_g[2]$_DFF_PP0_/CLK
    clk_fab: u_regs.g_staged[52].g_register.value[1]$_DFF_P_/CLK

``check-handoff-sdc`` times the routed DEF with its SPEF in the timer that
sign-off uses, both corners in one session, once with the project's
constraints and once with the hand-off SDC. It compares the worst slack by
corner, check and clock, and the slack of every endpoint, and fails on a
difference over 0.5 ps or on an endpoint timed by only one side.

=====  ==================  ==================  ==================
mode   endpoints compared  largest difference  worst setup (slow)
=====  ==================  ==================  ==================
func   58,116              0.000000 ns         0.4822 ns
shift  53,952              0.000000 ns         23.7975 ns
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
video in   setup                   ``vin_c_line_start``   1.469      1.469       0.601      0.601
video in   hold                    ``vin_y_data[4]``      1.215      1.215       0.493      0.493
video in   clock to output, late   ``vin_y_ready``        4.141      4.141       1.713      1.713
video in   clock to output, early  ``vin_c_ready``        3.206      3.206       1.322      1.322
video out  clock to output, late   ``vout_data[8]``       2.888      2.887       1.230      1.229
video out  clock to output, early  ``vout_data[2]``       2.059      2.060       0.872      0.872
AHB-Lite   setup                   ``ahb_haddr[8]``       2.486      2.485       0.963      0.961
AHB-Lite   hold                    ``ahb_hwdata[12]``     0.387      0.387       0.177      0.177
AHB-Lite   clock to output, late   ``ahb_hrdata[8]``      6.269      6.263       2.597      2.597
AHB-Lite   clock to output, early  ``ahb_hrdata[21]``     1.536      1.536       0.651      0.651
BIST       setup                   ``bist_en``            2.159      2.159       0.938      0.938
BIST       hold                    ``bist_mask[18]``      1.130      1.130       0.463      0.463
BIST       clock to output, late   ``bist_data_out[17]``  3.287      3.286       1.366      1.366
BIST       clock to output, early  ``bist_data_out[60]``  2.215      2.215       0.925      0.926
scan       setup                   ``scan_in[7]``         0.216      0.216       0.069      0.069
scan       hold                    ``scan_in[0]``         1.033      1.033       0.424      0.424
scan       clock to output, late   ``scan_out[2]``        2.820      2.818       1.195      1.194
scan       clock to output, early  ``scan_out[7]``        1.646      1.646       0.701      0.701
=========  ======================  =====================  =========  ==========  =========  ==========

Setup and hold agree within 2.1 ps and clock-to-output within 6 ps
(``ahb_hrdata[8]``, late, at the slow corner). Note that the views'
clock-to-output arcs leave out the 5% derates, which the top's own
derates put back. At the smallest load of its table (1.2 fF),
``vout_valid`` reads 2.330 ns in the slow view, 2.334 ns on the block
without derates and 2.450 ns with them. A top timed without derates will
therefore see clock-to-output 5% short.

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
    clk_pix  registers   4055     1.425     1.585     1.734     0.309     100.7
    clk_pix  macros         5     1.409     1.440     1.486     0.077     110.7
    clk_pix  all         4060     1.409     1.585     1.734     0.325     110.7
    clk_fab  registers    695     0.996     1.022     1.049     0.052      97.1
    clk_fab  all          695     0.996     1.022     1.049     0.052      97.1

Mode ``func``, fast corner::

    clock    sinks       pins  min (ns) mean (ns)  max (ns) skew (ns) slew (ps)
    clk_pix  registers   4055     0.621     0.683     0.739     0.118      46.8
    clk_pix  macros         5     0.608     0.619     0.631     0.023      47.3
    clk_pix  all         4060     0.608     0.683     0.739     0.131      47.3
    clk_fab  registers    695     0.429     0.444     0.455     0.026      44.1
    clk_fab  all          695     0.429     0.444     0.455     0.026      44.1

Not checked
-----------

* The hand-off SDC was timed only in OpenSTA. Its pin names hold
  brackets, which a timer that reads them as a pattern would not match.
* The LEF was not read by a top-level router, and the GDS was copied
  unchanged and not compared with the LEF.
* The views were compared in mode ``func`` only. No view was written at
  the typical corner or for mode ``shift``.
* The video inputs load their drivers with up to 0.295 pF in the views
  (``vin_y_data[9]``, ``vin_c_field_start``), which the top must drive.
