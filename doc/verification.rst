Verification plan
=================

The testbench is self-checking and written from the specification and the
interface notes, independent of the RTL. Every run compares every output
pixel with the reference model (``model/``), bit for bit, and checks its
latency in advancing cycles against ``L = 35 + (T-1)/2 + ceil((T+1)/6)``
with ``T`` read from ``PARAMS``. Every run also checks the output hold and
valid rules, the ready rules of the chroma line window, the AHB responses
and, after each field, the four counters against the model's counts for
that field.

With ``scan_en`` low, clock gating and the SRAM enables change only
power, so the ports cannot show them. A second build of the same
testbench adds ``tb/mg_cell_probes.sv``, which binds a probe into every
clock gate cell and every SRAM macro, and runs each run with ``+probes``.
The probes find their cells by instance path, which is the same in the
RTL, in the flat netlist of the mutant check and in the synthesized
netlist. With them the bench checks:

* in every cycle, ``A_MEN``, ``A_WEN``, ``A_REN``, the address and the
  written word of each SRAM against the schedule of the line store, which
  the bench derives from its own stimulus (below),
* in every cycle, ``A_BIST_EN`` against the registered ``bist_en`` and
  ``A_BIST_MEN`` against the macro's ``bist_select`` bit, both low around
  each change of the registered ``bist_en`` and in scan mode,
* in the idle run, once the field has left and its counters have been
  read (about 140 cycles after the last pixel), that the coarse gate of
  each unit stays closed in every cycle and that no clock gate of the
  pixel domain passes an edge for the rest of the 20,000 cycles.

The schedule follows the specification (*Chroma line store*). Pixel ``4w``
of a luma line reads word ``w`` of every SRAM not written in that cycle, in
the advancing cycle in which it leaves the read request stage, so a frozen
cycle repeats no read. The second pair of a word is written in the cycle
after it is accepted, into the slot of its chroma line, and the slots
follow S0 to S4. The specification does not fix the slot of the first
line after a pixel reset, so the bench takes it from the first write.

The bench check of the sign-off command refuses a testbench that reaches
inside the design, so the probed build stands as an extra bench of the
sign-off configuration, which counts for coverage and mutants. The bench
checks the cells wherever the probes are bound, and a run with
``+probes`` fails when none reports, so the extra bench cannot lose them
unseen.

Runs
----

=================  =========================================================================
run                cases
=================  =========================================================================
``workload``       back-to-back 1,920-pixel lines over several fields with out-of-gamut
                   patches; the throughput figure and the activity for power
``idle``           20,000 cycles with both streams idle between two fields; with probes,
                   every coarse gate closed and no pixel clock gate clocked once settled
``formats``        1080i with both field identities (vertical phases 0 to 3), then 720p
                   committed during the last 1080i field, with the first 720p chroma sent
                   one field ahead
``gamut``          Y=940 Cb=560 Cr=512 and Y=64 Cr=680, full-saturation colors with a
                   45 degree hue rotation, a gray ramp over every sample value (per-product
                   rounding), random pixels, other knee and gamut settings, fields
                   clipped only in their last or first pixel, the output clip at both
                   limits of luma and chroma, a field that clips nothing (below), then
                   from release 4.3.1 the two saturation fields (below)
``gaps``           gaps inside lines, no repeated pixel and ``vout_valid`` low in frozen
                   cycles, the status bits, and every flag frozen once at every stage
``chroma_timing``  chroma as early as the window allows (one field ahead) and as late as
                   allowed
``commit``         register map, commit on a stopped channel, staged writes while pending,
                   commit during a long idle gap (field-start load through closed gates),
                   commit during a field, counter reads swept over the snapshot (below)
``reset_pix``      ``rst_pix_n`` alone at its minimum length within the last six lines of a
                   field that has clipped samples, with an uncommitted staged set, a commit
                   during the reset, an access on each interface in the first cycle after
                   it, the reset swept over ``CLEAR_STATUS``, and the counters read in
                   every ``clk_fab`` cycle through a pixel reset after a drain (below)
``reset_fab``      ``rst_fab_n`` alone in mid-traffic, an AHB write and read in the first
                   cycle after it, the reset swept over a commit (a new WIDTH and LINES
                   where the outcome is fixed) and a counter transfer, over
                   ``CLEAR_STATUS``, and just after a ``CLEAR_STATUS`` answered OKAY
                   (below)
``reset_both``     both resets together in mid-traffic, ``rst_pix_n`` swept over a commit
                   and a counter transfer, and both resets swept over ``CLEAR_STATUS``
``bist``           every address of the five macros with masks, the three-edge read latency,
                   the readies low, then scan mode: the pixel reset seen directly and the
                   macros disabled
``random``         random geometry, coefficients, gaps, chroma timing and commits
=================  =========================================================================

Release 4.1
~~~~~~~~~~~

Release 4.1's bench is the patched copy under ``build/eco/src`` (*Bypass
controls (release 4.1)* in the specification). Its model keeps
``LEGALIZE`` beside the coefficient set and forces the knee's and the
re-check's gains to 4096 for the bypassed unit. Every run checks ``ID``
0x4D474C03, and the register-map loop of ``commit`` writes ``LEGALIZE``
and restores it to 0. Only the legalize test reads ``LEGALIZE`` with the
staged set, so the locked runs keep release 4.0's register traffic and
random stimulus, and the workload's power is comparable with release
4.0's. The legalize test runs after ``bist`` in one run
(``+test=bist,legalize``), since sign-off takes at most 12 runs, and in
both extra benches.

=======================  ===================================================================
part of ``legalize``     cases
=======================  ===================================================================
``legalize_register``    reset value, bits 1:0 read back and the others read zero and ignore
                         writes, a read right after a write, neighbouring words untouched,
                         a write right after COMMIT refused (ERROR, value unchanged), the
                         fabric reset clearing it, the pixel reset clearing the active bits
                         and keeping the staged value
``legalize_cases``       settings 1, 2 and 3 on the 31 gamut cases and the saturated example
                         (proc amp gain 2 at 45 degrees, Cb 0, Cr 1023, luma 264), at unity
                         proc amp and with the example's matrix, the bypassed unit's counter
                         at 0; the model checked against the example (B at -2048 before the
                         knee and -1784 after)
