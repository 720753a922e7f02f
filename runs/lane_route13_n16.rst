=====================================
Lane run 13: the lane rebuilt to GDS
=====================================

The build folder of lane run 12 was gone, so the lane was rebuilt from the
checkout at ``8a7316a`` (the lane's RTL of ``0c3935b``, the flow's shared
settings as they stand since run 12) with eight threads::

   make ral_lane-finish NUM_CORES=8
   make ral_lane-eco NUM_CORES=8
   make lane-views NUM_CORES=8

Synthesis gave 41,346 cells against run 12's 41,233, since the shared
settings changed after run 12. Global route had no overflow (230,241 um),
and detailed routing converged to 0 violations in 47.6 minutes. The slew
ECO found no net over 300 ps. Placement, tree and routing took about an
hour in all.

The views were written with the new lane clock file. With the SDC's
derates and the routed parasitics, the lane's core_clk registers sit
156.6 to 188.8 ps behind its pin at the slow corner, 172.2 ps on their
mean (``ral_lane_clock.txt``); the top's tree aims at that mean.

Sign-off
========

``signoff run signoff/ral_lane.toml -D results=build/lane_eco/ral_lane/results -j 3 --record``
from ``973598d`` ended with ``SIGNOFF PASS ral_lane: 26 passed`` after 28
minutes. Its figures replace run 12's in ``signoff.csv``:

=========================  ==============  ==============
Figure                     Run 12 + ECO    Run 13 + ECO
=========================  ==============  ==============
Setup slack, SS            +32.1 ps        +36.5 ps
Hold slack, worst corner   +4.2 ps         +0.1 ps (SS)
Cell area                  6,719.0 um2     6,728.6 um2
Wire length                158,484 um      158,040 um
Power (workload)           16.13 mW        16.16 mW
Static IR drop             0.38%           0.44%
DRC, router violations     0, 0            0, 0
=========================  ==============  ==============

The hold margin of 0.1 ps at SS is thin; sign-off passes it, and no ECO
was run for it.

The project's own checks on the same database (``make measure-utilization
measure-gray measure-xcheck``, ``make scan-shift-ral_lane``): utilization
58.14% (6,728.6 um2 in 11,572.6 um2), the write pointer 105.8 ps with
20.3 ps of bit-to-bit skew and the read pointer 100.7 ps with 9.3 ps, no
control output unknown in 2,000 samples at main's RTL, and all eight
chains shifted with no mismatch.
