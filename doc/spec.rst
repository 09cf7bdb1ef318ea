Mugwort-GL specification
========================

Mugwort-GL is the gamut legalizer and proc amp of one output channel of an
HD frame synchronizer. It takes 10-bit 4:2:0 video from the frame-store
reader, rebuilds 4:2:2 chroma from a five-line chroma store, applies luma
gain and offset and a chroma gain and hue matrix, converts to RGB, pulls
out-of-gamut colors toward the luma axis with a soft knee, converts back,
decimates to 4:2:2 and re-checks the decimated chroma before the output
clip. It sustains one pixel per cycle at 148.5 MHz, the sample rate of
1080p50 and 1080p60.

The block is one flat hard macro, ``mugwort_gl``, on IHP SG13G2 with five
single-port 512x64 SRAMs. The chip carries two copies, one per output
channel. Ports and registers are listed in the interface notes
(*Mugwort-GL interface*). This document fixes the arithmetic, the
pipeline, the clocking and the floorplan of release 4.4, the 148.5 MHz
speed grade. Release 2.0 is the 120 MHz grade.

Sample formats
--------------

We use three number formats inside the block.

=================  =============================================  ======================
name               meaning                                        range
=================  =============================================  ======================
sample             signed 12-bit whole code on the 10-bit scale   -2048 to 2047
coefficient        signed 14-bit, 12 fraction bits                -2.0 to 1.99976
scale              unsigned 13-bit, 12 fraction bits              0 to 1.99976
=================  =============================================  ======================

On input, luma Y is taken as its code (0 to 1023). Chroma is taken as the
difference from mid-scale: ``cb = Cb - 512`` and ``cr = Cr - 512``.
Out-of-gamut RGB stays inside the sample range without wrapping.

Products and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every product of a sample (or a sum of two samples) and a coefficient is
rounded half up to a whole code on its own, before any sum::

    P(x, c) = (x * c + 2048) >>> 12          (>>> is an arithmetic shift, floor)

The rounded products of a stage are then summed and saturated::

    SAT(v) = min(max(v, -2048), 2047)

Saturation is applied exactly where the formulas below write ``SAT``. No
other point clips. The model copies these points one for one.

Data path
---------

The units follow the data from west to east. Each formula gives the value
that leaves the unit. Indices of pixels and chroma pairs are taken within
the current line, and indices of chroma lines within the current field.

Chroma line store (``mg_line_store``)
  Chroma arrives one Cb/Cr pair per transfer, one pair for every two luma
  pixels of a chroma line. Two pairs are packed in each 64-bit word
  (pair ``2w`` in bits 19:0, pair ``2w+1`` in bits 39:20, Cb in the lower
  ten bits of each pair, bits 63:40 written as zero), so one 512-word SRAM
  holds one chroma line of up to 1,024 pairs.

Vertical interpolator (``mg_vinterp``)
  A 4:2:0 field of ``N`` luma lines carries ``Nc = N/2`` chroma lines.
  Luma line ``n`` takes four chroma lines, clamped to the field::

      top(n) = floor(n/2) - 2 + (n mod 2)
      line k of the taps = clamp(top(n) + k, 0, Nc - 1),  k = 0..3

  so line ``2m`` reads chroma lines ``m-2`` to ``m+1`` and line ``2m+1``
  reads ``m-1`` to ``m+2``. The tap set is chosen by the phase
  ``p = 2 * field + (n mod 2)``, where ``field`` is the field identity
  taken at the field start. For each chroma pair ``i``::

      cb_v(i) = SAT( sum over k of P(cb_k(i), VINTERP[p][k]) )
      cr_v(i) = SAT( sum over k of P(cr_k(i), VINTERP[p][k]) )

Proc amp (``mg_procamp``)
  Luma, per pixel, with ``LUMA_OFFSET`` a signed whole code::

      y_p = SAT( P(y - 64, LUMA_GAIN) + 64 + LUMA_OFFSET )

  Chroma, per pair, by the programmed 2x2 matrix (gain and hue)::

      cb_p = SAT( P(cb_v, CHROMA_M00) + P(cr_v, CHROMA_M01) )
      cr_p = SAT( P(cb_v, CHROMA_M10) + P(cr_v, CHROMA_M11) )

Horizontal interpolator (``mg_hinterp``)
  4:2:2 chroma is co-sited with the even pixels. Pair indices are clamped
  to ``0 .. W/2 - 1``, where ``W`` is the active width. For pixel
  ``2i`` the chroma is pair ``i`` as it stands. For pixel ``2i+1`` each
  component is interpolated by the fixed taps (-1, 9, 9, -1)/16::

      c(2i+1) = SAT( P(c(i-1), -256) + P(c(i), 2304)
                   + P(c(i+1), 2304) + P(c(i+2), -256) )

Color matrix (``mg_ycc_to_rgb``)
  Unit luma terms and four chroma products::

      R = SAT( y + P(cr, K_R_CR) )
      G = SAT( y + P(cb, K_G_CB) + P(cr, K_G_CR) )
      B = SAT( y + P(cb, K_B_CB) )

Soft-knee legalizer (``mg_knee``)
  The knee scales the difference vector ``(R - y, G - y, B - y)`` by one
  factor ``g``, so hue and luma are kept. For each component ``C`` of R, G
  and B::

      d_C = SAT(C - y)
      a_C = |d_C|                                   (0 to 2048)
      h_C = clamp(GAMUT_HIGH - y, 0, 2047)  if d_C >= 0
            clamp(y - GAMUT_LOW,  0, 2047)  if d_C <  0
      s_C = 8191                                   if a_C = 0
            min(8191, (h_C * r + 2^(2+e)) >> (3+e)) otherwise

  where ``(r, e) = RECIP(a_C)`` from the reciprocal below, so ``s_C`` is
  ``h_C / a_C`` as a scale. The hard scale is ``s = min(s_R, s_G, s_B)``.
  A pixel with ``s`` below 1 is out of gamut. The knee then bends ``s``
  into the applied factor with a quadratic segment that starts at
  ``KNEE_START`` and ends ``KNEE_SPAN`` later::

      t = clamp(s - KNEE_START, 0, KNEE_SPAN)
      u = (t * t + 2048) >> 12
      q = (u * KNEE_CURVE + 2048) >>> 12
      g = clamp(s - q, 0, 4096)

  With ``KNEE_CURVE = 1 / (2 * KNEE_SPAN)`` the curve follows ``g = s``
  below the knee, meets ``g = 1`` with zero slope at
  ``KNEE_START + KNEE_SPAN``, and never exceeds ``s`` below 1, so a pixel
  always lands inside the gamut. Firmware computes the three values. The
  block does not check that they agree. The result is::

      C' = SAT( y + ((d_C * g + 2048) >>> 12) )

  A pixel is counted as corrected by the knee when ``g < 4096``.

Reciprocal (``mg_reciprocal``)
  ``RECIP(a)`` for ``a`` from 1 to 2048 returns ``(r, e)`` with
  ``r / 2^(15+e)`` close to ``1/a``. The position of the leading one gives
  ``e`` (``2^e <= a < 2^(e+1)``). The 12-bit mantissa ``m = a << (11-e)``
  has bit 11 set. Its bits 10:5 are the table index ``i`` and bits 4:0 the
  fraction ``f``::

      T[k] = round(2^21 / (64 + k)),  k = 0..64     (T[0] = 32768, T[64] = 16384)
      r    = T[i] - (((T[i] - T[i+1]) * f + 16) >> 5)

  The 64 entries ``T[0..63]`` are a constant table. ``T[64]`` is the
  constant 16384. The knee and the re-check each contain their own copies
  of this design.

Back matrix (``mg_rgb_to_ycc``)
  Three luma products, then two color-difference scales on the new luma::

      Y  = SAT( P(R, K_Y_R) + P(G, K_Y_G) + P(B, K_Y_B) )
      cb = SAT( P(SAT(B - Y), K_CB) )
      cr = SAT( P(SAT(R - Y), K_CR) )

