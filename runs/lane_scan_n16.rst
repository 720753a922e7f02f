========================================
Lane scan chains at N = 16, runs 7 and 8
========================================

Both runs took the lane of run 6 from its floorplan through detailed
placement (``make ral_lane-place``) with the chains stitched by
``flow/scripts/scan_stitch.tcl``: 3 rclk chains of 816 flops and 5 core_clk
chains of 993 or 994. Timing was read in one OpenROAD session with the slow
and fast corners, placement parasitics, ideal clocks and the flow's SDC with
``scan_en`` free, on each run's global placement database. Run 6 was read
the same way for the first column.

Run 7 stitched the chains in ``POST_GLOBAL_PLACE_SKIP_IO_TCL``, after the
first global placement, which places by wire length alone. Port buffering
and the timing-driven placement then saw the chains, and the stitch step
counted 9.4 mm of chain wire (1.26 um a flop). The timing-driven placement,
however, starts again from the centre (the flow passes
``-force_center_initial_place``), and the two-pin chain nets held the flops
only loosely to their old neighbours::

   chain 3: 993 flops 4338 um (4.37 um a flop)
   total 19652 um for 7414 flops, 2.65 um a flop

Run 8 stitches in ``POST_GLOBAL_PLACE_TCL`` instead, ahead of the stops at
global placement, so the chains follow the final positions. Port buffering
has passed over the scan ports by then (they were open or tied low), so the
script gives each scan port a buffer of its own, placed at the pin and
legalized by detailed placement. The chain wire after detailed placement
halved, and the worst setup path went back to the framer's transform input
that bounded run 6.

=========================  ===========  ===================  ===================
Lane                       Run 6        Run 7                Run 8
=========================  ===========  ===================  ===================
Chains stitched            no           after first GP       after final GP
Cells at GP (um2)          6,134        6,139                6,138
Utilization at GP          58.2%        58.3%                58.3%
Setup WNS at GP (ps)       +70.5        +43.6                +64.6
Worst setup endpoint       framer D     correlator SE        framer D
Hold, ideal clocks (ps)    +0.5         -0.7                 -0.6
Chain wire after DP (mm)   \-           19.7 (2.65 a flop)   10.4 (1.40 a flop)
=========================  ===========  ===================  ===================

The hold misses of runs 7 and 8 are input-port paths (``param_data``,
``res_im_in``) with the ideal clock, which hold repair after the clock tree
covers; the worst chain link reads +8.5 ps. ``make check-floorplan`` passes
on run 8 with every scan flop on a chain, and ``make scan-shift-ral_lane``
passes all eight chains on its placed netlist. The shift has not been run
through a clock tree or a routed netlist yet.
