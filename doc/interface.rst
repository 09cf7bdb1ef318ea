Mugwort-GL interface
====================

This note gives what is seen at the ports and registers of ``mugwort_gl``
in release 4.4, enough to verify the block from outside. The arithmetic
and the pipeline are in the specification (*Mugwort-GL specification*).

Ports
-----

All video and BIST ports are on ``clk_pix``, all AHB ports on ``clk_fab``.
Inputs are sampled on the rising edge. Every output comes from a register
except ``ahb_hrdata``, which is muxed from registers, and ``vin_y_ready``,
``vin_c_ready`` and ``vout_valid``, each of which is its register ANDed
with ``rst_pix_n``. These three go low within a gate delay of
``rst_pix_n`` falling. Their registers are clear whenever ``rst_pix_n``
rises, so the path from ``rst_pix_n`` to them only carries the
asynchronous assertion, and the constraints declare it false for setup.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  =====  ===================================================
port             dir    width  function
===============  =====  =====  ===================================================
``clk_pix``      in     1      pixel clock, 148.5 MHz (120 MHz in release 2.0)
``clk_fab``      in     1      fabric clock, 60 MHz, asynchronous to ``clk_pix``
``rst_pix_n``    in     1      pixel domain reset, active low, asserted
                               asynchronously, at least 16 ``clk_pix`` cycles
``rst_fab_n``    in     1      fabric domain reset (HRESETn), active low, asserted
                               at any time, released on a ``clk_fab`` edge, at
                               least 8 ``clk_fab`` cycles
``scan_en``      in     1      scan shift enable, opens every clock gate
``scan_mode``    in     1      test mode: bypasses the reset synchronizer, disables
                               the SRAMs
``scan_in``      in     8      chain inputs, chains 0 to 6 on ``clk_pix``, 7 on
                               ``clk_fab``
``scan_out``     out    8      chain outputs
===============  =====  =====  ===================================================

Luma stream (west)
~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  =============================================
port                    dir    width  function
======================  =====  =====  =============================================
``vin_y_valid``         in     1      a luma pixel is offered
``vin_y_ready``         out    1      the block accepts it in this cycle
``vin_y_data``          in     10     luma code
``vin_y_line_start``    in     1      first pixel of a line
``vin_y_field_start``   in     1      first pixel of a field (with line start)
``vin_y_field``         in     1      field identity, 0 for progressive formats,
                                      read with the field-start pixel only
======================  =====  =====  =============================================

A transfer takes place in a cycle in which valid and ready are both high.
A luma line is a burst: once its first pixel is accepted, the reader keeps
``vin_y_valid`` high until the last of its ``W`` pixels. A gap is still
handled exactly (see the specification, *Advance and valid bits*) and
sets ``STATUS.GAP``. ``vin_y_ready`` stays high inside a line unless
``bist_en`` is set, and may be low between lines and fields.

The block counts pixels and lines with the committed ``WIDTH`` and
``LINES`` and checks the flags against its count. A first pixel of a line
without ``vin_y_line_start`` is taken as a line start anyway, and
``vin_y_line_start`` on any other pixel of a line, or ``vin_y_field_start``
on any pixel after the field start, is ignored. Each sets
``STATUS.LINE_ERROR``.

Chroma stream (west)
~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  =============================================
port                    dir    width  function
======================  =====  =====  =============================================
``vin_c_valid``         in     1      a chroma pair is offered
``vin_c_ready``         out    1      the block accepts it in this cycle
``vin_c_data``          in     20     Cr code in bits 19:10, Cb code in bits 9:0
``vin_c_line_start``    in     1      first pair of a chroma line
``vin_c_field_start``   in     1      first pair of a field (with line start)
``vin_c_field``         in     1      field identity, not read (the luma stream's
                                      identity selects the vertical phase)
======================  =====  =====  =============================================

A 4:2:0 field of ``N`` luma lines of ``W`` pixels carries ``N/2`` chroma
lines of ``W/2`` pairs. The reader must send chroma line ``j`` before luma
line ``2j-3`` and keep sending luma while chroma is held off. The block
holds ``vin_c_ready`` low at the start of a chroma line until its SRAM
slot is free, which is never earlier than after luma line ``2j-6`` (see
the specification, *Chroma line store*). It holds ``vin_y_ready`` low at
the start of a luma line until the chroma lines that it needs are
complete. The specification (*Response bounds*) gives the cycles after
which each ready rises. Chroma may run up to one field ahead of luma.

