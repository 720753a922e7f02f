=================================
Catalina-RAL design specification
=================================

Catalina-RAL removes the leakage of eight co-sited transmitters from one uplink
receive stream. Each transmitter's own copy arrives on a SerDes lane as 64b/66b
blocks of 16-bit I/Q samples at 245.76 Msps. Every lane is moved into the
frequency domain with an N-point overlap-save transform, and each bin gets the
lane's delay and carrier-offset phase ramp and the lane's complex gain. The sum
of the lane spectra is subtracted from the transformed main stream, the
residual is transformed back and leaves on an AXI4-Stream port. The residual
spectrum also returns to the lanes, which correlate it against their own
spectra, and a tracking loop turns the accumulated correlations into new gain,
phase and delay parameters.

This document is the reference for the RTL, the reference model (``model/``)
and the testbench. Ports and registers are listed in the interface
specification (``doc/interface.rst``). Every arithmetic step below is exact:
the model and the RTL agree to the bit.

Rates and cadence
=================

=========================================  =====================================
Quantity                                   Value
=========================================  =====================================
Sample rate, main stream and every lane    245.76 Msps
Core clock ``core_clk``                    1.125 GHz (888.9 ps)
Core cycles per sample                     4.578
Block length N (``BLOCK_POINTS``)          16, a power of two from 16 to 64
Hop                                        N/2 new samples a block
Block period                               N/2 samples, 73.24 cycles at N = 32
Lane transform rate                        one sample every two core cycles
Bin cadence                                one bin every two core cycles
=========================================  =====================================

The block length is set to 16 by trial synthesis, which put both levels
well above their planned sizes at N = 32 (run records, trial synthesis), and
N = 16 is the nearest to plan. It also leaves the engines spare pipeline
cycles, five of which the top engine spends on registers inside its stages
(Transforms), and gives the top schedule about 13 cycles of margin. The delay
spread covered is then N/2 samples, 32.5 ns. Worked figures below are given
at N = 32 where the plan gave them, and hold in proportion. The RTL elaborates for N = 16
to 64, but only N = 16 is verified at the top level with the present
latencies. At N = 32 the bench last passed with ``LANE_Y_LATENCY`` = 2N + 36,
and the four cycles that the lane's deeper ramp adds there eat the three-cycle
margin of the inverse slot, so N = 32 needs ``INVERSE_LAG`` = 3 before it is
used again. The residual reorder and the one-multiplier tracking loop
described below also need ``INVERSE_LAG`` = 3 at N = 64 and two products a
cycle in the loop at N = 32.

A lane moves N samples through its transform in a burst of 2N cycles, so a
lane needs one transform sample every 73.24/32 = 2.29 cycles on average, which
is the sustained figure that the workload run measures. The top's shared
transform engine runs at one sample a cycle and does the forward transform of
the main block and the inverse transform of the residual, N cycles each.

The lanes set the block timing. A block starts when every joined lane holds
N/2 new samples, the main window is in the alignment buffer, and at least
2N + 4 cycles have passed since the previous start (``MIN_START_SPACING``).
The top then broadcasts ``frm_start`` and all joined lanes run in lockstep.
Because starts are at least 2N + 4 cycles apart, the bin bursts of two blocks
never overlap, and the accumulator SRAMs see exactly one read and one write a
bin.

Number formats
==============

Every value is a two's complement integer. ``asr(x, s)`` is the arithmetic
shift right, that is floor(x / 2^s). ``sat_w(x)`` clamps x to
[-2^(w-1), 2^(w-1) - 1]. ``wrap_w(x)`` keeps the low w bits, read as signed.
A complex value has an I (real) and a Q (imaginary) part of the same width.

========================  ======  ===========================================
Quantity                  Width   Notes
========================  ======  ===========================================
Sample (lane, main, out)  16      I in bits 15:0, Q in bits 31:16 of a word
Spectrum X, Z, Y, D, R    18      per part
Correlation P             24      per part
Accumulator C             32      per part
Gain g                    16      per part, 16384 is 1.0
Phase phi, slope sigma    32      2^32 is one turn
========================  ======  ===========================================

Lane input
==========

``rx_data[65:0]`` carries one 66-bit word for each cycle of ``rclk`` in which
``rx_valid`` is 1. Words are in transmission order, bit 0 first. A cycle with
``rx_valid`` at 0 is a SerDes idle slot and carries nothing.

Block lock
----------

The lane keeps the previous and the current word. The bit stream
``{current, previous}`` holds 132 bits with the previous word in bits 65:0.
The block at slip offset s (0 to 65) is bits s+65:s of that stream. Its sync
header is block bits 1:0. Bit 0 = 0 and bit 1 = 1 is a data block, bit 0 = 1
and bit 1 = 0 is a control block, and equal bits are an invalid header.

One header is tested for each valid word after the first one following a reset
or a slip. The lock state machine works as follows:

* Out of lock, 64 valid headers in a row give lock. An invalid header moves
  the slip offset by one (65 wraps to 0) and clears the count. The word after
  a slip is not tested.
* In lock, headers are counted in windows of 64. 16 invalid headers within
  one window lose lock, and the slip offset moves by one.

