=======================================
Top run 17: scan ports above the chains
=======================================

Run 17 repeats run 16's global and detailed placement from run 16's
floorplan and pin placement (results up to ``3_2_place_iop`` copied from
run 16), with the stitch moving the top's own scan ports to the north edge
above each chain's first and last flop (``RAL_SCAN_PINS_NORTH``)::

   RAL_SCAN_PINS_NORTH=1 make ral_top-place BUILD=build/top17 NUM_CORES=3

In run 16 the pin placer saw these ports before the stitch connected them
and put every ``scan_in`` of chains 0 to 14 at x = 735 to 740 um and every
``scan_out`` at x = 2 to 4 um on the north edge. In run 17 each port sits
above its chain's end, for example::

   [INFO PPL-0070] Pin scan_in[14] placed at (576.54um, 212.18um) instead of (576.52um, 212.18um). ...
   [INFO PPL-0070] Pin scan_out[14] placed at (600.30um, 212.18um) instead of (600.29um, 212.18um). ...

The pin keeps its layer (M5) and size and steps east a track at a time
until two free tracks separate it from every other M5 pin on the edge.
Run 17 ran at 3 threads and run 16 at 12. Its chains came out with the
same flop counts and flop-to-flop lengths as run 16's (215 um for chain 0,
1,432 to 2,092 um for the others), since the ports move only after the
stitch.

Families at the slow corner, ideal clocks, placement parasitics (families
script of run 14 on ``3_place.odb``):

==================================================  ==========  ==========
Family, worst slack (ps)                            Run 16      Run 17
==================================================  ==========  ==========
lane 7 sts_marker -> u_deskew.frm_hop_pos           -224.2      -224.7
u_track.s0_front -> u_track.s0_back                 -131.9      -129.0
u_accum.partial_n -> u_accum.c_value_n              -126.9      -126.6
FFT line register -> scan_out (func mode)           -93.7       met
u_track.part_value -> u_track.s0_back               -83.0       -95.1
u_ahb.access_address -> u_regs.access_rdata_n       -91.1       -90.4
resid_tready -> u_resid_out.resid_tdata             -65.8       -61.0
==================================================  ==========  ==========

The scan-port family is gone, and the others moved by up to 12 ps. The top's
configuration sets ``RAL_SCAN_PINS_NORTH`` from here on. Run 17 was not
taken past placement.