Decimation filter (``mg_decimate``)
  ``DECIM_TAPS = T`` symmetric taps, odd, 11 to 23, with ``n = (T-1)/2``
  and the programmed half set ``DECIM_H[0..n]``. Pixel indices are clamped
  to ``0 .. W-1``. Mirrored samples are added first, as 13-bit values
  without saturation, then multiplied::

      F(x, j) = SAT( P(x(j), DECIM_H[0])
                     + sum over k = 1..n of P(x(j-k) + x(j+k), DECIM_H[k]) )

  The filter runs once per pixel and alternates the component. Pixel
  ``2i`` carries ``cb_d(i) = F(cb, 2i)`` and pixel ``2i+1`` carries
  ``cr_d(i) = F(cr, 2i)``. Both are sited at the even pixel. Luma passes
  through unchanged.

Re-check (``mg_recheck``)
  A downstream interpolator rebuilds 4:4:4 from the decimated pairs, and
  that can push a pixel out of gamut again. The re-check rebuilds every
  pixel as such an interpolator would, from the decimated pairs before any
  re-check correction. For pixel ``j`` with luma ``y(j)``::

      pixel 2i:    (cbx, crx) = (cb_d(i), cr_d(i))
      pixel 2i+1:  each of cbx, crx by the horizontal interpolator's
                   formula on pairs i-1 .. i+2 (clamped to 0 .. W/2-1)

  It then converts ``(y(j), cbx, crx)`` with the color matrix formula and
  the color matrix coefficients, and computes ``s_C`` for R, G and B with
  the knee's formula (``d_C``, ``a_C``, ``h_C``, ``RECIP``). The pixel's
  limit is ``v(j) = min(4096, s_R, s_G, s_B)``. Pair ``i`` is scaled by the
  worst pixel that it feeds::

      g_i = min(v(2i-1), v(2i), v(2i+1))      (v(-1) is left out)
      pixel 2i:    Cb out = (cb_d(i) * g_i + 2048) >>> 12
      pixel 2i+1:  Cr out = (cr_d(i) * g_i + 2048) >>> 12

  Luma passes unchanged. Both pixels of a pair are counted as corrected by
  the re-check when ``g_i < 4096``.

Output (``mg_output``)
  Luma and chroma are clipped to the legal codes::

      Y code = clamp(y, 4, 1019)
      C code = clamp(c + 512, 4, 1019)
      vout_data = {Y code, C code}

  ``C`` is Cb on even pixels and Cr on odd pixels, so the stream starts
  each line with Cb.

  A sample is counted as clipped when the clamp changes it, that is when
  ``y < 4`` or ``y > 1019`` for luma and ``c + 512 < 4`` or
  ``c + 512 > 1019`` for chroma. A pixel adds one for each clipped
  sample, so up to two.

Bypass controls (release 4.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.1 adds one staged register that turns off the knee and the
re-check one at a time, and a new ``ID``. The other registers are those of
the interface notes.

=======  ==========  ======  ==========  ===================================
addr     name        access  reset       contents
=======  ==========  ======  ==========  ===================================
0x000    ID          RO      0x4D474C03  block identity and release
0x068    LEGALIZE    RW      0           bit 0 KNEE_BYPASS, bit 1
                                         RECHECK_BYPASS
=======  ==========  ======  ==========  ===================================

Bits 31:2 of ``LEGALIZE`` read as zero and ignore writes. The register
behaves as every other staged register. A write while a commit is pending
gets the ERROR response and changes nothing. The fabric reset clears it
with the rest of the staged set, and a commit copies it into the active
set at the field start, in the same cycle as every other coefficient, so
a change holds from the first pixel of the next field. The knee keeps the
active ``KNEE_BYPASS`` bit and the re-check the active ``RECHECK_BYPASS``
bit, each beside its other active coefficients and cleared by the pixel
reset. Neither bit adds a cycle.

With ``KNEE_BYPASS`` set, the knee's factor is ``g = 4096`` for every
pixel in place of the formula above, so ``KNEE_COUNT`` counts no pixel.
This is not an exact pass-through, because ``d_C`` is still saturated: a
component with ``|C - y|`` above 2047 leaves as ``y + SAT(C - y)``. For
example, with a proc amp gain of 2 at 45 degrees of hue (``CHROMA_M01``
at -5793 and the other three terms at 5793) and flat input codes Cb 0,
Cr 1023 and luma 264, B saturates at -2048 and ``d_B`` at -2048 again, so
B leaves the knee as 264 - 2048 = -1784 instead of the -2048 that entered
it.

With ``RECHECK_BYPASS`` set, the re-check's factor is ``g_i = 4096`` for
every pair. This is exact, since it scales the chroma sample itself, and
``RECHECK_COUNT`` counts no pixel.

The output clip and ``CLIP_COUNT`` do not change. With ``LEGALIZE`` at 0
the video, the latency of 42 cycles, the throughput and every other
register are those of release 4.0.

Skip rules (release 4.3)
~~~~~~~~~~~~~~~~~~~~~~~~

Most components of natural video lie well inside the gamut, and for them
the knee's and the re-check's reciprocal and ratio change nothing. For a
given ``a_C``, ``s_C`` is monotone in ``h_C``. It is at least 4096 where
``h_C >= a_C`` (``a_C = 0`` included) and exactly 8191 where
``h_C >= 2 * a_C``. Release 4.3 uses this per component:

* In the knee, a component with ``h_C >= 2 * a_C`` skips its reciprocal
  and ratio. Its ratio register takes 16382, the value that the ratio
  stage writes for it anyway, so the minimum, the square and the gain see
  what they saw before.
* In the re-check, a component with ``h_C >= a_C`` does the same. Its
  ratio register takes 16382 where the computed value, on the ratio
  stage's doubled scale, is at least 8191, and both give the factor 4096
  after the rounding and the clamp. So every reader (the odd pixel's wait
  register, the three-pixel minimum, which also reads the ratio register
  of the neighbouring pixel, and the clamp) gives the same result for
  both.

The test is taken in the vector stage beside the subtraction and the
headroom clamps, from the same inputs (``C - y`` saturated to 12 bits,
``h_C`` clamped to 0 and 2047). A skipped component's excursion and
headroom registers and its reciprocal registers stay closed behind clock
gates of their own, with the scan-mode override of every other gate, and
its flag travels with the pixel into the ratio stage, where it joins the
zero-excursion term of the saturation. The ratio registers stay clocked.

The skip rules change no output, counter or register, and neither the
latency nor the throughput. Firmware sees nothing of them, and they hold
for every coefficient set, whether or not the knee's values agree with
each other. On the workload 77% of the knee's components and 95% of the
re-check's skip (``runs/skip-counts.txt``).

Default coefficients
~~~~~~~~~~~~~~~~~~~~

Reset values give BT.709 matrices for the 10-bit video range
(``219/224`` between the luma and chroma excursions), a unity proc amp,
legal RGB limits of 64 and 940, and a knee with ``w = 5/32``
(``KNEE_START = 1 - w``, ``KNEE_SPAN = 2w``, ``KNEE_CURVE = 1/(4w)``).
The vertical taps are Catmull-Rom weights for 4:2:0 chroma sited midway
between luma lines (1/4 of a chroma line from the nearer tap). The
decimation taps are a Blackman-windowed half-band filter normalized to a
DC gain of 4096. The values are listed with the registers in the
interface notes.

Pipeline
--------

Stages and latency
~~~~~~~~~~~~~~~~~~

Every arithmetic stage holds at most one row of products: up to three
12x14 products, each with its own rounding carry, summed and saturated.
That leaves about 5.4 ns of logic after clock-to-output, setup, uncertainty
and OCV at the slow corner. Inside each unit the worst paths of its
arithmetic stages must end within 20% of the period (1.347 ns) of each
other, so stages are cut to balance, not just to fit. Luma enters at
stage 0 and leaves from stage ``L - 1``.

=================================  =========================  ==================
stage group                        unit                       cycles
=================================  =========================  ==================
input registers                    ``mg_flow``                1
chroma read and 4:4:4 rebuild      ``mg_line_store``,         12
(luma proc amp inside)             ``mg_vinterp``,
                                   ``mg_procamp``,
                                   ``mg_hinterp``
color matrix                       ``mg_ycc_to_rgb``          1
soft knee                          ``mg_knee``                6
back matrix                        ``mg_rgb_to_ycc``          2
decimation                         ``mg_decimate``            D(T)
re-check                           ``mg_recheck``             12
output                             ``mg_output``              1
=================================  =========================  ==================

The decimation takes a lookahead of ``(T-1)/2`` pixels and
``ceil((T+1)/6)`` stages of up to three products, so::

    D(T) = (T-1)/2 + ceil((T+1)/6)
    L    = 35 + D(T)

====  =====  =====
T     D(T)   L
====  =====  =====
11    7      42
13    9      44
15    10     45
17    11     46
19    13     48
21    14     49
23    15     50
====  =====  =====

Every tap count in the range meets the bound of 50 cycles. The front end
takes 12 cycles rather than the 10 first planned, because the first
chroma pairs of a line need the SRAM read, four vertical products, the
chroma matrix and the two-pair lookahead of the horizontal interpolator
before luma pixel 1 can be completed.

The knee's six stages are: vector and headroom, reciprocal (leading one,
table and interpolation), ratio ``s_C``, minimum and ``t * t``, knee
product and ``g``, and apply. The re-check's twelve are: a four-pixel
lookahead for pair ``i+2``, re-interpolation, the color matrix sums,
their saturation with vector and headroom, reciprocal, ratio, a delay
that pairs each even pixel with its odd neighbor, the three-pixel
minimum, and apply. The front end's twelve are: the read request, the
SRAM read, the capture at the macro pins, tap selection, two vertical
stages, the proc amp, four stages that wait for the two-pair lookahead,
and the horizontal interpolation.

