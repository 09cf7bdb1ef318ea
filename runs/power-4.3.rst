Release 4.3 power and timing at the PDK's cell Liberty 0.1.4
============================================================

Release 4.3 is release 4.1's function, register map (``ID`` 0x4D474C03),
latency (42), pins and outline in a new layout with the PDK's cell
Liberty, revision 0.1.4, in every stage, and with RTL changes for power
and for the stages that miss at 0.1.4. This record gives the baseline
before any RTL change, the workload's skip counts, the saving that the
release needs with an estimate for each candidate, and then each change
with its measured effect. It is the second attempt on the power goal;
release 4.2's routed ECO (``runs/lib014-4.2.rst``) was the first.

Baseline: release 4.1's RTL laid out at 0.1.4
---------------------------------------------

Trial ``base43``: ``make final THREADS=8`` on commit ``e374a87`` in an
empty build folder, that is the merged release 4.1 RTL without power
changes, synthesized and laid out with 0.1.4 in every stage on release
4.0's compact floorplan, with release 4.1's pins. That commit's flow ends
with the clock tree's power recovery; the data-cell power recovery and
last timing round were wired in after it. Sign-off ran on it with
``--only parasitics,slack,electrical,clocks,power`` (run ``base``):

* power 44.799 mW on the workload (internal 27.514, switching 17.272,
  leakage 0.013), over the goal of 43.1 mW by 1.70 mW. By sign-off's
  groups: registers 18.140, combinational 18.184, clock network 7.315,
  SRAMs 1.161 mW.
* setup at the slow corner in ``func``, -0.140 ns on 20 of 10,999
  endpoints, TNS -1.394 ns::

      fail setup/func/slow_1p08V_125C: -0.13987 ns (at least 0),
      u_knee.ratio_w[0][6]$_DFF_PP0_/Q to u_knee.square_u[11]$_DFF_PP0_/D;
      20 of 10999 endpoints miss, by 1.394 ns in all

* hold +0.098 ns at the fast corner, both modes; ``electrical`` and
  ``clocks`` passed, clock slew at the registers 101.3 ps at the typical
  corner.
* The clock tree's power recovery sized no buffer (879 tried), since setup
  stayed under its 0.10 ns floor.
* Global route overflow (``build/flow/logs/ihp-sg13g2/mugwort_gl/base/5_1_grt.log``):
  366 gcell edges over the adjusted capacity, 226 after the stage's
  repairs, none over the real capacity.

The stage slacks of the same layout (``make stage-slacks``, the router's
final SPEF, slow corner) show three failing groups where release 4.2's
baseline, release 4.1's layout under 0.1.4, had eight. The back matrix,
the vertical interpolator and the re-check met in this layout:

==============  ======================================  =========  ========
unit            stage (capture registers)               slack ns   failing
==============  ======================================  =========  ========
knee            minimum and square (``square_u``)       -0.106     9
knee            knee product and gain (``gain_g``)      -0.019     1
decimator       mirrored sums (``sum_held``)            -0.075     7
back matrix     luma products (``luma_y``)              +0.045
back matrix     color-difference scales (``out_cr``)    +0.141
decimator       last products (``filtered``)            +0.097
vertical        taps 2 and 3 (``out_c``)                +0.180
interpolator
re-check        reciprocal (``recip_r``)                +0.086
re-check        three-pixel minimum (``limit_g``)       +0.227
==============  ======================================  =========  ========

The first sign-off run on this layout stopped in every timing check on
release 4.1's ``constraints/mugwort_gl_legalize.sdc``, whose guard found
none of the two spare flops that carried ``LEGALIZE`` in release 4.1's
metal-only change. In the merged RTL those bits are registers of the
staged set, which the functional constraints cover, so the modes are the
functional and shift constraints alone.

Baseline power by class, unit and stage
---------------------------------------

``make power-breakdown POWER_SIGNOFF=<run base>`` on the same layout sums
sign-off's instance table (``scripts/power_breakdown.py``; the sums equal
sign-off's 44.799 mW). A combinational cell belongs to the stage of the
registers that its output reaches first, split equally where it reaches
several. By class:

========  ======  =========  ========
class     cells   total mW   share
========  ======  =========  ========
flops     5,091   18.140     40.5%
logic     40,748  13.275     29.6%
clock     1,481   7.279      16.2%
repair    11,640  4.409      9.8%
SRAMs     5       1.161      2.6%
hold      1,542   0.407      0.9%
ports     414     0.128      0.3%
========  ======  =========  ========

The knee and the re-check draw 7.84 and 10.60 mW. Their stages, in mW:

=================================  =======  =========
stage                              knee     re-check
=================================  =======  =========
re-interpolation                   .        0.719
color matrix sums                  .        1.093
(saturation,) vector and headroom  0.918    0.683
reciprocal                         1.026    0.968
ratio                              1.817    1.763
minimum and square                 0.452    .
three-pixel minimum                .        0.232
knee product and gain              0.183    .
apply                              0.999    0.442
clock tree                         1.020    1.317
other registers and control        1.425    3.380
=================================  =======  =========

The reciprocal and ratio stages, which every pixel runs through three
times in each unit, come to 2.843 mW in the knee and 2.731 mW in the
re-check. Most of the ratio stages' power is the products' logic (1.274
and 1.292 mW); their registers draw about 0.28 mW each.

Skip counts on the workload
---------------------------

``make skip-counts`` runs the locked bench's workload on the RTL with a
probe that recomputes every field through the model and counts each skip
test (``runs/skip-counts.txt``; the probe's model must reproduce the
bench's own output words and counters, or no table is written). Of
276,480 components in 92,160 pixels:

========================================  ========  ========
test                                      seed 1    seed 2
========================================  ========  ========
knee, components with h >= 2a             77.15%    77.59%
knee, pixels with all three               54.08%    49.38%
knee, pixels with gain 4096               66.57%    62.85%
re-check, components with h >= a          95.09%    94.76%
re-check, pixels with all three           86.18%    85.10%
re-check, pairs with gain 4096            72.00%    69.42%
========================================  ========  ========

Seed 1 is the locked draw. The rules themselves hold over the whole
domain of the model's ratio (``make check-skip-rules``: monotone in the
headroom for every excursion from 0 to 2048, at least 4096 where h >= a,
exactly 8191 where h >= 2a).

Saving needed and estimates
---------------------------

The workload's power moved by about 2.5% between two draws of release
4.1's stimulus (42.62 and 43.65 mW), so the release aims at about 42.1 mW
on the locked draw, 2.7 mW under the baseline. The clock tree's power
recovery could not run on the baseline, since setup was under its floor;
on release 4.0's layout at 0.1.3 it took about 1 mW off once timing met
(``runs/compact-4.0.rst``).

Estimates, before the RTL was written, each from the baseline's stage
power times the share of components that skip, less the registers that
stay clocked:

=================================================  =========  ======
candidate                                          estimate   taken
=================================================  =========  ======
knee: reciprocal stage held on a skip              0.79 mW    yes
knee: ratio products' operands held                1.18 mW    yes
knee: excursion and headroom registers held        0.30 mW    yes
re-check: reciprocal stage held on a skip          0.92 mW    yes
re-check: ratio products' operands held            1.41 mW    yes
re-check: excursion and headroom registers held    0.33 mW    yes
clock tree power recovery once setup meets         about 1    flow
knee apply products held at gain 4096              0.6 mW     no
=================================================  =========  ======

The six skip rows add up to about 4.9 mW at full effect. The held
operands still toggle where a skipped and an unskipped component follow
each other, and the new gates and flags draw a little, so we count on
about 3.5 mW. That covers the 2.7 mW without the apply stage, whose
bypass would put a multiplexer into the knee's apply stage and the gain
test into its product and gain stage, which already misses at 0.1.4.
Values that change once a pair were not counted: the coefficient set does
not change within the workload, and the knee's inputs change on all but
0.12% of pixels.

RTL changes
-----------

Each change keeps every output bit-exact with release 4.1 in every cycle
(``make check-rtl-equivalence`` against ``53e5022``, three random seeds
and five directed segments) and the latency of 42.

* Knee skip rule (``1e75b68``): the test ``h >= 2a`` is taken in the
  vector stage beside the subtraction and the headroom clamps
  (``skip_next``), and registered as ``vector_skip``. Per component, one
  gate closes ``vector_a`` and ``vector_h`` and another the reciprocal
  registers; ``recip_skip`` replaces ``recip_zero`` in the ratio
  stage's saturation. The flag's register had 0.73 ns of slack at
  placement, the operand gates' enables 0.80 ns.
* Knee minimum and square (``aa56970``): the rounding, knee start and
  clamp are taken on each component beside three side-by-side compares, so
  the minimum only selects; proved equal to release 4.1's stage by SAT
  (``check-knee-minimum``).
* Re-check skip rule (``a22cf96``): the same with ``h >= a``, the test in
  a vector module of its own (``mg_recheck_vector``) that compares ``C``
  with the gamut limits directly. The flag's register had 1.12 ns at
  placement, the lane gates' enables 1.20 ns.
* Re-check three-pixel minimum (``46de73f``): the clamp to 4096 comes from
  the minimum's top bit beside the rounding increment.
* Vertical interpolator (``d177452``): the first stage forms all four tap
  products with the line's phase coefficients, the second sums and
  saturates (13 flops fewer).
* Back matrix (``85d8b9a``, ``44f2d81``): the luma saturation moves from
  the luma stage into the color-difference stage, chosen after the two
  subtractions.