Blocks are written to the elastic buffer only in lock, starting with the
block whose header completed the lock count. In lock, a block with an invalid
header is descrambled and written as a data block, so the lane keeps its
sample count. A block leaves block lock when the next valid word arrives. The
first window of 64 starts with the header after the one that completed the
lock count. A lane without lock discards every entry, markers included, and
raises no ``sts_marker``.

Descrambler
-----------

The 64 payload bits (block bits 65:2) of a data block are descrambled with
the self-synchronizing polynomial x^58 + x^39 + 1, payload bit 0 first::

    out[i] = in[i] ^ s[38] ^ s[57]
    s      = {s[56:0], in[i]}       (s[0] is the newest received bit)

The state s advances over every tested block that is not a control block, in
lock or not. A control block is not
descrambled and does not move the state. Every control block is an alignment
marker, and its payload is ignored. The state is cleared by ``rrst_n`` and
needs 58 bits, one data block, to synchronize.

A descrambled data payload carries two samples: sample 0 in bits 31:0 and
sample 1 in bits 63:32. Each sample has I in its bits 15:0 and Q in bits
31:16. Sample 0 is the earlier one.

Elastic buffer and deskew
=========================

Each lane writes 65-bit entries into its elastic buffer on ``rclk``: a data
block gives ``{1'b0, sample1, sample0}``, a marker gives ``{1'b1, 64'b0}``.
The buffer is a flop array of ``ELASTIC_DEPTH`` entries (32 at N = 16 and 32,
64 at N = 64) with Gray-coded write and read pointers, each crossing through
a two-flop synchronizer.

A write into a full buffer is an overflow. The lane then raises a sticky
error, leaves the joined set, flushes the buffer and searches for the next
marker. The core-side reader works as follows:

* A lane that is not joined discards entries until a marker reaches the head.
  It then stops with the marker at the head and raises ``sts_marker``.
* A joined lane takes samples into its hop register (below) while the hop is
  not full. When a marker reaches the head, it stops and raises
  ``sts_marker``.
* ``frm_release`` pops the marker. With ``frm_join`` the lane becomes a
  member. ``frm_drop`` pops the marker, and the lane leaves the joined set if
  it was a member.
* A waiting lane drops its marker on its own when its buffer, as the reader
  sees it, holds ``ELASTIC_DEPTH`` - 4 entries or more, and waits for the next
  one. This comes before an overflow, so the drop does not set the lane's
  bit in ``ERROR``. A member never drops a marker on its
  own. A lane out of J stops at each marker and drops it this way also while
  it is disabled by ``LANE_ENABLE``. Enabled again while J is empty, it can
  form J at the marker at its head with up to that many entries behind it,
  and other lanes join once that backlog has drained.
* ``frm_drop`` makes the lane leave the joined set at any time and pops a
  marker only if one is at the head, so the top also uses it for
  ``LANE_ENABLE``. ``frm_release`` with no marker at the head is ignored, and
  so is ``frm_join`` of a lane without lock. ``sts_member`` shows the outcome.
* A lane that gets ``frm_join`` with ``frm_hop_pos`` = N/2 while ``frm_start``
  was at its port in that cycle or one of the eight before starts at position
  0, because the joined lanes have begun a new hop. This is not an overflow and
  leaves ``ERROR`` unchanged.

Joined set and release
----------------------

The top keeps the joined set J and the waiting set, the lanes that are locked,
enabled by ``LANE_ENABLE`` and not joined. ``top_deskew`` opens a deskew
window of W core cycles, where W is ``DESKEW_CYCLES`` (120 by default: 24
samples, one rclk slot and a synchronizer cycle) capped as below. It opens as
follows:

* While J is not empty, only the flag of a joined lane opens the window.
* While J is empty, the flag of any waiting lane opens it.

The release fires in the cycle in which every lane of J and of the waiting
set shows its flag, or when the window has run for W cycles, whichever is
first, and only in a cycle in which a lane that may open the
window shows its flag. Either a flagged member goes on, or J is empty and
the release is one from an empty set. At the release:

* every flagged lane of J is released;
* a joined lane without a flag leaves J (``frm_drop``);
* a flagged waiting lane joins (``frm_release`` with ``frm_join``), except
  that while J is not empty a waiting lane that has shown its flag for more
  than W cycles is dropped instead. Such a lane is dropped as
  soon as that age is reached, without waiting for a window;
* the hop position sent with ``frm_join`` is the position reported by the
  flagged joined lanes (``sts_hop_pos``), or 0 when J was empty.

After a release the top ignores the flags for eight cycles, so a flag that has
not yet fallen is not counted twice, and a lane's own flag is also ignored for
eight cycles after a ``frm_drop``. The release fires at the latest W cycles
after the window opens, and a waiting lane whose flag first showed in cycle F
is dropped in cycle F + W + 1. A block
does not start in the cycle of a release, in the eight cycles after it, or in
a cycle in which a member leaves J. A lane without lock, in reset, disabled
by ``LANE_ENABLE`` or with an elastic-buffer fault leaves J at once. It counts
as a member of every block that started while it was in J, and its spectrum
counts as zero from the next block start.

The cap keeps a waiting lane's marker at the head until the release reaches
it. The lane drops its marker on its own at ``ELASTIC_DEPTH`` - 4 entries as
its reader sees them. It holds its marker when it flags, and an idle slot can
bring one entry early, so the drop can come ``ELASTIC_DEPTH`` - 6 entries of
9.154 cycles (two samples at +100 ppm) after the flag, less two cycles of
pointer synchronization, which is 236 cycles at a depth of 32. The release
reaches the lane W + 3 cycles after it stopped, and a flag can be ignored for
eight cycles, so W is at most 225 while J is empty. At a depth of 64 the same
sum gives 517, above the register's range.

While J is not empty the cap also keeps the members' buffers from
overflowing. The members flag together, paced by the latest one, and hold
their markers until the release, so the earliest member stops with its lead
of up to 24 samples (12 entries) and up to a hop (N/4 entries) behind its
marker and fills for the whole window. It has ``ELASTIC_DEPTH`` less those
and the two idle and marker slots, 14 entries at N = 16, and five cycles go
from its stop to the window and from the release back to it. W is therefore
at most 14 x 9.154 - 5 = 123 cycles while J is not empty. The caps are:

=====  ==============  ==================
N      J empty         J not empty
=====  ==============  ==================
16     225             123
32     225             86
64     none (511)      306
=====  ==============  ==================

At N = 16 the cap of 123 covers the default window, so a lane up to 24
samples behind the latest member still joins. At N = 32 a lane joins a
running J only within 86 cycles of the members' flags, about 17 samples
behind the latest member less the slot and the synchronizer cycle.

Markers carry no count, so the flags of two markers can only be told apart
when they are further apart than the skew between lanes plus the window.
Markers on every lane must be further apart than the greatest skew between
lanes plus W core cycles, which is 2W (27 data blocks at the default of 120)
for lanes within the window. Closer markers are not allowed. With closer
markers a lane later than W can join at the first marker while J waits at
the second, then stop alone at its second and drop every other lane.

An enabled, locked lane that never lines up with J holds every release for
the whole window. The joined lanes make up a held start only at the
difference between the block period and the 2N + 4 cycle minimum spacing,
0.62 cycles a block at N = 16 (5.2 at N = 32, 14.5 at N = 64). At N = 16 the
markers must then be at least W / 0.62 blocks apart (194 blocks, 776 data
blocks at the default of 120), or the joined lanes fall further behind at
every marker until they overflow. Otherwise such a lane must be disabled in
``LANE_ENABLE``.

Release latency
---------------

The marker flags leave lane flops in cycle 0. ``top_deskew`` forms the
release combinationally from the flags and its own state, and registers it in
one central register in cycle 1. Only that decision reads the flags in their
own cycle. The deskew window, the flag ages, the ignore and hold-off counters
and the joined set keep their values of the cycle before and are brought up
to date from the central register, which keeps the logic behind the long
hop from the outer lanes shallow. The lane registers it at its input in cycle
2 and pops the marker by cycle 4. ``sts_marker``, ``sts_hop_pos``,
``frm_release``, ``frm_join``, ``frm_drop`` and ``frm_hop_pos`` are the only
lane signals that skip the band registers. ``sts_hop_pos`` skips them because
it changes in the same cycle as the flag, so a band register would report a
position one sample short when the release fires on the last flag.

Framer and block windows
========================

The framer keeps a hop register of N/2 samples and the previous hop. It
counts the samples of the current hop (its hop position, 0 to N/2). The hop
is full at N/2, and the lane then reports ``sts_ready``. At ``frm_start`` a
member lane feeds the N-sample window, the previous hop followed by the
current hop, to its transform at one sample every two cycles, keeps the
current hop as the previous one, and starts a new hop at position 0.

A joining lane clears both hops to zero and starts at the hop position sent
with ``frm_join``, so that its first sample after the marker takes the same
window position as the joined lanes' first sample after it. The window
positions before it are zero.

At the transaction level each lane therefore presents a sample stream u[t],
t = 0, 1, 2, ..., where t = 0 is the first sample after the marker at which
the joined set was formed from empty. Samples before a lane's join are zero.
Block b uses the window u[b*N/2 - N/2 .. b*N/2 + N/2 - 1], with u[t] = 0
for t < 0.

Transforms
==========

Forward transform F
-------------------

Both engines are pipelines of delay-feedback stages. A block enters as a
burst of N samples (one every two cycles in a lane, one a cycle at the top)
and leaves as a burst of N bins at the same rate, a fixed number of cycles
later (``LANE_FFT_LATENCY`` = 2N + 4 log2 N - 6 from the first input to the
first output in a lane, 2N + 10 at N = 16, ``TOP_FFT_LATENCY`` = N + 16 at the top). Bursts may follow
one another with any gap, including none, and a stage drains the differences
that it holds without waiting for the next burst. At N = 16 the top engine,
which runs at one sample a cycle, registers the input of every butterfly and
the selected twiddle products ahead of their sum. These five registers come
out of the padding that makes up ``TOP_FFT_LATENCY``, so the latency is
unchanged.

The lane transform and the forward mode of the top engine compute the same
function F of N complex 16-bit samples x[0..N-1]. It is a decimation-in-
frequency radix-2^2 transform, written here on an array a[0..N-1] of 18-bit
complex values. Each step is applied to every element of the array.

1. Input: a[n] = 4 * x[n].
2. For each stage pair over segments of length L = N, N/4, N/16, ... while
   L >= 4, and for each segment starting at o and each n in 0..L/4-1, with
   p0..p3 = a[o+n], a[o+n+L/4], a[o+n+L/2], a[o+n+3L/4]:

   * BF2I: b0 = asr(p0 + p2, 1), b1 = asr(p1 + p3, 1), b2 = asr(p0 - p2, 1),
     b3 = asr(p1 - p3, 1).
   * BF2II, with -j*v = (v.q, -v.i) computed exactly in a wider word:
     c0 = asr(b0 + b1, 1), c1 = asr(b0 - b1, 1),
     c2 = asr(b2 + (-j)*b3, 1), c3 = asr(b2 - (-j)*b3, 1).
   * Twiddle, unless L = 4: c_q = T(c_q, W_L^(n*m_q)) with m = (0, 2, 1, 3)
     for q = 0..3.
   * Write back a[o+n+q*L/4] = c_q.

3. If log2 N is odd, a final radix-2 stage on pairs: a[2i] = asr(a[2i] +
   a[2i+1], 1), a[2i+1] = asr(a[2i] - a[2i+1], 1), with both taken from the
   old values.
4. The output at position p is the bin k = bitrev(p) over log2 N bits.

The twiddle step T(z, W) with W = (w.i, w.q):

* w.i = floor(16384 * cos(2 pi e / L) + 0.5),
  w.q = floor(-16384 * sin(2 pi e / L) + 0.5) for the exponent e;
* T.i = sat_18(asr(z.i * w.i - z.q * w.q + 8192, 14)),
  T.q = sat_18(asr(z.i * w.q + z.q * w.i + 8192, 14)).

The step is applied for every exponent, trivial ones included. For e = 0 it is
the identity, and for W = -j it gives (z.q, sat_18(-z.i)), so an RTL may
replace those two by wiring as long as it keeps the saturation. Each halving
keeps the butterflies in range. The twiddle step saturates only a value whose
modulus exceeds 2^17, which inputs of modulus below 2^15 never reach, and for
those the output is the DFT scaled by 4/N within 3 LSB.

Inverse transform G
-------------------

The inverse mode of the top engine computes G with the same structure on an
18-bit spectrum R in natural bin order, with three changes: the butterflies do
not halve (each sum and difference is ``sat_18`` of the exact value), BF2II
uses +j*v = (-v.q, v.i) in place of -j*v, and the twiddles are conjugated
(w.q = floor(+16384 * sin(2 pi e / L) + 0.5)). The output at position p is the
time index n = bitrev(p). The output sample is
y16[n] = sat_16(asr(y[n] + 2, 2)).

Ramp
====

Each lane holds the active parameters g (gain), phi (phase) and sigma (delay
slope). For the bin at output position p, with k(p) = bitrev(p) read as a
signed bin index (k - N when k >= N/2):

1. theta = wrap_32(phi + k(p) * sigma), and a = theta[31:16].
2. Quadrant: q = ((a + 8192) mod 65536) >> 14, r = wrap_16(a - 16384*q).
   v is X, j*X = (-X.q, X.i), -X = (-X.i, -X.q) or -j*X = (X.q, -X.i) for
   q = 0, 1, 2, 3, held in 20 bits. a is read as unsigned.
3. Twelve CORDIC micro-rotations, i = 0..11, starting with z = r::

       d = +1 if z >= 0 else -1
       v.i' = v.i - d * asr(v.q, i)
       v.q' = v.q + d * asr(v.i, i)
       z'   = z - d * ATAN[i]

   with ATAN[i] = floor(atan(2^-i) * 65536 / (2 pi) + 0.5), that is
   8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5.
4. Z = (sat_18(asr(v.i + 1, 1)), sat_18(asr(v.q + 1, 1))). The CORDIC gain
   is 1.6468, so Z is X turned by theta and scaled by 0.8234.
5. Y = g * Z: Y.i = sat_18(asr(Z.i*g.i - Z.q*g.q + 8192, 14)), Y.q =
   sat_18(asr(Z.i*g.q + Z.q*g.i + 8192, 14)).

The lane sends Y to the top and keeps Z for the correlator. Because the
correlation uses Z and not Y, a lane whose gain is zero still sees its
leakage in the correlation and the loop can raise the gain again.

Correlator
==========

The lane holds Z(p) in a FIFO until R(p) returns from the top in the same
bit-reversed order, then forms P = R * conj(Z)::

    P.i = asr(R.i*Z.i + R.q*Z.q + 32768, 16)
    P.q = asr(R.q*Z.i - R.i*Z.q + 32768, 16)

Both fit in 24 bits (at most 2^19 in magnitude). A lane sends P(p) for every
bin of every block it is a member of at ``frm_start``, also when it leaves
during the block. The top sends ``res_*`` for all N bins of every started
block, in start order, one every two cycles, and R(p) reaches the lane port
no more than 20 cycles after Y(p) left it, the limit of the lane's 16-entry Z
FIFO. A member started with its hop not full feeds the window as it stands
and begins a new hop at 0.

Combiner
========

For each bin position p the top forms
R(p) = sat_18(D(p) - sum of Y_i(p) over the member lanes), where D is the
forward transform of the main window and a non-member's Y counts as zero. R
goes back to every lane in position order and, one cycle later, is kept in
that order in a residual line. The lane sum is kept in carry-save form up
the tree and D joins it there, so that only the third of the
``TOP_COMBINE_DELAY`` stages propagates carries. The inverse transform's slot reads the line through a
bit-reversed reorder, so the engine gets R in natural bin order.

Accumulators
============

The accumulators run for every block, free-running ones included, on a fixed
schedule after ``frm_start``. The real parts of bin p of every lane are
updated in the same cycle and the imaginary parts in the next, with P taken
as zero for a lane that sent no ``xsp_valid`` for it. The band register above
each lane passes the real part of P and, a cycle later, the imaginary part on
one 24-bit word, and a second register beside the accumulator adders takes
that word, so the real part of P(p) is used two cycles after it is at the
lane port. In that cycle C leaves the SRAM, the leak term asr(C, s) is
formed, and one row of full adders joins C, the leak term and P. The carry
chain follows in the next cycle. The result register holds the 32-bit sum
with its overflow and sign, and the clamp is applied on its way to the SRAM
and to ``top_track``, which registers the new values before it adds them to
its sums.

For each lane i and bin position p the accumulator holds a complex 32-bit
C_i(p), zero after a core reset. When P_i(p) of a block is known::

    C_i(p) = sat_32(C_i(p) - asr(C_i(p), s) + P_i(p))

per part, where s is ``LEAK_SHIFT`` (0 to 15). A non-member lane's P counts as
zero. With s = 0 the accumulator holds the last block's P. The real parts of
all eight lanes are one 256-bit word of one SRAM at address p, the imaginary
parts one word of the other, lane i in bits 32i+31:32i.

A register window read takes a cycle in which no burst uses either SRAM,
because the window shares the read word with the burst. At the shortest
block spacing this is the cycle before the burst's first read.

Tracking loop
=============

After the last bin of block b, ``top_track`` has, for each lane, the sums over
p of the new accumulator values::

    S0 = sum C(p)
    S1 = sum k(p) * C(p)

(complex, exact). For each lane whose bit in ``TRACK_ENABLE`` is 1 it updates
its copy of the lane's parameters, in this order and with the old g in both
products::

    eg   = (asr(S0.i, GAIN_SHIFT), asr(S0.q, GAIN_SHIFT))
    ephi = g.i * S0.q - g.q * S0.i
    esig = g.i * S1.q - g.q * S1.i
    g     = (sat_16(g.i + eg.i), sat_16(g.q + eg.q))
    phi   = wrap_32(phi + asr(ephi, PHASE_SHIFT))
    sigma = wrap_32(sigma + asr(esig, SLOPE_SHIFT))

The shifts are fields of ``LOOP_SHIFT`` (0 to 63). A lane whose bit is 0
keeps its parameters.

The gain loop moves g by about sum|Z|^2 / 2^(30 + GAIN_SHIFT) of the error
each block. With the two-block update lag it is stable while that factor is
below 1 and does not ring below 0.25. For lanes at about 4,000 rms per part
whose spectrum fills the band, GAIN_SHIFT = 2, PHASE_SHIFT = 4 and
SLOPE_SHIFT = 6 settle the loop. The slope needs more shift than the phase
because S1 weights C by k(p), up to N/2. In the reference model, three such
lanes leaking through gains of 0.3 to 0.6 at zero delay after
``BULK_DELAY`` settle with these settings within 300 blocks at N = 16, and
with PHASE_SHIFT = SLOPE_SHIFT = 0 they are hardly cancelled and the slope
keeps jumping. Those smaller shifts (GAIN_SHIFT = 2 with PHASE_SHIFT = SLOPE_SHIFT
= 0) settle in a few tens of blocks only for one lane band-limited to 0.2 of
the sample rate, as in the model's self-test. Every 3 dB more lane power
needs one more step of GAIN_SHIFT.

Note that the correlation covers the whole window, including the half that
overlap-save discards. A lane whose delay after ``BULK_DELAY`` is d samples
therefore settles at a gain of about (N - d)/N of its path, and the
cancellation is then limited to about 20 to 26 dB for d of one or two samples,
against about 50 dB at d = 0 (reference model, closed-loop self-test).
``BULK_DELAY`` and the preset slope should leave every lane within a fraction
of a sample. The parameters measured on block b become the lane's
active parameters for every bin of block b + ``UPDATE_LAG``, that is b + 2
for N >= 32 and b + 4 for N = 16, about 146 cycles after the block's own
bins at N = 16 and 32.

Ramp update schedule
--------------------

Each lane keeps shadow copies of g, phi and sigma, written by the top over
``ramp_wr``. The lane copies the shadow registers to the active ones when the
first bin of a block enters its ramp stage, ``LANE_RAMP_ENTRY`` (``LANE_FFT_LATENCY`` + 2)
cycles after ``frm_start`` at its port. A ``ramp_wr`` at the lane port before
that cycle is used for every bin of that block, and one in that cycle or
later from the next block. The update measured on block b is
written to the shadows after the block's last accumulation and before the
first bin of block b + ``UPDATE_LAG`` enters the ramp stage, and never before
the first bin of block b + ``UPDATE_LAG`` - 1 has entered it. The loop runs
on one shared multiplier, one product a cycle and four cycles a lane, so it
issues for 32 cycles and writes the last lane's slope seven cycles after its
last issue, 39 cycles after the sums are complete. At N = 16 and the shortest
block spacing, the sums of block b are complete about 122 cycles after its
``frm_start`` at the top and the loop is done at about 162. The writes then
go out at once, because the ramp entry of block b+3 has passed at about 154,
and they reach the lanes well before block b+4 enters at about 190. At
N = 32 the writes would reach the lanes a few cycles after the first bin of
block b+2 enters the ramp stage (Sizes and margins, Ramp update timing), so
N = 32 needs two products a cycle in the loop again before it is used.

At the shortest spacing the loop of block b+1 starts four cycles before the
loop of block b has written its last lane. An update that is still unsent when
the next loop first writes the copy (lane 0's gain, six cycles after that
loop starts) is put in the queue in that cycle, unless its last word leaves
the copy in that same cycle.

Updates count in the order of all blocks, free-running ones included. The
top writes the update of block b only after the first bin of block
b + ``UPDATE_LAG`` - 1 has entered the lanes' ramp stage, which it knows from
``LANE_RAMP_ENTRY``, so a late block start never brings an update forward.

Every update writes gain, phase and slope of all eight lanes from
``top_track``'s copy, including lanes whose ``TRACK_ENABLE`` bit is 0. At N = 16
computed updates wait in a queue of ``UPDATE_LAG`` - 2 copies. A parameter
write over AHB changes ``top_track``'s copy at once, or one core cycle later
when the loop writes a word of the same kind (a gain, or a phase or slope)
in that cycle. The copy is
sent to the lane with the next update, that is after the next block's last
accumulation. While no block has started whose update is still unsent, or before the
first release after a core reset, the top sends a written parameter at once.
If an AHB write lands while the loop computes that lane, the loop update
wins. The loop adds the gain step to the g that it read at the lane's first
issue and the phase or slope step to the value that it read two cycles before
the write, so an AHB write to that word in between is lost. The accumulators
are cleared by an N-cycle write sweep after a core reset.

Main stream and alignment
=========================

``top_main_in`` accepts one sample a beat and packs two samples into a 64-bit
word of the alignment buffer, 1024 samples (4.17 us) in two 256x64 SRAMs,
circular. The write count w counts accepted samples from 0 after a core reset.

* When J changes from empty to not empty (a release from an empty set), the
  top captures W0, the number of samples accepted before that cycle, and
  sets the block count b to 0. Later releases keep W0
  and b.
* A window position before main sample 0 reads as zero.
* While J is not empty, block b's window ends at E_b = W0 - ``BULK_DELAY`` +
  (b+1)*N/2 (exclusive), so the window is main samples E_b - N .. E_b - 1, and
  the main sample W0 - ``BULK_DELAY`` + t lines up with lane sample t. A block
  cannot start before w >= E_b.
* While J is empty, blocks are free-running. The window end advances by N/2
  a block from the last one, and a block starts when w >= E +
  ``BULK_DELAY``. The first block after a core reset has E = N (main
  samples 0 to N-1). The lane spectra are then zero and the
  residual is the main stream itself.

At the switch from free-running to lane timing, the window jumps to the new
E_b, and main samples between the two are skipped or repeated. The switch back
to free-running is seamless. ``main_tready`` is low in reset and when writing
sample w would overwrite a sample of the window being read or of the next
window, that is w - (E - N) >= 1024 for either window end E. It is
registered, so it can only err towards stalling. The window bounds behind it
are registered too, so ``main_tready`` and both start conditions are held
low for the cycle after a W0 capture or a change of ``BULK_DELAY``, the only
events that move a bound backwards, and the start conditions also in the
cycle in which the change arrives, since a block that they start reads the
new window end. A
``BULK_DELAY`` write takes effect at the alignment buffer one cycle after it
reaches the core registers. ``BULK_DELAY`` must not
exceed 1024 - N (992 at N = 32), or free-running blocks could never start. A main stream that falls more than ``BULK_DELAY`` - N/2
samples behind the lanes holds block starts back, and the lanes' elastic
buffers then overflow and flush.

Residual output
===============

The inverse transform of block b gives N samples in bit-reversed order. The
last N/2 (time indices N/2 to N-1) are the block's residual samples. They are
put in time order in one of three N/2-word slots, which serve as the reorder
buffer and as an output FIFO of two blocks that drives the AXI4-Stream
output, one sample a beat. A block enters the FIFO in the cycle after its last
kept sample if the FIFO holds fewer than two blocks, counting a block whose
last sample has not left the port. Otherwise it waits in its slot and enters
in the cycle in which the last sample of the oldest block leaves the port. A
block still waiting when the next block's inverse output begins is dropped,
because that output is written into the same slot. ``DROP_COUNT`` counts the
drops, so the output is always a sequence of whole blocks. After a core reset
the inverse slots of the first ``INVERSE_LAG`` blocks are idle, and the
residual of the last ``INVERSE_LAG`` blocks stays in the R buffers until
later blocks start.

Schedule at the top
===================

Counting cycles from the ``frm_start`` of block b at the top:

* cycles 3 to N+2: the window of block b enters the engine in forward mode,
  read from the alignment buffer one sample a cycle. D(p) is appended to the
  D line of parity b mod 2.
* cycles N+4 to 2N+3: the residual spectrum of block b - ``INVERSE_LAG``
  enters the engine in inverse mode in natural bin order. Its R line is read
  in position order from cycle N+3-S, where S = sum of 2^(log2 N - 1 - i) -
  2^i over i < (log2 N)/2 is the depth of the bit-reversed reorder (9 at
  N = 16, 21 at N = 32). ``INVERSE_LAG`` is 2 for N >= 32 and 3 for N = 16.
* The lane spectra of block b are at the lane ports from cycle
  ``LANE_Y_LATENCY`` = 2N + 4 log2 N + 20 (2N + 36 at N = 16) after the lanes saw ``frm_start`` at their
  ports, one bin every two cycles in position order. R(p) is appended to the
  R line of block b (index b mod ``INVERSE_LAG``) and sent to the lanes.

The D buffer is two N-word lines, one for each block parity, because the
forward transform of block b+1 can finish before the last lane bin of block b
arrives. A line moves with each write and each read, so the forward output of
block b+2 must not start before the last D read of block b, which it follows
by about five cycles at N = 16 and the shortest spacing. The R buffer is
``INVERSE_LAG`` N-word lines, because the last R of block b is known only
after the engine slot of block b+1 has passed. The residual of block b
therefore leaves after block b + ``INVERSE_LAG`` has started.

At N = 16 and the shortest block spacing (36 cycles), the last R of block b is
known about 105 cycles after its start, and its line is read from
3*36 + 10 = 118. At N = 32 the last R is known about 169 cycles after the
start, but the read for the inverse slot of block b+2 would begin at
2*68 + 35 - 21 = 150, so N = 32 and N = 64 need ``INVERSE_LAG`` = 3 before
they are used.
Clocks and resets
=================

===========  ==========================  ==========  ===========
Clock        Source                      func        shift
===========  ==========================  ==========  ===========
core_clk     hub PLL, north edge         888.9 ps    10 ns
rclk0..7     lane N's SerDes, south      7.999 ns    10 ns
hclk         fabric, north edge          4.0 ns      10 ns
===========  ==========================  ==========  ===========

The three kinds of clock are asynchronous to one another. Each domain has its
own active-low reset port (``core_rst_n``, ``rrst0_n`` to ``rrst7_n``,
``hrst_n``), asserted asynchronously and released through a two-flop reset
synchronizer in its domain (``ral_reset_sync``). All other flops reset
synchronously.

The core synchronizer's output drives only the stream handshakes and a
registered copy of the reset for each unit of the top, so that no unit
hangs on one reset tree across the band. ``main_tready`` and
``resid_tvalid`` are gated by the synchronizer output and fall at once. The
units are reset one cycle after the synchronizer asserts and leave reset one
cycle after it releases. ``main_tready`` can therefore rise at the earliest
in the third cycle after the release, and no port accepts a transfer while
the logic behind it is in reset. The lanes get the core reset from the top
as the registered signal ``core_rst``, one cycle after the top's units, so
top and lanes keep the relative timing that a single reset would give.

=============  ==================  ============================================
Reset          Minimum length      What it does alone
=============  ==================  ============================================
core_rst_n     40 core_clk cycles  Clears the core domain of top and lanes,
                                   the accumulators and the alignment count.
                                   Flushes every elastic buffer, empties J.
                                   ``main_tready`` and ``resid_tvalid`` fall
                                   at once. AHB accesses end with ERROR.
rrstN_n        4 rclkN cycles      Clears lane N's lock and write side and
                                   sets its slip offset to 0; the lane
                                   leaves J and its buffer is flushed.
                                   Other lanes run on.
hrst_n         4 hclk cycles       Clears the AHB interface. A core access in
                                   flight may or may not take effect. Core
                                   registers keep their values.
=============  ==================  ============================================

``rclkN`` must run while lane N is enabled. The lane's rclk side resets
synchronously, so without its clock lane N's bits in ``STATUS`` are
undefined, and a lane that reads as locked while enabled holds every
release.

The 40-cycle minimum of ``core_rst_n`` covers four hclk cycles, so the AHB
side always sees a core reset and aborts its request before the core leaves
reset. A flush is a request and acknowledge pair through synchronizers
between the two sides of a lane's elastic buffer. The writer stops and raises
the request, the reader steps its pointer to the synchronized write pointer
one Gray step a cycle and acknowledges, the writer drops the request and the
reader drops the acknowledge. The reader is empty from the request until its
acknowledge is low again. A core reset asks the writer for a flush through a
synchronized level. A reset of one side never clears a pointer, so both are
cleared only while both sides are in reset, as at power-up. The reader stays empty until
the flush handshake completes, and the lane then searches for a marker and
joins again at a later one.

Crossings
---------

* Elastic buffer pointers: Gray code, two-flop synchronizers, bounded by
  ``set_max_delay`` 0.8 ns with bit-to-bit skew of 200 ps or less. A Gray
  pointer never changes more than one bit a step, flush included.
* Elastic buffer entries: read only behind the synchronized write pointer.
* Flush request and acknowledge, lane lock and lane error status: two-flop
  synchronizers.
* AHB: a four-phase request and acknowledge, idle at both low, with the
  address, write data and read data held stable while qualified.
* Resets: ``ral_reset_sync`` in each domain.

DFE pass-through
================

``dfe_in`` reaches ``dfe_out`` through two register stages on ``core_clk``.
The stages have no reset, so ``dfe_out`` follows ``dfe_in`` two cycles later
in every state of the core domain, reset included.

Modes
=====

``func`` is normal operation. In ``shift``, ``test_mode`` and ``scan_en`` are
1 and every clock runs at 100 MHz. Clock gates are open whenever ``scan_en``
is 1.

Scan chains
===========

Every flop outside the synchronizers (``ral_sync``, ``ral_reset_sync``) is an
SDFH scan flop on exactly one chain. A chain holds the flops of one clock
domain, at most 1,200 of them, and since the synchronizer stages are on no
chain, no chain ends on one. Each domain has a fixed set of scan ports, and
its flops are shared out evenly between them:

========  =====  ========  ==============  ================================
Level     Ports  Domain    Flops           Flops a chain
========  =====  ========  ==============  ================================
ral_lane  0-2    rclk      2,448           816
ral_lane  3-7    core_clk  4,966           993 or 994
ral_top   0      hclk      85              85
ral_top   1-14   core_clk  15,888          1,134 or 1,135
========  =====  ========  ==============  ================================

The flop counts are those of both levels at N = 16 after global placement,
the top's after the timing rework of its loop and readout (the accumulator
and loop rework had taken its core_clk flops past 13 times 1,200). A domain
needs another port once its flops exceed 1,200 times its ports, and the
flow stops with a message that
names the number of chains it needs. Eleven core_clk chains would serve the
top once its core_clk flops are 13,200 or fewer. The lanes' chains reach the
top's scan ports directly, lane i's at ports 15 + 8i to 22 + 8i.

