=============
Design review
=============

The architecture was reviewed before design work by engineers who had only
the requirements and the architecture. They worked concrete cases through it
and reported the faults that they could show. Rows O, L and B came from that
review, and rows C from a second reading of the fixed architecture. Runs are
named by the plusarg of the top-level testbench. A row stays open until its
run passes. The status is that of the bench run of ``signoff run
signoff/ral_top.toml --only lock,design,bench`` at N = 16 (all twelve runs
pass), of the unit tests named in the row, and of the flow runs recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - O1
     - With the main stream setting the block starts, two deskew releases a
       few cycles apart meet main windows a whole hop (65.1 ns) apart. The
       surplus stays in the elastic buffers, and at N = 64 they overflow with
       no lane skew at all.
     - high
     - The lanes set the block timing. W0 is captured at release and the main
       window advances exactly N/2 samples a block.
     - deskew_phase, and the elastic-buffer occupancy of ``model/elastic.py``
       for N = 16, 32 and 64
     - passes
   * - O2
     - Registering ``sts_marker`` and ``frm_release`` in the band makes the
       release path five cycles (lane, band, centre, band, lane) against the
       four allowed.
     - medium
     - The release group skips the band registers: lane flop, one central
       flop, lane flop, with each hop at most about 340 um.
     - testbench assertion that the release is registered at every lane input
       within four cycles of the last flag, and both hops in flat timing
     - passes: ``tests/unit/release/run.sh`` binds a release latency
       check into the top bench (four runs, every release registered by
       its lane two cycles after its flag; a copy with a band register on
       ``frm_release`` fails it); flat timing over both levels of the final
       top database, which includes both hops, meets setup and hold
   * - O3
     - Residual bins arrive bit-reversed at one every two cycles, but the
       shared engine reads natural order at one a cycle, and D leaves the
       engine twice as fast as it is used. Neither buffer was counted.
     - medium
     - D buffer per block parity, ``INVERSE_LAG`` R buffers written at
       bit-reversed addresses, an N/2-word output reorder and a fixed engine
       schedule. The top estimate rises to about 24,000 cells.
     - workload (throughput and residual against the model), and the cell
       count of trial synthesis
     - passes; cells counted
   * - O4
     - Seven lanes lock and wait at a marker while the eighth locks 1 us
       later. The waiting buffers fill in 260 ns, and a lane left out of the
       running set has no way to join it.
     - medium
     - A joined set. At each marker the joined lanes wait up to the 24-sample
       deskew window for lanes that are joining, and a waiting lane whose
       buffer fills drops its marker and searches again.
     - join_stagger
     - passes
   * - L1
     - A 32-entry elastic buffer overflows at N = 64, and at N = 32 it leaves
       11 entries for skew and main-stream gaps with nothing budgeted.
     - high
     - Lane timing as in O1, and a depth derived from one block and its
       margins: 32 entries at N = 32, 64 at N = 64.
     - skew_ppm (24-sample skew, rclk at +100 and -100 ppm, no overflow), and
       the occupancy of ``model/elastic.py``
     - passes
   * - L2
     - ``rrst3_n`` pulses in mid-traffic. Lane 3 stays in the running set, no
       block can start, and the other seven buffers overflow within 130 ns.
       The flush moves a Gray pointer by three bits at once.
     - high
     - A lane in reset or out of lock leaves J at once. The flush is a
       synchronized handshake and the reader stays empty until it completes.
       The lane joins again at a later marker.
     - lane_reset, with the assertion that a Gray pointer changes at most one
       bit a step
     - passes
   * - L3
     - With a toggle handshake, ``hrst_n`` alone makes a phantom core access
       and ``core_rst_n`` alone replays or loses one. AHB also takes
       transfers while the core is in reset.
     - high
     - A four-phase handshake that idles with request and acknowledge low.
       A reset on either side returns both ends to idle, and an access during
       a core reset ends with ERROR.
     - ahb_reset, core_reset, reset_min
     - passes
   * - L4
     - "Two blocks" and "146 cycles" agree only at N = 32. At N = 16 two
       blocks leave 43 cycles for a loop of 41 to 48, and at N = 64 two
       blocks are 293 cycles.
     - medium
     - ``UPDATE_LAG`` is block b+2 at N of 32 and above, and block b+4
       (146 cycles) at N = 16.
     - workload, which checks the loop schedule bit-exactly with
       ``UPDATE_LAG``
     - passes
   * - L5
     - ``core_rst_n`` falls just after an edge. The synchronously reset
       handshakes let a beat move at the next edge into logic in reset, and
       ``resid_tvalid`` stays high during reset.
     - medium
     - The port handshakes are gated by the reset synchronizer output, which
       asserts at once.
     - core_reset, reset_min
     - passes
   * - B1
     - In a 48 um band each 46.8 um accumulator SRAM blocks M1 to M4, and
       about 790 east-west wires must pass it on M6 alone, 108% of its tracks
       and 165% of global-route capacity.
     - high
     - A taller band with the accumulator SRAMs against its north edge and
       35 um of rows below them. The wires use M6 over the SRAMs and M2, M4
       and M6 below.
     - global route of the top with no overflow, and its congestion map
       committed
     - passes: top run 18's global route has no overflow with an 83.7 um
       band, and its detailed route is clean (12 um of rows below the SRAMs
       overflowed by 8,640 in top route run 10, and the 72.9 um band that
       routed run 15 kept 35 gcells of one-track overflow with the reworked
       RTL in run 16); the run record gives the layer table, and no
       congestion picture is committed
   * - B2
     - Eight 78 um lanes make 624 um against a 622 um die, and a 46.8 um SRAM
       with its 2 um halo does not fit a 48 um band.
     - medium
     - Outline derived again: lanes about 84 x 93 um, an 8 um south strip,
       the taller band and 2 um insets, to be redone from trial synthesis.
     - top floorplan with every macro legal, checked by the floorplan script
       in CI
     - open: the top's macros are legal at its global placement (the
       flow's stop, top run 7), and the check's macro and lane items pass on
       top run 6, but the top check is not in CI yet
   * - B3
     - After a 130 ns gap in ``main_tvalid`` the source sends 32 samples back
       to back, two blocks start 16 cycles apart, and their bin bursts
       double-book the single-port accumulators. A stall over about 150 ns
       overflows the lanes.
     - medium
     - Block starts at least 2N + 4 cycles apart, main bursts absorbed by the
       alignment buffer. A main stream more than ``BULK_DELAY`` - N/2 samples
       late holds blocks back, and a lane that overflows flushes, sets a
       sticky error and deskews again.
     - main_gaps, with the assertion of one accumulator access a slot
     - passes
   * - C1
     - A lane whose gain reaches zero sends Y = 0. Because it correlated the
       residual against Y = g*Z, its correlation stayed zero and the loop
       could never raise the gain again.
     - high
     - The lane correlates against Z, the rotated spectrum before the gain
       (design specification, Ramp and Correlator).
     - zero_gain
     - passes
   * - C2
     - A waiting lane that reached its marker early opened the deskew window,
       which ran out before the joined lanes flagged and dropped every one of
       them.
     - high
     - While J is not empty only joined lanes open the window, and a waiting
       lane flagged for longer than the window is dropped (design
       specification, Joined set and release).
     - join_stagger
     - passes
   * - C3
     - With no lane joined no block could start, so the uplink either stalled
       or, passed around the engine, lost its bulk delay.
     - high
     - Blocks free-run at one per N/2 main samples with the window held
       ``BULK_DELAY`` behind the write count (design specification, Main
       stream and alignment).
     - no_lanes
     - passes
   * - C4
     - A lane that joined in mid-hop began its own hop at position 0 and was
       framed at another sample offset than the running lanes.
     - medium
     - ``frm_join`` carries the joined lanes' hop position, and the joining
       lane starts there with zero history (design specification, Framer and
       block windows).
     - join_stagger
     - passes
   * - C5
     - Capturing W0 at every release moved the main stream against the lanes
       already running each time another lane joined.
     - high
     - W0 is captured only at a release from an empty set (design
       specification, Main stream and alignment).
     - join_stagger
     - passes
