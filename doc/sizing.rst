=================
Sizes and margins
=================

Almost every size in Catalina-RAL follows from three numbers: the sample rate
of 245.76 Msps, the core clock of 1.125 GHz and the block length N. We work
each figure at the planned N = 32 and give N = 16 and 64 where they differ.
Figures marked open come from a run that has not been made yet.

Cadence
=======

A sample lasts 1125 / 245.76 = 4.578 core cycles. A block adds a hop of N/2
new samples, so the block period is 16 x 4.578 = 73.24 cycles (65.1 ns) at
N = 32. Every bin-domain unit moves one bin every two cycles, so a block's N
bins take a burst of 2N = 64 cycles. That is 87.4% of the block period at
every N, because both scale with N. The single-port accumulator SRAMs get one
read and one write per bin, so they are busy on the same 87% of cycles.

A lane transform takes its N samples in the same 2N-cycle burst, one every
two cycles, but over a whole block it averages one sample every
73.24 / 32 = 2.29 cycles.

Block starts are at least ``MIN_START_SPACING`` = 2N + 4 cycles apart, so two
bursts never overlap, with four cycles for the engine to change mode. The
spacing is shorter than the block period, and the difference is the rate at
which a backlog in the elastic buffers drains after a start has been held.

====  =============  ============  ==============  ===================
N     Block period   Burst (2N)    Start spacing   Catch-up per block
====  =============  ============  ==============  ===================
16    36.62 cycles   32 cycles     36 cycles       0.62 cycles
32    73.24 cycles   64 cycles     68 cycles       5.24 cycles
64    146.48 cycles  128 cycles    132 cycles      14.48 cycles
====  =============  ============  ==============  ===================

Note that at N = 16 a held start is paid back very slowly. One entry of
backlog (9.16 cycles) takes about 15 blocks to drain, so the backlog of a
full deskew wait (120 cycles) takes about 193 blocks, 6.3 us, to clear.

A block's burst uses one accumulator SRAM or both for 2N + 3 cycles, so
6.24 cycles of each block period at N = 32 (1.62 at N = 16, and exactly one
at the shortest start spacing) leave both free. They serve the accumulator
read window on AHB, which waits at most 2N + 3 cycles for one and is
answered within 2N + 8.

Elastic buffer
==============

An entry holds two samples, so one entry lasts 9.16 core cycles (8.14 ns).
The depth is the sum of what a lane can hold at once, rounded up to a power
of two because the pointers are Gray coded.

* One block (N/4 entries). The lane keeps writing while its hop register is
  full and the block waits to start. We allow one whole hop of such waiting,
  which covers a start held for a block period by the start spacing or by a
  late main window.
* The framer's lead (1 entry). The last lane's full hop reaches the start
  logic, and ``frm_start`` comes back through the band registers in a few
  core cycles (four in the reference model), less than one entry.
* Pointer synchronization (4 entries). The write pointer reaches the reader
  after at most 0.8 ns on the Gray bus and two core cycles, 2.6 ns in all,
  which is under one entry. The read pointer reaches the writer after 0.8 ns
  and two rclk cycles, 16.8 ns, in which up to three words can be written, so
  the full test can see three entries too many.
* SerDes idle and marker slots (2 entries). A marker takes an entry of its
  own. The link carries 122.88 M words/s in 125 MHz slots, so 1.7% of the
  slots are idle, and a word that waits for a slot shifts the occupancy by at
  most one entry.
* Lane skew (12 entries). The earliest joined lane may run 24 samples
  ahead of the latest. The members flag together, paced by the latest, so
  the earliest holds its lead when the window opens and keeps filling while
  the members wait. While J runs the window is capped so that the lead, a
  hop, the two slot entries and the wait fit the buffer (specification,
  Joined set and release).

====================================  =====  =====  =====
Term, in entries                      N=16   N=32   N=64
====================================  =====  =====  =====
One block, N/4                        4      8      16
Framer's lead                         1      1      1
Pointer synchronization               4      4      4
Idle and marker slots                 2      2      2
Lane skew, 24 samples                 12     12     12
Sum                                   23     27     35
``ELASTIC_DEPTH``                     32     32     64
Simulated worst occupancy             16     16     16
====================================  =====  =====  =====

At N = 32 the buffer has five entries to spare, and at N = 64 it has 29. The
last row comes from ``model/elastic.py``, which runs the earliest and the
latest lane at rclk of +100 and -100 ppm with up to the full 24-sample
skew. Its worst occupancy is 14 entries, 16 as the writer sees them, at a
23 to 24-sample skew, and it does not depend on N because the hop register
takes entries as they arrive. The sum above is therefore a bound with room,
and N = 16, the chosen length, keeps 32 entries.

