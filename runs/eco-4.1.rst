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

The ECO stops if a net it touches ends with more than 8 loads. Two first
drafts stopped there: the delayed staged clear took 10 loads (a spare
buffer now drives the new ones), and the scan enable of the re-check
partner had 8 already (the active bit takes another scan enable net).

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

==========================  =======  =======================================
new flop                    arrival  partners
==========================  =======  =======================================
``spare_m2x8_fabflop_1``    @STAGED@
``spare_m5x5_pixflop_1``    @KNEE@
``spare_m5x4_pixflop_1``    @RECHECK@
==========================  =======  =======================================

Routing
-------

The ECO routes only the nets whose pins changed (245 by its own count,
``nets_rerouted`` @NETS@ in sign-off's ``frozen``, which also counts nets
whose wires the router moved to make way). It runs in about 2 seconds and
leaves no marker and no antenna violation, with the router's antenna cure
held to metal bridges. Sign-off's ``frozen`` check finds no cell added,
removed, resized or moved, and the base layers, pins and outline equal
release 4.0's.

The GDS layers that differ from release 4.0's (``make check-eco-layers``):

@LAYERS@

Before and after
----------------

Release 4.0 is its closing run (``release-4.0.rst``), release 4.1 the
closing run of this release:

=============================  ==============  ==============
figure                         release 4.0     release 4.1
=============================  ==============  ==============
@TABLE@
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
* Timing with the kit's Liberty 0.1.4: @LIB014@
