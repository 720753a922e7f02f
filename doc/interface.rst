=============================
Catalina-RAL interface
=============================

This page lists what is seen at the ports of ``ral_top`` and ``ral_lane`` and
in the registers. Behaviour and arithmetic are in the design specification.

Top ports
=========

=======================  =====  =====  =========  ==============================
Port                     Dir    Width  Clock      Function
=======================  =====  =====  =========  ==============================
core_clk                 in     1      \-         core clock, 1.125 GHz
core_rst_n               in     1      async      core reset, active low
hclk                     in     1      \-         AHB clock, 250 MHz
hrst_n                   in     1      async      AHB reset, active low
rclkN (N = 0..7)         in     1      \-         lane N recovered clock
rrstN_n                  in     1      async      lane N reset, active low
laneN_data               in     66     rclkN      lane N 66-bit block
laneN_valid              in     1      rclkN      lane N block valid
main_tdata               in     32     core_clk   main sample, I in 15:0
main_tvalid              in     1      core_clk   AXI4-Stream valid
main_tready              out    1      core_clk   AXI4-Stream ready
resid_tdata              out    32     core_clk   residual sample, I in 15:0
resid_tvalid             out    1      core_clk   AXI4-Stream valid
resid_tready             in     1      core_clk   AXI4-Stream ready
dfe_in                   in     256    core_clk   DFE pass-through input
dfe_out                  out    256    core_clk   dfe_in two cycles later
ahb_haddr                in     32     hclk       AHB-Lite address
ahb_htrans               in     2      hclk       transfer type
ahb_hwrite               in     1      hclk       write
ahb_hsize                in     3      hclk       size, 2 (word) only
ahb_hburst               in     3      hclk       burst, treated as single
ahb_hprot                in     4      hclk       ignored
ahb_hwdata               in     32     hclk       write data
ahb_hsel                 in     1      hclk       select
ahb_hready               in     1      hclk       bus ready in
ahb_hrdata               out    32     hclk       read data
ahb_hreadyout            out    1      hclk       ready out
ahb_hresp                out    1      hclk       0 OKAY, 1 ERROR
scan_en                  in     1      \-         scan shift enable
test_mode                in     1      \-         test mode, 1 in shift
scan_in                  in     79     \-         scan chain inputs
scan_out                 out    79     \-         scan chain outputs
=======================  =====  =====  =========  ==============================

``scan_in[14:0]`` and ``scan_out[14:0]`` serve the top's own chains (bit 0 on
``hclk``, bits 1 to 14 on ``core_clk``), and bits 15 + 8i to 22 + 8i serve the
chains of lane i. The scan outputs are 0 in the
RTL and are driven by the chains that the flow stitches.

AXI4-Stream
-----------

A beat moves when valid and ready are both 1 at a rising edge of
``core_clk``. ``main_tready`` is 0 while the core domain is in reset and while
a write would overwrite an unread window. ``resid_tvalid`` is 0 while the core
domain is in reset. Both fall in the same cycle that ``core_rst_n`` falls, so
no beat moves at the first edge of a reset. After the reset, ``main_tready``
rises at the earliest in the third core_clk cycle after the core reset
synchronizer releases, once the logic behind it has left reset. ``resid_tdata`` is held while
``resid_tvalid`` is 1 and ``resid_tready`` is 0. The residual is a sequence of
whole blocks of N/2 samples. ``resid_tready`` may stay low for up to two
blocks without loss. A longer stall drops whole blocks, counted in
``DROP_COUNT``.

AHB-Lite
--------