Deskew window
-------------

The block accepts a lane skew of 24 samples (97.7 ns), which is
24 x 4.578 = 109.9 cycles. Two lanes with the same data timing can still
flag one rclk slot (7.1 cycles) and one synchronizer cycle apart, so
``DESKEW_CYCLES`` resets to 120. Those extra cycles are already counted in
the synchronization and slot terms of the depth. The skew is independent of
the delay spread that the transform covers, which is N/2 samples (65.1 ns
at N = 32).

Alignment buffer
================

The two 256x64 SRAMs hold 2 x 256 words of two samples, 1024 samples or
4.17 us of main stream. The buffer holds the window of the next block
(main samples E_b - N to E_b - 1) and everything that has arrived since.
A write of sample w would overwrite the oldest sample of that window when
w - E_b reaches 1024 - N, so ``main_tready`` falls there.

The main sample that lines up with lane sample t is W0 - ``BULK_DELAY`` + t.
A main stream that keeps pace with the lanes is therefore ``BULK_DELAY``
samples ahead of the window it needs. ``BULK_DELAY`` must exceed N/2,
because a main stream that lags by more than ``BULK_DELAY`` - N/2 samples
holds block starts back. It must also stay below 1024 - N, less whatever
burst the main source may send ahead, or ``main_tready`` falls in normal
operation.

For example, at the default of 64 and N = 32 the main stream can fall 48
samples (195 ns) behind before it holds a block, and it can run
1024 - 32 - 64 = 928 samples (3.78 us) ahead before ``main_tready`` falls.

Top buffers
===========

D and R buffers
---------------

Counting from ``frm_start`` of block b at the shortest spacing, the last
residual bin R of block b is known about 4N + 41 cycles later (169 at
N = 32). That is the last lane bin at 2N + 36 + 2(N - 1) cycles after the
lanes see the start, plus the start's path down to the lanes, the band
register and ``TOP_COMBINE_DELAY``. The inverse slot of block b + L opens at
L(2N + 4) + N + 4. The R buffers are lines kept in position order, and the
slot reads its line through a bit-reversed reorder whose delay lines are
S = sum of 2^(log2 N - 1 - i) - 2^i over i < (log2 N)/2 words deep, so R of
block b must be complete when the read starts, S + 1 cycles before the
slot opens. ``INVERSE_LAG`` is
the smallest L that fits, and it is also the number of N-word R lines.

====  =============  ==  =========  =========  =========  ============
N     Last R known   S   Read, L=1  Read, L=2  Read, L=3  Smallest L
====  =============  ==  =========  =========  =========  ============
16    105            9   46         82         118        3
32    169            21  82         150        218        3
64    297            49  150        282        414        3
====  =============  ==  =========  =========  =========  ============

At N = 16 the margin is 13 cycles. The package still sets ``INVERSE_LAG``
to 2 for N of 32 and up, which no longer fits with the reorder, so those
lengths need 3 before they are used.

D of block b leaves the engine from about N + 20 to 2N + 20 cycles and is
read until about 4N + 41. D of block b + 1 is written from 3N + 24, before
that, and D of block b + 2 from 5N + 28, after it. Two N-word D lines, one
for each block parity, are therefore enough at every N. Because a line moves
with every write and every read, D of block b + 2 must also start after the
last read of block b, which it does by about five cycles at N = 16.

Output FIFO
-----------

A block gives N/2 residual samples. They are written in bit-reversed order
into one of three N/2-word slots, which serve as the reorder buffer and as
the output FIFO of two blocks. A block that finishes while two blocks wait
for the port stays in the third slot, and it is dropped only when the next
block's inverse output starts to overwrite that slot, about 3T - N cycles
after the first of the three finished (T is the block period). The oldest
block needs N/2 cycles to leave once ``resid_tready`` rises, so
``resid_tready`` can stay low for about 3T - 3N/2 cycles at the worst phase
before a block is dropped: 84 cycles at N = 16 and about 170 at N = 32,
against two block periods of 73 and 146 cycles (unit bench
``tests/unit/resid_out``).

Correlator FIFO
---------------

Each lane holds Z(p) from its ramp output until R(p) meets it at the
multiplier. The wait has three parts:

* The rest of the ramp stage and the output register take a few cycles
  until Y(p) is at the lane port.