Advance and valid bits
~~~~~~~~~~~~~~~~~~~~~~

Stage 0 is the input register. It captures a luma pixel in every cycle in
which ``vin_y_valid`` and ``vin_y_ready`` are both high. All later stages
move together on the pipeline advance. The pipeline advances in every
cycle except one that follows a cycle with no accepted pixel while a line
was in progress::

    advance(t+1) = not (mid_line(t) and not accept(t))

``mid_line`` is set by the first pixel of a line and cleared by its last.
The advance is a register, so it can be copied once per unit from the
same next-state logic. Each copy drives only its own unit's stage
enables. Under the burst rule of the interface the block never stalls,
and a pixel accepted in cycle ``c`` leaves with ``vout_valid`` in cycle
``c + L``. A gap inside a line freezes every stage for the cycles of the
gap, so a pixel still leaves after exactly ``L`` advancing cycles, and
the gap sets the sticky status bit ``GAP``.

Each stage carries a sideband with the pixel: ``valid``, ``first`` (first
pixel of a line), ``last`` (last pixel of a line), ``fstart`` (first pixel
of a field) and ``field``. Between lines the pipeline advances with
``valid`` low. Lookahead stages substitute edge samples for anything
beyond the line, so lines may follow each other back to back.

The output valid bit is the only register outside the advance. It is set
in a cycle in which a new pixel enters the output register and is low in
every other cycle, including every frozen cycle, so the SDI formatter
never sees a pixel twice.

Lines and fields
~~~~~~~~~~~~~~~~

The active width ``W`` and the luma lines per field ``N`` come from the
committed register set. The luma side counts pixels and lines with them.
The line and field flags of the luma stream are checked against these
counts, not trusted (*Mugwort-GL interface*, section Luma stream).

The luma side has three states.

``IDLE``
  Between fields, and after reset. A pending commit is taken here (see
  below). ``vin_y_ready`` is high once no commit is pending, the counter
  transfer is idle, ``bist_en`` is low and chroma lines 0 and 1 of the
  next field are complete. A pixel accepted with ``vin_y_field_start``
  and ``vin_y_line_start`` starts the field (``ACTIVE``). Any other pixel
  is dropped and sets the sticky bit ``DROPPED``.

``ACTIVE``
  Inside a field. Within a line ``vin_y_ready`` is high unless
  ``bist_en`` is set. At the start of line ``n`` it is high only once the
  four chroma lines of that line are complete. The last pixel of line
  ``N-1`` moves the state to ``DRAIN``.

``DRAIN``
  ``vin_y_ready`` is low for ``L`` cycles while the field leaves the
  pipeline. Then the knee, re-check and clip counters are copied into the
  snapshot registers and cleared, the field counter is incremented, the
  counter transfer to ``clk_fab`` is started, and the state is ``IDLE``.
  The last pixel of the field enters the output register in the cycle
  before. Its clip flags are registered on that same edge, and the
  snapshot takes the clip count plus the registered flags, so it holds
  every sample of the field. There is no cycle to spare: one more register
  on the flag path would need a drain one cycle longer.

So a field-start pixel waits for the pipeline to drain and the counter
transfer to finish. The wait falls in vertical blanking.

Wait at a field start
~~~~~~~~~~~~~~~~~~~~~

When fields follow each other back to back, the field-start pixel waits
for the drain and for the whole four-phase counter handshake. We count the
wait in ``clk_pix`` cycles from the edge that takes the last pixel of a
field to the edge that takes the field-start pixel of the next. The reader
offers that pixel from the first cycle, so ``vin_y_ready`` is low for one
cycle less. The wait is made of:

* the drain of ``L`` cycles, at whose end ``count_req`` rises,
* the round trip of the rising request, which waits for a ``clk_fab``
  edge, takes two ``clk_fab`` cycles through the synchronizer to
  ``count_ack``, waits for a ``clk_pix`` edge and takes two ``clk_pix``
  cycles until ``count_req`` falls,
* the same round trip for the falling request, whose two ``clk_pix``
  cycles bring ``count_ack_sync`` low and then ``vin_y_ready`` high,
* the cycle in which the field-start pixel is taken.

A commit written after the drain adds its own handshake if the pixel
domain sees its request before ``vin_y_ready`` rises. The latest such
commit ends its data phase at the ``clk_fab`` edge at which ``count_ack``
falls. Its request is then seen at the same ``clk_pix`` edge as that fall,
and ``commit_ack`` rises two cycles later in place of ``vin_y_ready``. The
commit's round trip follows: it waits for a ``clk_fab`` edge, takes two
``clk_fab`` cycles through the synchronizer until ``commit_req`` falls,
waits for a ``clk_pix`` edge and takes two ``clk_pix`` cycles until
``vin_y_ready`` rises. A commit written before the drain ends is taken in
the first cycle of ``IDLE``, and its handshake ends within the counter's.

A synchronizer samples a change at the first edge of its own clock after
it. The waits for an edge of the other clock therefore depend on the
relative phase of the two clocks, and we take the bounds below over every
phase. The round trips cannot all take their longest, so the whole wait
is less than the sum of the parts. Only the drain depends on the tap
count. The other parts are set by the ratio of the two clocks, as the two
columns show, and must be derived again for another ratio.

=================================  ==========  ===========
part (``clk_pix`` cycles)          120 MHz     148.5 MHz
=================================  ==========  ===========
drain (``L`` at 11 taps)           42          42
round trip of the rise             7 to 9      7 to 10
round trip of the fall             7 to 9      7 to 10
field-start pixel taken            1           1
whole wait                         57 to 60    58 to 63
allowance (``L`` + 24)             66          66
margin                             6           3
round trip of the latest commit    7 to 9      8 to 10
whole wait with that commit        65 to 68    66 to 73
=================================  ==========  ===========

At 120 MHz the clocks are close to 2 to 1. The wait is then 58 or 59
cycles, and 57 or 60 only when an edge of one clock falls within a few
picoseconds of an edge of the other. A synchronizer that resolves such a
change early can shorten the wait to 55 cycles, which is still far past
the drain. No resolution lengthens it beyond the bounds in the table.

Fields of one length sent back to back lock their starts to ``clk_fab``,
so each field then sees nearly the same phase. A testbench must vary the
phase, or the field length, to reach both bounds.

The integration allowance for a ready output held low is the latency plus
24 cycles. At 148.5 MHz the margin of 3 cycles is about 1.2 ``clk_fab``
periods. One more ``clk_fab`` register in the handshake would take the
worst wait to 67 cycles, past the allowance, and one more stage in the
``clk_pix`` synchronizer of the acknowledge would take it to 64.

The allowance holds only when no commit is written after the drain,
because such a commit can take the wait to the last row of the table.
Firmware that relies on the allowance writes its commit during the field
or its drain.

Response bounds
~~~~~~~~~~~~~~~

The other waits at the ports and registers are bounded in the same way.
We count ``clk_pix`` edges from the edge that takes the pair or pixel
named, and ``clk_fab`` edges from the event to the edge that ends the
address phase of the first AHB transfer that sees it, because a transfer
sees the state after that edge. At 148.5 MHz against 60 MHz:

==============================  ====================================  ===========
response                        path                                  edges
==============================  ====================================  ===========
``vin_y_ready`` rises at a      its last word is written (1), the     2
line start, or at a field       ready register loads (1)              ``clk_pix``
start once the handshakes are
done, after the last pair of
the last chroma line it needs
``vin_c_ready`` rises for a     the luma line counts as done (3),     5
chroma line's second pair,      the window register loads (1), the    ``clk_pix``
after the last pixel of the     ready register loads (1)
luma line that frees its slot
``STATUS`` shows a change of    two-flop synchronizer (the first      2
bits 1 to 5                     edge after the change, then one)      ``clk_fab``
the counters show a new         ``count_req`` synchronizer (2), the   3
snapshot, after the drain ends  capture (1)                           ``clk_fab``
``STATUS`` shows ``GAP``,       toggle synchronizer, edge detect and  3
``DROPPED`` and ``LINE_ERROR``  clear in 3 to 4 ``clk_pix`` cycles    ``clk_fab``
cleared, after the data phase   (20.2 to 26.9 ns, between the first
of ``CLEAR_STATUS``             and second ``clk_fab`` edge), status
                                synchronizer (2)
``COMMIT_PENDING`` clears on a  request seen and acknowledged in 2    6 to 8
stopped channel, after the      to 3 ``clk_pix`` cycles (1 or 2       ``clk_fab``
data phase of the commit        edges), acknowledge synchronizer and
                                request fall (2), the same for the
                                falling request (1 or 2, then 2)
==============================  ====================================  ===========

The ``clk_pix`` rows and the status and counter rows count the edges of
one clock only and hold at any clock ratio. The ``CLEAR_STATUS`` and
``COMMIT_PENDING`` rows place ``clk_pix`` cycles among ``clk_fab`` edges,
like the round trips at a field start, and must be derived again for
another ratio.

Coefficient commit
~~~~~~~~~~~~~~~~~~

The staged set is written over AHB in the ``clk_fab`` domain. A write of
``CONTROL.COMMIT`` raises a four-phase request and locks the staged set.
The pixel domain takes the request in ``IDLE`` only, which is at once on
a stopped channel or after reset, and otherwise at the end of the field
in progress. Taking it raises the one-cycle load strobe, which copies the
whole staged set into the active registers of every unit in the same
cycle, and raises the acknowledge. The new set therefore holds for the
whole of the next field. The request falls when the acknowledge is seen,
and the staged set is unlocked when the acknowledge has fallen.

The chroma side uses no register of the set. Chroma lines are delimited
by the chroma stream's own flags, and the luma side judges whether a
chroma line is complete with the width that is active when it asks. A
commit taken in ``IDLE`` is active before the next field-start pixel is
accepted, so chroma lines of a new format that arrive early are judged
with the new width (a format change needs no special sequence).

Chroma line store
~~~~~~~~~~~~~~~~~

Each new chroma line goes into the next of the five SRAM slots in
rotation, across field boundaries too, so it replaces the line written
five lines before it. The slot of chroma line 0 of a field is recorded
when that line starts and handed to the luma side at the luma field start.
Luma line ``n`` reads the slots of its four tap lines. Reads of all
non-written macros share one address, one word every four pixels, and the
taps select among them, so duplicated edge lines need no extra read.

Chroma line ``j`` is needed by luma lines ``2j-3`` to ``2j+4`` (clamped to
the field). A pair that starts a chroma line is held in the chroma input
register, with ``vin_c_ready`` low, until the line's slot is free:

* same field as the luma side, ``j >= 5``: after luma line ``2j-6`` is done,
* same field, ``j <= 4``: at once,
* chroma one field ahead, ``j <= 4``: once the luma side has done
  ``min(N - 5 + 2j, N)`` lines of its field (all of them in ``IDLE``),
* chroma one field ahead, ``j >= 5``: after the luma field starts.

A luma line counts as done for this rule once its last pixel has passed
the SRAM read stage, at the third edge after the edge that takes it. Within a
chroma line ``vin_c_ready`` is high unless ``bist_en`` is set. Chroma
line ``j`` is complete once a later chroma line or field has started, or
once ``W/2`` pairs of it are written. Luma line ``n`` can start once chroma
line ``min(floor(n/2) + 1 + (n mod 2), Nc - 1)`` of its field is complete.

After a pixel reset both streams wait for their field start. Chroma pairs
are accepted and dropped until a pair with ``vin_c_field_start`` and
``vin_c_line_start``. The reader must restart both streams at the start
of the same field after ``rst_pix_n``, because the chip resets the reader
with the same reset. A chroma line already stored cannot be recovered by
the block.

SRAM wrapper and BIST
~~~~~~~~~~~~~~~~~~~~~

Each ``mg_sram`` contains one ``RM_IHPSG13_1P_512x64_c2_bm_bist``. It ties
``A_DLY`` high and clocks the macro from its own ``mg_clock_gate``,
enabled by a functional access or while BIST is on. In BIST every macro is
clocked and only ``A_BIST_MEN`` follows the macro's ``bist_select`` bit,
because the select arrives from a north pin in the same cycle and the gate
samples its enable before the macro sees the clock. ``A_BIST_CLK`` takes
the same gated clock. ``A_BIST_EN`` comes from a
registered copy of ``bist_en``, and ``A_MEN`` and ``A_BIST_MEN`` are held
low in the cycle before and the cycle after each change of it, as the
macro's datasheet requires. In scan mode both enables are low. Read data
is captured in registers placed at the macro pins with no logic in front
of them. The macro's clock-to-output is 6.42 to 6.73 ns at the slow corner,
with a 5% late derate on top, so the capture registers are clocked 1.0 ns
after their macro by delay cells behind the capture gate (the layout's
*SRAM clocks* step). At the fast corner that delay is about half, well
inside the 2.35 ns clock-to-output before the next read's data can reach
the capture. BIST reads come every cycle, so the read takes one cycle and
no multicycle path is declared. All 64 bits are captured, on a functional
read or a BIST read.

The BIST path drives the macros' BIST pins from the ports with no
register, so that a read sampled at one clock edge returns its data three
edges later: the capture register at the macro, a mux and register in the
channel next to the macro, and a mux and register at the north end of the
column.

Clocks, resets and crossings
----------------------------

Clocks
~~~~~~

``clk_pix`` (148.5 MHz, 6.734 ns) clocks everything but the AHB slave and the staged
registers, which run on ``clk_fab`` (60 MHz). The two clocks are
asynchronous. In scan shift both run at 25 MHz.

Crossings
~~~~~~~~~

=============================  =================  =====================================
signal                         direction          scheme
=============================  =================  =====================================
commit request                 fab to pix         two-flop synchronizer
commit acknowledge             pix to fab         two-flop synchronizer
staged set                     fab to pix         held data, loaded on the request
counter request                pix to fab         two-flop synchronizer
counter acknowledge            fab to pix         two-flop synchronizer
counter snapshot               pix to fab         held data, loaded on the request
status bits                    pix to fab         two-flop synchronizer
status clear toggle            fab to pix         two-flop synchronizer, edge detect
reset state of the other side  both ways          two-flop synchronizer
=============================  =================  =====================================

Held data changes only while its request is low and the receiver's copy
of the request is low too.

Resets
~~~~~~

``rst_fab_n`` is released on a ``clk_fab`` edge, as AMBA requires of
HRESETn, so the AHB slave takes it directly. An AHB transfer in the first
cycle after its release is served normally. ``rst_pix_n`` is asserted
asynchronously and released through ``mg_reset_sync``. In scan mode the
synchronizer is bypassed so that shifting never resets a register.

Request and acknowledge registers are reset at once. Staged registers
clear synchronously four ``clk_fab`` cycles after ``rst_fab_n`` falls,
and the counter snapshot eight ``clk_pix`` cycles after ``rst_pix_n``
falls, so held data never changes while the other side may still capture
it. The snapshot's clock gate stays shut until that clear. Each side sees
the other's reset through a synchronizer and returns its end of each
handshake to idle.

The status clear toggle is not reset by ``rst_fab_n``. The fabric side
returns it to 0 while it sees the pixel reset, which clears the status
bits itself, and the pixel side takes each of its edges. A
``CLEAR_STATUS`` answered OKAY therefore takes effect whatever
``rst_fab_n`` does after it, and no fabric reset alone clears a status
bit.

