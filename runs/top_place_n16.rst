=====================================================
Top placement on the lane's own outline, runs 5 to 8
=====================================================

These runs take the top through floorplan, global and detailed placement on
the outline that follows from the lane of run 6 (92.016 x 115.56 um). They
start from the top's synthesized netlist of 86,132 cells (the committed
RTL, before the size reduction), so synthesis was not rerun. Each run is
``make ral_top-place BUILD=... NUM_CORES=4`` (run 6 with 3), restarted from
the stage that changed. Timing is read afterwards in a session of its own
for each corner, from ``3_place.odb`` with the flow's SDC (``RAL_SCAN_FREE``
set), placement parasitics and ideal clocks. The lane's timing comes from
its views, so every top figure here is an estimate.

Lane views
==========

The views are now written from the lane's most advanced database
(``3_3_place_gp.odb`` so far), one corner a session, from the lane's SDC
without its ``set_driving_cell`` line, with clocks propagated once the lane
has a tree. Two faults of the old views are gone with that:

* The lane's inputs had a setup of -3.3 ns, from a database with pins only.
  They now need at most 112 ps at the slow corner (``scan_en`` 533 ps), and
  the outputs' clock-to-output tables run from 12 to 537 ps over their slew
  and load range.
* The eight scan outputs, tied low until the chains are stitched, had no
  arc, so the top's ``scan_out[12..75]`` were unconstrained endpoints. The
  view now gives each tied output its constant (``function : "0"``).

The eight lane ``rrst_n`` pins are reached only from their ports under the
reset's ``set_max_delay``. OpenSTA lists such an endpoint as unconstrained,
although it has a finite slack (+484 ps at the floorplan). The stop after
global placement now passes an endpoint with a finite slack and counts it
(``FLW-0012 8 endpoints are bounded by a path delay alone``). The planted
faults of ``make check-flow-stops-bad`` still stop the flow.

Run 5: timing-driven global placement runs through
==================================================

Run 3 had stopped in the resizer inside timing-driven global placement::

   [CRITICAL RSZ-2008] buffering pin input918/Y: wire step options empty

``input918`` is the port buffer of ``scan_en``, which drives 15,374 SE pins.
The rebuffering step that the placer runs on every net met that net at the
first timing-driven iteration (overflow 0.63), with the flops still bunched
near the die's centre. The net is now held out of placement's buffering
(``set_dont_touch`` in ``PRE_GLOBAL_PLACE_TCL``), gets its port buffer after
global placement and its tree from ``repair_design`` in the next step
(which inserted 438 buffers in 23 nets). Run 5 then reached detailed placement, and the stop after
global placement passed.

Its timing was not yet a measure of the design. The unbuffered net missed by
about 270 ns during placement (``GPL-0106 Timing-driven: worst slack
-2.691096e-07``), and the placer scales every net's weight against that
worst slack. In the flow's SDC, ``test_mode`` was free, so each reset port's
800 ps bound reached the whole reset tree through the bypass
(``drop_count`` at -736 ps, ``main_tready`` at -594 ps).

Run 6: timing weights
=====================

``scan_en`` has its timing disabled during global placement, and the flow's
SDC holds ``test_mode`` at 0 as functional sign-off does (the bypass is
timed in shift mode, at 10 ns). ``scan_en`` is left free, so that shift
paths keep their hold repair, with the shift period as the bound of its own
paths. The worst slack seen by the placer became -2 ns.

The worst path was then ``hrst_n`` to ``ahb_hresp`` (-1,298 ps), which the
RTL gates with the pin directly, so the 800 ps bound minus the bus's 2 ns
output delay could never be met. A trial ``repair_timing`` on run 6 spent
every pass on it without progress. Since ``hrst_n`` is the bus's own reset,
the forced response is not sampled against ``hclk``, and a false path from
``hrst_n`` to ``ahb_hreadyout`` and ``ahb_hresp`` now replaces it; the
reset keeps its bound on every other path. ``signoff run --early`` passes
``sdc``, ``constrained`` and ``exceptions`` with it.