``legalize_reset``       18 fabric resets one pixel period apart around a commit whose new
                         set differs in ``LEGALIZE`` too: each field matches one whole set,
                         and ``LEGALIZE`` reads 0 after the reset and commits as 0
``legalize_traffic``     7 back-to-back fields with ``LEGALIZE`` changing at each in-field
                         commit (0, 3, 1, 3, 2, 3, 0), saturated patches at every line's
                         ends so that each field's first and last pixels are out of gamut;
                         each change lands exactly at the next field's first pixel
=======================  ===================================================================

The bench checks that every field it uses comes out differently under the
other settings, so a case that cannot tell them apart fails. Eight faults
on the new RTL lines are sign-off fault entries of release 4.1's release
run (``tests/faults/legalize_*.patch``): each bypass ignored, the
refusal term dropped, an active bit on the gain clock or a pixel late, the
read-back bits swapped, ``ID`` bit 0, and ``LEGALIZE`` cleared at once by
the fabric reset. The bench's ``bist,legalize`` run must fail on each.

The design review table (*Design review*) names the run that covers each
finding.

Release 4.2
~~~~~~~~~~~

Release 4.2 has release 4.1's function, so its configuration runs release
4.1's patched bench, extra benches, coverage, mutants and eight fault
entries unchanged, on the same design file. No run was added. Sign-off's
gate-level simulation and its ``equiv`` and ``rtl`` checks run on release
4.2's own netlist, which the timing ECO changed in cell sizes, clock
buffers and one antenna diode.

Release 4.3
~~~~~~~~~~~

Release 4.3 has release 4.1's function, so the locked bench, its runs,
coverage, mutants and fault entries are unchanged and run on the merged
RTL. The skip rules of the knee and the re-check change no port in any
cycle, so the locked bench cannot tell a correct skip from a wrong one on
most coefficient sets. Their checks are described in section Skip rules
(release 4.3) below. Two extra benches were added for the skip gates.

Saturation fields (release 4.3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.3.1 is release 4.3 with two more fields at the end of the
``gamut`` run. They drive two saturations of the specification that no
other field reaches from the ports (*Products and saturation*, *Back
matrix* and *Re-check* in the specification). The RTL, the model and the
other eleven runs are unchanged. Both fields follow the field that clips
nothing, so no later field inherits their sets.

Each set is written in full over AHB, ``LEGALIZE`` included, and committed
on the stopped channel at a field start. Every output is compared with the
model in every valid cycle, and the counters after the field, as in the
other fields. Both fields are 1024 x 10 pixels.

* Field 1 sends a gray ramp, luma codes 0 to 1023 on even lines and back
  on odd lines, with Cb and Cr at 512. With the three luma terms at
  unity the back matrix's luma sum is ``3 y_p``, from -3264 at code 0 to
  2874 at code 1023. Codes 0 to 202 take it below -2048 and codes 886 to
  1023 above 2047, so every line takes both saturated branches of
  ``B - Y`` and ``R - Y``. Cb and Cr leave at codes 752 to 853 in the low
  branch and 171 to 240 in the high branch, inside the output clip.
* Field 2 gives ``G = y_p - 2 (cb + cr)`` with ``R = B = y_p``. A low G
  gives a lower Y and a large Cb and Cr after the back matrix, and the
  re-check's G then lies more than 2048 below Y. Luma runs from 384 to
  895 along the line, one code every two pixels and one code higher on
  odd lines. Cb and Cr are equal, 1023 on the first chroma line and 16
  codes lower on each of the next four.

=========================================  ===================  ===================
register                                   field 1              field 2
=========================================  ===================  ===================
``WIDTH``, ``LINES``                       1024, 10             1024, 10
``LUMA_GAIN``, ``LUMA_OFFSET``             8191, -1024          4096, 600
``CHROMA_M00`` to ``CHROMA_M11``           4096, 0, 0, 4096     4096, 0, 0, 4096
``K_R_CR``, ``K_G_CB``, ``K_G_CR``,        0, 0, 0, 0           0, -8192, -8192, 0
``K_B_CB``
``GAMUT_LOW``, ``GAMUT_HIGH``              64, 940              64, 940
``KNEE_START``, ``KNEE_SPAN``,             3456, 1280, 6554     3456, 1280, 6554
``KNEE_CURVE``
``K_Y_R``, ``K_Y_G``, ``K_Y_B``            4096, 4096, 4096     4096, 2048, 0
``K_CB``, ``K_CR``                         1024, 1024           8000, 8000
``VINTERP``                                4096 on the tap of   as field 1
                                           chroma line m for
                                           lines 2m and 2m+1,
                                           0 elsewhere
``DECIM_H``                                4096, then 0         as field 1
``LEGALIZE``                               0                    1 (``KNEE_BYPASS``)
=========================================  ===================  ===================

The color matrix of field 1 has no chroma terms, so the knee and the
re-check see ``R = G = B = Y`` and keep a factor of 4096. With the reset
terms the re-check's G would lie above a saturated Y, where the headroom
is 0, and the chroma of every such pixel would leave at 512 whether the
saturation was right or not. Neither unit needs a bypass, so
``LEGALIZE`` stays 0. Field 2 must bypass the knee, because the knee
would pull G up to ``GAMUT_LOW`` before the back matrix. Its R and B
chroma terms must be 0. With their reset values R saturates, its headroom
is 0, and every chroma sample leaves at 512 whatever G does.

Before each field the bench runs the model once more with the
saturation changed and prints how many chroma samples differ. A count of
0 fails the run. Only a pixel in the saturated branch can give a
difference, so the count also shows that the field reaches it.

=====  ====================================================  ==========================
field  variant                                               chroma samples that differ
=====  ====================================================  ==========================
1      low compare of ``SAT(B - Y)`` and ``SAT(R - Y)``      3,410 of 10,240
       inverted where the luma sum saturates
2      the re-check's G ratio taken with ``a = 2047`` for    1,320 of 10,240
       ``a = 2048``
=====  ====================================================  ==========================

Field 1 is aimed at mutant 15 of release 4.3's draw (section Surviving
mutants) and at plant 12 of the miter (*RTL equivalence*), field 2 at
mutant 2 and plant 13. With either plant applied to a copy of the RTL,
the ``gamut`` run ends ``BENCH FAIL`` on output mismatches in its own
field, the first ones at these pixels (``make
check-saturation-fields-fails`` in the simulator, which also requires the
run on the RTL itself to pass; the same pixels in Verilator):