======================  ===========================================================  ========================
reset                   effect of this reset alone                                   minimum length
======================  ===========================================================  ========================
``rst_pix_n``           Pipeline, line store state, active registers (to their        16 ``clk_pix`` cycles
                        reset values) and counters reset. Both streams wait for
                        their field start. A pending commit is cancelled on the
                        fabric side. A commit written while ``STATUS.PIX_RESET``
                        is set gets an ERROR response, and one written earlier in
                        the reset is cancelled like any pending commit.
``rst_fab_n``           AHB slave and staged registers reset. A pending commit is     8 ``clk_fab`` cycles
                        withdrawn unless the pixel domain takes it before it sees
                        the reset, so the active set is the old or the new set,
                        always one whole set. The video, the status bits and the
                        counters in the pixel domain go on. A counter transfer in
                        progress is abandoned and the next field's snapshot is
                        delivered.
======================  ===========================================================  ========================

Clock gating and scan
---------------------

The idle channel is the design case, because the fanless chassis must
hold its power with a channel disabled. Every stage register is behind a
clock gate enabled by the unit's advance and that stage's valid bit, with
two kinds of exception that draw less:

* Values that stages only carry ride in rotating stores: luma and the
  difference vector through stages 2 to 4 of the knee, luma and the
  pair's own chroma through the re-check's stages 7 to 11, and the
  lookahead luma of the decimator and the re-check. A store has one entry
  for each stage that it replaces. It is written from the chain's first
  register on every advance, valid or not, so that the entry under its
  one-hot pointer is the one written that many advances ago, which is
  what the last copy held. Each entry has its own gate, opened by the
  advance when the pointer selects it, and the chain's last register
  keeps its stage gate. Per advance one entry loads in place of every
  copy.
* The sideband bits (valid, first, last, field start and field) of the
  knee, re-check, decimator, horizontal interpolator and both color
  matrices shift through one gate for each unit, which opens only when an
  advance would change one of them, that is at line and field edges. The
  pixel-parity bits flip on every advance and stay on the unit clock.
  The flow unit's line counters and the line store's line and field
  registers have gates on their own enables.

Each unit has one coarse gate above its stage gates, placed near the
clock root. The coarse gate is open while the unit holds valid data or a
line tail, in the cycle before valid data arrives from the unit upstream,
and for the load strobe. The line store's own gates, the SRAM gates among
them, also open while BIST is on. With ``vin_y_valid``
low only the trunk to the coarse gates, the flow control registers and
leakage remain. All gates are ``sg13g2_slgcp_1`` cells behind
``mg_clock_gate``. The test enable of every pixel gate but the counter
snapshot's is ``scan_en`` or the pixel reset, so each gated flop sees
clock edges while its asynchronous reset is asserted, whatever state the
gate latch powers up in. The snapshot's gate and the fabric gates take
``scan_en`` alone, because the snapshot has no reset and must hold until
its delayed clear (section Resets).

Standard-cell power over the 20,000-cycle idle run must be at most 15%
of the workload's, and at least 90% of the flops must sit behind a clock
gate.

Scan uses mux-D flops: seven chains on ``clk_pix`` and one on
``clk_fab``, none ending on a synchronizer's first stage. ``scan_en``
opens every clock gate. ``scan_mode`` bypasses the reset synchronizer and
disables the SRAMs. The stores' pointers are scanned like any flop, so
video may start only after a pixel reset that follows scan.

Floorplan
---------

The core is a 1.4:1 rectangle, wider than tall, sized at RTL freeze for
54% starting utilization (cells of the synthesized scan netlist and the
macros over the core area, spare cells left out):

=================  ==============================================
core               1968.48 x 1406.16 um (1.400:1), 2,767,998 um2
die                1988.64 x 1428.84 um, 2,841,448 um2
core margins       10.08 um east and west, 11.34 um north and south
cells at 54%       735,790 um2 of scan netlist cells and 750,512 um2
                   of macros (53.70% at the floorplan)
east of column     1182.00 x 1406.16 um, 1,662,081 um2
=================  ==============================================

In the final layout of run signoff-44a the cells and macros fill 58.8% of
the core. The standard cells east of the column, spares included and fill
left out, cover 817,095 um2, 49% of the area there.

* The five SRAMs (784.48 x 191.34 um) form a column along the west core
  edge. From south to north: S0 (mirrored, pins up), channel A, S1 (pins
  down), S2 (mirrored, pins up), channel B, S3 (pins down), S4 (mirrored,
  pins up), channel C under the north edge. Slot ``k`` of the line store
  is macro ``Sk``, so the BIST read-back's groups (S0 and S1, S2 and S3,
  S4) each share a channel.
* S1 and S2, and S3 and S4, stand back to back 6 um apart. Each macro's
  Metal2 reaches within 0.025 um of its edge, which needs 2 um. The 6 um
  date from one run of the kit's DRC deck that reported NW.b1 inside the
  macros at 2 um. The seam check marks the seam only below 0.62 um (NW.b),
  and the gap stays at 6 um.
* A channel's height is ``(H - 5 x 191.34 - 2 x 6) / 3`` and must be at
  least 110 um, so the core must be at least 1,299 um tall. The core gives
  145.8 um (*Outline shape*). Each channel holds the capture registers, write
  drivers and address registers of the macros that face it. Halos on the
  pin sides are small and explicit.
* A net into macros of more than one channel (the shared write data)
  gets a write driver in each channel, beside the pins that it drives, so
  no branch of it crosses the column to reach a macro.
* Each BIST data, mask and address input runs down the column as a trunk:
  from its port buffer one x8 buffer in each channel, north to south, each
  driving the next and an x4 local driver for the channel's pins. The
  trunk is kept from the repairs, so that hold padding for the near
  channel goes on its local net and does not delay the far ones.
* Every pin is release 2.0's, in shape, edge and place, and sign-off holds
  them and the outline to ``signoff/release-2.0.def``. Luma pins sit at
  the west mouth of channel B and chroma pins at channel A. The data path
  runs east in unit order to the output pins at the south end of the east
  edge.
* Every signal port has a buffer of its own at its pin, so that no port
  carries a long wire. The placement puts each port buffer at its pin and
  marks it so that the repairs neither resize nor replace it, and it is
  fixed in place after the detailed placement. The hold repair may still
  put delay cells between an input pin and its buffer (139 inputs in
  signoff-44a). In the final DEF of signoff-44a the first cell on every
  signal port's net lies within 46.3 um of its pin (Manhattan, pin centre
  to cell centre, at ``bist_en``, whose first cell is such a delay cell),
  and every port buffer within 44.9 um. The clock ports are left out,
  since their nets feed the trees' root buffers.
* The register bank, the flow control and the line store place freely
  (*Unit regions*). In signoff-44a the register bank lies mostly in the
  middle of the core between the two bands, where its coefficients reach
  every unit, with about a sixth of its area under the AHB pins. The BIST
  read-back registers stand beside the column's east edge, between S2 and
  S4, and their outputs run north to the pins over the column.
* Power: Metal1 rails, TopMetal1 straps (4 um wide at a 75.6 um pitch, 26
  of each net), which are the block's supply pins and reach the rails
  through via stacks, and Metal5 straps over the SRAMs, crossing their
  Metal4 supply pins. Metal5 runs parallel to the rails, so straps over
  the standard cells would block the rails' via stacks, and there are
  none. Nothing is drawn on TopMetal2. The chip's TopMetal2 straps are
  taken east to west every 90 um, VDD and VSS in turn, and feed each
  TopMetal1 strap where they cross it (*Mugwort-GL integration notes*,
  section Supply).

Outline shape
~~~~~~~~~~~~~

The outline is the one frozen at RTL freeze, release 2.0's die with its
pins, which release 3.0 has too. The stacked column leaves channels of
``(H - 968.70 um) / 3``, which the core's 1406.16 um make 145.8 um. That
height is what the channel rule of 110 um (``MIN_CHANNEL``) is held
against, so the channels keep 35.8 um in hand. The rule comes from a
global-route trial of the column on the compact outline, where channel B's
mouth took 93% of its real Metal5 tracks at 87.9 um and 82% at 111.8 um,
which routed in detail with no marker (*Compact derivative 4.0*, section
Column trial).

