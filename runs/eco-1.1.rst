Release 1.1 ECO
===============

Release 1.1 adds the clip counter as an ECO on release 1.0's routed
database (``eco/eco.mk``, specification *Release 1.1 ECO*). Release 1.0's
database was rebuilt from its committed files at 8 threads, and its DEF
came out byte-identical to the closing run's. Every ECO run below starts
from that database, takes about 1.5 minutes at 8 threads, and was judged
first in the router's timer on the kit's extraction (``make eco-timing``)
and then by the sign-off command.

Netlist update
--------------

The update of the routed database with the plain patched netlist read
every scan flop as a changed register: 72 registers came and 4,750
changed their kind, and of 163,871 cells 7,618 would have gone and 5,087
come (the router's messages are quoted in ``tools/README.rst``).

The patched netlist therefore gets release 1.0's scan first
(``eco/scan_netlist.tcl``). With it the update brought 330 cells, removed
91 and changed 528 nets. It hung the new flops on existing clock leaves,
up to 17 sinks on a leaf (limit 8), so the new flops get leaf buffers of
their own. Grouped by leaf, one trunk reached a fanout of 10; grouped by
the trunk, no net exceeds 8.

Clip flag timing
----------------

The output stage lies at the bottom of the die (y about 60 um) and the
counters in the flow unit at the top (y about 1,300 um). Figures are
setup at the slow corner in the router's timer, before and after the
repair of the functional mode.

=====  ====================================================  ==========  ==========
run    clip flags                                            patched     repaired
=====  ====================================================  ==========  ==========
eco-1  combinational from the output stage to the counters    -4.516 ns   -3.163 ns
eco-2  registered in the output unit                          -4.970 ns   -3.251 ns
eco-3  as eco-2, new cells drawn to what they connect to      -3.745 ns   -1.388 ns
eco-4  registered in the flow unit behind its counter gate    -1.332 ns   +0.021 ns
=====  ====================================================  ==========  ==========

In eco-1 the path ran from the re-check's output register through the
clip compare, 1.3 mm of wire and the 25-bit saturating sum. A release 1.0
gate (``_44719_``, nor2_1) took new loads of 0.2 pF, which the repair may
not resize. In eco-3 the flag register sat in the output unit's clock
tree, so its new leaf launched 0.9 ns after the counters' (2.721 against
1.830 ns), and its output drove 0.166 pF across the die. eco-4 registers
the flags beside the counters, behind the counters' clock gate, whose
enable takes both the raw and the registered flags. A simulation probe
showed the drain ending one cycle after the last output load, so the
registered flags are still counted in their field. After detailed routing
and extraction eco-4 read +0.330 ns setup and +0.122 ns hold in the
router's timer, and the sign-off command read::

    setup_slack_ns=0.55289 hold_slack_ns=0.13728 (both modes, three corners)

against 0.558 and 0.139 ns for release 1.0. The update's replacement of
``_44164_`` (an inverter given another kind under its old name) is placed
like a new cell.

Hold margin of the touched inputs
---------------------------------

The 381 register inputs that the ECO touched (inputs of new flops and
inputs on nets that the update changed) had 0.131 ns hold at the fast
corner, below the flow's 0.2 ns margin. A pass of hold repair at that
margin, with release 1.0's other inputs left out by false paths that live
only in the repair session, brought them to 0.214 ns and added about 300
delay cells.

Frozen placement and the abstract
---------------------------------

The first whole sign-off run of the ECO (eco-5) passed every check but
three::

    fail placement: 2 changes: input1159 (was 1251.84 1409.94 R0, is 1250.88 1409.94 R0),
      input1161 (was 1245.12 1413.72 MX, is 1245.6 1413.72 MX)
    fail cells_added: 704 (at most 600)
    error run: runs/signoff.csv has no row for mugwort_gl_eco

The hold pass had shifted two port buffers of release 1.0 to make room.
Release 1.0's cells are now locked during every repair, not only kept from
resizing. The bound of 600 added cells had been set before the hold pass;
it is now 800, with the hold padding as its reason (the configuration
gives the count). The record row comes from the closing run.

The hand-off LEF of that layout differed from release 1.0's in the antenna
figures of ten pins (``check-handoff-lef-same``). The update had replaced
four output buffers of the read data and taken the wires off their pin
nets, and the router had moved six other pin nets to make way, under
dont_touch too::

    FAIL pin ahb_haddr[3] has ANTENNAGATEAREA 0.1807 LAYER Metal4; ... where the
      reference has ANTENNAGATEAREA 0.1807 LAYER Metal3; ...

The replaced buffers now take back their names, kinds and places, the pin
nets get their wires back, new cells keep clear of the pin nets' lower
wires, and the pin nets are held as special wires while the router runs.
The LEF then equals release 1.0's (``compare_lef: PASS (0 faults)``).

Figures
-------

The closing run (signoff-6, ``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of ``03c205c``) rebuilt release 1.0 and the ECO; both DEFs
were byte-identical to the earlier builds at 8 threads. Sign-off of the
ECO configuration ended::

    SIGNOFF PASS mugwort_gl_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS  frozen       5 of 5 items passed
            note: placement: frozen.except allows 87 changes
    PASS  goals        8 of 8 items passed

(``lock`` was not applicable only because that checkout had no copy of
the locked limits beside it; ``signoff run ... --only lock`` in the
working checkout passed, and the release run judged it.)

==============================  ==============  ==============
figure                          release 1.0     release 1.1
==============================  ==============  ==============
setup, func, slow               +0.558 ns       +0.552 ns
setup, shift, slow              +22.96 ns       +22.86 ns
hold, func, fast                +0.139 ns       +0.138 ns
hold, func, slow                +0.287 ns       +0.286 ns
hold, shift, fast               +0.172 ns       +0.171 ns
port skew                       0.131 ns        0.187 ns
clock slew, typical             59 ps           127 ps
placed cells                    57,181          57,795
utilization, final              56.05%          56.39%
power, workload                 38.72 mW        38.83 mW
IR drop, worst rail             0.068%          0.069%
cells added / removed / moved   n/a             701 / 87 / 0
nets routed again               n/a             1,174
==============================  ==============  ==============

The port skew and the clock slew grew because the new flops hang on leaf
buffers of their own at the end of the trunks; both stay within their
limits (0.5 ns, 150 ps). In the router's timer the finished ECO read
+0.323 ns setup and +0.122 ns hold, and 0.214 ns hold at the worst of the
381 touched register inputs.

Not checked
-----------

* Saturation of ``CLIP_COUNT`` cannot be reached (at most 8,380,416
  samples a field), so its branch is not covered.
* The power workload never clips at the output, so the counter's own
  switching is missing from the work-window power.
* The counters written one fabric cycle apart would pass the bench, which
  reads one register per cycle.