The flow swaps the flops for scan flops after the floorplan and stitches the
chains once global placement has ended, so that they follow the final
positions, with a buffer of their own on each scan port. Each domain's flops
are cut by x into as many strips of equal count as the domain has chains,
and the strips take the domain's ports in order from west to east. A chain
runs through the western half of its strip from the north edge down and
through the eastern half back up, in a serpentine across bands of rows, so
that both of its ends face the scan pins on the north edge. For a half of
width w and height h holding n flops the band is sqrt(3wh/n) high, which
balances the east-west runs against the zigzag inside a band. The lane's
chains take 1.4 um of wire a flop after detailed placement. A flop whose D
input comes straight from a flop of another domain is never the last of a
chain.

At the top the chains are reordered once the clock tree is built. Each
chain keeps its flops and its two ends, and in between it visits the clock
leaves one after another (west half down, east half up, by the leaves'
centres) and each leaf's flops from nearest to nearest. A link between two
leaves misses hold at the fast corner by their skew and the derate on their
own branches, so it needs delay buffers, and a link inside one leaf does
not. On the tree of top run 16 the stitch by location changed leaf on
10,055 of its 15,681 links and hold repair put 9,642 buffers on chain links;
after the reorder 1,582 links change leaf. The chains then take about 1.6
times the wire.