.. code-block:: text

   plant 12: ERROR at 686221.536 ns: field 16 line 0 pixel 886: {data,line,field start,field} expected 7f6558 got 7f6020
   plant 13: ERROR at 760032.910 ns: field 17 line 0 pixel 174: {data,line,field start,field} expected 493789 got 493791

On the unchanged RTL the run passes and ends at 829 us instead of 672 us
(watchdog 1400 us). The bench prints ``saturation fields start at
671390.140 ns`` before the first write of field 1, so a trace of the
ports can be cut where the fields begin. In release 4.3.1's release run
(release-431r) the mutant check's own commands for mutants 2 and 15 fail
in the ``gamut`` run, mutant 2 first at pixel 174 of field 17 and
mutant 15 first at pixel 0 of field 16, in the luma-low branch.

Counters
--------

The model counts corrected pixels and clipped samples as it computes each
field. Once the field has left, the bench reads ``KNEE_COUNT``,
``RECHECK_COUNT``, ``FIELD_COUNT`` and ``CLIP_COUNT`` and compares them
with these counts. The model counts a sample from the value that it
clamps, so a sample that is exactly 4 or 1019 before the clip is not
counted.

The clip field of the ``gamut`` run has 1024 x 10 pixels. Its set makes
the color path a unity matrix (``K_R_CR``, ``K_B_CB``, ``K_Y_G``, ``K_CB``
and ``K_CR`` at 4096, the other matrix terms 0), opens the gamut to codes
0 and 1023 with a hard knee, and sets a luma gain of 1.25 with an offset
of -16 and a chroma gain of 1.5. The knee then only keeps ``y + cb`` and
``y + cr`` within codes 0 to 1023, so chroma passes its limits where luma
is far enough from mid-scale. The field's patches put:

* luma past both limits and exactly on them, with neutral chroma,
* each chroma component far past both limits (input code 0 at luma 634,
  1023 at luma 234), just past them and exactly on them,
* luma and chroma past opposite limits in the same pixel.

The bench fails the run if the model counts no clipped sample or its
output lacks code 4 or 1019 in either component, so that a change of the
patches cannot silently leave a limit untested. The next field uses the
default set with natural pictures, in which the model clips nothing, and
``CLIP_COUNT`` must then read 0.

The ``gamut`` run begins with two fields of 64 x 10 pixels in the clip
set, sent back to back, whose only clipped samples are the luma of the
last pixel of the first field and of the first pixel of the second. The
last pixel's flag reaches the snapshot in the last cycle of the drain, so
``CLIP_COUNT`` is compared with 1 as well as with the model after each
field.

The ``commit`` run ends with 36 fields of 16 x 10 pixels, each with one
more luma pixel at code 0 or 1023 than the one before, so that every step
changes ``CLIP_COUNT`` and ``FIELD_COUNT``. In each step eight pairs of
reads start between 19 and 1.5 fabric periods before the field has
drained, half a period later in each step, and run over the cycle in
which the snapshot is written. The two reads of a pair fall in
consecutive cycles, the second in the data phase of the first, and the
pairs set ``CLIP_COUNT`` against each other counter in both orders. In
some step every counter is read in the cycle of the write, and the write
falls between the two reads of every pair. Each read must return the old
or the new value, and no read may return an old value after any counter
has shown the new one.

The sweeps of a reset over a counter transfer (``reset_fab`` and
``reset_both``) add clipped pixels to each field, so that ``CLIP_COUNT``
differs from field to field, and all four counters must read one whole
snapshot or zero. In ``reset_pix`` the field that the reset cuts short
has clipped samples, which must not reach the next field's count.

``reset_pix`` then sends two 16 x 10 fields back to back and asserts
``rst_pix_n`` 0 to 11 ``clk_pix`` cycles after the second field's drain
ends, held 16 cycles, 24 times. The bench drives one read in every
``clk_fab`` cycle from 12 ``clk_pix`` cycles before the reset until 10
``clk_fab`` cycles after it: ``FIELD_COUNT`` in the first 12 resets, which
must read 0, 1 or 2, and the knee, re-check and clip counts in turn in the
other 12, each of which must be one field's count or 0.

``reset_fab`` then takes 10 points from 0.1 to 8.7 ns after the
``clk_fab`` edge that ends the data phase of a write, none on a clock
edge. At each it sends a field with one gap in a luma line, reads
``STATUS``, asserts ``rst_fab_n`` for 8 ``clk_fab`` cycles and reads
``STATUS`` 12 cycles after the release, where ``GAP`` must still be 1, since
no fabric reset alone clears a bit. It then writes ``CLEAR_STATUS``,
answered OKAY, asserts the same reset at the same point, and ``GAP`` must
read 0.

Reset sweeps
------------

Each sweep asserts the reset at points from 1.3 ns after the falling
``clk_fab`` edge that starts the address phase of the ``CONTROL`` write:
16 points half a fabric period apart over a commit, and 8 points 0.8
fabric periods apart over ``CLEAR_STATUS``.
The write takes effect at the end of its data phase, 1.5 fabric periods
after that edge. A reset asserted before then undoes the write, and one
asserted eight pixel periods or more after it comes once the request or
the toggle has passed its two-flop synchronizer and been taken. The
outcome of each step is therefore one of these:

=============================  ======================================================
reset asserted                 expected
=============================  ======================================================
before the end of the write    old set active, sticky bits still set
at least 8 pixel periods       new set active, sticky bits cleared
after it
in between                     either set as a whole (same geometry in both), sticky
                               bits all set or all clear
=============================  ======================================================

In the commit sweep the new set has WIDTH 64 and LINES 12 against 32 and
10 in the old set in the eight steps whose outcome is fixed (three old,
five new), and the next field is sent with the geometry of the expected
set. The ``CLEAR_STATUS`` sweep starts from GAP, DROPPED and LINE_ERROR
set by a short field with gaps, a stray pixel and an unflagged line, and
runs each point once with the clear toggle low before the write and once
high. The fall of the toggle in a fabric reset ahead of the write must
not clear the bits. After every step a new field sets the bits again,
they must still be set 200 cycles later, and a clear must then clear
them. A pixel reset clears the bits in every step.