A decimator that registers the mirrored sums with its window and takes
the back matrix's scales unsaturated (84 flops more) was tried and left
out (trial ``t43a`` below).

Trials
------

Each trial is ``make final`` on the head plus the named commits, then
sign-off with ``--only parasitics,slack,electrical,power``. The routed
stages of ``t43k`` and ``t43b`` were run again with the open-net and
delay-cell changes of ``7bca5e1``; the figures are of that second run.

=============  ==========================  ========  ========  ========
trial          RTL                         power mW  setup ns  hold ns
=============  ==========================  ========  ========  ========
``base``       release 4.1 (``e374a87``)   44.799    -0.140    +0.098
``t43k``       knee skip and minimum       43.620    +0.022    +0.038
``t43a``       all, with the decimator     39.213    -0.294    +0.027
``t43b``       all, without the decimator  40.483    +0.053    +0.090
=============  ==========================  ========  ========  ========

* The knee's changes took 1.18 mW off and the re-check's, with the two
  timing changes, another 3.14 mW: 4.32 mW in all, against the estimate
  of about 3.5 mW. The knee's share is under its estimate, the re-check's
  over it, since 95% of its components skip.
* ``t43a`` drew 1.27 mW less than ``t43b``, almost all of it in repair
  buffers (2.10 against 3.98 mW, the decimator's 0.31 against 1.60 mW),
  but missed setup by 0.294 ns at ``scan_out[6]`` and by 0.265 ns in the
  re-check's ratio stage, and the timing round left it at -0.511 ns on
  its own extraction. ``t43b`` met both goals, so the decimator change
  stays out.
* On ``t43k`` sign-off's ``parasitics`` failed on one spare tie net,
  ``spare_m3x2_low_3``, open at ``spare_m3x2_nand2_3/B`` after the second
  ECO round. The routed stages now route such nets again; on that trial
  the route kept the same shape, and OpenROAD's extraction on the DEF
  still cut the pin that the router's own extraction joined. No other
  trial had an open net.
* The first timing round on ``t43k`` stopped at a resized cell that moved
  5.76 um, over release 4.2's 5 um; the limit is 10 um now. Its sign-off
  missed setup by 0.133 ns on ``bist_en`` into S4, where two hold delay
  cells held 1.28 ns; the round now takes such a cell one delay step
  shorter where hold allows, and ended at +0.025 ns.
* The clock tree's power recovery sized no buffer on any trial: it runs
  before the last timing round, while setup is still under its 0.10 ns
  floor.
* Global route overflow of ``t43k`` (``5_1_grt.log`` and
  ``routed/power/eco.log`` of its build): 376 gcell edges over the
  adjusted capacity, 226 after the stage's repairs, 4 after the power
  recovery's reroute, none over the real capacity. The builds of ``t43a``
  and ``t43b`` are not kept.

Release layout
--------------

The closing run of ``0592af3`` (signoff-43a, ``runs/release-4.3.rst``)
draws 40.483 mW on the workload and 40.679 mW on the second draw
(``+seed=2``), 4.32 mW under the baseline and 2.62 mW under the goal, with
setup +0.053 ns and hold +0.090 ns. ``make power-breakdown`` on it,
against the baseline:

=================================  ========  ========  ========  ========
stage                              knee      knee      re-check  re-check
                                   base      4.3       base      4.3
=================================  ========  ========  ========  ========
vector and headroom                0.918     0.721     0.683     0.375
reciprocal                         1.026     0.259     0.968     0.089
ratio                              1.817     0.596     1.763     0.337
minimum and square / three-pixel   0.452     0.343     0.232     0.201
clock tree                         1.020     0.809     1.317     1.169
unit, all stages                   7.840     5.110     10.598    7.546
=================================  ========  ========  ========  ========

The reciprocal and ratio stages fell from 2.84 to 0.86 mW in the knee and
from 2.73 to 0.43 mW in the re-check, 4.29 mW together, close to the
estimate at full effect (4.9 mW less the registers that stay clocked).
By class the flops fell from 18.14 to 16.60 mW and the logic from 13.28
to 10.98 mW, while the clock network stayed at 7.3 mW: the clock tree's
power recovery sized no buffer, because it runs while setup is still
under its 0.10 ns floor. The data-cell power recovery sized down 1,876
cells (cells on nets over 150 um kept their size).

Not run or not checked
----------------------

* A third attempt on the power goal was not needed.
* The skip logic's gate enables are timed by sign-off's clock-gating
  checks only; no project check times them apart.
* The decimator's own rebalancing (trial ``t43a``) drew 1.27 mW less in
  repair buffers but missed setup; it was not taken further.
* The knee's and the re-check's ratio stages still draw 0.6 and 0.3 mW on
  the components that do not skip; the apply products at gain 4096 were
  not gated.
