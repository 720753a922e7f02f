==================================
Lane timing at N = 16, runs 1 to 4
==================================

All runs are ``make ral_lane-place NUM_CORES=6`` from a clean build folder,
read at the slow corner with placement parasitics, ideal clocks, 5% derates
and 26.7 ps of setup uncertainty, with scan flops and clock gates in.

Run 1 took the committed RTL at N = 16 in the N = 32 outline (42%
utilization). The worst paths were the ramp's and the correlator's products:
a factor multiplexer whose select fanned out to 64 bits through four buffers
(190 ps) fed a full partial-product array and a 27-bit carry chain in one
cycle, about 30 cells. The mapper then built the other paths only as fast as
that one, so the butterflies came out as ripple-carry adders (16 MAJ cells in
series) and the CORDIC and twiddle paths as long::

   u_ramp.im_low           -169.8 ps
   u_correlator.im_high    -159.4 ps
   u_fft twiddle partial   -152.0 ps
   u_ramp.u_cordic.out_re  -142.5 ps

Run 2 removed the factor multiplexers (the factors now swap in registers,
with the negated factor formed a cycle ahead) and cut the products into
6-bit slices. The synthesized netlist read -25.5 ps without wires, the slice
product and its carry chain still in one cycle. Run 3 made the shared
multiplier stop at carry-save form (Baugh-Wooley rows and a 3:2 counter tree),
with the carry-propagate add merged into the sum that follows; the worst
synthesized path was then the CORDIC's two add-subtracts in series. Runs 2
and 3 were stopped during global placement once their synthesized netlists
had shown the next cause. Run 4 added one CORDIC micro-rotation a cycle.

=====  ====================================  ==============  ========  ========  =======
Run    RTL                                   Cells (um2)     WNS (ps)  TNS (ns)  Failing
=====  ====================================  ==============  ========  ========  =======
1      committed, N = 16                     7,462.9 at GP   -169.8    -81.3     1,052
2      no factor multiplexers, 6-bit slices  6,487.0 scan    -25.5 *   \-        \-
3      carry-save multipliers                6,144 scan      +9 *      \-        \-
4      run 3 and one CORDIC step a cycle     6,614.9 at GP   +73.6     0         0
=====  ====================================  ==============  ========  ========  =======

\* synthesized netlist, no wires.

After run 4 the worst path is ``scan_en`` to the scan-enable pins of the
correlator and the Z FIFO rows (+73.6 ps), the worst core_clk data path is a
butterfly output (+168 ps), and the worst bounded crossing takes 656 ps of
its 800 ps. The ramp grew from 17 to 23 cycles. The transform's latency was
then set to follow its stage count (2N + 4 log2 N - 6), so ``LANE_Y_LATENCY``
stays 2N + 36 at N = 16 and the top's schedule is unchanged; a first try
that raised ``LANE_Y_LATENCY`` by six cycles instead failed ten bench runs,
because a third block then starts before the combiner's two per-parity bin
timers have fired. All twelve bench runs pass with the committed constants.

The lane outline was re-derived from run 4: 6,614.9 um2 of cells at global
placement / 0.58 = 11,405 um2 of core, giving a die of 95.904 x 120.42 um
(core 11,445 um2). Run 4 itself was placed in the interim outline of
100.224 x 129.6 um; the run in the final outline is recorded in the runs
table.

Run 5 placed the lane in the outline derived from run 4, 95.904 x 120.42 um,
with the transform's latency now following its stage count (six pad cycles
fewer) and the multiplier's adder tree written as one procedure. Setup met
everywhere (WNS 0, worst core_clk slack +87.6 ps, worst bounded crossing
+200.6 ps of slack, worst hold +8.6 ps), but utilization at global placement
came to 53.4%, since the pads and the rewrite took cells out. The floorplan
check failed it against 58 +/- 2 points, and the outline was derived again
(6,113 um2 / 0.58 = 10,540 um2 of core, a die of 92.016 x 115.56 um) for
run 6, whose figures are in the runs table.

Run 6 (``make ci-place``, then ``make check-floorplan``) took the lane
through global placement in the new outline: 41,755 cells synthesized
(5,671 um2, 15.3% of them SLVT), 6,134 um2 of cells at global placement,
58.2% utilization, routability target met. Setup met everywhere (WNS 0,
worst core_clk slack +70.5 ps, worst bounded crossing 618 ps of 800), worst
hold +8.6 ps.