Bound checkers
--------------

A third build of the testbench adds ``tb/mg_counter_probes.sv`` and runs
with ``+counter_probes`` (``make check-gap-bench``), in the runs
``commit``, ``reset_fab``, ``reset_both``, ``reset_pix``, ``gamut``,
``workload``, ``idle`` and ``random`` with seeds 1, 8 and 11. Seeds 8 and
11 are the runs in which a field's first and last pixel clip their chroma
sample, and the build fails if the checkers no longer see those cases. It stands in the
sign-off configuration as the extra bench ``COUNTER PROBES``. Its checkers
drive nothing. Those bound into the register bank, the flow control and the
output stage read the units' own signals, so they attach only to the RTL.
The power rules read top-level ports and count the edges of three clock
gate cells by instance path, so they attach to the flat netlist of the
mutant check as well.

=====================  =================================================================
checker                rule
=====================  =================================================================
counter registers      the four counters change in the same cycle, to the snapshot or
                       to zero
clip count             ``CLIP_COUNT`` of each field equals the clip flags of the output
                       stage in that field
snapshot clear         a snapshot whose field count is cleared holds zero counts
committed set          a load takes the staged set as it stood at the commit request
synchronizers          the status-clear and fabric reset synchronizers follow an input
                       that was steady for three cycles
decimation window      the window gate passes at most ``n`` edges (5 for 11 taps)
                       before the first product stage is clocked, and the stage is never
                       clocked without the window
chroma write side      the write gate passes no edge in a cycle in which ``vin_c_ready``
                       is low both before and after the edge
=====================  =================================================================

A pixel that enters the decimation window is its center ``n`` advances
later, and the window is clocked in each of these advances. The checker
takes ``n`` as one more than the number of luma store entries of the
window, which it counts by cell. An edge passed by the scan enable, which
the pixel reset also raises, empties the window for the rule.

Outside BIST, ``vin_c_ready`` stays low across an edge only while a line
start waits in the chroma input register for its slot. Nothing on the
write side changes in such a cycle, so its gate must stay closed. The rule
relies on chroma lines of ``W/2`` pairs, which is even. A line with an odd
pair count would leave a half word to flush while its successor waits.
Both power rules are skipped while ``bist_en`` or ``scan_mode`` is high.

``make check-gap-bench-fails`` plants a fault for each rule in a copy of
the RTL and requires the rule's message:

==================  ==========================================================  ============
fault               change                                                      run
==================  ==========================================================  ============
``snapshot_clear``  ``snap_recheck`` cleared to 32 by a long pixel reset        ``idle``
``held_write``      ``~pending_q`` inverted in ``input_held``                   ``workload``
``window_open``     the window enable reduced to ``advance``                    ``idle``
==================  ==========================================================  ============

``make check-gap-bench-fails`` also plants a fault for each of the first
five rules (``CLIP_COUNT`` loaded a fabric cycle after the other counters,
the chroma flag of a field's last pixel dropped, the staged set cleared in
the first cycle of a fabric reset, and each pixel-domain synchronizer
reset by the pixel reset). The locked bench alone passes three of them.

RTL against the previous release
--------------------------------

Release 3.0 changes no register's value in any cycle. Its RTL differs from
release 2.0's in two places: the readies and ``vout_valid`` are their
registers ANDed with ``rst_pix_n``, and every SRAM clock gate is open
during BIST. ``make check-rtl-equivalence`` builds the block twice, from
the current RTL and from release 2.0's (commit ``eae5ac8``, modules
renamed), drives both with the same random traffic (gaps, stray line and
field flags, AHB writes, reads and commits, BIST bursts, and pixel and
fabric resets inside lines) and compares every output port in every
cycle, valid or not. Three seeds of 200,000 cycles run by default and
gave no mismatch. ``make check-rtl-equivalence-fails`` resets the knee's
store pointer to no slot in a copy and must see a mismatch. Release 2.0
was compared the same way against release 1.1.

With release 4.3 the base moved from release 2.0 to release 4.1's merged
RTL (commit ``53e5022``). The older copy is built from the base's own
design file, package included, and every module and the package get the
suffix ``_old``, so a head that adds files or changes the package still
builds against release 4.1 unchanged. The random traffic now writes
``LEGALIZE`` as well, and directed segments on the skip boundaries were
added (section Skip rules (release 4.3), below). Release 4.3 must match
release 4.1 bit for bit.

Clock ratio and field-start wait
--------------------------------

Every bench run takes ``clk_pix`` from the grade's design file, 6.734 ns,
against ``clk_fab`` at 16.667 ns (a ratio of 2.475 against 2.000 in
release 2.0). At that period the locked bench's ``reset_both`` run first
asserted ``rst_pix_n`` at the very instant of a falling pixel edge, where
it samples the outputs, and saw two outputs still high. The gate on
``rst_pix_n`` (design review R35) cures it, and the counter probes assert
at every release of the pixel reset that the three registers behind the
gate are clear.

The counter transfer at each field start holds the next field's first
pixel for the drain and the handshake's two round trips: 57 to 60 cycles
at 120 MHz and 58 to 63 at 148.5 MHz over every clock phase, against the
bench's allowance of the latency plus 24, 66 cycles (specification, *Wait
at a field start*). ``make check-transfer-margin`` runs back-to-back
fields at both periods, 20 seeds each with random phases of both clocks,
and checks every wait against an edge model, the derived bounds and the
stated margin: 240 field starts at each period measured 58 to 59 and 58
to 63 cycles. Its ``-fails`` twin adds a third acknowledge stage and is
rejected. The locked bench sees one phase per period and would miss such
a fault. At 6.734 ns the gap bench's random seed 16 clips the chroma of a
field's first and last pixel, in place of seeds 8 and 11 at 120 MHz.

Surviving mutants
-----------------

Three mutants survived the locked bench and the probed build. They are
the planted faults above, and none of them changes a port in any cycle.

* Bit 5 of the clear value of ``snap_recheck`` (mutant 29) leaves 32 in
  the snapshot after a pixel reset of eight cycles or more. The count
  request is low by then, and the next snapshot is written in the cycle in
  which the request rises, so no read returns the cleared value.