A density map of run 6 showed 2,012 repair buffers, 164 DFE register cells
and 241 datapath cells in the south strip. The IO placer had put DFE and
stream pins on the west and east edges beside the lane row, so their
buffers and registers were placed in the strip, whose wires can cross the
lanes only on M7. ``test_mode``, held constant, got neither a port buffer
nor repeaters, and its port drove the eight lanes (3,685 ps of slew).

Run 7: floorplan corrections
============================

* West and east pins are constrained to the band's span of their edges.
* The band is 226 rows (61.02 um), so that 12.2 um of rows stay below the
  accumulator SRAMs' halo, as the sizing notes derive. The die is
  740.448 x 189.0 um.
* ``PRE_RESIZE_TCL`` lifts the case on ``test_mode`` for ``repair_design``
  and gives it a port buffer; one slew violation of 6 ps remains after
  detailed placement.
* The ``hrst_n`` false path above.

A first attempt at run 7 fenced the lane port buffers into the south strip
instead (an exclusive region, with the buffers made in the hook before
placement and held with ``dont_touch`` so that the placer's buffer removal
would keep them). It stopped in the first timing-driven iteration::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'input909/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net resid_tready

The fence was dropped for the pin constraints, which remove the cause.

Results
=======

Slow corner setup, fast corner hold (run 7 only), ideal clocks:

=====  ==========  ===========  ========  ==========  ==================
Run    WNS (ps)    core_clk     TNS (ns)  Failing     GP overflow,
                   WNS (ps)               core_clk    weighted congestion
=====  ==========  ===========  ========  ==========  ==================
5      -1,333.3    -849.3       -3,506    \-          1,984, 1.118
6      -1,297.7    -746.8       -3,044    9,706       2,115, 1.131
7      -696.3      -696.3       -2,974    9,167       876, 1.210
8      -812.0      -812.0       -3,432    9,998       1,003, 1.228
=====  ==========  ===========  ========  ==========  ==================

Run 7's hold at the fast corner is -13.1 ps (TNS -0.28 ns), all of it at the
alignment SRAMs' write-data pins, which need 58 ps; hold is repaired after
the clock tree.

Worst paths
===========

The misses in run 7 are in the top's own logic, not in the placement. The
register families with the worst slack:

================================================  ==========  =========
Start and end                                     Slack (ps)  Endpoints
================================================  ==========  =========
``resid_tready`` to ``u_resid_out.drop_count``    -696.3      64
``u_track.g_im_q`` to ``u_track.high_i``          -681.4      80
``u_accum.load_leak`` to ``c_im``, ``update_re``  -648.3      1,018
``u_combiner.d_read`` to the R buffer words       -499.1      3,456
``u_lane7/sts_marker`` to ``u_deskew``            -461.5      88
``u_accum.c_valid`` to ``u_track.s0_back``        -443.8      349
``u_track.stage_lane`` to gain, phase, slope      -350.8      1,166
================================================  ==========  =========

* ``drop_count`` is a 32-bit counter whose increment is a ripple chain of
  eleven OR3 cells (about 580 ps) behind the ``resid_tready`` input (400 ps
  of input delay), and the enable reaches the chain through 310 ps of
  buffers.
* ``load_leak`` and ``d_read`` are single flops that select wide data:
  1,018 and 3,456 endpoints, reached through 250 to 600 ps of buffer trees
  before about 700 ps of adder logic in the accumulator's case.
* ``sts_marker`` from lane 7, at the east end, crosses about 300 um to
  ``u_deskew`` at the centre and then feeds its counters in the same cycle.
  This is the release hop of the architecture, and it needs the deskew
  logic behind the central register to be shallow.