* The top takes 6 cycles from port to port (the band register, the
  combiner's ``TOP_COMBINE_DELAY`` of 4 and the band register above the
  lane).
* In the lane, R passes the input register and the residual delay ahead of
  the multiplier, which is ``LANE_XSP_DELAY`` less the multiplier pipeline
  and the two port registers.

That adds up to about 14 cycles, or seven bins at one bin every two cycles.
The FIFO holds 16 entries, so the top's latency can grow by several cycles
before the FIFO needs to be deeper.

Ramp update timing
==================

The update measured on block b must reach the lane's shadow registers after
the block's last accumulation and before the first bin of block
b + ``UPDATE_LAG`` enters the ramp stage. The last P of block b reaches the
accumulators about 4N + 51 cycles after the block's start (the last R,
one band register, ``LANE_XSP_DELAY`` and the band register back). Its sum
is registered two cycles later, after the register beside the adders and the
row of full adders, and the loop registers the sum once more before its own
adders, which add it in four pieces a cycle apart. The weighted sum S1
takes each running sum a cycle after its last piece, and its last words are
held while the loop reads the first lane's S0 words. The loop
runs one product a cycle on one multiplier and needs up to 39 more cycles
for the eight lanes, and the writes reach the lanes about 8 cycles after
that. The top writes no earlier than the entry of
block b + L - 1 and no later than the entry of block b + L, where L is
``UPDATE_LAG``. At the shortest spacing the first bin of block b + L enters
the ramp stage at L(2N + 4) + 2N + 22.

====  ==============  ===============  =============  ===========  ===========
N     ``UPDATE_LAG``  Update at lanes  Entry, b+L-1   Entry, b+L   Lag, cycles
====  ==============  ===============  =============  ===========  ===========
16    4               166              162            198          146
32    2               230              154            222          146
64    2               358              282            414          293
====  ==============  ===============  =============  ===========  ===========

The last column is ``UPDATE_LAG`` block periods, the time from block b to the
block that first uses its update. At N = 16 the update misses block b + 2,
whose first bin enters at 126. Block b + 3 would also fit at the shortest
spacing, and the specification takes b + 4, the latest that the 146-cycle
limit allows. At N = 64 no update can take effect within 146 cycles, because
the block's own bins take longer, so the limit there is read as two blocks.
At N = 32 the one-multiplier loop misses block b + 2 by about eight cycles,
so that length needs two products a cycle again.

Top size
========

The top's own logic, with the lanes and SRAMs as macros, synthesizes to
61,798 cells and 13,508 um2 of cells with the flow (``make ral_top-synth``,
commit ``164eb90``), against a limit of 54,000 cells, the 36,000 of the
top's limits times its size ratio of 1.5. Flops are 14,756 of those cells,
inverters 4,599 and buffers 4,100. The buffers are the fanout trees that
ABC builds on select lines, about one buffer per nine loads, so they shrink
with the multiplexers they drive. The largest modules, each synthesized
alone with the flow's cell set, are:

=================  ======  ==================================================
Module             Cells   Largest parts
=================  ======  ==================================================
``top_track``      23,846  16 sum rings, update queue, held sums, shadow data
                           selects, multiplier
``top_accum``      10,044  eight leak units (shift, add, clamp)
``top_fft``        9,385   four butterflies with delay lines, twiddle
``top_combiner``   6,186   D and R lines (2,880 flops), reorder, lane sum tree
``top_resid_out``  2,673   three slots and their read multiplexer
``top_dfe_pipe``   512     two stages of 256 flops
=================  ======  ==================================================

The rows for ``top_track`` and ``top_accum`` are after the loop and
accumulator rework, which brought the whole top to 54,178 cells in the
synthesis of its first place run, and to 55,154 cells after two changes
of a few dozen cells each, because ABC works on the flattened top and its
result moves by about a thousand cells for a change anywhere. Every flop counts as a cell, and the kit's flop has only
an inverted output, so a flop whose value goes on to another flop, or into
a select, without logic costs a second cell unless one of the two holds its
value inverted. A wide select maps to about half the cells when it is
written as an OR of words under decoded selects rather than as a
multiplexer tree. A select in front of an adder costs far more than its own
gates, because ABC merges it into the adder's carry tree, so we clear sums
and zero invalid lane bins in registers ahead of the adders instead. The
run records (Top at N = 16: size of its own logic, and Top at N = 16:
tracking loop and accumulator size) give the figures of each round.

Floorplan
=========

Lane outline
------------