* ``~pending_q`` inverted in ``input_held`` (mutant 31) keeps the write
  gate open while a line start waits for its slot. ``pending_q`` is low in
  every such cycle, because a legal chroma line ends on a whole word.
* ``in_valid | (|ahead_valid)`` stuck at 1 in the window enable (mutant 91)
  clocks the window on every advance. With the window empty it shifts only
  samples that no valid pixel uses. The two product stages behind the last
  pixel of a line keep the unit clocked, so the rule fails at the next line.

The power rules catch mutants 31 and 91 in the mutant check, in the
``commit`` run of the extra bench. The snapshot clear checker binds into
``mg_flow``, which the flat netlist does not contain, so mutant 29 stays
a survivor there. The mutant check's own proof leaves it undecided within
its time limit.

The release 4.3 RTL changes the draw. In release 4.3's closing run
(signoff-43a), of the 30 mutants over all modules the locked bench caught
25 (83.3%, against the release bar of 85%) and the probed benches one
more (26, 86.7%), and of the 20 in control logic the locked bench caught
15 (75%, bar 70%) and the probed benches 18. In its release run
(release-43r) the locked bench caught 16 of 20 in control logic (80%),
since that run proved control mutant 92 equivalent and drew another in
its place, where the closing run had counted it caught by an extra bench.
The survivors and what covers them:

* 2, the re-check's G excursion saturating at -2047 instead of -2048, and
  15, the back matrix's low compare inverted in the branch taken when the
  luma sum is over 2047. The locked bench never drives either condition.
  The miter's ``saturation_limits`` segment reaches both, and plants 12
  and 13 of ``tests/equivalence/skip_plants.tsv`` reproduce them and are
  caught (70 and 377 mismatches).
* 10, bit 2 of the proc amp's luma sum stuck at 0 in the saturation
  compare, which ``make proof-procamp`` proves equivalent (section
  Equivalent mutants).
* 30, the snapshot clear above (mutant 29 of the earlier draw).
* 7, the re-check's coarse gate enable stuck at 1. With ``scan_en`` low
  no run has shown it at a port and no proof has settled it, and the cell
  probes catch it, so it survives only the locked bench. With ``scan_en`` raised on the RTL after certain idle
  gaps it changes ``vout_data`` while ``vout_valid`` is low (section
  Re-check gate under scan enable).
* Control 98 and 108, two terms of the knee's early skip test
  (``difference[c][9:0] != 0`` inverted and ``difference[c][12:10] == 0``
  stuck at 0). Both only make the knee skip less often, which changes no
  output, since an unskipped component with ``h >= 2a`` reaches 16382 in
  the ratio stage anyway. ``make check-knee-skip-test`` fails on copies
  with either mutant (2,095,104 components differ), and the knee's skip
  probes hold the enables to the model's decision; neither is part of the
  mutant check's flat netlist.

So the release run fails its mutant bar on the locked bench alone, with
every survivor either caught by a project check or shown to change no
output. The design and the draw were left as they are.

Release 4.3.1's bench adds the saturation fields (section Saturation
fields), which catch 2 and 15 on the same draw. Its release run
(release-431r) counts 27 of 30 on the main bench alone (90%, bar 85%)
and 16 of 20 in control logic (80%), and passes. The survivors are 7, 10
and 30. The design and the draw were again left as they are.

Release 4.4's RTL changes the draw again. In its closing run
(signoff-44a) the main bench alone catches 27 of 30 over all modules and
15 of 20 in control logic, and all benches 28 and 18. Its release run
(release-44r) counts 27 of 30 (90%) and 16 of 20 (80%) on the main bench
alone, and passes. Its survivors on the main bench are 7, 10 and 30 over
all modules, as before, and 91, 94, 98 and 108 in control logic. The
extra benches catch 7, 91 (the counter probes) and 94 (the cell probes).
At ``bd42f8e`` no bench caught 98 and 108, because the knee's skip probes
bind only into ``mg_knee``. The probe file's cell checker, added after
that commit, fails every knee skip run of both mutants when the mutant
check's own commands are run with it by hand. The full mutant check was
not run again with it.

Snapshot clear against the clock ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 30 can reach a port only through a counter register, and the
fabric side copies the snapshot only while its synchronized count request
is high and it has not yet seen the pixel reset. Both signals pass
two-flop synchronizers. After ``rst_pix_n`` falls, the last copy can
therefore be taken at the second ``clk_fab`` edge, at most 2 x 16.667 =
33.3 ns later. The clear takes effect at the eighth ``clk_pix`` edge in
reset, at least 7 x 6.734 = 47.1 ns after the fall (58.3 ns at 120 MHz).
A read returns the cleared value only when two ``clk_fab`` periods are
longer than seven ``clk_pix`` periods, which needs ``clk_fab`` below
42.4 MHz at 148.5 MHz or below 34.3 MHz at 120 MHz. That is outside the
interface's 60 MHz.

``make check-snapshot-clear-ratio`` checks the bound in the simulator
with the side-by-side testbench in ``tests/survivors/``. It runs the block
and a mutated copy, made from ``rtl/`` by a sed edit, on the same inputs
and compares every output at the falling edge of both clocks. Each run
sends two fields of 16 x 10 pixels, reads ``RECHECK_COUNT`` in every
``clk_fab`` cycle from the end of the second field, and asserts ``rst_pix_n`` 41 to 45 cycles after that field's last
luma pixel (the count request rises after 42). The reset falls at five
points in the cycle (0.5 to 6.2 ns after the edge), and ``clk_fab``
starts at eight phases, so each pair of clocks has 200 runs. No run may
differ at 60 MHz, and at 148.5 MHz with 25 MHz at least one must, which
shows that the comparison sees the mutant. The other rows are reported
only. The target printed this table on commit ``c097971``:

=============  =============  ====  ============================  ========
``clk_pix``    ``clk_fab``    runs  runs with a differing output  required
=============  =============  ====  ============================  ========
148.5 MHz      60 MHz         200   0                             none
148.5 MHz      45.5 MHz       200   0
148.5 MHz      40 MHz         200   5
148.5 MHz      25 MHz         200   14                            some
120 MHz        60 MHz         200   0                             none
120 MHz        33.3 MHz       200   0
120 MHz        25 MHz         200   63
=============  =============  ====  ============================  ========