The subordinate takes word accesses only. A transfer with ``ahb_hsize`` other
than 2, or to an unmapped address, ends with a two-cycle ERROR response. Every
access to the registers waits (``ahb_hreadyout`` = 0) while the request
crosses into the core domain and the acknowledge returns, about 3 hclk and 3
core cycles each way. While the core domain is in reset, every access ends
with ERROR, and an access in flight when the core reset begins ends with
ERROR, unless its OKAY response is already on the bus (``ahb_hreadyout`` at
1), in which case it completes with OKAY and its write has taken effect
before the reset. While ``hrst_n`` is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is
OKAY, and no transfer is taken. ``hrst_n`` rises on an hclk edge. From that
edge until the reset synchronizer releases, ``ahb_hreadyout`` is 0, so a
transfer started in the first cycle is held rather than lost. Accesses that begin within two hclk
cycles after ``core_rst_n`` rises still end with ERROR. If ``hrst_n`` drops a
request that the core has not yet acknowledged, the core finishes the access,
so a write may have taken effect. Writes to read-only registers are ignored
with OKAY.

Registers
=========

Offsets from the block's base address. All registers are 32 bits and in the
core domain. Reserved bits read as 0 and ignore writes.

======  ===============  ====  =====================================  ==========
Offset  Name             Type  Fields                                 Reset
======  ===============  ====  =====================================  ==========
0x000   ID               RO    0x52414C01                             0x52414C01
0x004   LANE_ENABLE      RW    7:0 lane enable                        0x00
0x008   TRACK_ENABLE     RW    7:0 tracking loop enable per lane      0x00
0x00C   BULK_DELAY       RW    9:0 main delay in samples              64
0x010   DESKEW_CYCLES    RW    8:0 deskew window in core cycles,      120
                               used up to a cap
0x014   LEAK_SHIFT       RW    3:0 accumulator leak shift s           0
0x018   LOOP_SHIFT       RW    5:0 GAIN_SHIFT, 13:8 PHASE_SHIFT,      0x00202020
                               21:16 SLOPE_SHIFT
0x01C   STATUS           RO    7:0 locked, 15:8 joined, 16 lane       0
                               timing (J not empty)
0x020   ERROR            W1C   7:0 elastic-buffer overflow per lane   0
0x024   W0               RO    9:0 main write count at the last       0
                               release from an empty set
0x028   BLOCK_COUNT      RO    block starts since core reset          0
0x02C   DROP_COUNT       RO    residual blocks dropped                0
0x100   GAIN(i)          RW    15:0 g.i, 31:16 g.q, lane i at         0
                               0x100 + 16i
0x104   PHASE(i)         RW    phi of lane i                          0
0x108   SLOPE(i)         RW    sigma of lane i                        0
0x800   ACC window       RO    C of lane i, bin position p, part r    \-
======  ===============  ====  =====================================  ==========

The accumulator window is read at 0x800 + 4*(512*r + 64*i + p), with r = 0
for the real part and 1 for the imaginary part. A read with p >= N, a write to
the window and any address from 0x1800 up end with ERROR. The block decodes
``ahb_haddr[12:0]``. A read is served in a cycle in which a block's bin burst
uses neither accumulator SRAM. At the shortest block spacing that is one
cycle a block, and a read is answered within 2N + 8 core cycles of its
request reaching the core domain.

``DESKEW_CYCLES`` reads back as written. The window used is the smaller of
the register and a cap, so that a waiting lane is released before it drops
its marker on its own and a member's buffer holds the whole wait
(specification, Joined set and release). At N = 16 the cap is 225 cycles
while no lane is joined and 123 while lanes are joined (225 and 86 at
N = 32, none and 306 at N = 64). A write takes effect one cycle later, and
the cap follows a change of the joined set one cycle later.

``BLOCK_COUNT`` counts a block start in the cycle after it. ``DROP_COUNT``
counts a dropped block two cycles after it is dropped, which is the first
cycle of the next block's inverse output. A lane disabled in ``LANE_ENABLE`` leaves the joined set
at once and does not join again until it is enabled.

Where requests meet
===================

=============================================  ================================
Case                                           Outcome
=============================================  ================================
ACC window read against the read-modify-write  The read waits for a free slot
                                               and returns C as it is after
                                               the last completed block.
