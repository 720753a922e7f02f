=======================================
Top at N = 16: size and first placement
=======================================

The top's own logic was synthesized with the flow (``make ral_top-synth``,
NUM_CORES 5), with the SRAMs and the lanes as macros.

===============  ======  ==========  =====  =====  ======  =====================
RTL              Total   Sequential  INV    BUF    Other   Logic without buffers
===============  ======  ==========  =====  =====  ======  =====================
committed        96,646  15,743      8,708  7,066  65,129  89,580
reworked         86,519  15,375      9,508  5,913  55,723  80,606
===============  ======  ==========  =====  =====  ======  =====================

The rework took the tracking loop's twelve 18x8 products down to two 39x16
products in byte halves, split its output shift over two cycles, replaced
the sum snapshot's shift chain by a clock-gated copy read by index, and put
the accumulator's wide pipeline registers behind clock gates in place of
hold multiplexers. By module, synthesized alone, top_track went from 34,611
to 29,163 cells and top_accum from 11,201 to 8,447. The size limit of the
top's own logic is 54,000 cells, so the top is still 49% over it. About
15,400 cells are flops, each a DFFHQNx1 and an inverter. Getting under the
limit needs a deeper rework of the loop's sums and of the combiner's D and R
buffers (flops with wide read multiplexers), which is open.

Run 1 (committed RTL) reached the end of global placement with an overflow
of 0.193 and 8,628 buffers, and then the flow's own stop after global
placement fired on 72 unconstrained endpoints: ``scan_out[12..75]`` and the
eight lanes' ``rrst_n`` pins. The lane abstract, written from a lane database
whose chains are not stitched yet, has no arcs on the lane's scan outputs and
only a setup check on ``rrst_n``. That stop is open. The same run found the
SRAMs 30 nm past the core's north edge after ``place_macro`` snapped them to
the M4 grid; the macro script now aims one M4 pitch lower and stops if a
macro still sticks out.

Run 2 failed in synthesis: the tracking loop's update queue, written from
per-entry gated clocks into one array, was inferred as a memory (``$mem_v2``
left unmapped). Each entry is now its own register.

Run 3 (reworked RTL) passed the floorplan with a die of 806.112 x 202.23 um
(3.99:1), the lanes ending at y = 139.86 um and a band of 60.21 um. It was
placed with the stop after global placement switched off on the command line
only, to get a placed database for timing while the stop's cause is open.
The lane abstract it used was written from a lane database with placed pins
and roughly placed cells, so the lane's arcs in it are estimates.

Run 3's timing-driven global placement stopped with a resizer error after
8,045 buffers::

   [CRITICAL RSZ-2008] buffering pin input918/Y: wire step options empty

Run 4 repeated the placement with timing-driven mode off
(``GPL_TIMING_DRIVEN=0`` and the stop after global placement off, both on the
command line only) to get a placed database at all. It reached detailed
placement. The placer's routability estimate ended at a weighted congestion
of 1.10 (top 2% of tiles at 1.04), with a total routing overflow of 399 at
global placement, so the band is crowded and needs the congestion map before
the next floorplan change.

Its timing, read with the flow's SDC at the slow corner and placement
parasitics, is not yet a measure of the design:

=======================================  ===========  ==============================
Path                                     Slack (ps)   Cause
=======================================  ===========  ==============================
band register to ``u_lane7/res_re[16]``  -4,779       lane abstract gives the lane's
                                                      inputs a setup of -3.3 ns
``scan_en`` to ``u_ahb.bus_wdata`` SE    -3,098       scan_en reaches 15,000 SE pins
                                                      with no buffer tree yet
=======================================  ===========  ==============================

Both causes come before any RTL path: the abstract must be written from a
placed lane (the one used had pins placed and cells only roughly placed),
and the scan-enable net needs its buffer tree, which the flow's repair does
only in timing-driven mode. The top's placed timing is therefore open.