Where the outputs differ, ``ahb_hrdata`` reads 32 against 0 for one
``clk_fab`` cycle, before ``PIX_RESET`` clears the fabric copies. So no
port-level test shows mutant 30 within the interface's clocks, but the
change is not equivalent at the ports, and we have no proof for the
stated clocks. A job of the equivalence checker cannot state a clock
ratio, so the method of ``make proof-procamp`` does not apply. A
model-checking miter of the flow control and the register bank, with the
assumption of at most three ``clk_pix`` edges between two ``clk_fab``
edges, failed induction without further invariants, and its base case
reached 11 steps in 20 minutes.

Re-check gate under scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 7 ties the enable of ``u_gate_recheck`` to 1, so the re-check's
coarse gate stays open in every cycle. We looked for a port-level
difference with the same side-by-side testbench. The only one found
needs ``scan_en`` high on the RTL.

``make check-gate-recheck-scan`` reproduces it. Each run resets the
block, writes WIDTH=16 and LINES=10 and commits, sends one field of
16 x 10 random pixels (seed 1), leaves both streams idle for a gap of 96
to 119 ``clk_pix`` cycles, holds ``scan_en`` high for 8 ``clk_pix``
cycles and runs 40 cycles more. The same 24 gaps then run with
``scan_en`` held low over the burst. At least one run with ``scan_en``
high must differ and no run with it low may. The target printed on
commit ``c097971``:

========================  ====  ============================  =============
``scan_en`` in the burst  runs  runs with a differing output  gaps
========================  ====  ============================  =============
high                      24    3                             100, 102, 112
low                       24    0
========================  ====  ============================  =============

In the three runs ``vout_data`` differs while ``vout_valid`` is low (for
a gap of 100, ``0x872cc`` in the block against ``0x872c3`` in the copy)
and keeps the difference
to the end of the run. No comparison with ``vout_valid`` high differs.
Earlier runs with ``scan_en`` random in 10, 30 and 60% of 2,000 cycles
and no video (seeds 1 to 3) showed no difference either.

Two runs of the equivalence checker on the whole top were made before.
With ``scan_en`` and ``scan_mode`` held at 0 it ended inconclusive (exit
status 2) after 938 s. With ``scan_en`` free it reported the two designs
as not equivalent, with an incomplete witness of 132 frames that gave no
difference when replayed in the simulator.

In the RTL ``scan_en`` only opens the clock gates. In silicon it shifts
the scan chains, which the RTL does not have, so the difference is
behaviour of the RTL alone, and the specification does not define the
outputs while ``scan_en`` is high (video may start only after a pixel
reset that follows scan, specification, *Clock gating and scan*). The
main testbench therefore has no expected value to hold these outputs to,
and we added no field to it. Mutant 7 stays a survivor of the locked
bench and is caught by the cell probes.

Equivalent mutants
------------------

The mutant of the proc amp's luma saturation compare (bit 2 of
``luma_sum`` stuck at 0 at the input of ``value > 2047`` in the logic of
``out_y``) cannot change a result: for a 15-bit sum, clearing bit 2 never
moves it across 2047. The mutant check leaves it undecided, so we prove
it with the equivalence checker. ``make proof-procamp`` makes the mutated
copy of ``mg_procamp`` from the frozen RTL with a one-line edit,
synthesizes it, and proves that netlist equal from reset to the reference
of the mutated copy and to the reference of the original unit, which
makes the two units equal from reset. Both proofs pass in about 7 s.
``make proof-procamp-fails`` sticks bit 11 instead, which lets sums of
2048 to 4095 through unclipped, and passes only when the second proof
reports the difference.

Skip rules (release 4.3)
------------------------

A knee component with ``h >= 2a`` and a re-check component with
``h >= a`` skip their reciprocal and ratio (*Mugwort-GL specification*,
*Skip rules (release 4.3)*). The skip test is taken early, in the vector
stage, and its flag closes the clock gates of the excursion, headroom and
reciprocal registers and makes the ratio stage write 16382. A wrong skip
reaches the ports only for a few coefficient sets and pixel values, and a
skip that is merely missed changes power alone. We therefore check the
rules at four levels:

* the rules themselves, on the model,
* each unit's early test and ratio stage, on the unit alone,
* the gate enables in the whole design, against the model's decision,
* the whole block against release 4.1's RTL, on directed segments.

Rules in the model
~~~~~~~~~~~~~~~~~~

``make check-skip-rules`` runs the model's ratio ``s`` over every
excursion ``a`` from 0 to 2048 and every headroom ``h`` from 0 to 2047.
Each rule must hold on every point and reach its closed-form count of
points, so a sweep cut short or a boundary moved by one fails by its
count as well:

=====================================  ==========================  ===========
rule                                   points                      count
=====================================  ==========================  ===========
``s`` monotone in ``h``                every ``h > 0``             4,194,303
``s >= 4096``                          ``h >= a``, ``a <= 2047``   2,098,176
``s >= 4096``                          ``a = 0``                   2,048
``s = 8191``                           ``h >= 2a``                 1,049,600
=====================================  ==========================  ===========

The sweep takes about a second in the simulator. Its failing twin moves
the saturation rule to ``h >= 2a - 1``, and the sweep must then report
that rule broken and name a point that breaks it.

Knee
~~~~

``make check-knee-skip-test`` runs the knee alone, with the kit's cell
models for its clock gates. The scan enable is held high, which opens
every gate, so that the vector and reciprocal registers also load for
skipped components and can be read. Both the early test and the
registered one see ``C`` and ``y`` only through ``D = C - y`` and the
raw headroom, so the stimulus sends every pair of ``D`` and raw headroom
that 12-bit samples and 10-bit gamut limits can reach, each once. The
bench then checks that every pair ``(a, h)`` with ``a`` from 0 to 2048
and ``h`` from 0 to 2047 was registered, and for every component:

* the early flag (``vector_skip``) equals ``h >= 2a`` on the registered
  ``vector_a`` and ``vector_h``,
* the unskipped ratio of a component with ``h >= 2a`` and ``a > 0``
  reaches 16382, so writing 16382 in its place changes nothing.