None of these is met by placement alone. A trial ``repair_timing -setup
-repair_tns 0 -max_passes 3`` on run 7, in a session of its own, took
677 s, resized 596 cells (569 of them to a faster threshold) and moved WNS
from -696.3 to -622.0 ps and TNS from -2,974 to -2,902 ns after
legalization, still with 9,127 failing endpoints. The misses belong to the
RTL's reduction that is under way, and the flow keeps working for it.

Congestion
==========

A global route of run 7's placement (``global_route -allow_congestion``,
15 congestion iterations, M2 to M7 with the platform's 0.25 adjustment, no
SDC so the clock nets route as signals) ended with congestion::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      1331876    582093   43.70%      8 /  1 / 25600
   M4      1345115    597535   44.42%      9 /  1 / 27201
   M6       887077    344112   38.79%      9 /  1 / 9739
   Total   7536872   2058215   27.31%     31 / 17 / 71991

The overflow is all between x = 320 and 440 um, that is at the
accumulator SRAMs and the gap between them, where the eight lane buses meet
the combiner, the accumulators and the tracking loop. About 40% of it lies
over the lanes next to the band (y = 93 to 125 um), where the router pushed
horizontal wires into gcells that have no capacity below M7. The vertical
layers are nearly idle (M5 7.7%, M7 0.5%), so the demand is east-west
traffic through the centre. The placer fills the band at about its target
density of 0.60 from x = 140 to 620 um, and the gap between the accumulator
SRAMs to about 50%. The south strip now holds only the lane port buffers and
taps (under 4% in every 20 um bin), against up to 33% in run 6.

Run 8: lower density
====================

Run 8 repeated run 7 from global placement with ``PLACE_DENSITY`` 0.45, the
value that run 7's placer gave for using 90% of the free area
(``GPL-1007 For 90% usage of free space: 0.4554``), to take the pressure
off the centre. The timing-driven steps raised the target to 0.50 again.
Setup got worse (WNS -812.0 ps, TNS -3,432 ns, 9,998 failing endpoints),
since the reset tree (-520 ps against -253 ps at ``write_count``), the
``d_read`` select (-547 against -499) and the release hop (-551 against
-462) grew longer. The global route was no better either: an overflow of
84,069 against 71,991, with 5% more wire (1,478,463 um), still all around
the accumulator SRAMs. Spreading the band does not relieve the centre,
where the lane buses meet, so the flow stays at 0.60.

Run 9: the reduced netlist
==========================

Run 9 placed the top's third-round netlist (61,798 cells) on the 126.9 um
lane, so the die is 740.448 x 200.34 um, with lane views written from run
11's lane after its clock tree (``make ral_top-place BUILD=build/lane_r11``).
Timing below is from OpenSTA on ``3_place.odb`` with the slow views and
placement parasitics, ideal top clocks::

   worst slack max -707.48
   tns max -1586963.50
   worst slack min 33.30    (hold at the slow corner; the fast views were not read)

   u_datapath.u_resid_out.drop_count[30]$_SDFFE_PP0P_/D  833.20 1540.67 -707.48 (VIOLATED)

The smaller netlist did not move the worst path, which is the same
ripple-carry drop counter behind ``resid_tready`` as in run 7, and global
placement ended at a weighted congestion of 1.10 with 11,441 um2 of cells.
These misses are RTL structure (the counter, wide selects from single flops,
the loop's products), so the next step is in the RTL, not the flow.

Not checked
===========

* The top's floorplan check (``make check-floorplan-top``) passed its pin,
  macro and lane items on run 6 and was stopped after 15 minutes in its
  keep-out item, which loops over every cell and macro in Tcl.
* No ``repair_timing`` runs before the clock tree, so these are placement
  figures with the placer's own repair only.
* Nothing after
  detailed placement (clock tree, hold repair, routing) was run.
* The lane's own flow through global placement (``make ci-place``) was not
  rerun with the changed stop; ``make check-flow-stops-bad`` was, and every
  planted fault still stops the flow.
