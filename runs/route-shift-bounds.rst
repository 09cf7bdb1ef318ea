Routing, the shift-mode bounds and two router markers
=====================================================

Global route used layer adjustments of 0.65, 0.5 and 0.15 (Metal2,
Metal3, above), antenna repair with a ratio margin of 30, and hold repair
at both corners with a margin of 0.1 ns::

    GRT setup WNS +0.467 ns (clk_pix), +2.76 ns (clk_fab), TNS 0
    GRT-9010 137 gcell edges exceed the adjusted capacity by 156 tracks

No gcell edge was over its real capacity. The excess over the adjusted
capacity sits at the east mouths of channels A and B and over the west
end of the SRAM column.

Shift mode
----------

The first sign-off timing on the routed layout failed setup in mode
``shift`` only::

    setup/shift/slow_1p08V_125C  -3.9107 ns, rst_pix_n to u_regs.u_sync_pix_reset.first_stage

The shift constraints had kept the functional bounds on the crossings
(8.333 and 16.667 ns) while the port budgets in shift are 10 ns. Each
crossing bound in the shift SDC is now one shift period (40 ns), and all
42 slack items passed.

Router markers
--------------

A rebuild left two metal spacing markers on TopMetal1 over the SRAMs,
both same-net notches where a via to Metal5 lands beside a TopMetal1 wire
next to a supply strap::

    Metal Spacing net:net8694 (104.88, 1144.48)
    Metal Spacing net:net1174 (752.40, 893.36)

The router's own repair solved neither. ``flow/route_repair.tcl`` now
routes the nets named in the router's report again below TopMetal1, which
leaves no marker.

============================  =========  =========
figure                        before     after
============================  =========  =========
router markers                2          0
setup WNS, func, slow (ns)    +0.713     +0.731
hold WNS, func, fast (ns)     +0.027     +0.031
setup WNS, shift, slow (ns)   -3.911     +23.13
============================  =========  =========