The failing twin runs the sweep twice. An early test without its bound
on ``C - y`` skips where the headroom clamp at 2047 or the saturation
decides, and must fail the flag check. The rule loosened to
``h >= 2a - 1`` (``+slack=1``) must fail the ratio check.

``make check-knee-minimum`` covers the knee's minimum and square stage,
which was rebuilt for timing and reads the skipped ratios. A SAT proof
on the RTL shows the stage's registered scale and rounded square equal
to release 4.1's for every ratio up to 16382 and every knee start and
span. Its twin takes the clamp to the knee span one step late and must
see the proof fail.

Re-check
~~~~~~~~

``make check-recheck-skip-test`` proves by SAT on the vector stage
(``mg_recheck_vector``) alone that its early test equals ``h >= a`` on the
excursion and clamped headroom that the stage registers, for every
``C``, ``y``, ``GAMUT_LOW`` and ``GAMUT_HIGH``. Its twin leaves out the
term for a headroom of 2047 and more, and the proof must fail with a
counterexample.

``make check-recheck-ratio-sweep`` forces the vector registers and the
skip flag, so that the reciprocal and ratio stages take one point per
component in every cycle. Every ``a`` from 0 to 2048 with every ``h``
from 0 to 2047 runs unskipped, and a grid of the same range (``a`` in
steps of 7, ``h`` in steps of 13) runs skipped. The sweep checks that:

* a skipped component writes 16382,
* an unskipped component agrees with the model's ratio,
* where ``h >= a``, the written ratio gives the pair gain 4096, as 16382
  does.

Its twin leaves the skip flag out of the ratio stage's saturation.

``make check-recheck-neighbour`` compares the re-check with release
4.1's (taken from commit ``53e5022`` and renamed) on every output in every
cycle. The first line puts pixel 2 out of gamut above R and skips every
component of pixels 3 to 5. Pair 2 carries Cb 100, which must leave
unscaled, because the three-pixel minimum reads the ratio of the skipped
odd neighbour. Forty random lines follow, near the gamut limits with
stalls, gaps and a new coefficient set every eight lines, for seeds 1, 2
and 3. The twin holds the ratio registers while all three components
skip, so that the odd neighbour keeps the ratio of the pixel before it.

Gate enables
~~~~~~~~~~~~

The locked bench reaches nothing inside the design, so it passes a skip
gate that opens or closes at the wrong time as long as the ports are
right. Two probe files bind a checker into each unit and compare every
gate enable with the model's decision for the pixel:

=================================  ========================  =============================================
probe                              plusarg                   rule
=================================  ========================  =============================================
``tb/mg_knee_skip_probes.sv``      ``+knee_skip_probes``     operand gates open exactly for the components
                                                             of an advancing pixel that the model does not
                                                             skip, reciprocal gates the same for the pixel
                                                             in stage 1, both closed otherwise
``tb/mg_recheck_skip_probes.sv``   ``+recheck_skip_probes``  vector and reciprocal lane gates the same way,
                                                             and at least one pixel reaches the vector stage
=================================  ========================  =============================================

Each probe prints its count of skipped components once the pixels stop.
It takes the model's decision from the unit's inputs and gamut limits,
with the model's own saturation and headroom functions.

The mutant check simulates a flat netlist in which the units' signals
have no names, so a checker bound into a unit is never instantiated
there. The knee's probe file therefore also binds a counter into the
kit's clock gate cell, whose instances keep their paths in that netlist.
A second checker counts the edges of the knee's vector, operand,
reciprocal and component gates, takes each pixel that loads stage 1 as
the oldest luma pixel accepted since the last pixel reset, and rebuilds
its knee inputs from the field's codes with the model's functions. On a
field that may take either of two sets, the decision of either set is
accepted. Edges passed by the scan enable, which the pixel reset raises,
are not judged. Both checkers run in every RTL build, and their counts
of skipped components agree.

``make check-knee-skip-probes`` runs ``gamut``, ``workload``, ``commit``,
``reset_pix``, ``idle`` and ``random`` seed 1 at the design file's
period, and ``make check-recheck-skip-probe`` runs ``gamut``. Each run
must end in ``BENCH PASS`` with its probe reporting in (both checkers
for the knee) and its count printed. The failing twins plant gate faults
that no port shows, so the locked bench passes them and the probe must
reject each:

* knee operand gates that ignore the skip flag (``gamut``),
* knee reciprocal gates that open on bubbles (``workload``),
* re-check vector gates left open on skipped components (``gamut``).

In the sign-off configuration both probes stand as extra benches, each
with seven runs (``workload``, ``gamut``, ``commit``, ``idle``,
``legalize``, ``random`` seed 1, and ``reset_pix`` for the knee or
``formats`` for the re-check). There they run in sign-off's Verilator
bench. The knee's cell checker also runs in the mutant check, where on
release 4.4's draw it fails all seven runs for mutants 98 and 108.

Block against release 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Random traffic rarely commits a set that makes a wrong skip visible, so
``make check-rtl-equivalence`` adds five directed segments to its three
random seeds. Each segment is a short run of 5,000 to 9,400 cycles. Every
field commits the steep knee (``KNEE_START`` 4096, ``KNEE_SPAN`` 4095,
``KNEE_CURVE`` 6000), because with the default knee the gain is 4096 for
every ``s`` above 4736, and a wrong knee skip near ``s = 8191`` would
change nothing. The sets carry an excursion into one component at a
time, and the bench searches the luma codes with the model's functions
for pixels that land on each boundary on each of R, G and B.

A segment fails on a mismatch, on a difference between the older copy's
video and the model (the set did not land), or on a wanted boundary that
no pixel hit. ``make check-rtl-equivalence-skip-fails`` applies each of
the thirteen rows of the plant table to a copy of the RTL under test, and
each must make its own segment mismatch. The table below lists the
eleven wrong skips; rows 12 and 13 are the two saturation mutants above:

=====================  =========================================  =============================================
segment                boundaries, each on R, G and B             wrong skip it catches
=====================  =========================================  =============================================
``knee_boundary``      knee ``h = 2a`` and ``h = 2a - 1``         knee test at ``h >= 2a - 1``, knee
                                                                  ``recip_skip`` a pixel late, knee saturation
                                                                  without ``recip_skip``
