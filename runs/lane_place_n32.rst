=======================================
Lane placement at N = 32, first outline
=======================================

The lane was placed on its own floorplan (``make ral_lane-place``, NUM_CORES
6), after two outline corrections that took utilization at global placement
from 54.1% and 63.5% to 57.8%. The final outline was 104.112 x 136.62 um.

=====================  ===========  ===========  =========
Stage                  WNS (ps)     TNS (ns)     Hold (ps)
=====================  ===========  ===========  =========
Global placement       -220.3       -119.3       +8.8
Detailed placement     -223.9       -122.6       +8.4
=====================  ===========  ===========  =========

Clocks are ideal and parasitics are placement estimates. Global-placement
overflow was 0.40 in 10 tiles (0.02%). SLVT was 10.9% of cells.

The failing paths are one-cycle multiplies of 30 to 37 logic levels, each a
Booth partial-product array, its compressor tree and the final adder in the
same cycle::

   Endpoint: u_correlator.im_low[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1055.97   data arrival time
    839.09   data required time
   -216.88   slack (VIOLATED)

=================  ==========  =========
Group              WNS (ps)    Endpoints
=================  ==========  =========
u_correlator       -217        69
u_ramp             -190        184
u_fft multipliers  -173        363
=================  ==========  =========

The worst crossing (elastic-buffer word to the framer) takes 666 ps of its
800 ps bound. The fix is in the RTL: a register between the compressor tree
and the final adder of every multiplier, which the spare cycles at N = 16 pay
for.
