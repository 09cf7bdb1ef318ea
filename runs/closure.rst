Closure of the electrical items
===============================

The last whole run before closure (signoff-3, layout of commit dbc6029)
left two electrical items open::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer6356/X 322 fF (at most 300)
    fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_line_store.g_slot[2].u_sram.u_macro/A_DIN[16] 0.3864 ns (at most 0.38)

Both came from repairs on estimated parasitics. The capacitance item was
a setup repair buffer of the global-route stage, whose timing repair runs
after its repair of the limits, so nothing checked that buffer's load
again. The slew item was a bit of the shared write data. One net from a
buffer in channel A drove S0, S1 and S2, and reached S2's pins in channel
B over the two macros. The SRAM inputs' slew limit is 0.38 ns at the fast
corner and 0.595 ns at the slow one, so the fast corner binds, and the
extracted slew came out 0.006 ns over where the estimate had met it.

We made four changes:

* The global-route hook repairs slew and capacitance again after the
  stage's timing repair, with the same margins, and routes the moved
  cells again.
* A slew margin of 10% for the repair of the limits (SLEW_MARGIN). It
  binds almost only at the SRAM inputs, since the cells' own limit is
  2.5 ns.
* Write drivers: a net into macros of more than one channel gets one
  buffer in each channel, beside the pins that it drives.
* An ECO stage between routing and the final views (``make eco``). It
  extracts the routed layout with the kit's rules in a session of its own
  (the slow corner's capacitance 12% up and the fast corner's 12% down, as
  sign-off reads them), repairs setup, hold and then the limits on both
  corners, places only the new and resized cells with all others locked,
  and routes again only the nets that they touch, with the antenna check,
  fill and supply connection after it. The flow's margins stay as they
  were (hold 0.2 ns, capacitance 15%, uncertainty and derates in the
  constraints). The ECO's own margins are 0.05 ns for setup and 0.03 ns for
  hold. It runs at a pinned thread count (THREADS, 8 here).

Runs
----

The flow ran to GDS at 8 threads in about 2.5 minutes for each of the
runs below. closure-1 to closure-3 were judged by
``signoff run ... --only slack,electrical``.

closure-1, write drivers at the floorplan, kept from the repair
   The drivers went in with the floorplan and were marked dont_touch.
   The flow then left the nets into the drivers unrepaired. The ECO's own
   report on the extracted layout showed eight slew and four capacitance
   violations, among them::

       write_driver1584/A     2.51    3.30   -0.79 (VIOLATED)
       hold12695/X            0.30    0.51   -0.21 (VIOLATED)

   The ECO stage then stopped on a fault of its own script (a file handle
   that the routing repair hook had reused), after the detailed route.
   The drivers' mark was taken off.

closure-2, drivers free, limits repaired before timing in the ECO
   Sign-off failed one item::

       fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer9349/X 309.5 fF (at most 300)

   This buffer came from the ECO's own setup repair, which ran after its
   repair of the limits, the same fault of order as in the flow. The ECO
   now repairs setup, then hold, then the limits. The final DEF also had
   no write driver left: global placement takes out every buffer that it
   finds, so the drivers placed at the floorplan were gone.

closure-3, ECO in the new order
   Slack and electrical passed (setup +0.526 ns, hold +0.126 ns). The
   slew margin and the ECO alone had brought the worst SRAM input slew at
   the fast corner to 0.147 ns, with no write driver in the layout. A whole
   run was started and stopped after 22 checks had passed, because the
   next change made this layout obsolete.

closure-4, write drivers after global placement
   The drivers now go in before the placement repair (156 buffers on 78
   nets, two per net, since the placement's own buffering splits each
   five-macro net in two). Slack and electrical passed, and the worst
   SRAM input slew at the fast corner fell to 0.127 ns.

closure-5, whole run on closure-4's layout
   Every check ran, from a copy of the configuration that pointed at this
   run's build folder. 29 checks passed. Only ``record`` failed, because
   the copy's name had no row in ``runs/signoff.csv``::

       PASS  electrical   19 of 19 items passed
       PASS  slack        42 of 42 items passed
       PASS  drc          3 of 3 items passed, 1561 s
       SIGNOFF FAIL wd (not signed off): 29 passed; failed: record

   The pending list was then emptied, and the closing run (signoff-4 in
   the run table) was made with ``make signoff`` from a clean checkout.

=============================  =========  =========  =========  =========  =========  =========
figure                         signoff-3  closure-2  closure-3  closure-4  closure-6  signoff-5
=============================  =========  =========  =========  =========  =========  =========
setup WNS, slow (ns)           +0.740     +0.523     +0.526     +0.559     +0.558     +0.558
hold WNS, fast (ns)            +0.107     +0.144     +0.126     +0.132     +0.139     +0.139
capacitance over 300 fF        1 pin      1 pin      0          0          0          0
worst SRAM input slew, fast    0.386      not        0.147      0.127      not        0.123
(ns, limit 0.38)                          recorded                         recorded
largest video input load (pF)  not        not        not        0.315      0.015      0.015
                               recorded   recorded   recorded
electrical                     open       fail       pass       pass       pass       pass
=============================  =========  =========  =========  =========  =========  =========

closure-5 read the same layout as closure-4 and gave the same figures.
signoff-4 read the same layout as closure-4, and signoff-5 the same as
closure-6.

What was not checked in these runs: closure-1 to closure-4 ran only the
slack and electrical checks. The ECO's report uses the router's own timer,
which read setup about 0.3 ns worse than sign-off on the same parasitics,
so the ECO repairs setup sooner than sign-off would need.
