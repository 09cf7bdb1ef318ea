Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits and mode changes, and the budgets.
Each finding below has its failing case, a severity, the fix that the
specification now carries, and the bench run or flow run that covers it.
Bench runs are named by their ``+test=`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - BT.709 terms give B = 1027.1 for Y=940, Cb=560, Cr=512 and G = -12.9
       for Y=64, Cr=680. Samples with fraction bits in 0 to 1023.75 wrap or
       clip one component, and the knee then bends hue.
     - high
     - Samples are signed 12-bit whole codes, each stage saturates only
       where the specification writes ``SAT``, the knee works on the
       difference vector against each limit minus luma, and only the
       output clips.
     - ``gamut`` (these pixels and 45 degree hue rotations, bit-exact)
   * - R2
     - After vertical blanking every unit is empty, so its coarse gate is
       shut when the new set should load. In BIST on an idle channel the
       SRAM gates never pulse.
     - high
     - The load strobe and ``bist_en`` open every coarse gate. Each SRAM
       gate includes its ``bist_select`` bit. ``A_BIST_EN`` comes from a
       register and the memory enables are low around each change.
     - ``commit``, ``idle``, ``bist``, also on netlists
   * - R3
     - A write in the first cycle after ``rst_fab_n`` rises meets address
       registers still held by a reset synchronizer and is dropped while
       OKAY is returned.
     - high
     - The AHB slave takes ``rst_fab_n`` directly, released on a
       ``clk_fab`` edge, with recovery and removal timed.
     - ``reset_fab``, ``reset_both``
   * - R4
     - On a stopped channel, or after a pixel reset, a commit waits for a
       field start that never comes, and every later staged write gets
       ERROR.
     - medium
     - A commit is taken whenever the luma side is between fields, which
       is at once on a stopped channel and after reset.
     - ``commit``, ``reset_pix``
   * - R5
     - ``rst_fab_n`` asserted just before the pixel side copies the staged
       set clears the staging flops under the capture, and a mixed set
       goes live.
     - medium
     - Request and acknowledge reset at once. Staged registers clear four
       ``clk_fab`` cycles later, the counter snapshot eight ``clk_pix``
       cycles later, and each reset's minimum length covers that delay.
     - ``reset_fab`` (assertion swept over the handshake), ``reset_both``
   * - R6
     - Chroma line ``j`` is read by luma lines ``2j-3`` to ``2j+4``. A reader
       two lines further ahead overwrites a line still in use, and one
       only just ahead lets luma read a stale slot.
     - medium
     - The window is specified. ``vin_c_ready`` holds a line-start pair
       until its slot is free, and ``vin_y_ready`` holds a line start
       until its chroma lines are complete.
     - ``chroma_timing``, ``formats`` (ready assertions in every run)
   * - R7
     - A BIST read of S0 reaches the north end of the column over more than
       1,000 um after a 6.77 ns clock-to-output, 8.3 to 9.1 ns against
       8.08 ns.
     - high
     - All 64 bits are captured at the macro pins, muxed and registered in
       each channel, and muxed and registered at the north end. The read
       latency is three edges.
     - ``bist``, and setup in mode ``func`` at the slow corner
   * - R8
     - 15 taps need 8 distinct products, three stages after a 7-pixel
       lookahead, so 10 cycles, not 9.
     - medium
     - The decimation takes ``(T-1)/2 + ceil((T+1)/6)`` cycles and the
       budget is listed for every tap count.
     - ``FIGURE latency_cycles`` in every run, goal at most 50
   * - R9
     - The SRAM column with 120 um channels leaves 18 um in a 1,335 um core,
       and a smaller netlist shrinks the channels.
     - low
     - Channel height is derived from the outline with a minimum of
       100 um. Pin-side halos are small and explicit.
     - the floorplan check in CI
   * - R10
     - Rounding the sum instead of each product gives Y=6 instead of 5 for
       R=G=B=6, and 1,033 of 4,096 grays differ by one code.
     - medium
     - Each product is rounded half up on its own, then the rounded
       products are summed.
     - ``gamut`` (gray ramp), ``workload``
   * - R11
     - S1 meets mirrored S2 with 0.05 um of Metal2 spacing against 0.21 um,
       about 1,300 markers a seam.
     - low
     - 6 um between back-to-back macros: 2 um for Metal2, and 6 um
       because a run of the kit's deck over the whole GDS reported NW.b1
       inside the macros at 2 um (1,032 markers). The seam check could
       not reproduce that run: it marks the seam only below 0.62 um (NW.b).
     - the floorplan check in CI, DRC of the first full pass, the seam
       check of the project checks
   * - R12
     - Firmware commits 720p during the last 1080i field. The first 720p
       chroma lines arrive while 960 pairs a line are still counted, so
       the chroma store waits for pairs that never come, or splits lines
       at the wrong pairs.
     - high
     - The chroma side uses no register of the set. Chroma lines are
       delimited by the stream's own flags, and completeness is judged
       with the width that is active when the luma side asks, which is
       the new one once the field has drained.
     - ``formats``
   * - R13
     - ``rst_pix_n`` during one of the last luma lines of a 720p field
       loses a chroma line of the next frame that the reader will not
       resend, so luma and chroma restart one frame apart.
     - medium
     - A pixel reset also restarts the reader, and both streams begin at
       the start of the same field. The block drops each stream until
       its field start.
     - ``reset_pix`` (reset within the last six luma lines)
   * - R14
     - After a pixel reset alone the pixel domain took the staged set at
       once, so a half-written, uncommitted set went live, and a write at
       the capture edge could leave a value that was never written.
     - high
     - A pixel reset returns the active set to its reset values. Staged
       values load only through a commit, and a commit during a pixel
       reset gets ERROR.
     - ``reset_pix``
   * - R15
     - A one-cycle gap inside a line freezes the output register with
       ``vout_valid`` high, so the formatter takes the pixel twice and Cb
       and Cr swap for the rest of the line.
     - high
     - ``vout_valid`` is the one register outside the advance and is high
       only in a cycle in which a new pixel has entered the output
       register.
     - ``gaps`` (no repeated pixel, valid low in frozen cycles)

Release 1.1
-----------

The clip counter of release 1.1 was reviewed the same way, against the
requirements, the change request and the specification and interface
notes as changed for it. No case lost or miscounted a sample. The
findings are about what the documents left out.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - The documents did not say how the last pixel's clip flags reach the
       snapshot. Read literally, flags counted a cycle late would be
       cleared with the counter at the end of the drain, and a field whose
       only clipped sample is its last pixel would read 0.
     - low
     - ``DRAIN`` states that the flags are registered with the last output
       load and that the snapshot takes the count plus the registered
       flags, with no cycle to spare.
     - ``gamut`` (a field clipped only in its last pixel, then one
       clipped only in its first, back to back)
   * - R17
     - A field has at most 8,380,416 samples, so ``CLIP_COUNT`` never
       reaches its saturation value and the saturating branch is dead.
     - low
     - The bound is stated in the specification and the interface notes.
       The saturation stays, as the register's definition asks.
     - none possible; listed in *Verification plan*
   * - R18
     - Release 1.0 reads 0x10C as zero, which firmware for 1.1 takes for a
       field without clipped samples.
     - low
     - ``ID`` bits 7:0 give the release, and firmware reads ``ID`` before
       it uses ``CLIP_COUNT`` (*Mugwort-GL interface*, *Releases*).
     - every run checks ``ID``
   * - R19
     - Reads of ``FIELD_COUNT`` and ``CLIP_COUNT`` in consecutive cycles
       around a snapshot gave counts of two different fields.
     - low
     - The interface notes give a read sequence that brackets the counters
       with two reads of ``FIELD_COUNT``.
     - ``commit`` (reads in both orders over each snapshot)
   * - R20
     - The documents did not say where the 74 new flops go in the scan
       chains, which the shift check needs.
     - low
     - The specification gives the chains that take them and their new
       lengths.
     - ``make eco-checks`` (shift through every chain of the ECO layout)

Release 2.0
-----------

The register power change of release 2.0 (rotating stores for carried
values, gated sideband and rare-enable registers) was called for by the
baseline line "registers, 16.6 mW (43%)" of the power record
(*Release 2.0 power recovery*, *Where the 38.83 mW goes*): almost all of
it is clock-pin energy of registers whose gates are open in 97% of the
workload's cycles. It was reviewed by one reviewer given only the
specification and the change. The reviewer found no cycle in which a port
or register differs, and listed these points.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R21
     - The sideband gates of the decimator and the re-check opened on
       every advance, because the pixel-parity bits in the compare flip on
       every advance. They saved nothing and added a wide compare in front
       of the gate.
     - medium
     - The parity bits are back on the unit clock and out of the compare.
     - ``make check-rtl-equivalence``; power in the sign-off run
   * - R22
     - The new gates take the unit's ``scan_en`` input as test enable, and
       the specification asks for ``scan_en`` or the pixel reset on every
       pixel gate.
     - low
     - None needed: the top level drives each unit's ``scan_en`` input
       with ``scan_en`` or the pixel reset, as for the gates that were
       there before.
     - ``make check-reset`` (reset X check on the layout)
   * - R23
     - New logic stands in front of clock gate enables (the sideband
       compares and the line gate of the flow unit).
     - low
     - Timed as clock gating checks by sign-off at every corner.
     - sign-off ``slack`` (gating checks)
   * - R24
     - Exactness rests on enables and drivers outside the diff and was not
       proved for every tap count.
     - medium
     - A cycle-by-cycle comparison of every output port against the RTL of
       release 1.1, on random traffic with gaps, stalls, commits, BIST and
       resets inside lines, five seeds of 300,000 cycles at 11 taps, fails
       on a planted pointer fault. Other tap counts are not run on the full
       design, as before.
     - ``make check-rtl-equivalence`` and its ``-fails`` twin
   * - R25
     - The line store's new line and field gates do not open for BIST as
       the specification's rule for the line store's gates says.
     - low
     - The rule is for the gates of the read and BIST path. The registers
       behind the new gates are not used by BIST, and no pixel is taken
       while ``bist_en`` is high. The specification now names the new
       gates apart.
     - ``bist`` run
   * - R26
     - The stores' one-hot pointers have no recovery: after scan they may
       hold any value until the pixel reset.
     - low
     - The specification requires a pixel reset after scan before video.
     - ``make check-scan`` (shift), ``reset_x`` check
   * - R27
     - Release 3.0 plan: a two-cycle path for the SRAM read data is false
       for BIST, whose reads come every cycle, so the next read's data
       reaches the capture before the second edge.
     - high
     - No multicycle path is declared. Each capture register is clocked
       0.95 ns after its macro by delay cells behind the capture gate, so
       the read takes one cycle at the slow corner, and at the fast corner
       the delay is about half the macro's 2.35 ns clock-to-output.
     - ``bist`` run on the 3.0 netlists at 6.734 ns (sign-off
       ``gatesim``), sign-off ``slack`` setup and hold of the capture at
       both corners
   * - R28
     - Release 3.0 plan: the BIST inputs reach the macro pins in the same
       cycle and missed by about 1.07 ns at 3.3 ns in. A late macro clock
       is bounded by the 0.5 ns that macros on port paths may lie from the
       mean clock arrival.
     - high
     - The BIST data, mask and address inputs run down the column as
       trunks kept from the repairs, with a local driver in each channel.
       The macro clock is not delayed, since hold padding of the near
       macros grew by as much. The SRAM gates open for all of BIST, so
       ``bist_select`` only reaches ``A_BIST_MEN``.
     - sign-off ``slack`` (port budgets) and ``clocks``
   * - R29
     - Release 3.0 plan: a bench at 120 MHz never exercises the grade's
       clock ratio, and the field-start wait grows at 148.5 MHz.
     - medium
     - Every bench run takes ``clk_pix`` from the grade's design file
       (6.734 ns). The wait is derived and measured: 58 to 63 cycles
       against the bench's 66, at both ratios from random phases. The
       locked bench at 6.734 ns also found the reset race of R35.
     - ``make check-transfer-margin`` and its ``-fails`` twin, every bench
       run of the sign-off command
   * - R30
     - Release 3.0 plan: a power goal scaled from release 1.1's energy per
       pixel would give back release 2.0's saving.
     - medium
     - The goal is release 2.0's 34.9 mW scaled by 148.5/120, 43.1 mW.
     - sign-off ``power`` and ``goals``
   * - R31
     - Release 3.0 plan: port budgets scaled with the period would relax
       the specification's 3.3 and 4.2 ns.
     - medium
     - The budgets stay at 3.3 ns in and 4.2 ns out on the pixel clock and
       7.5 ns on AHB-Lite.
     - sign-off ``sdc`` and ``slack``
   * - R32
     - Release 2.0 review: the knee's and the re-check's stage spread grew
       (0.84 to 1.09 ns, 0.77 to 1.28 ns) and no cause was looked for.
     - medium
     - Cause: the router's setting that gives spare slack to power sizes
       the deep stages down to the repair target, while the shallow stages
       are all x1 cells and keep their slack. A trial without the setting
       read 0.83 and 0.88 ns, one with it 1.11 and 1.29 ns. At 148.5 MHz
       every deep stage is near its target, so the spread shrinks.
     - ``runs/speed-3.0.rst`` (*Stage spread*), ``make check-stages`` at
       1.347 ns
   * - R33
     - Release 2.0 review: the idle power bench is locked with a 120 MHz
       clock.
     - low
     - The idle check times both dumps at their own cycle, so the trees
       and the pins behind the gates see one clock. Idle and work power
       scale alike with the clock but for leakage (0.012 mW), so the
       ratio holds at 148.5 MHz. The gated share does not depend on the
       clock.
     - ``make check-power`` and its ``-fails`` twin
   * - R34
     - Release 2.0 review: project checks took the pixel period from
       constants.
     - low
     - The benches take ``+period_ns`` from the design file and stop
       without it. Stage spread reads the SDC's period.
     - ``check-stages-fails``, ``check-reset-fails``,
       ``check-gap-bench-fails``
   * - R35
     - Release 3.0 change: ``vin_y_ready``, ``vin_c_ready`` and
       ``vout_valid`` become their registers ANDed with ``rst_pix_n``. The
       interface said every such output is a register, and the path from
       ``rst_pix_n`` to them is declared false for setup.
     - medium
     - Kept: at 6.734 ns the locked bench samples the outputs at the very
       edge where ``rst_pix_n`` falls, and only a gate on the pin makes
       them low at that instant. The interface and the integration notes
       state it. The three registers reset to 0 and are clear whenever
       ``rst_pix_n`` rises, which the counter probes assert.
     - ``reset_both`` at 6.734 ns, ``make check-gap-bench`` and the planted
       fault ``ready_reset``
   * - R36
     - Release 3.0 change: with every SRAM clocked in BIST, which macro a
       BIST write reaches rests on ``A_BIST_MEN`` alone.
     - low
     - ``A_BIST_MEN`` is ``bist_select`` and not held and not scan mode,
       unchanged. The probed bench fails a BIST enable without its select.
     - ``bist +probes``
   * - R37
     - Release 3.0 change: capture registers of unselected macros might
       load during BIST.
     - low
     - The capture gate follows the read request and the select-qualified
       BIST read, not the macro's gate.
     - ``make check-rtl-equivalence`` against release 2.0 (BIST traffic)
   * - R38
     - Release 3.0 change: every macro clock runs during BIST.
     - low
     - Clock power in BIST only. Workload and idle power are unchanged,
       since ``bist_active`` is low outside BIST.
     - sign-off ``power``, ``make check-power``

   * - C1
     - Release 4.0 plan: at 70% starting utilization the stacked column
       leaves channels of 88 um at 1.4:1 and 112 um at 1.25:1. Release
       1.0's global route at 148.5 um already went over the adjusted
       capacity at the east mouths of channels A and B, and a mouth has 353
       tracks a layer at 148.5 um, 266 at 112 um and 209 at 88 um for the
       same ~700 macro pins.
     - high
     - The shape was settled first by a global-route trial of the column
       at 1.40, 1.25 and 1.12:1 (specification, *Outline shape*). 1.25:1
       takes 82% of channel B's real Metal5 tracks and routes with no
       marker. The channel rule is 110 um, and the mouth check holds every
       east mouth to 90% of a layer's real tracks.
     - the column trial (``runs/compact-4.0.rst``), ``make check-floorplan``
       (channel heights), ``make check-mouths``, the routed run
   * - C2
     - Release 4.0 plan: the cells outside the channels (about 760,000
       um2) fill the core east of the column to about 70%, not the 59% of
       an average over the whole core.
     - high
     - Density, unit regions and the spares' room are set from the region
       east of the column (69% full before the spares). Placement stays at
       a density of 0.75, and the repairs after the tree and at global
       route aim 0.2 ns above the target, because the routed extraction
       read up to 0.34 ns below the global route's estimate.
     - the trial placements and global routes (overflow, placed and
       global-route timing) in ``runs/compact-4.0.rst``, sign-off ``slack``
   * - C3
     - Release 4.0 plan: a pool of 1% to 2% of the cells with one mux and
       one XOR a module, unscanned flops and tied clocks could not carry
       release 1.1's clip counter (74 scan flops on both clocks, about 330
       cells, around the flow control, register bank and output stage).
     - high
     - Modules on tiles of at most 140 um, every standard cell within
       150 um of one. The tiles densest in ``u_regs``, ``u_flow`` and
       ``u_output`` carry the pool mix until the pool holds at least 74
       flops (24 on ``clk_fab``) and 330 cells. Spare flops are scan flops
       with reset, scan enable and scan input tied, and spare clock buffers
       stand beside them.
     - ``make check-spares`` (the spare list by region and type against
       the layout) and its failing twin
   * - C4
     - Release 4.0 plan: a spare flop with its clock pin tied low shows as
       unclocked in CI's placed-design check, and the gated-share trace
       stops at the tie cell.
     - low
     - Spare flops are clocked through a gate of their module, enabled by a
       flop held in reset, on a spare clock that one gate at the clock pin
       keeps shut. The checks count spares as a class of their own.
     - ``make check-placed`` in CI, ``make checks``, sign-off ``clocks``
       and ``constrained``
   * - C5
     - Release 4.0 change: the mouth budget was measured at 1.25:1 without
       the unit regions, and nothing checked it once they were on.
     - medium
     - The mouth check runs on every layout with the project's checks.
     - ``make check-mouths`` and its failing twin
   * - C6
     - Release 4.0 change: the back matrix's region (53,247 um2) is smaller
       than its cells at a density of 0.75 (58,140 um2).
     - medium
     - The regions place each unit's start, not its cells, and the placer
       spreads them to the density. The matrix stays in one cluster of 98%
       of its cells on the trial layouts, and a larger region (down to
       0.22) drew more power. No change.
     - the unit report (``make unit-wires``) in ``runs/compact-4.0.rst``
   * - C7
     - Release 4.0 change: nothing fails if the units leave their regions
       or the mapping step does not run.
     - medium
     - Open. The unit report shows the arrangement and the buses, but no
       check judges it.
     - ``make unit-wires`` (report only)
   * - C8
     - Release 4.0 change: every cell named by a unit was mapped,
       the units' clock gates among them, and cells without a unit were not
       counted.
     - medium
     - Clock gates are left out of the mapping (the gate placement before
       the tree moves the coarse gates to the root anyway), mapped cells
       stay inside the core, and the log counts the cells by how they got
       their unit.
     - the placement log, ``make check-power`` (idle ratio)
   * - C9
     - Release 4.0 change: the scan chains are stitched on the first
       placement, before the units move, so links grow.
     - medium
     - Open. The links are padded for hold from the measured correlation,
       and the scan shift and hold checks judge the result.
     - ``make check-scan``, sign-off ``slack`` in mode ``shift``
   * - C10
     - Release 4.0 change: the same power on a core 23% smaller, and VSS fed
       on 7 rows of the chip's straps (y = 135 to 1215 um) against 8 for
       VDD.
     - medium
     - The chip's strap pitch is kept (integration notes), and the drop and
       the current density are judged on the compact layout.
     - sign-off ``ir``, ``make check-current``
   * - C11
     - Release 4.0 change: the hold and slew margins were measured on
       release 2.0's layout, not on the fuller compact one.
     - medium
     - The margins stay. The correlation was measured again on the
       compact layout (``make hold-correlation``), and the ECO mends what
       extraction shows short.
     - ``make hold-correlation`` in ``runs/compact-4.0.rst``, sign-off
       ``slack`` and ``electrical``
   * - C12
     - Release 4.0 change: only the pin order is checked, not the places
       that the specification keeps or the two-track spacing.
     - low
     - Open. Pins are on multiples of the track pitch from the origin, as
       in the released DEF, and the placer stops on a pin without room.
     - ``make check-floorplan`` (order), sign-off ``frozen`` (pin order)
   * - C13
     - Release 4.0 change: cells mapped onto a region at the core's east
       edge would stand outside the core.
     - low
     - The mapping keeps every cell inside the core.
     - the placement log, sign-off ``placement``
   * - C14
     - Release 4.0 change: utilization and the column height in the
       specification did not match the floorplan database.
     - low
     - Corrected (69.98% with 737,051 um2 of cells, 968.70 um).
     - ``make check-layout`` (utilization at the floorplan)

   * - C15
     - Release 4.0 change: the pool carries 28 flops on ``clk_fab`` in all,
       but its three ``u_regs`` tiles hold 12 of them (20 with the
       neighbouring ``u_flow`` tiles), where release 1.1's ``CLIP_COUNT``
       took 24; and the two ``u_flow`` tiles hold 16 of the 50 pixel-clock
       flops that its counter took. The pool is sized in total over the
       three units, not unit by unit.
     - high
     - Open. A share for each unit, from its own densest tiles, with a
       spare check that holds each share, was tried: the check rejects
       release 4.0's layout, and the layout with 14 pool modules missed
       setup by 0.133 ns on two BIST address inputs at sign-off's
       extraction (``runs/compact-4.0.rst``, *Spare pool by unit, tried*).
       A second trial with each unit's modules carrying only its flops
       held every share but drew 43.17 mW and broke a slew limit at S4.
       The plain modules' two pixel-clock flops each add to the
       pixel-clock side.
     - the trial ``t41``; ``make check-spares`` holds only the total
   * - C16
     - Release 4.0 change: the pool's 364 cells include its 84 flops, 14
       gates and 14 clock buffers, so it holds 252 cells of logic, and 28
       MUX2 where a change of release 1.1's size takes 24 to 48.
     - medium
     - Open, with C15.
     - ``make check-spares``
   * - C17
     - Release 4.0 change: a used spare flop needs a clock. Opening the
       pixel clock's spare gate clocks every module's gate (a trial drew
       1.14 mW more at 120 MHz), and moving a module gate onto a running
       leaf makes that leaf drive a ninth pin.
     - medium
     - Closed by release 4.1. No spare clock is opened. Each used flop or
       gate hangs on a running net that had at most 7 loads (the fabric
       word gate beside six other staged words' gates, the active bits on
       leaves of their units' coefficient gates), and the clock arrival at
       each new flop and its partners is reported.
     - release 4.1's ECO and ``make eco-timing``; sign-off ``clocks``,
       ``electrical`` and ``power`` on release 4.1
   * - C18
     - Release 4.0 change: a spare flop linked into a scan chain or a spare
       cell wired into the logic fails the spare check and the floorplan
       and scan checks, which expect every spare unused.
     - medium
     - Closed by release 4.1. The ECO writes the table of the spares it
       uses, and the spare, scan, reset, power and gated-share checks read
       it: used spares count as ordinary cells, and the spare list states
       the reach of those left.
     - ``make eco-checks`` on release 4.1
   * - C19
     - Release 4.0 change: the reset check's expected count of passing
       lines rose without a change to its testbench in the change
       reviewed.
     - medium
     - The check passed on release 4.0's layout with the spares counted
       apart, and its failing twin failed (the testbench prints the spare
       line).
     - ``make check-reset``, ``make check-reset-fails``
   * - C20
     - Release 4.0 change: the spares go in after the timing-driven
       placement, and their tiles displace the logic there, which the
       0.2 ns setup margin then pays for.
     - medium
     - Open. A trial on release 3.0's outline fixed the modules through
       the placement instead and needed a placement density of 0.77; that
       was not tried on the compact outline.
     - the trials of ``runs/compact-4.0.rst``
   * - C21
     - Release 4.0 change: the 0.2 ns setup margin is global, and its cost
       in power was not measured apart from the spares'.
     - medium
     - Measured only together: 42.60 mW with spares and margin against
       42.28 mW without either (``runs/compact-4.0.rst``). The margin is
       read by the repair after the tree and at global route.
     - sign-off ``slack`` and ``power``
   * - C22
     - Release 4.0 change: the leaves-first order was measured before the
       spares and the margin.
     - low
     - Measured again on the closing layout: 379 buffers and 42.60 mW
       leaves first, 166 and 43.33 mW largest first (``runs/compact-4.0.rst``,
       *Power*).
     - sign-off ``power``
   * - C23
     - Release 4.0 change: the spare check passes a layout whose spares
       hang on the free-running clock, and its figures have no limit on
       the spares' power.
     - low
     - Open. The power check lists the spares' power (0.003 mW) and the
       clock report their arrivals.
     - ``make check-power``, ``make clocks-routed``
   * - C24
     - Release 4.0 change: the flow's own reach test cannot fail for a
       cell inside a tile (125 um worst against 140 um), and a spare
       clock's gate at a channel mouth would belong to no region.
     - low
     - The spare check measures the reach on the final layout (127 um
       against 150 um). The clock pins are on the north edge east of
       the column.
     - ``make check-spares``

Release 4.1
-----------

The plan for release 4.1 (``LEGALIZE`` as a metal-only change on release
4.0) was reviewed before the work by one reviewer with the requirements,
the plan and release 4.0's register bank, knee, re-check, constraints,
specification and sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - E1
     - The decode of word 0x068 was planned in the data phase only, while
       the ERROR response is decided in the address phase from the
       staged-target term. A write to ``LEGALIZE`` right after COMMIT would
       get OKAY and change the staged bit.
     - high
     - The address-phase decode of word 0x068 joins the refusal: with a
       commit pending next, it clears the next state of ``write_phase`` and
       ``HREADYOUT`` and sets that of ``HRESP``.
     - ``+test=legalize`` (write while COMMIT_PENDING is set: ERROR, value
       unchanged); sign-off ``equiv`` against the patched RTL
   * - E2
     - The new staged flops were planned with the domain's reset, unlike
       the staged set, which has none and is cleared four fabric cycles
       late through D. A fabric reset between the commit take and the load
       could load a cleared ``LEGALIZE`` beside the old set, and the staged
       set's exception would not cover the new flops.
     - high
     - Both staged flops have their reset pin tied high and take the
       delayed clear through D and the word gate. The change's constraints
       add them to the staged set's exception, and the qualified crossing
       names them.
     - ``+test=legalize`` (a fabric reset in each pixel cycle around a
       commit); sign-off ``crossings``, ``exceptions`` and ``slack``
   * - E3
     - An active bit in the register bank and a second flop at each unit
       would land late: on the stage clock the first pixel of a field is
       corrected with the old setting, on the coefficient clock a field
       late.
     - medium
     - No active flop in the register bank. Each unit's active bit is a
       spare flop on a leaf of that unit's coefficient gate, reset with the
       unit, so it changes in the load cycle with the rest of the set.
     - ``+test=legalize`` (bypass changes at commits in back-to-back
       traffic, with the fields' first and last pixels out of gamut)
   * - E4
     - Opening a spare clock's root gate clocks every module's gate, 1.14
       mW at 120 MHz against 0.50 mW of power margin.
     - medium
     - No spare clock is opened (C17).
     - sign-off ``power`` and ``electrical``, ``make eco-checks`` (idle
       power)
   * - E5
     - With the gain at 4096 the knee outputs Y + SAT(C - Y), not its
       input, so a model written as a pass-through would disagree with the
       hardware.
     - low
     - The bypass is defined as the forced gain in the specification, the
       model and the testbench.
     - ``+test=legalize`` (the saturated example through the bypassed knee,
       compared with the model)

Release 4.2
-----------

The plan for release 4.2 (release 4.1 signed off with the PDK's cell
Liberty, revision 0.1.4) was reviewed before the work against the
requirements, the plan, its locked limits file, release 4.1's records and
configurations, release 3.0's record of the two Liberty revisions and both
revisions' Liberty files. The power figure of L2 was an estimate from the
Liberty files, not a run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - L1
     - A sizing ECO aimed at 0.2 ns above the target asks sizing and
       buffering for 0.349 ns on locked placement, and release 3.0's trials
       saw layout repair fail to mend the knee's minimum and square stage
       at 0.1.4. The 0.2 ns margin covers the gap between placement
       estimates and extraction, which a routed database no longer has.
     - high
     - The routed ECO aims at release 4.0's routed-stage margins (0.05 ns
       setup, 0.03 ns hold; the power recovery keeps 0.10 ns on every path
       through a smaller cell) and delays a capture leaf where the next
       stage of the same unit has the slack (useful skew); a new layout
       and a moved stage boundary follow only if a stage cannot close.
     - sign-off ``slack`` on each trial and on the closing run, with the
       worst knee path (``u_knee.square_u``) in ``runs/lib014-4.2.rst``
   * - L2
     - The power analysis loads each driver with the upper end of the pin
       capacitance ranges, which 0.1.4's typical library raises by about
       12%; the unchanged layout could take the 0.48 mW margin before the
       ECO adds a cell, and the plan's clock rule left no lever.
     - high
     - The baseline's power, by component and cell class, sets the ECO's
       budget; power comes back by sizing down data cells with slack, and
       the clock power recovery runs at 0.1.4 once its floors are met.
       Power over the goal is listed with its figure.
     - sign-off ``power`` on the baseline (43.72 mW) and on release 4.2's
       layout (43.58 mW); the goal stays open (``signoff/pending``). The
       clock power recovery did not run, since setup ends under its floor;
       scratch trials with its bounds set aside still missed the goal
   * - L3
     - "Unchanged cells are locked, so only new and resized cells and their
       neighbors move" contradicts itself: with neighbors free, spares move
       too; with everything locked, a larger cell is pushed to the nearest
       free site, up to 135 um away. A moved-cell goal set from the first
       trial passes that trial by construction.
     - medium
     - Every unchanged cell and every spare is locked; fill is taken out
       only within 10 um of a changed cell; a larger cell keeps its origin
       or moves left by its growth, and is made larger only where fill
       stands beside it; a new cell stands on fill within 25 um of its
       aim; a round stops beyond these or above 130 resized cells. The
       moved-cell goal (400) was written from that rule before the first
       trial.
     - sign-off ``frozen`` and ``goals`` (``cells_moved``); ``make
       lib014-checks`` (the spare check against release 4.1's spare list)

Release 4.3
-----------

The plan for release 4.3 (release 4.1's function with skip rules in the
knee and the re-check, laid out again with the PDK's cell Liberty 0.1.4 in
every stage) was reviewed before the work against the requirements, the
plan, its locked limits, the specification's knee, reciprocal and re-check
formulas, the knee and re-check RTL, the workload's stimulus and the power
and timing records of releases 2.0, 3.0 and 4.2. The skip rules held in an
exhaustive sweep of the specification's formulas. Figures of the findings
were estimates, not runs.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - P1
     - A constant multiplexed in at the consumer breaks the re-check: its
       three-pixel minimum also reads the ratio register of the odd
       neighbour. With pixel 2 out of gamut and pixels 3 to 5 skipped, a
       held ratio register gives pair 2 the factor 3000 instead of 4096.
       Multiplexing every reader adds a level to the knee's minimum and
       square and to the three-pixel minimum.
     - high
     - The ratio registers stay clocked. The skip flag joins the
       zero-excursion term of the ratio stage's saturation, so a skipped
       component's ratio register takes 16382. Only the vector operands
       and the reciprocal registers are gated.
     - ``make check-recheck-neighbour`` (the case above and random lines
       against release 4.1's re-check), the miter's ``skipped_neighbour``
       segment, planted faults 5, 9, 10 of
       ``tests/equivalence/skip_plants.tsv``
   * - P2
     - A decision taken from the registered excursion and headroom can
       close only the reciprocal stage's output registers. The vector
       registers have loaded by then, so all six reciprocal circuits still
       switch on every pixel.
     - medium
     - The test is taken in the vector stage beside the subtraction, with
       the saturation of ``C - y`` and the headroom clamps reproduced, and
       closes per-component gates on the excursion and headroom registers
       as well.
     - ``make check-knee-skip-test`` (sweep) and
       ``check-recheck-skip-test`` (SAT proof over every input); the skip
       paths' slack in ``runs/power-4.3.rst``; sign-off ``power`` by stage
       (``make power-breakdown``)
   * - P3
     - With the default knee the gain is 4096 for every ``s`` above 4736,
       so a wrong knee skip near ``h = 2a`` changes nothing, and a skip
       that forgets the 2047 clamp is caught by no random run.
     - medium
     - Directed miter segments at both skip boundaries, at ``h`` 0 and
       2047, at ``a`` 0, 2047 and 2048 and on the skipped neighbour, each
       with the knee set ``KNEE_START`` 4096, ``KNEE_SPAN`` 4095,
       ``KNEE_CURVE`` 6000; a probe bench holds each skip gate's enable to
       the model's decision.
     - ``make check-rtl-equivalence`` and
       ``check-rtl-equivalence-skip-fails`` (11 planted wrong tests, each
       caught by its segment); the sign-off extra benches with
       ``+knee_skip_probes`` and ``+recheck_skip_probes``
   * - P4
     - Release 4.2's instance table is of a layout repaired at 0.1.3, and
       the locked draw is the low one, so the needed saving was about
       1.8 mW, not 0.48. Skipping whole pixels gives up exact skips.
     - medium
     - The baseline is a layout of the merged RTL at 0.1.4 in every stage,
       and the saving is stated from it. Each component skips on its own
       test.
     - sign-off ``power`` on the baseline (44.80 mW) and on the release
       (40.48 mW); ``make skip-counts``; ``make power-second-draw``
       (40.68 mW)
   * - P5
     - Moving cuts cannot close the back matrix at 0.1.4, and the plan
       left out three of release 4.2's eight failing groups.
     - medium
     - All eight groups are listed, and each is judged on the layout of
       the merged RTL at 0.1.4, where three missed: the knee's minimum and
       square and its product and gain, and the decimator's mirrored sums.
       The knee's minimum takes its rounding and clamps beside the
       compares, the re-check's limit takes its clamp from the minimum's
       top bit, the vertical interpolator forms its four products in one
       stage, and the back matrix moves its luma saturation into its
       second stage. The back matrix met in that layout, so it borrows
       nothing. The planned borrowing, a decimator that takes the scales'
       saturation, was tried and left out, since that trial missed setup
       elsewhere. The routed timing round's useful skew mends what remains.
     - sign-off ``slack`` with the worst path of each group in
       ``runs/power-4.3.rst``

Release 4.3.1
-------------

The plan for release 4.3.1 (release 4.3 with a main testbench that drives
the two saturation branches behind mutants 2 and 15 of release 4.3's draw)
was reviewed before the work against the requirements, the plan, the
locked bench, the miter's ``saturation_limits`` segment, the back matrix
and re-check RTL, the sign-off configuration and sign-off's rules for the
mutant check and the lock. The first field's arithmetic held: code 683
through a unity proc amp and three unity luma terms gives a luma sum of
2049, and with ``K_CB`` at 1024 Cb leaves at code 171, or at 4 under the
mutant.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - Q1
     - With only G's chroma terms named, R's and B's keep their reset
       values. R then saturates at 2047 with no headroom, the re-check's
       gain is 0 and every chroma sample leaves at 512 for ``a`` of 2047
       or 2048, so the re-check field would see nothing.
     - high
     - Both sets are stated in every term (R's and B's chroma terms 0,
       ``K_Y_R`` 4096, ``K_Y_G`` 2048, ``K_Y_B`` 0, ``LUMA_OFFSET`` 600,
       pass-through taps), and the bench prints from the model how many
       output samples the mutated saturation would change. A count of 0
       fails the run.
     - the ``gamut`` run (field 2: 1,320 of 10,240 chroma samples differ);
       ``make check-saturation-fields-fails`` (the miter's plant 13); the
       mutant check's own command for mutant 2 in release-431r
   * - Q2
     - The bench's set writes skip ``LEGALIZE``, and most tests start from
       the last staged set. Fields placed inside the ``gamut`` test would
       leave ``KNEE_BYPASS`` set for its later fields, so the knee would
       no longer be tested there.
     - high
     - Both fields go last in the ``gamut`` run, after its field that
       clips nothing, and each writes ``LEGALIZE`` with its set.
     - ``make check-port-traces`` (the ``gamut`` run equal to release
       4.3's bench up to the fields' start at 671390.140 ns);
       ``make check-mutants-kept``
   * - Q3
     - The locked bench prints no checksum, and only the workload prints
       a cycle count. An edit to the pixel check, the case reading, the
       reset set or the expected latency would leave outputs and cycle
       counts equal and weaken every run.
     - high
     - The diff against release 4.3's bench is insertions only, every
       mutant that release 4.3's bench caught is still caught on the same
       draw, and the port traces of all twelve runs, inputs included, are
       compared before and after.
     - ``make check-bench-insertions`` (115 and 134 lines inserted, none
       removed); ``make check-mutants-kept`` (release-431r against
       release-43r: none lost, 2 and 15 now caught); ``make
       check-port-traces`` (11 runs equal in full, the ``gamut`` run up to
       its new fields)
   * - Q4
     - The GDS writer stamps each library and structure with the time of
       writing, so two builds of one layout differ, and release 4.3's
       record held no digest.
     - high
     - The final DEF is compared by SHA-256 and the GDS by an XOR of every
       layer, against release 4.3's closing build, and both digests are
       recorded.
     - ``make check-same-layout`` on signoff-431a's build (same DEF
       digest, GDS XOR empty on 34 layers; ``runs/release-4.3-layout.txt``)
   * - Q5
     - The survivor's compare lies in the saturation function that the
       back matrix calls for the luma-high, luma-low and normal cases. The
       bench's gray ramps never reach the luma-low call, so a field that
       drives only luma above 2047 could miss it.
     - low
     - Field 1 runs with ``LUMA_GAIN`` 8191 and ``LUMA_OFFSET`` -1024, so
       one ramp crosses both branches (luma sums -3264 to 2874).
     - the ``gamut`` run (field 1: 3,410 of 10,240 chroma samples differ);
       the mutant check's own command for mutant 15 in release-431r, whose
       first mismatch is at pixel 0 of field 1, in the luma-low branch

Release 4.4
-----------

Release 4.4 was not reviewed as a plan. The rows below are the defects
that it mends and what its layout trials found, each with its failing
case, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R1
     - While the pixel domain is in reset its clock gates are held open,
       and the counter snapshot, which has no reset, loads the cleared
       counters and advances its field count at every ``clk_pix`` edge
       until its clear at the eighth. A read in the first ``clk_fab``
       cycles of the reset returns a field count that was never true (4
       to 8 in 164 of 680 runs of ``make check-snapshot-in-reset`` on
       release 4.3.1's RTL).
     - high
     - The snapshot's gate takes ``scan_en`` alone, so the snapshot holds
       until its clear.
     - the ``reset_pix`` run (fails on release 4.3.1's RTL: "FIELD_COUNT
       reads 6, 5.6 clk_pix cycles into a pixel reset");
       ``make check-snapshot-in-reset`` (0 of 680)
   * - R2
     - The status clear toggle is reset by ``rst_fab_n``, and the pixel
       side masks its edges while it sees the fabric reset. When
       ``rst_fab_n`` falls within about two ``clk_pix`` cycles after the
       toggle's rise, the clear of a ``CLEAR_STATUS`` answered OKAY is
       lost (``GAP`` still 1 at 9 of 10 points from 0.1 to 8.7 ns at
       148.5 MHz, 10 of 10 at 120 MHz).
     - high
     - The fabric reset leaves the toggle alone and the pixel reset
       returns it to 0, and the pixel side takes every edge.
     - the ``reset_fab`` run (fails on release 4.3.1's RTL, and checks
       that a fabric reset alone leaves ``GAP`` set); ``make check-reset``
   * - R3
     - Releases 4.0 to 4.3.1 use a compact outline (1.25:1 at 70%),
       where the requirements fix a 1.4:1 rectangle at 54% starting
       utilization at RTL freeze.
     - high
     - The frozen outline with release 2.0's pins, and the floorplan
       checks hold 54 +- 1% and 1.4:1.
     - sign-off's ``goals`` and ``frozen``; ``make check-floorplan``;
       ``check-handoff-lef-frozen``
   * - R4
     - Port buffers left the pins: on the first routed trial of the
       frozen outline 76 port nets had a cell more than 45 um from the
       pin, up to 606 um (an inverter in place of ``vin_c_field_start``'s
       buffer), and ``scan_en`` and ``scan_mode`` had no buffer.
     - medium
     - Every signal port gets a buffer at its pin, which the repairs may
       not resize or replace and which is fixed after the detailed
       placement.
     - ``make check-port-reach`` (46.3 um at most, limit 60)
   * - R5
     - On the same trial a spare tie net, whole by LVS and by the router's
       check, extracted with its eight loads cut off at a stacked via, and
       sign-off's ``parasitics`` check failed on it.
     - medium
     - Each net that the final DEF's extraction shows open takes its
       shapes in path order, with its patch rectangles, and the result
       must extract whole.
     - sign-off's ``parasitics``; ``check-splice-wires-fails``
   * - R6
     - The timing round's useful skew judged a leaf's buffer by the
       registers it delays only. Taking seven knee registers off their
       leaf took an eighth on it from above +0.05 ns to -0.007 ns.
     - medium
     - The buffer is judged by every register left on the leaf too.
     - the timing round's report in the closing run (no leaf made worse)

Found sound
-----------

Line capacity (480 of 512 words at 1,920 pixels), one port a macro (a read
every four cycles, the written slot never read), utilization near 54% at
1.4:1 for the first guess, the north-edge pin count (about 317 on
1,870 um), and idle power with coarse gates near the root.

For release 4.0's change to the floorplan, one reviewer with only the
specification and the change found sound: the core and die areas, the
margins in whole tracks, the channel height of (1304.10 - 968.70) / 3 =
111.80 um against the shared rule, the trial table's tracks, the region
coordinates and densities against the specification's table, the pin maps
(monotonic, with an error where an edge runs out of room, so that the
order cannot change) and the failing copy of the pin order check.

For the spare cells, the setup margin and the leaves-first order, a
second reviewer with only the specification and the change found sound:
the cell mixes and tie counts, the totals of 3,074 cells and 43,130 um2,
the pool of seven tiles (three, two and two) with 84 flops, 28 on
``clk_fab``, and 364 cells, the tile grids, the halos, tie fanout, tied
inputs with open outputs, the hold on the spare gates' enables, the
spares held from the repairs, the power recovery's walk stopping at the
spares, the known reset state, and the spares left out of the gated
share, the replicated registers and the chain counts.