The mouth check (``make check-mouths``) counts the tracks that the global
route takes across each channel's east mouth on the two layers that cross
it (Metal3 and Metal5, 0.42 um pitch, 347 real tracks at 145.8 um) and
holds each to 90% of the real tracks. On the global route of signoff-44a:

=======  ================  ================
mouth    Metal3 (of real)  Metal5 (of real)
=======  ================  ================
A east   136, 39%          165, 48%
B east   220, 63%          264, 76%
C east   113, 33%          138, 40%
=======  ================  ================

Channel B carries the most, since the luma crosses the column there and
the BIST trunks for S2 and S3 enter it from the east. Its Metal3 takes
more than the router's adjusted capacity (174 tracks) but 63% of the real
ones.

Unit regions
~~~~~~~~~~~~

Each arithmetic unit has a region east of the column, in data-flow order
(``UNIT_REGIONS`` gives them as fractions of the area east of the column).
After global placement each unit's cells are mapped, in their
arrangement, from the box of their middle 90% onto the region, and
placement goes on from there. The regions guide the start and do not
fence the cells, since the router's placer keeps every cell out of a
region that does not belong to it, the repairs' buffers too. The flow
control, the register bank and the line store, which talk to every unit,
place freely.

==============  ======================  ========  ===============  =========
unit            region x0 y0 x1 y1      area um2  final cells um2  in the
                (um)                              (of region)      region
==============  ======================  ========  ===============  =========
u_vinterp       903 714 1080 1277       99,725    33,964 (34%)     31%
u_procamp       1080 714 1210 1277      73,132    30,642 (42%)     60%
u_hinterp       1210 714 1305 1277      53,187    24,527 (46%)     23%
u_ycc_to_rgb    1305 714 1447 1277      79,780    34,011 (43%)     10%
u_knee          1447 714 1979 1277      299,175   134,687 (45%)    86%
u_rgb_to_ycc    1269 405 1529 714       80,445    48,434 (60%)     58%
u_decimate      903 11 1269 714         257,623   119,614 (46%)    74%
u_recheck       1529 11 1979 714        315,795   151,243 (48%)    88%
==============  ======================  ========  ===============  =========

The last two columns are counted on the final DEF of signoff-44a, with the
units that ``make unit-wires`` gives the cells. A unit's cells are the standard cells named by the unit
and, since synthesis leaves most cells with generated names, those that
take the unit of the cells they are wired to, fill left out. The last
column is the share of that area whose cells have their centre inside the
region.

The north band runs west to east from the vertical interpolator, which
faces channel B, to the knee. The back matrix turns the data south between
the bands, and the south band runs west to east from the decimator to the
re-check beside the output pins. The knee, the decimator and the re-check
keep most of their cells in their regions. The four small units of the
north band keep their order but spread east and south of their regions,
and most of the color converter lies over the west end of the knee's.
The back matrix is one cluster, and its 41 registered signals to the
decimator are 312 um long on average, while the knee's 34 registered
signals into the matrix average 762 um. The longest wires between units
run from the line store's chroma word and status registers to the flow
control (up to 3,497 um of routed wire for ``chroma_words_q[5]`` and
3,209 um for ``bist_active_q``) and from the flow control's load strobe,
which reaches every unit (3,465 um).

Spare cells
-----------

The layout carries spare cells for metal-only changes, in modules spread
over the standard-cell area. A change of release 1.1's size must fit in
the modules near the units that it touches: the clip counter took 74 scan
flops, 50 on ``clk_pix`` and 24 on ``clk_fab``, and 330 cells (*Release
1.1 ECO*, Netlist update).

Tiles and reach
~~~~~~~~~~~~~~~

``flow/spares.tcl`` inserts the modules from the hook before the
placement's repair (``flow/pre_resize.tcl``), after the timing-driven
global placement and the mapping of the units onto their regions, and so
before the clock tree. It takes the standard-cell area as zones: the three
channels that the macro placement makes (the exclusive regions
``channel_A`` to ``channel_C``) and the core east of the SRAM column with
its halos. Each zone is cut into equal tiles of at most 140 um on a side
(``SPARE_TILE``), and each tile gets one module at its centre. The cells
are put on legal sites in a few rows round the centre, and the detailed
placement legalizes them with the rest. A module in a channel joins the
channel's group, or the placer would push it out.

No point of a tile lies more than half its width and half its height,
under 140 um, from the centre. The step fails if a placed cell lies
further from every centre. We state the reach as 150 um
(``SPARE_REACH``): every placed standard cell lies within 150 um,
Manhattan, of a module, which leaves 10 um to the legalizer. The tiles
are:

=====================  ======  ===================
zone                   tiles   tile (um)
=====================  ======  ===================
channels A and B       6 each  131.1 x 133.8
channel C              6       131.1 x 139.8
east of the column     9 x 11  131.3 x 127.8
=====================  ======  ===================

That is 117 modules. East of the column, tile ``m<i>x<j>`` lies in column
``i`` from the west and row ``j`` from the south, counted from 0. In the
channels the tiles ``a0`` to ``c5`` run west to east.

Module mix
~~~~~~~~~~

A plain module is sized for the end of a register change: a field of two
bits taken from the active registers of the shadow set to a few gates at
the point of use.

========================================  ======================================
function                                  cells
========================================  ======================================
the two bits registered at the point      2 scan flops (``sg13g2_sdfrbpq_1``)
of use, with a leaf for up to 8 flops     behind 1 clock gate, 1 clock buffer
                                          (``sg13g2_buf_4``)
load or select, one per bit               2 MUX2
invert or compare, one per bit            2 XOR2
decode and qualify with a valid bit       4 NAND2, 4 NOR2
merge into a stage's select               2 a21oi, 1 a22oi
polarity                                  4 inverters
drive into the next tile                  2 buffers (``sg13g2_buf_2``)
========================================  ======================================

That is 25 cells and 7 tie cells, about 440 um2. The pool module near
``u_regs``, ``u_flow`` and ``u_output`` carries a share of a counter
change like release 1.1's, which took 3.5 cells of logic for each flop: a
counter bit needs an XOR2 for its sum and a NAND2 and inverter or an
AND-OR for its carry, a register bit a MUX2 for its write enable and an
AND-OR for its read-back. The pool module has 12 flops, 8 on ``clk_pix``
and 4 on ``clk_fab``, a gate for each clock, 2 clock buffers and 36 cells
of logic (4 MUX2, 6 XOR2, 6 NAND2, 6 NOR2, 4 a21oi, 2 a22oi, 6 inverters,
2 buffers), 52 cells in all. It holds at least as many of each type as a
plain module.

The pool is chosen from the placement. The tile that holds the most
registers of ``u_regs`` takes the pool mix, then that of ``u_flow``, then
that of ``u_output``, then each unit's next, until the pool carries 74
flops, 24 of them on ``clk_fab``, and 330 cells (``SPARE_POOL_NEED``, tie
cells left out). In signoff-44a seven tiles do, with 84 flops, 28 on
``clk_fab``, and 364 cells:

========  ============  ===================
unit      pool tiles    registers of the
                        unit in the tile
========  ============  ===================
u_regs    m2x4, m2x7    80, 58
u_flow    m2x10, m1x8,  52, 49, 45
          m3x10
u_output  m8x0, m7x0    12, 11
========  ============  ===================

Ties, outputs and clocks
~~~~~~~~~~~~~~~~~~~~~~~~

* Every spare input is tied low, at most 8 pins to a tie cell, which is
  Liberty's fanout limit and what sign-off's electrical check holds.
  Outputs are left open.
* A spare flop has its data, scan input, scan enable and reset tied low.
  It is held in reset, so it is known in simulation from the start, and
  lies in no scan chain. A change that uses it links it into a chain to
  keep full scan.
* Each module's flops hang on a gate (``sg13g2_slgcp_1``) of their own for
  each clock. The gate's scan enable is tied low and its enable comes
  from the output of the module's first flop, which reset holds at 0, so
  the gate stays shut.
* A tie on the gate's enable does not serve. The router's timer carries
  the constant through the gate and reports the flops as unclocked
  registers, and OpenROAD's timer takes their clock pins for constants and
  leaves them without a clock, while its ``check_setup`` stays silent.
  Both timers read a flop's output as unknown, so with the flop on the
  enable the clock reaches every spare flop in both modes, and the CI
  check asks each spare flop for it.
