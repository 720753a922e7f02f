=========================================
Top run 14: both lines of RTL work merged
=========================================

The datapath runs 10 to 13 (`top_rtl_timing_n16.rst`_) and the loop runs 10
to 12 (`top_loop_n16.rst`_) were placed side by side, each with the other
half of the top as it was before. Run 14 places the merged RTL, with ABC
mapping against 600 ps instead of the 888.9 ps period, as both records
suggest, on the views of routed lane run 12::

   make ral_top-place BUILD=build/top14 NUM_CORES=4

Timing was read as in the earlier records (OpenSTA, slow views, placement
parasitics, ideal clocks).

Results
=======

=====================  ===========  ===========  ===========
                       Run 9        Run 13       Run 14
=====================  ===========  ===========  ===========
Synthesized cells      61,798       62,475       55,455
WNS (ps)               -707.5       -579.6       -294.7
TNS (ns)               -1,587       -400.1       -120.4
Failing endpoints      \-           2,345        1,212
Hold, slow (ps)        +33.3        +29.7        +40.1
GP congestion          1.10         1.12         1.08
=====================  ===========  ===========  ===========

Endpoint families still worse than -45 ps::

   -294.7  128  xsp_valid[*] -> u_accum.c_value[*]
   -175.1  512  dfe_in[*] -> u_dfe_pipe.west_stage[*]
   -116.6  317  u_accum.shift_held[*][*] -> u_accum.c_value[*]
   -103.9    7  u_track.issue_count[*] -> u_track.operand[*]
    -96.2   62  u_accum.held_n[*] -> u_accum.c_value[*]
    -79.3  128  main_tvalid -> u_datapath.u_main_in.word_data[*]
    -77.6    2  resid_tready -> u_datapath.u_resid_out.dropped
    -68.3    8  u_lane7/sts_marker -> u_deskew.frm_hop_pos[*]
    -49.6    1  u_track.send_active -> u_track.ramp_data[*]

The reset tree, the drop counter, the wide selects and the loop's sums are
gone. What is left is wire and placement. The lanes' correlation outputs
(``xsp_valid`` with its data) reach the accumulator from up to about 330 um
away in the same cycle as its add. The DFE west stage is placed towards the
east stage, away from the west pins that it registers. A register at the
accumulator for the correlations, and a region that holds the west stage at
the west edge, are the next changes.

Not checked
===========

Nothing after detailed placement ran on this netlist. The fast-corner hold
and the congestion map were not read.

.. _top_rtl_timing_n16.rst: top_rtl_timing_n16.rst
.. _top_loop_n16.rst: top_loop_n16.rst