Video output (east)
~~~~~~~~~~~~~~~~~~~

======================  =====  =====  =============================================
port                    dir    width  function
======================  =====  =====  =============================================
``vout_valid``          out    1      a new pixel is on the outputs in this cycle
``vout_data``           out    20     luma code in bits 19:10, chroma code in 9:0
``vout_line_start``     out    1      first pixel of a line
``vout_field_start``    out    1      first pixel of a field
``vout_field``          out    1      field identity of the pixel, as read with
                                      the field-start pixel of its field
======================  =====  =====  =============================================

There is no backpressure. Chroma alternates Cb and Cr, starting each line
with Cb. Every code delivered with ``vout_valid`` lies in 4 to 1019.
``vout_valid`` is high for exactly one cycle per pixel, and the pixel
accepted in cycle ``c`` leaves in cycle ``c + L`` when no gap occurs while
it is in the pipeline (``L`` = 45 at 15 taps, see the specification,
*Stages and latency*). While ``vout_valid`` is low, ``vout_data`` and the
three flags hold their last values, and the pixel reset clears them to 0.

AHB-Lite slave (north)
~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  ==================================================
port                dir    width  function
==================  =====  =====  ==================================================
``ahb_hsel``        in     1      slave select
``ahb_haddr``       in     12     byte address
``ahb_htrans``      in     2      IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``      in     1      write
``ahb_hsize``       in     3      must be 2 (word)
``ahb_hwdata``      in     32     write data, in the data phase
``ahb_hready``      in     1      bus ready, qualifies the address phase
``ahb_hreadyout``   out    1      low only in the first cycle of an ERROR response
``ahb_hrdata``      out    32     read data, in the data phase
``ahb_hresp``       out    1      ERROR
==================  =====  =====  ==================================================

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Writes take effect at the end of their data
phase, so a read that follows a write to the same address returns the new
value. Responses are zero wait state OKAY, or the two-cycle ERROR
response, in which case nothing changes. ERROR is given for:

* a transfer whose ``ahb_hsize`` is not 2 or whose address is not word
  aligned,
* a write to a staged register while a commit is pending,
* any write to ``CONTROL`` while a commit is pending or while
  ``STATUS.PIX_RESET`` is set. The response is decided in the address
  phase, before the write data is seen, so ``CLEAR_STATUS`` must wait too.

A write whose address phase is the data phase of a ``CONTROL.COMMIT``
write is treated as written while that commit is pending.

Unmapped addresses read as zero, ignore writes and answer OKAY, as do
read-only registers when written. The holes of the staged range (0x06C to
0x07C) and the ``DECIM_H`` taps above (T-1)/2 are unmapped, so writes to
them answer OKAY even while a commit is pending.

SRAM BIST (north)
~~~~~~~~~~~~~~~~~

=====================  =====  =====  ===============================================
port                   dir    width  function
=====================  =====  =====  ===============================================
``bist_en``            in     1      BIST mode, channel stopped
``bist_select``        in     5      one bit per macro S0 to S4
``bist_write``         in     1      write in this cycle
``bist_read``          in     1      read in this cycle
``bist_addr``          in     9      word address
``bist_data_in``       in     64     write data
``bist_mask``          in     64     bit write enables (1 writes the bit)
``bist_data_out``      out    64     read data
=====================  =====  =====  ===============================================

The BIST controller raises ``bist_en`` at least four cycles before its
first access, keeps it high until four cycles after its last, and accesses
only a stopped channel. A write goes to every selected macro. A read must
select exactly one. If ``bist_read`` is sampled at rising edge ``k``,
``bist_data_out`` changes to the read word at edge ``k + 3`` and holds it
until the next read's data. ``bist_write`` and ``bist_read`` in the same
cycle perform the write only. Functional reads never change
``bist_data_out``, and the pixel reset clears it to 0.