* The modules' gates hang on a spare clock of each clock, the output of
  one more gate at the clock pin, shut in the same way. Of the spares only
  these two gates' clock pins toggle. With the modules' gates on the
  free-running clocks instead, a trial on this outline drew 1.14 mW more
  in the project's idle power check after global route (2.14 against
  1.00 mW, at 120 MHz), several times the margin under the power goal.
* A change that needs a clock in a module opens its spare clock's gate,
  which starts the spare clock's tree in every module, or moves the
  module gate's clock pin to a leaf of the running tree nearby. The
  clock buffers stand beside the flops, since a leaf drives at most 8.

Every spare cell is named ``spare_<tile>_<type>_<n>``:
``spare_m2x7_fabflop_3`` is the fourth fabric-clock flop of the pool
module in tile ``m2x7``, and ``spare_clockpix_pixgate_0`` is the gate of
the pixel clock's spare clock. ``make check-spares`` lists them by module
and type (*Project checks*, Spare cells).

Repairs
~~~~~~~

* The logic, buffers and ties are kept from the repairs from the moment
  they are inserted. The flops and gates follow once the clock
  tree stands (``flow/spare_cells.tcl``, from the tree stage's hook), with
  the spare clocks' trees, because the tree builder cannot connect a flop
  that is marked so.
* The clock gate placement before the tree leaves the spare gates where
  they stand, and fixes the spare clocks' gates at their pins. Left free,
  the ``clk_pix`` one moved 700 um into the die with the tree.
* The functional hold pass leaves out the spare gates' enables, which it
  cannot pad. In signoff-44a their hold slack is at least 0.161 ns at the
  fast corner.
* The ECO rounds, the clock tree's power recovery, the data cells' power
  recovery and the timing round mark the spares again and pass over them.
  The clock tree's power recovery sizes only tree buffers that are not
  kept, and its walk down a branch stops at a spare gate.

Cost
~~~~

In signoff-44a the spares are 117 modules and the two spare clocks, 4,002
cells of 55,180 um2, 2.0% of the core, counted by type on the final DEF:

================  =====  =========  ==================================
type              cells  area um2   cell
================  =====  =========  ==================================
flops, clk_pix    277    17,591     ``sg13g2_sdfrbpq_1``
flops, clk_fab    29     1,842      ``sg13g2_sdfrbpq_1``
clock gates       126    3,886      ``sg13g2_slgcp_1``
clock buffers     124    1,800      ``sg13g2_buf_4``
buffers           234    2,123      ``sg13g2_buf_2``
NAND2, NOR2       964    6,996      ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
inverters         482    2,624      ``sg13g2_inv_1``
MUX2              248    4,500      ``sg13g2_mux2_1``
XOR2              262    3,803      ``sg13g2_xor2_1``
a21oi, a22oi      372    3,600      ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
tie cells         884    6,416      ``sg13g2_tielo``
================  =====  =========  ==================================

The flop and gate counts include one flop and one gate for each spare
clock. The farthest standard cell lies 131.4 um from a module. The spare
clocks' trees do not toggle, so the spares draw almost nothing on the
workload. They take room from the logic, though. The repairs after the
tree and at global route aim 0.2 ns above the setup target, which the
knee's square stage needed on the compact outline with the spares in
place (*Compact derivative 4.0*, section Spares and setup margin).

Repair margins and ECO
----------------------

The flow repairs on estimated parasitics up to the routed layout, and an
ECO stage repairs what is left on the extracted layout. Sign-off reads the
wire capacitance 12% above nominal at the slow corner and 12% below at the
fast corner, and the ECO extracts the same way. The margins are set from
the gaps seen between estimate and extraction:

=====================  ==========  ==================================================
margin                 value       reason
=====================  ==========  ==================================================
hold, scan links       0.07 ns     99% of scan data inputs extract within 0.07 ns
                                   of their placement estimate
hold, other            0.2 ns      functional data inputs 0.19 ns, ports 0.17 ns
                                   (99%), SRAM pins further, which the ECO mends
capacitance            15%         the slow corner's 12% and two repair buffers seen
                                   10% over their limit once extracted
slew                   10%         the SRAM inputs' limit is 0.38 ns at the fast
                                   corner, and one write-data pin was extracted at
                                   0.386 ns where its estimate had met the limit
ECO setup              0.05 ns     the ECO works on the extracted layout
ECO hold               0.03 ns     the ECO works on the extracted layout
clock power, setup     0.10 ns     floor of the clock tree's power recovery: the
                                   ECO's margin and 0.05 ns for the clock nets
                                   routed again and the moved mean arrival
clock power, hold      0.08 ns     the same, over the ECO's hold margin
=====================  ==========  ==================================================

The clock tree's power recovery follows the ECO rounds: it takes clock
buffers one size down where both modes at both corners keep these floors,
the clock slew stays under the tree's aim and the mean clock arrival, from
which the port budgets count, moves no further than the port paths allow.
It times on sign-off's extraction (*Release 3.0 speed grade*, section
Clock power recovery).

Every stage, synthesis included, times the cells with the PDK's cell
Liberty revision 0.1.4, which sign-off reads at every corner. The flow
platform's copies (revision 0.1.3) have the same delay tables but less
input pin capacitance (*Release 3.0 speed grade*, section Liberty
revisions). The hold margins above were measured with the PDK's revision.

Two stages follow on the routed layout, each on OpenROAD's extraction of
the layout before it, with unchanged cells and spares locked and only the
nets at changed pins routed again:

* The data cells' power recovery (``flow/power_recovery.tcl``) takes each
  cell one size down where every path through it keeps 0.10 ns of setup at
  the slow corner and the worst hold slack keeps 0.08 ns. In signoff-44a
  it sized down 1,203 cells.
* A timing round (``flow/timing_eco.tcl``) mends what that extraction
  shows under the ECO's margins of 0.05 ns setup and 0.03 ns hold. The
  capture registers of a failing stage get a later clock through a buffer
  ahead of their clock pins where the stage that they launch has the
  slack (useful skew). A leaf's buffer is judged by every register left
  on the leaf as well as by those it delays, because taking clock pins off
  the leaf changes its driver's load. Cells on the paths left are sized up
  where fill stands beside them, and an end short of hold gets a delay
  cell. In signoff-44a the round put 3 buffers ahead of 4 registers of the
  knee's square stage and sized up 5 cells, and ended at +0.028 ns of
  setup at the slow corner.

Each repair of slew and capacitance comes after the timing repair of its
stage (global route and ECO), because buffers of the timing repair can
drive more than their limit. In the ECO, hold is repaired once more after
the limits, because a driver sized up for slew speeds up its padded path,
and a second round extracts the first round's layout and repairs what the
nets that it routed again left.
The hold margins come from every endpoint's hold slack on a routed layout
of release 2.0's flow, from the placement estimate and from the kit's
extraction (``make hold-correlation``). The ECO places only new and resized cells,
with the others locked, and routes again only the nets that they touch.

Release 1.1 ECO
~~~~~~~~~~~~~~~

Release 1.1 (commit ``03c205c``) was built as an ECO on release 1.0's
routed database, with the RTL change as patches to a copy of the sources.
That commit holds the ECO's scripts and configuration and rebuilds it.
Release 2.0 carries the same function in a layout of its own, and keeps
release 1.1's pins and outline.

Metal-only change (release 4.1)
-------------------------------

Release 4.1 is release 4.0's routed database with ``LEGALIZE`` wired from
its spare cells (*Bypass controls (release 4.1)*, *Spare cells*). Every
cell of release 4.0, fill included, keeps its master, place and
orientation, so the layers below Metal1 are release 4.0's and a chip that
carries release 4.0 takes the change in its metal and via masks.
``eco/legalize.tcl`` makes the change: it connects and disconnects pins
of named cells, routes only the nets whose pins changed, and stops if a
cell was added, moved or resized, if a net it touched has more than 8
loads, or if a marker or antenna violation is left. The patched RTL is
synthesized only as the reference that sign-off's equivalence check
compares the changed netlist with, register by register.

Register bank
~~~~~~~~~~~~~

The pool modules in tiles ``m2x8`` and ``m2x7`` (and ``m1x7`` beside
them) take the decode, the staged bits and the word gate, and the plain
module in ``m2x9`` the read-back beside the ``ahb_hrdata`` output buffers.

