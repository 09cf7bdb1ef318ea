SRAM capture registers pulled away from the macro pins
======================================================

The first placement of the full design at 15 taps missed ``clk_pix`` by
0.185 ns at the slow corner, on one endpoint::

    clk_pix  WNS -0.185  TNS -0.185  1 failing
    u_line_store  -0.185  u_line_store.g_slot[4].u_sram.read_data[4]$_DFF_PP0_/D

The path starts at S4's read data pin. The macro's clock-to-output is
about 6.5 ns at this corner, so the capture registers must sit at the
pins. The placer had pulled them toward the east end of the channels,
where their other loads are: the read wires averaged 213 to 376 um and
the longest reached 790 um.

Fix
---

``flow/macro_place.tcl`` now places the 320 capture registers in the rows
next to their macro's pins and fixes them before global placement.

====================  ======================  ============================
figure                place-1                 place-2
====================  ======================  ============================
clk_pix WNS (ns)      -0.185                  +0.423
clk_pix TNS (ns)      -0.185                  0
clk_fab WNS (ns)      +2.610                  +3.366
worst unit            line store (capture)    line store (``A_BIST_MEN``)
====================  ======================  ============================

The milestone's bound for placed timing (no worse than -0.42 ns) was met
with the register fix alone. Hold, routing and DRC were not run at these
placements.