``vin_c_ready`` is low from the rising edge that first samples ``bist_en``
high, and can rise again at the edge that first samples it low.
``vin_y_ready`` follows a registered copy of ``bist_en``, so it goes low
one edge later and can rise only at the edge after the one that first
samples ``bist_en`` low. Video accepted while ``bist_en`` is high, or BIST
writes on a running channel, leave the stored chroma unspecified until the
next field.

After a pixel reset the first chroma line stored goes to slot 0 and each
later line to the next slot, 0 to 4 in rotation. Slot ``k`` is macro
``Sk``, selected by ``bist_select`` bit ``k``. Word ``w`` of a slot holds
pairs ``2w`` and ``2w+1`` of its line as received, in the word format of
the specification (*Data path*, Chroma line store).

Registers
---------

Registers are 32 bits wide at word addresses. Signed fields are
sign-extended on read, and unused bits read as zero. Addresses 0x010 to
0x0EC form the staged set, which takes effect through a commit. The reset
value of each staged register is also the reset value of its active
copy.

=======  =================  ======  ==========  ==============================================
addr     name               access  reset       contents
=======  =================  ======  ==========  ==============================================
0x000    ID                 RO      0x4D474C03  block identity and release
0x004    CONTROL            W       0           bit 0 COMMIT: 1 requests a commit.
                                                bit 1 CLEAR_STATUS: 1 clears GAP, DROPPED,
                                                LINE_ERROR. Reads give bit 0 = commit pending.
0x008    STATUS             RO      0           bit 0 COMMIT_PENDING, bit 1 PIX_RESET, bit 2
                                                GAP, bit 3 DROPPED, bit 4 LINE_ERROR, bit 5
                                                FIELD_ACTIVE
0x00C    PARAMS             RO      T           bits 4:0 ``DECIM_TAPS``
0x010    WIDTH              RW      1920        bits 11:2, pixels per line, multiple of 4,
                                                16 to 2048
0x014    LINES              RW      540         bits 10:1, luma lines per field, even,
                                                10 to 2046
0x018    LUMA_GAIN          RW      4096        coefficient
0x01C    LUMA_OFFSET        RW      0           signed 11-bit whole code
0x020    CHROMA_M00         RW      4096        coefficient, Cb from Cb
0x024    CHROMA_M01         RW      0           coefficient, Cb from Cr
0x028    CHROMA_M10         RW      0           coefficient, Cr from Cb
0x02C    CHROMA_M11         RW      4096        coefficient, Cr from Cr
0x030    K_R_CR             RW      6306        coefficient
0x034    K_G_CB             RW      -750        coefficient
0x038    K_G_CR             RW      -1875       coefficient
0x03C    K_B_CB             RW      7431        coefficient
0x040    GAMUT_LOW          RW      64          bits 9:0, code
0x044    GAMUT_HIGH         RW      940         bits 9:0, code
0x048    KNEE_START         RW      3456        bits 12:0, scale
0x04C    KNEE_SPAN          RW      1280        bits 12:0, scale
0x050    KNEE_CURVE         RW      6554        coefficient
0x054    K_Y_R              RW      871         coefficient
0x058    K_Y_G              RW      2929        coefficient
0x05C    K_Y_B              RW      296         coefficient
0x060    K_CB               RW      2258        coefficient
0x064    K_CR               RW      2660        coefficient
0x068    LEGALIZE           RW      0           bit 0 KNEE_BYPASS, bit 1 RECHECK_BYPASS (see
                                                the specification, *Bypass controls (release
                                                4.1)*)
0x080    VINTERP[p][k]      RW      below       coefficient at 0x080 + 16p + 4k, phase p
                                                0 to 3, tap k 0 to 3
0x0C0    DECIM_H[k]         RW      below       coefficient at 0x0C0 + 4k, k = 0 to 11. Taps
                                                above (T-1)/2 read as zero and ignore writes.
0x100    KNEE_COUNT         RO      0           pixels corrected by the knee in the last
                                                field, 24 bits, saturating
0x104    RECHECK_COUNT      RO      0           pixels corrected by the re-check in the last
                                                field, 24 bits, saturating
0x108    FIELD_COUNT        RO      0           fields completed since the pixel reset,
                                                16 bits, wrapping
