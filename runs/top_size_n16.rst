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

Third round
===========

The second round left the top at 67,370 cells. We looked for where the
cells of ``top_track`` go by synthesizing it with parts cut out and by
mapping single pieces alone. One lane's S0 and S1 rings took about 1,600
cells, of which the two carry chains were only about 400: the rest was the
selects in front of the adders, which ABC folds into the carry trees. The
4,594 buffers are not pass-through buffers from ``insbuf``. They are ABC's
fanout trees on select lines (one net had 1,110 loads, a 2:1 select over a
copy of the parameters), about one buffer per nine loads, so they only go
down with the multiplexers themselves.

The changes, each checked with the top bench and the unit tests:

* The S0 ring turns only with a part, on its own clock gate, and is
  cleared by the held load, so its adder has neither a valid nor a
  first-bin select.
* The loop's multiplier recodes g in radix 4 (nine rows in place of
  seventeen), the gain step is added to the g of the lane's first issue,
  and the shadow data chooses between queue head and copy once.
* Register writes share the loop's data buses into the copy, one for the
  gains and one for the phases and slopes, in place of a select per word.
  A register write that meets a loop write on its bus waits a cycle. A
  lockstep comparison with the previous RTL, fed with the writes as they
  leave that slot, saw no difference over 300 blocks with 3,849 writes, 329
  of them delayed and 35 dropped on the word the loop wrote, and it failed
  on a broken slot.
* The old phase or slope is read a stage ahead of its write. The lane
  select had put an 11-buffer chain in front of the add.
* Lane spectra are zeroed in the band register when ``spec_valid`` is low,
  so the combiner's sum tree needs no select.

The synthesis run at commit ``93efadc`` gave::

   61821 1.35E+04 cells
   Chip area for module '\ral_top': 13536.050660

=================  ======  ==========  =====  =====  ======  ===============
RTL                Total   Sequential  INV    BUF    Other   Area (um2)
=================  ======  ==========  =====  =====  ======  ===============
before (d0e520a)   67,372  14,750      5,038  4,594  42,990  14,005
after (93efadc)    61,821  14,756      4,456  4,122  38,487  13,536
=================  ======  ==========  =====  =====  ======  ===============

The Other column includes the eight lanes and four SRAMs. The before row is
our run of ``d0e520a``, which counted two cells more than the second
round's record. Its sequential and inverter figures are taken from that
record, and its buffers were counted again. By module, alone
with the flow's steps and cell set:

=================  ======  ======  ==================================================
Module             Before  After   Change
=================  ======  ======  ==================================================
``top_track``      33,611  29,386  S0 ring on its own clock gate (-2,027), shared
                                   copy buses (-1,999), multiplier, gain step and
                                   send select (-358), early phase read (+159)
``top_combiner``   8,020   6,186   no select in the lane sum tree
``top_accum``      9,933   9,933   none kept (see below)
=================  ======  ======  ==================================================

The band register gains 288 gates for the zeroing. Counts after each step
were 63,847 (multiplier, gain step, send select and S0 ring), 62,687
(shared buses) and 61,821. Holding the zeroed lane spectra inverted in the
band register (``164eb90``) then gave 61,798 cells, with 4,599 inverters and
4,100 buffers. The top is still 7,798 cells, 14%, over its limit.

Several tries were taken back because the cells went up. Putting the S1
ring on a clock gate like S0, with or without its front held inverted,
gave 700 more cells in ``top_track``. Taking the leak's shift ahead of
the leak units, in a second held register, gave 1,200 more in
``top_accum``, and sampling the shift once per bin gave 1,500 more.
Zeroing the lane correlations in the band register took 850 cells off
``top_accum`` alone but raised the whole top from 61,821 to 62,294, so it
was reverted. ABC's results move by a few hundred cells for small changes,
so only the whole-top count decides.

Checks at ``93efadc``: the top bench passed 12 of 12 runs
(``signoff run signoff/ral_top.toml --only bench``, 24 of 24 items,
transform interval 2.2884 cycles), and the top_ctrl and top datapath unit
tests pass. The bench passed again at ``164eb90``. A pre-placement STA of the synthesized netlist (888.9 ps, 26.7
ps setup uncertainty, 5% late derate, ideal clocks) has -64 ps on
``load_leak`` to ``c_value`` in the accumulator, against -117 ps before,
and -62 ps on the S1 ring, against -106 ps. It has 401 failing endpoints
in all (246 of them ``c_value``). These paths still go through ABC's
buffer chains, which the floorplan removes. Timing after placement was not
measured.
