=====================================
Top at N = 16: size of its own logic
=====================================

The top's own logic synthesized to 86,132 cells with the flow
(``make ral_top-synth``), against a size limit of 54,000. We reworked the
tracking loop, the combiner's buffers, the accumulator's part handling, the
engine's twiddle and the residual path, and synthesized again with
``make ral_top-synth NUM_CORES=2`` at commit ``05e28bb``.

=================  ======  ==========  =====  =====  ======  ===============
RTL                Total   Sequential  INV    BUF    Other   Area (um2)
=================  ======  ==========  =====  =====  ======  ===============
before (b9d026b)   86,132  \-          \-     \-     \-      15,929
after (05e28bb)    67,370  14,750      5,038  4,594  42,988  14,005
=================  ======  ==========  =====  =====  ======  ===============

The top is still 13,370 cells, 25%, over its limit. The stat lines of the
run after the work::

   67370  1.4E+04 cells
   Chip area for module '\ral_top': 14004.841400

By module, each synthesized alone with the flow's steps and cell set (Yosys
``synth``, ``dfflibmap``, ``abc`` with the flow's speed script, 888.9 ps and
the same dont-use list), in cells:

=================  ======  ======  ==================================================
Module             Before  After   Change
=================  ======  ======  ==================================================
``top_track``      42,800  33,611  one shared 39 x 16 multiplier, one product a
                                   cycle, carry-save; copy words on clock gates;
                                   held sums, queue and ring fronts stored inverted
``top_combiner``   12,706  8,020   D and R buffers as shift lines, R read through a
                                   bit-reversed reorder; alternate words inverted
``top_accum``      12,012  9,933   imaginary SRAM a cycle behind the real one, one
                                   read register and one result register; window
                                   reads through the read register
``top_fft``        12,933  9,385   twiddle by constant multiples chosen by position;
                                   delay lines with alternate words inverted
``top_dfe_pipe``   1,024   512     east stage inverted
``top_resid_out``  2,673   2,673   none kept (see below)
=================  ======  ======  ==================================================

The kit's only allowed flop, DFFHQNx1, has an inverted output, so the flow
puts an inverter behind every flop whose value goes on without logic, for
example along a delay line. Storing alternate words inverted lets those
inversions cancel. A test chain of 16 words of 36 bits mapped to 1,152 cells
plainly and to 648 cells with alternate words inverted.

Some changes moved schedules inside the top. The accumulator writes C back
three cycles after its read instead of five and hands it to the loop a cycle
earlier. The loop takes 38 cycles from complete sums to the last write,
against about 23, and overlaps the next block's loop by three cycles at the
shortest spacing, so an unsent update is queued when the next loop first
writes the copy. The R line of a block is read nine cycles ahead of the
inverse slot to fill the reorder, which leaves 13 cycles of margin at N = 16.
An accumulator window read takes one more core cycle. At N = 16 the ramp
update still lands at block b + 4 and every top-level schedule seen at the
ports is unchanged; the specification and the sizing notes give the new
figures, and say that N = 32 and 64 need further changes before use.

Three attempts were taken back. A reorder in the residual output, which would
have dropped its 24-word read multiplexer, made the top bench's main_gaps run
fail, because a block then entered the output FIFO four cycles later and the
bench's checks follow the residual timing. Cutting the top engine's padding
(``TOP_FFT_LATENCY`` of N + 8) made the forward output of block b + 2 overlap
the last D reads of block b in the D lines. Letting a loop wait for room in
a one-entry update queue, in place of the two entries, left our copy of the
parameters a block behind once blocks stop, which the accumulator and loop
unit test caught.

The top datapath unit test's slow_stream case had failed since it was
written. The alignment buffer read a window word that was finished one cycle
before its read and was still waiting in the write buffer, because the read
took the SRAM. The RTL was wrong, and the read now takes such a word from the
write buffer.

Checks after the work: the top bench passed 12 of 12 runs
(``signoff run signoff/ral_top.toml --only bench``, 24 of 24 items,
transform interval 2.2884 cycles); the transform, top_ctrl and top datapath
unit tests pass. The sign-off size check could not run, because the lane's
Liberty views are not built. Timing of the reworked top was not measured.
