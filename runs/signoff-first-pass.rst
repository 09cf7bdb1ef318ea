First whole sign-off runs
=========================

The routed layout at 11 taps went through three whole runs of the
sign-off command (every check, both modes, three corners). A whole run
takes about 31 minutes, most of it in DRC (27 minutes) and LVS
(15 minutes), which run beside the rest.

signoff-1, back-to-back SRAM gaps of 2 um
-----------------------------------------

The first whole run failed only ``crossings`` and ``record``::

    fail unlisted/func: 1 crossings with no [[crossing]] entry:
      u_reset_sync.second_stage (clk_pix) to u_regs.u_sync_pix_reset.first_stage (clk_fab)

The register bank now synchronizes the pixel domain's own reset (see
``rtl-bench-faults.rst``), so the entry for that crossing starts at the
reset synchronizer's second stage. The repeat run passed every check but
``record``: setup +0.731 ns at the slow corner, hold +0.031 ns at the fast
corner, DRC 0, LVS clean, IR drop under 0.1%.

The kit's DRC deck, run on its own over the whole GDS, showed 1,032 NW.b1
markers inside the back-to-back macros (S1 and S2, S3 and S4). Sign-off
reads the kit's macros as black boxes and did not count them, but a flat
check at the chip level would. At a 6 um gap they are gone, and each
channel loses 2.7 um.

signoff-2, gaps of 6 um, figures recorded
-----------------------------------------

With the outline frozen and the gaps at 6 um the layout was rebuilt and
run with ``--record``. It failed two checks, by small margins::

    FAIL  electrical   17 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer3108/X 330.7 fF (at most 300), load_slew7847/X 303.8 fF
    FAIL  slack        41 of 42 items passed
      fail hold/func/fast_1p32V_m40C: -0.028527 ns, bist_data_in[15] to u_line_store.g_slot[4].u_sram.u_macro/A_BIST_DIN[15]; 1 of 9983 endpoints

=============================  ==========  ==========
figure                         signoff-1   signoff-2
=============================  ==========  ==========
setup WNS, slow (ns)           +0.731      +0.434
hold WNS, fast (ns)            +0.031      -0.029
capacitance over 300 fF        0           2 pins
router markers                 0           0
DRC markers (sign-off deck)    0           0
NW.b1 inside the macros        1,032       0
utilization                    54.8%       54.7%
=============================  ==========  ==========

The worst setup path moved from the data path to the BIST enable port
into S0 (``bist_en`` to ``A_BIST_MEN``, +0.434 ns). Both failures come from
the flow's repairs working on estimated parasitics: hold repair with a
margin of 0.1 ns left one BIST input 0.029 ns short once extracted, and
two repair buffers ended over the capacitance limit. 

signoff-3, repair margins
-------------------------

The hold miss was 0.13 ns below the flow's own estimate, and the two
capacitance misses 10% over, so the flow's repairs now keep a hold margin
of 0.2 ns and a capacitance margin of 15%. The layout was rebuilt and run
whole again with ``--record``::

    OPEN  electrical   15 of 19 items passed
      capacitance/func/slow_1p08V_125C 1 pins over; worst rebuffer6356/X 322 fF (at most 300)
      slew/func/fast_1p32V_m40C 1 pins over; worst u_line_store.g_slot[2].u_sram.u_macro/A_DIN[16] 0.3864 ns (at most 0.38)
    PASS  slack        42 of 42 items passed
    SIGNOFF OPEN mugwort_gl (not signed off): 28 passed; open: electrical

=============================  ==========  ==========
figure                         signoff-2   signoff-3
=============================  ==========  ==========
setup WNS, slow (ns)           +0.434      +0.740
hold WNS, fast (ns)            -0.029      +0.107
capacitance over 300 fF        2 pins      1 pin
slew over the limit            0           1 pin
placed cells                   54,153      57,221
utilization                    54.7%       55.7%
power on the workload (mW)     37.6        37.7
=============================  ==========  ==========

The capacitance margin did not reach the remaining buffer, because the
setup repair inserts it after the last capacitance repair. The two items
stand in ``signoff/pending`` until a scripted repair on the routed
database, with extracted parasitics, clears them.

Not checked in these runs: metal density (off by default in the sign-off
configuration) and the current density of the supply grid.