Parameter write while blocks run               Takes effect in ``top_track``
                                               at once, reaches the lane with
                                               the next update; a loop update
                                               in the same cycle wins.
LEAK_SHIFT or LOOP_SHIFT write while blocks    Used from the next bin or the
run                                            next update; a block can mix
                                               old and new values.
TRACK_ENABLE write while blocks run            An update under way can take
                                               the old or the new value word
                                               by word, in the loop's order
                                               (a lane's gain before its
                                               phase and slope).
LANE_ENABLE clears a joined lane               The lane leaves J at once.
BULK_DELAY write while J is not empty          Used for the next block's
                                               window; the residual jumps.
Lane joins while others run                    At a marker, within the rules
                                               of the specification; other
                                               lanes run on.
ERROR write of 1 and a new overflow together   The new overflow wins; the bit
                                               stays 1.
=============================================  ================================

Lane ports
==========

All lane ports are registered inside the lane. ``core_clk`` signals are
registered in the top band above the lane, except ``sts_marker`` and the
``frm_release`` group.

=============  =====  =====  =========  =====================================
Port           Dir    Width  Clock      Function
=============  =====  =====  =========  =====================================
rclk           in     1      \-         recovered clock
rrst_n         in     1      async      lane reset, active low
rx_data        in     66     rclk       66-bit block
rx_valid       in     1      rclk       block valid
core_clk       in     1      \-         core clock
core_rst       in     1      core_clk   registered core reset, active high
frm_start      in     1      core_clk   block start pulse
frm_release    in     1      core_clk   pop the marker and go on
frm_join       in     1      core_clk   with frm_release: become a member
frm_drop       in     1      core_clk   pop the marker, leave the set
frm_hop_pos    in     5      core_clk   hop position for a joining lane
ramp_wr        in     1      core_clk   shadow parameter write
ramp_sel       in     2      core_clk   0 gain, 1 phase, 2 slope
ramp_data      in     32     core_clk   parameter value
res_valid      in     1      core_clk   residual bin valid
res_re         in     18     core_clk   R(p) real part
res_im         in     18     core_clk   R(p) imaginary part
spec_valid     out    1      core_clk   lane bin valid
spec_re        out    18     core_clk   Y(p) real part
spec_im        out    18     core_clk   Y(p) imaginary part
xsp_valid      out    1      core_clk   correlation valid
xsp_re         out    24     core_clk   P(p) real part
xsp_im         out    24     core_clk   P(p) imaginary part
sts_marker     out    1      core_clk   waiting at a marker
sts_ready      out    1      core_clk   hop full, member
sts_member     out    1      core_clk   lane is in the joined set
sts_locked     out    1      core_clk   block lock, synchronized
sts_overflow   out    1      core_clk   one-cycle pulse per overflow
sts_hop_pos    out    5      core_clk   current hop position, unregistered at the top
scan_en        in     1      \-         scan shift enable
test_mode      in     1      \-         test mode
scan_in        in     8      \-         scan chain inputs, 2:0 rclk, 7:3 core_clk
scan_out       out    8      \-         scan chain outputs, as scan_in
=============  =====  =====  =========  =====================================

``frm_hop_pos`` and ``sts_hop_pos`` are ``HOP_POS_W`` bits wide (5 at N = 32).
``spec_*`` carries N bins a block, one every two cycles, in bit-reversed
position order, starting exactly ``LANE_Y_LATENCY`` cycles after the cycle in
which ``frm_start`` was 1 at the lane port. A lane that is not a member at
``frm_start`` sends nothing for that block (``spec_valid`` stays 0, data 0).
``xsp_*`` follows ``res_*`` in the same order, a fixed number of cycles later,
at most one bin every two cycles. ``xsp_re`` and ``xsp_im`` are 0 in every
cycle in which ``xsp_valid`` is 0, and the top relies on both rules: its band
register sends the two parts on one word in consecutive cycles and does not
read ``xsp_valid``.