``recheck_boundary``   re-check ``h = a`` and ``h = a - 1``       re-check test at ``h >= a - 1``
``headroom_limits``    knee ``h = 2047`` from the clamp with      knee test on the headroom before its clamp,
                       ``2a > 2047``, knee and re-check           re-check test on the headroom wrapped to 11
                       ``h = 0``                                  bits
``excursion_limits``   knee and re-check ``a = 0``, ``a = 2047``  knee and re-check tests that take
                       and ``a = 2048``                           ``a = 2048`` for zero
``skipped_neighbour``  re-check pixel 2 out of gamut, pixels 3    re-check ``ratio_w`` gated by the flag,
                       to 5 skipped                               re-check saturation without ``recip_skip``,
                                                                  re-check ``recip_skip`` a pixel late
=====================  =========================================  =============================================

Four of the plants (both tests off by one, the knee's test before its
clamp and the knee's zero test on 11 bits) pass all three random seeds,
so only their segments see them. Every plant skips too often or brings a
skip wrongly into the ratio. A test that skips too rarely is no plant for
the miter, because the unskipped ratio saturates on its own and only the
power changes. The gate probes see such a test. The segments, the plant
table and the mismatch count of every plant on every segment are in the
miter notes (*RTL equivalence*).

Workload skip counts
~~~~~~~~~~~~~~~~~~~~

``make skip-counts`` runs the locked bench's ``workload`` run with seeds 1
and 2 and a probe bound into the bench. The probe reads the four queued
fields and their sets and counts the skip rules through the model, per
component and per pixel. Its own line-by-line model must reproduce the
bench's output words and counters, or no table is written. The table is
generated into ``runs/skip-counts.txt`` and committed. The knee probe's
count on the workload run agrees with seed 1 of that table. The twin uses
a copy of the probe whose re-check ignores the odd neighbour, which must
fail the comparison with the bench and give no table.

Where they run
~~~~~~~~~~~~~~

``make check-skip`` runs every check of this section and every twin, and
``make ci`` runs it. Sign-off runs the two probe benches as extra benches
(``make signoff``, and ``make ci``'s bench run).
``make skip-counts`` is run by hand when the workload or the rules change,
since it rewrites a committed file. Each target with its twin is listed
in *Project checks*.

Known weaknesses
----------------

* The checks of clock gating and SRAM enables need the probed build,
  which the bench check alone does not run. Extra benches do not count at
  a release, so there the mutants that change only power with ``scan_en``
  low (the re-check's coarse gate enable stuck at 1, extra reads of S4,
  S1's BIST enable without its select, and a hinterp busy bit stuck at 1)
  survive again. The gate enable also changes ``vout_data`` on the RTL
  with ``scan_en`` high, where the outputs are not specified.
* In the fabric-reset sweep over a commit, the eight steps between the end
  of the write and eight pixel periods after it keep WIDTH and LINES equal
  in the old and new sets, because the bench cannot tell from the ports
  which set became active. Only two points of the ``CLEAR_STATUS`` sweep
  lie ahead of the write and one after the window.
* Outside the idle run the clock gates are not checked, so a gate that
  opens in extra cycles during traffic is seen only by the idle power
  check.
* No field can reach the 24-bit saturation of the counters: a field has at
  most 2048 x 2046 pixels, so at most 8,380,416 clipped samples and half
  as many corrected pixels. The
  saturating logic is never exercised, and the ``FIELD_COUNT`` wrap is not
  reached in the bench's runs.
* Counters written one ``clk_fab`` cycle apart, a reset of a pixel-domain
  synchronizer by the pixel reset and a gate held open during traffic at
  the decimation window or the chroma write side are caught only by the
  bound checkers, which count at no release.
* The snapshot clear is seen only in the RTL, so it survives the mutant
  check (mutant 29, and 30 in release 4.3's draw).
* The write-side rule assumes even chroma lines. The bench sends no odd
  line, so the flush of a half word is not exercised.
* The comparison with the previous release runs at 11 taps only, on
  random traffic and, from release 4.3, on five directed segments. It is a
  simulation, not a proof.
* Only ``DECIM_TAPS = 11`` is run on the full design.
* Release 4.1: a knee-only change while the re-check is active does not
  show at a field's first pixel, because both paths land on the same
  gamut edge, so the field-boundary checks use only transitions where the
  changed bit shows; such a change is checked over the rest of the field.
  The -1784 of the saturated example is checked in the model; the design
  is compared at its ports, after the back matrix, decimation, re-check
  and clip. The fabric-reset sweep uses one clock phase and ratio, in whole
  pixel periods. Of the hand mutants on the new lines, eight are committed
  as fault entries; they run only in the release run.
* Release 4.3: the sweeps, the neighbour comparison and the probes ran on
  the RTL in the simulator, and the probes also in sign-off's Verilator
  bench. None of them runs on the synthesized or routed netlist, whose
  equality with the RTL rests on sign-off's ``equiv`` and ``rtl`` checks.
* Release 4.3: the timing of the early skip test and of the gate enables
  is judged by sign-off's timing and clock-gating checks, not by these
  checks, which run without delays.
* Release 4.3: the skip probes bind into the knee and the re-check, which
  the flat netlist of the mutant check does not contain. There a mutant
  that changes only a skip gate's enable changes no port, and no bench
  sees it. Release 4.4 adds the knee's cell checker, which the flat
  netlist does bind. The re-check's probe is still bound into the unit
  alone, so a re-check skip mutant of that kind still escapes.
* Release 4.4: the knee's cell checker rebuilds each pixel's knee inputs
  from the field's codes, so it trusts the model as far as the knee. It
  reads the bench's list of accepted pixels and does not judge edges
  passed by the scan enable.
* Release 4.3: a skip test that skips too rarely changes power only. The
  miter cannot see it. The early-test sweep and proof see it in each unit
  alone, and the probes in the whole design on the pixels of their runs.
* Release 4.3: the early tests are proved or swept exhaustively for each
  unit alone. In the whole block the skip boundaries are reached only on
  the directed segments, with one knee set (the steep knee) and the
  gamut limits that the segments choose.
* Release 4.3: the skip counts come from the model on the workload's two
  draws. The power saved is measured by sign-off's power check on the
  layout, not by these counts.