0x10C    CLIP_COUNT         RO      0           output samples clipped in the last field,
                                                24 bits, saturating
=======  =================  ======  ==========  ==============================================

WIDTH and LINES hold only the bits listed. Lower bits read as zero.
Firmware must keep them in range. Other values give unspecified video but
never stop the AHB slave.

``VINTERP`` reset values, for both fields (phase 0 and 2 are even luma
lines, 1 and 3 odd):

=======  =====  =====  =====  =====
phase    k=0    k=1    k=2    k=3
=======  =====  =====  =====  =====
even     -96    928    3552   -288
odd      -288   3552   928    -96
=======  =====  =====  =====  =====

``DECIM_H`` reset values by tap count (unlisted taps are 0):

====  ===========================================================
T     DECIM_H[0], DECIM_H[1], ...
====  ===========================================================
11    2048, 1165, 0, -148, 0, 7
13    2048, 1200, 0, -200, 0, 24, 0
15    2048, 1223, 0, -241, 0, 45, 0, -3
17    2048, 1240, 0, -274, 0, 67, 0, -9, 0
19    2050, 1252, 0, -300, 0, 89, 0, -19, 0, 1
21    2048, 1261, 0, -320, 0, 108, 0, -30, 0, 5, 0
23    2048, 1267, 0, -336, 0, 125, 0, -41, 0, 10, 0, -1
====  ===========================================================

Status and counters
~~~~~~~~~~~~~~~~~~~

==================  ==============================================================
``STATUS`` bit      high
==================  ==============================================================
``COMMIT_PENDING``  from the commit write until the pixel domain's acknowledge has
                    been seen to rise and fall
``PIX_RESET``       while the pixel domain is in reset
``GAP``             after a cycle without a transfer inside a luma line
``DROPPED``         after a luma pixel dropped between fields (see the
                    specification, *Lines and fields*). Chroma pairs dropped
                    before a field start do not set it.
``LINE_ERROR``      after a luma flag out of place (see *Luma stream*)
``FIELD_ACTIVE``    from the field-start pixel until the drain of its field ends
==================  ==============================================================

Bits 1 to 5 are pixel domain states seen through a synchronizer, two to
three ``clk_fab`` cycles late (see the specification, *Response bounds*).
The fabric reset clears the synchronizer of bits 2 to 5, so a read in the
first two ``clk_fab`` cycles after its release can return them as 0.
``GAP``, ``DROPPED`` and ``LINE_ERROR`` are sticky in the pixel domain and
cleared by ``CLEAR_STATUS`` or by ``rst_pix_n``.

``CLIP_COUNT`` counts samples, not pixels. A luma or chroma sample is
counted when the output clip changes its value to code 4 or 1019, so a
pixel adds two when both of its samples are clipped (see the
specification, *Data path*).

The four counters come from one snapshot, which the pixel domain takes
when a field has drained. They are written together in one ``clk_fab``
cycle when the snapshot arrives (see the specification, *Response
bounds*), and read zero from a pixel reset until the first field after it
has been delivered.

Where requests meet
-------------------

=======================================  ===============================================
case                                     outcome
=======================================  ===============================================
staged write while a commit is pending   ERROR, register unchanged
commit while a commit is pending         ERROR, nothing changes
commit during a field                    taken when the field has drained, before the
                                         next field-start pixel is accepted, so the
                                         whole next field uses the new set
commit on a stopped channel or after     taken at once, the next write is accepted once
reset                                    ``COMMIT_PENDING`` has cleared (see the
                                         specification, *Response bounds*)
commit while ``STATUS.PIX_RESET`` is     ERROR, nothing changes
set
pixel reset with a commit pending        the commit is cancelled, ``COMMIT_PENDING``
                                         clears, the active set returns to reset values
fabric reset with a commit pending       the commit is withdrawn unless the pixel
                                         domain takes it before it sees the reset. The
                                         active set is the old or the new set, always
                                         one whole set
counter snapshot against a read of a     the read returns the value before or after the
counter                                  update, and all four counters change in the
                                         same cycle