The SDFH has only an inverting output, so each flop passes its scan input
inverted. A chain of L flops returns at ``scan_out`` the bit that entered
``scan_in`` L clock edges earlier, inverted when L is odd.

``test_mode`` bypasses every reset synchronizer, so that the tester controls
the resets directly. With ``test_mode`` at 1 a domain's reset follows its
pin: it is asserted while the pin is low and released in the same cycle that
the pin rises, without the two-flop delay. The core domain's units follow it
one cycle later through their registered copies. Nothing else depends on
``test_mode``, so with ``scan_en`` at 0 the design otherwise behaves as in
``func``.

The tester holds every reset pin high while ``scan_en`` is 1, and applies a
reset only between shifts. The ``shift`` constraints therefore hold the
reset pins at 1 by case analysis, and no reset path is timed in that mode.

Floorplan
=========

The lanes are hardened once and placed eight times, abutted in one row along
the south edge, ``u_lane0`` in the west. Lane pins for SerDes data are on the
lane's south edge and every other lane pin is on its north edge. Above the
lane row the top band holds the top's own logic: the main input and the two
alignment SRAMs in the west, the engine, the combiner root, the two
accumulator SRAMs against the north edge, ``top_track`` and ``top_deskew`` in
the centre, the residual output in the east, and the two DFE register columns
at about x = 120 um and x = 520 um. The band's lowest 12 um holds the top-side
register of each lane bus directly above its lane. The release decision of
``top_deskew`` (the release registers and the gates between the lanes'
``sts_marker`` and ``sts_hop_pos`` pins and them) is fenced in a 40 x 18 um
region below the accumulator SRAMs at the band's centre, so that every
lane's hop to it is at most half the die. Sizes and margins follow from
trial synthesis and are recorded with the runs.

The core_clk tree is our own down to the lane pins and the roots of the
band's branches. A port buffer under the pin feeds a root at the centre, two
halfway repeaters, two quarter-point buffers, four buffers above lane pairs
and a leaf above each lane's ``core_clk`` pin, so every lane sees the same
trunk. The band's registers hang on four branches fed from the pair
buffers, one a quarter. The clock gates of each half share a branch from
that half's repeater, except that a gate of more than 512 registers gets a
root buffer of its own beside it, so that the deep tree below it does not
make it the band's latest branch. Those roots hang on a feed buffer beside
the repeater, which keeps their long wires off the trunk. The tree
builder fills in the branches. Delay buffers then bring the mean arrival of
every branch to the lanes' registers, which is the arrival at the lane pins
plus the lane's mean core_clk insertion from its pin. That insertion is
written beside the lane's views from its routed database, with the same
derates as the top's own arrivals.

The top is fed at points on its M7 supply straps that stand for the hub's
grid. The points are set in the top's sign-off configuration and listed in
the integration notes. The main sizes and margins are derived in the sizing
notes.