* The address-phase decode of word 0x068 is ANDed with the next state of
  ``commit_pending`` (the OR of the next states of ``commit_req`` and
  ``commit_wait``). A write to the word while a commit is pending then
  takes the ERROR response: the term clears the next state of
  ``write_phase`` and ``HREADYOUT`` and sets that of ``HRESP``. The next
  state of ``write_phase`` already holds the transfer, the write and every
  other refusal, so the term needs nothing else.
* The data-phase decode of ``data_word`` gives the write strobe, the read
  of word 0x068 and the read of word 0 for bit 0 of ``ID``.
* The two staged flops (``spare_m2x8_fabflop_1`` and ``_2``) are built as
  every staged word: the reset pin is tied high, the word gate
  ``spare_m2x8_fabgate_0`` opens on the write strobe or the delayed staged
  clear, and D is the write data ANDed with the inverted clear.

Active bits and gain force
~~~~~~~~~~~~~~~~~~~~~~~~~~

The active ``KNEE_BYPASS`` bit is ``spare_m5x5_pixflop_1`` and the active
``RECHECK_BYPASS`` bit ``spare_m5x4_pixflop_1``, each in the module beside
some of its unit's active coefficients. Each takes D from its staged bit
through two spare buffers, its clock from the leaf of its unit's
coefficient clock gate that clocks those coefficients, and its reset from a
reset net of its unit, so it loads in the commit's load cycle with the rest
of the active set.

On release 4.0's routed timing the D inputs of the gain registers
(``gain_next`` to ``gain_g`` and to ``limit_g``) had 0.365 ns (knee) and
0.235 ns (re-check) of setup slack at the slow corner, from sign-off's
extraction. A gate in that path and its detour to a module would take
about as much, so the force enters through each gain flop's scan
multiplexer, which is at the same point of the logic:

* the flop's scan enable becomes ``scan_en`` OR the active bit;
* its scan data becomes the chain's data while ``scan_en`` is high and the
  forced bit otherwise (0 for bits 11 to 0, 1 for bit 12).

While the active bit is set, the register therefore loads 4096 at every
advance, as the patched RTL's forced ``gain_next`` does. In shift mode the
chains are unchanged. The functional D paths keep their slack, and the new
paths (active bit to scan enable) have several nanoseconds.

Clocks
~~~~~~

No spare clock's tree is started. Each used flop or gate hangs on a
running net with at most 7 loads before the change, near its module and
with a driver that keeps the clock slew where it was:

================================  =====================================  =====
used cell                         clock net (driver)                     loads
================================  =====================================  =====
``spare_m2x8_fabgate_0``          ``clknet_leaf_4_clk_fab``              7
(word gate; its flops follow)     (``buf_16``, the net of six other
                                  staged words' gates)
``spare_m5x5_pixflop_1``          ``clknet_leaf_8__000692_``             7
                                  (``buf_2``, knee coefficient gate,
                                  ``knee_start`` and ``knee_span``)
``spare_m5x4_pixflop_1``          ``clknet_leaf_4__000667_``             5
                                  (``buf_2``, re-check coefficient
                                  gate, ``gamut_high`` and ``k_g_cr``)
================================  =====================================  =====

A first choice took the nearest leaves with the fewest loads, which had
``buf_1`` drivers, and raised sign-off's clock slew from 106 to 129 ps
(limit 150 ps). With the leaves above it stays at 106 ps.

``make eco-timing`` reports the clock arrival at each new flop and at the
flops it talks to on sign-off's layout and extraction (*Release 4.1 ECO*
run record).

Scan, reset and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Each used flop is linked into a chain of its clock ahead of a flop on the
  same clock net or gate: both active bits into chain 4 (590 flops, the
  other pixel chains 588 or 589), the staged bits into chain 7 (721).
* The staged bits have no reset, as every staged word, and the delayed
  staged clear sets them to 0. The active bits clear with their unit.
* ``constraints/mugwort_gl_legalize.sdc`` adds the two staged bits to the
  staged set's exceptions (a bound of one pixel period on the copy into
  the active bits, no hold check), in both modes. The qualified crossing
  of the staged set names them as well. No other exception is added.

Spare cells used
~~~~~~~~~~~~~~~~

The change uses 107 spare cells, with 245 nets routed again:

==============================  =====
cell                            count
==============================  =====
scan flops                      4
clock gate                      1
NAND2                           28
inverters                       27
MUX2                            16
NOR2                            14
a21oi, a22oi                    7
buffers (``buf_2``, ``buf_4``)  10
==============================  =====

The tiles of the register bank take 54 of them (two buffers among them
start the staged bits' runs to the units), those of the knee 27 and those
of the re-check 26. The list below is the ECO's own.

.. include:: spares-4.1.rst

Revisions
---------

Release 4.4 keeps release 4.3's function, register map (``ID``
0x4D474C03), latency and 148.5 MHz grade, and mends two crossings: the
counter snapshot holds through a pixel reset until its delayed clear, and
a ``CLEAR_STATUS`` answered OKAY survives a fabric reset (*Resets*). It is
laid out again on the outline frozen at RTL freeze, with release 2.0's
pins as they are (*Floorplan*). Every signal port has a buffer fixed at
its pin, and the timing round's useful skew judges a leaf's buffer by
every register on the leaf (*Repair margins and ECO*).

Release 4.3 lays out release 4.1 again on its pins and outline with the
PDK's cell Liberty 0.1.4 in every stage, with the skip rules of *Skip
rules (release 4.3)* and RTL changes for timing.

Release 4.2 is release 4.1 at the PDK's cell Liberty 0.1.4, by a timing
ECO on its routed database, and is not signed off because its workload
power is over the goal.

Release 4.1 adds ``LEGALIZE`` and its two bypass bits to release 4.0
(*Bypass controls (release 4.1)*). ``ID`` reads 0x4D474C03. Everything
else is release 4.0's.

Release 4.0 keeps release 3.0's RTL, function, register map, latency and
148.5 MHz grade, and its pins' edges and order, in a compact outline of
1650.24 x 1326.78 um (2,189,505 um2 against 2,841,448 um2), with the
arithmetic units guided into data-flow order and the spare cells of
*Spare cells*.
The repairs after the clock tree and at global route aim 0.2 ns above the
setup target, and the clock tree's power recovery takes the buffers with
the fewest registers below them first.

Release 3.0 is the 148.5 MHz grade of release 2.0, with its pins and
outline.

Release 2.0 keeps release 1.1's function, register map (``ID``
0x4D474C02 included), latency, ports, pins and outline, and lowers the
workload power from 38.83 mW to at most 34.9 mW. The rotating stores and
sideband gates above replace about 440 register loads per cycle, for 15
more flops (the stores' pointers, 4,839 in all) and 25 more clock gates.
The flow builds the clock tree with leaf clusters up to 120 um across and
a slew aim of 0.16 ns at the slow corner, places at a density of 0.7,
gives spare setup slack to power, pads scan links for hold to 0.07 ns, and
runs the ECO twice. It places every pin from release 1.1's layout. The
scan chains are stitched again: chains 0 to 6 hold 588 or 589 flops and
chain 7 719.


Release 1.1 adds the clip counter. ``mg_output`` flags each clipped
sample, ``mg_flow`` counts the flags beside the knee and re-check
counters and snapshots the sum with them, and ``mg_regs`` serves it as
``CLIP_COUNT`` at 0x10C. The output stage lies at the far end of the die
from the counters, so ``mg_flow`` registers the flags behind the counters'
clock gate and counts them a cycle later. The drain of a field ends a
cycle after its last output load, so the last pixel's flags still count
in its field (see ``DRAIN`` under *Flow control*).

The 74 new flops are scan flops. Each follows the register of the same
counter in release 1.0's chains, so chain 3 takes the 50 pixel-clock flops
(630 flops against 580) and chain 7 the 24 fabric-clock flops (719 against
695); the other chains keep their lengths.

A field has at most 2 x 2048 x 2046 = 8,380,416 samples, so
``CLIP_COUNT`` cannot reach its saturation value of 16,777,215. The
saturation is kept as the register's definition asks, and is the one
branch that no test reaches. ``ID`` reads 0x4D474C02, against 0x4D474C01 in
release 1.0. Ports, latency, throughput, the data path and every other
register are unchanged.