field start against the counter          the field-start pixel waits until the transfer
transfer                                 is idle
pixel reset against the counters         a read returns one whole snapshot or zero.
                                         All four are cleared while
                                         ``STATUS.PIX_RESET`` is set, and the samples of
                                         a field cut short by the reset are never
                                         delivered
fabric reset against the counter         all four read zero after the reset until a
transfer                                 snapshot arrives, and always hold one whole
                                         snapshot. A transfer in progress may be
                                         abandoned, and the next field's snapshot is
                                         then the first delivered
BIST against traffic                     both ready outputs go low (see *SRAM BIST*),
                                         stored chroma is unspecified
chroma ahead of luma                     stored until its slot is free, up to one field
                                         ahead
luma ahead of chroma                     held at the line start until its chroma lines
                                         are complete
pixel reset in mid-traffic               everything in flight is lost, the block waits
                                         for a field start on each stream
fabric reset after ``CLEAR_STATUS``      the clear takes effect, even if ``rst_fab_n``
                                         falls in the next cycle. No fabric reset alone
                                         clears a status bit
fabric reset in mid-traffic              video goes on unchanged
AHB transfer in the first cycle after    served normally
``rst_fab_n`` rises
=======================================  ===============================================

Releases
--------

Release 1.1 adds ``CLIP_COUNT`` and a new ``ID`` value. ``ID`` bits 31:8
read 0x4D474C in every release, and bits 7:0 give the release: 0x01 for
1.0, 0x02 for 1.1. Release 1.0 has no ``CLIP_COUNT``, so 0x10C reads zero
there like any unmapped address, which looks like a field without clipped
samples. Firmware must therefore read ``ID`` before it uses
``CLIP_COUNT``. Ports, latency, throughput and every other register are
the same in both releases.

Release 2.0 is a new layout of release 1.1 with lower power. Its ports,
pins, registers, latency and throughput are release 1.1's, and ``ID``
reads 0x4D474C02 as there, so that the chip takes it in place of release
1.1 without any change. Firmware cannot tell the two apart, and has no
need to.

Release 3.0 is the 148.5 MHz speed grade for 1080p50 and 1080p60, with
release 2.0's ports, pins, registers, latency (42 cycles), throughput and
``ID`` (0x4D474C02). Release 2.0 stays the 120 MHz grade. In release 3.0
the readies and ``vout_valid`` also follow ``rst_pix_n`` low at once (see
*Ports*). Firmware cannot tell the grades apart.

Release 4.0 is the compact derivative of release 3.0. Its ports,
registers, ``ID``, latency and throughput are release 3.0's, and its pins
keep release 3.0's order in a smaller outline.

Release 4.1 adds ``LEGALIZE`` at 0x068, and ``ID`` reads 0x4D474C03. With
``LEGALIZE`` at 0 its video is release 4.0's. Ports, latency, throughput
and every other register are release 4.0's.

Releases 4.2 and 4.3 are release 4.1 at the PDK's cell Liberty revision
0.1.4, release 4.2 by a timing ECO and release 4.3 in a new layout.
Release 4.3.1 is release 4.3 with a stronger testbench. All three keep
release 4.1's ports, registers (``ID`` 0x4D474C03), latency and
throughput.

Release 4.4, which these notes describe, keeps release 4.3.1's ports,
registers (``ID`` 0x4D474C03), latency and throughput in a new layout.
Releases 1.0 to 4.3.1 differ from it at two crossings. In them a counter
read that meets the start of a pixel reset can return a field count above
the true one, and a ``CLEAR_STATUS`` can be lost to a fabric reset in the
next ``clk_fab`` cycle. ``ID`` does not tell releases 4.1 to 4.4
apart.

Reading the counters of one field
---------------------------------

A snapshot can arrive between two reads, so reads of several counters can
mix two fields. To get the four counters of one field, read
``FIELD_COUNT``, then the other three, then ``FIELD_COUNT`` again, and
read all again if the two ``FIELD_COUNT`` values differ. Snapshots come
once a field, so the second attempt always succeeds. This holds only if
no pixel reset falls between the reads, because ``FIELD_COUNT`` then
restarts at 0.

``CLIP_COUNT`` can never saturate: a field has at most 8,380,416 samples.