The lane is held to 58% utilization once routed, so its core area is its
routed cell area divided by 0.58. The plan's first estimate was about
7,800 um2 of outline, 84 x 93 um. Trial synthesis at N = 16 gives about
6,130 um2 of cells at global placement. The clock tree, repair and the hold
buffers of the stitched scan chains (about 4,000 of them, since neighbouring
chain flops sit on different clock leaves) take that to 6,705 um2 at global
route (run 10 in runs/), which needs 11,561 um2 of core. We keep the width
near 92 um so that eight lanes in a row make a die near 4:1, and put the
outline on the site and M5 grids (0.432 um) across and the row grid
(0.27 um) up, with one row and four sites of inset:

=====================  ====================  =================
Item                   Size                  Area
=====================  ====================  =================
Core                   91.584 x 126.36 um    11,572 um2
Die                    92.016 x 126.9 um     11,677 um2
=====================  ====================  =================

At global placement the same cells fill 53.0% of this core, and the floorplan
check holds the placed lane to that share.

Top band
--------

The band's height is set by the accumulator SRAMs. A fakeram7_64x256 is
46.8 um tall and sits against the north edge of the band, where the 2.16 um
die inset serves as its north halo. Below it come its 2 um halo and about
35 um of rows for the lane-bus registers and the east-west traffic:

    46.8 + 2 + 35 = 83.8 um

The macro placer snaps the SRAM's origin to the M4 grid of its pins, so the
SRAM is aimed one M4 pitch (0.048 um) low and lands 0.024 um below the
core's north edge. On the 0.27 um row grid that makes the band 310 rows,
83.7 um, and leaves 34.9 um of rows below the SRAM's halo.

The first band had 12 um of rows there (226 rows, 61.02 um). Its global
route (top route run 10) overflowed by 8,640 in one 40 um column over the
east accumulator SRAM and the rows below it, where lane 4's bus registers
sit and the east lanes' traffic and the DFE bus pass to the west. The rows
below the SRAM carry M2, M4 and M6 but also hold cells, whose pins take
most of M2, so the band was made 12 um taller (270 rows, 72.9 um).

That band routed the RTL before the accumulator and loop rework clean (top
run 15). With the reworked RTL and the top's scan chains, global route kept
35 gcells overflowed by one track in a 15 um column at the band's centre
(top run 16), between the accumulator SRAMs, where only the rows below the
SRAMs carry M2 and M4 from one half of the band to the other, and detailed
routing did not converge. The band was made 10.8 um taller (two M6 strap
pitches), which gives those layers about 45% more tracks across the centre,
and global route of top run 18 has no overflow.

Die outline
-----------

The top's outline follows from the lane's:

=====================  ==========================================  ==========
Direction              Parts                                       Size
=====================  ==========================================  ==========
Width                  2.16 + 8 x 92.016 + 2.16                    740.448 um
Height                 2.16 + 8.1 (south strip) + 126.9 + 83.7     223.02 um
                       + 2.16
=====================  ==========================================  ==========

The die is 740.448 x 223.02 um (165,135 um2), 3.3:1, flatter than the
plan's 4:1 because the lane came out taller than its first estimate. Half
its width, 370 um, bounds the longest hop of the release path, 30 um more
than the plan's 340 um. The first estimate, with an 84 x 93 um lane, was
676 x 166 um.

Routing over the accumulator SRAMs
----------------------------------

About 790 wires cross each accumulator SRAM from east to west: the DFE bus,
the lane buses of the far half, R(k), the partial sums and the streams. The
lane correlations now travel as one 24-bit word a lane, the real part and
then the imaginary part, which takes 25 wires a lane off the plan's count. The
SRAM's obstructions stop at M4, and M5 and M7 are vertical, so over the SRAM
only M6 runs east-west. M6 has a pitch of 0.064 um in the ASAP7 technology
LEF, which gives 46.8 / 0.064 = 731 tracks. The 790 wires would fill them to
108% before any global-route derating. The row region below adds the rest:

=====================  ==========  ============  ======
Region and layer       Height      Pitch         Tracks
=====================  ==========  ============  ======
Over the SRAM, M6      46.8 um     0.064 um      731
Below the SRAM, M6     26.1 um     0.064 um      407
Below the SRAM, M4     26.1 um     0.048 um      543
=====================  ==========  ============  ======

The 26.1 um below the SRAM is the halo and the rows, since wires may pass
over the halo. M6 and M4 together offer 1,681 tracks for 790 wires, 47%,
with M2 in the rows left for local wiring. The global route of the top
shows whether this holds once the lane-bus registers are placed.
