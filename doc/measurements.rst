============
Measurements
============

Sign-off judges most of what the requirements ask of Catalina-RAL, level by
level. A few targets fall outside it: the SLVT share, the lane's utilization,
the skew of the elastic buffer's Gray pointers, clock insertion and skew
across the lanes and the top, timing of both levels as one flat design, and
unknown values at the top's control outputs after reset. We measure each with
a short script of our own. ``make measure`` runs them all on the final
databases and is part of ``make signoff``, and ``make measure-bad`` runs the
planted case of each, which must fail.

Every script prints its figures as lines that start with ``FIGURE``, each
miss as a line that starts with ``MISS``, and ends with ``MEASURE name PASS``
or ``MEASURE name FAIL`` (the simulation prints ``XCHECK PASS`` or ``XCHECK
FAIL``). It exits non-zero on a miss and on any missing input, so a
measurement that cannot run fails. The logs are written to ``build/measure/``.
A planted case counts as seen failing only when its run fails and its log
shows the planted cause, such as the ``MISS`` line of the bound it breaks.

=====================  ========================  ============================  ==================================
Target                 Make target               Bound                         Database
=====================  ========================  ============================  ==================================
SLVT share             ``measure-slvt``          35% of cells or less          each level's final database
Lane utilization       ``measure-utilization``   58% (57.5% to 58.5%)          the lane's final database
Gray pointer skew      ``measure-gray``          200 ps or less                the lane's, with its SPEF, slow
Clock insertion, skew  ``measure-clocks``        core_clk 600 and 100 ps,      both levels with their SPEF,
                                                 rclk 350 and 80 ps            slow and fast
Flat timing            ``measure-flat``          no negative setup or hold     both final netlists and SPEF,
                                                 slack                         each mode at slow and fast
Reset X check          ``measure-xcheck``        no unknown control output     the top's RTL
=====================  ========================  ============================  ==================================

The make variables ``LANE_DB``, ``TOP_DB``, ``LANE_SPEF``, ``TOP_SPEF``,
``LANE_NETLIST`` and ``TOP_NETLIST`` name the inputs and default to the final
views under ``build/ral_lane/results`` and ``build/ral_top/results``. Before
routing, ``MEASURE_PARASITICS=estimated`` estimates parasitics from
placement, and before the clock tree ``MEASURE_CLOCKS=ideal`` leaves the
clocks ideal. Both are for development only, and a
run that uses them says so in a ``NOTE`` line and in its ``FIGURE ...
parasitics`` and ``FIGURE ... clocks`` lines.

SLVT share
==========

The requirements (Targets) cap SLVT at 35% of cells, and the plan applies the
cap at each level. ``scripts/measure/slvt.tcl`` counts the standard cells of
one level's database and those whose master ends in ``_SL``, ASAP7's SLVT
flavour. Taps, fill and decap (LEF classes CORE WELLTAP, CORE SPACER, CORE
ANTENNACELL and ENDCAP) carry no logic and are left out of both counts. So are
macros, so the top's share is that of its own cells, and each lane is counted
at its own level. The planted case swaps lane cells to their SLVT twins until
36% are SLVT.

Lane utilization
================

The requirements (Targets) set partition utilization at 58%. The figure is
given to whole percent, so we read it as 57.5% up to 58.5%, and the script
fails outside that range. ``scripts/measure/utilization.tcl`` divides the
area of the lane's logic cells by its core area, with taps, fill and decap
left out as above, so that filling the rows after routing does not move the
figure. Sign-off's placement check reports a utilization with taps counted
and holds it to no bound. Note that the floorplan check in CI holds the placed lane to 58%
within two points, which is looser, because cell area still grows after
placement. The planted case adds unconnected buffers worth one point of the
core area.

Gray pointer skew
=================

The requirements (Targets) bound every Gray pointer bus to a delay of 800 ps
and a bit-to-bit skew of 200 ps, in the routed database, and the
specification (Crossings) names the buses: the elastic buffer's write and
read pointers, each captured by a ``ral_sync`` two-flop synchronizer.
``scripts/measure/gray.tcl`` finds the first stages of every synchronizer
whose name holds ``gray_sync`` and takes the worst path into each D pin at
the slow corner. The launching flop is whatever the path starts from, because
synthesis merges the pointer's top bit with the binary count's. A bit's delay
is its arrival from the launch clock pin with clock latency left out, as the
SDC's ``set_max_delay -ignore_clock_latency 800`` counts it. The delay is
printed but not judged here, because sign-off's slack check already holds
every crossing to that bound. The bus's skew is the spread of the bits as the
synchronizer samples them: each bit's arrival with its launch clock's latency
in, less its capture clock's latency. A tree that clocks the bits apart thus
counts toward the skew. The planted case puts twelve buffers in front of one
bit of the write pointer.

Clock insertion and skew
========================

The requirements (Targets) allow core_clk 600 ps of insertion from the pin to
any flop, partitions included, with 100 ps of skew across all instances and
the top, and rclk 350 ps from the partition pin with 80 ps of skew.
``scripts/measure/clocks.tcl`` measures the lane alone: it reads the lane's
database with its SPEF and propagated clocks, one corner a session, and
takes the latest rising arrival at every edge-triggered register's clock
pin of core_clk and of rclk, less the arrival just inside the clock's pin
(at the loads of the port's net), which holds the driving cell that the
lane's SDC puts on its inputs. ``scripts/measure/clocks_flat.tcl`` measures
core_clk over the top and its eight lanes as one flat design in OpenSTA,
with the loading of the flat timing below: every register's clock pin,
the lanes' own included, less the arrival just inside the top's
``core_clk`` pin. A lane's registers are thus timed through its own netlist
and SPEF with its clock pin driven by the top's tree. Both take the
corner's delays with the SDC's 5% late derate, the conditions that the
requirements give for every target. Insertion is
the latest arrival, and skew is the latest less the earliest; the flat run
also prints each lane's earliest and latest register. ``make
measure-clocks`` runs the lane and then the flat top, at the slow and fast
corners. The planted case puts fourteen buffers in front of one core_clk
flop of the lane; the lane's run must miss, and the flat run with that
lane's netlist and estimated parasitics in all eight places must miss with
one of those flops as its latest register.


Flat timing
===========

The requirements (Verification and sign-off) ask for flat timing across the
hierarchy, which sign-off leaves out because it times the top with the lane's
Liberty abstract. ``scripts/measure/flat_timing.tcl`` runs in OpenSTA
(``sta``), one mode and corner a session. It reads the lane's and the top's
netlists, links the top with its eight lanes flat, reads the top's SPEF and
then the lane's SPEF under each lane instance, and reads the mode's SDC of
the top. A net that crosses a lane's boundary is in both SPEFs; read the
other way round, OpenSTA left those nets without wire capacitance (2,029
partially annotated drivers), so the boundary read fast: the lane pin's
clock net had 3.3 to 4.5 fF of pins and no wire, against 10.5 fF of wire in
this order. The run counts the partially annotated drivers and fails on any
(``52e8a1c`` and later; the figures in the records before it come from the
other order). The SDC's port budgets count from the register nearest the
mean clock arrival; sign-off takes that mean over the top's own registers,
since it reads the lanes as macros, so the flat run leaves the lanes'
registers out of it, in a copy of the SDC changed only there
(``scripts/measure/constraints.tcl``). With the lanes' registers in the mean,
the ``dfe_in`` ports' minimum input delays counted from a register about 60
ps earlier than in sign-off, which read as a shift-mode hold miss of 43.3 ps
from ``dfe_in[234]`` on the final top database that sign-off did not have. The lane's crossings between its rclk and core_clk are bounded in the
lane's own SDC, which the top's cannot name, so the script adds the same
``set_max_delay -ignore_clock_latency 800`` and hold false paths for each
lane, with that lane's rclk taken from the clock that reaches its ``rclk``
net. It prints the worst setup and hold slack and their endpoints and fails
on either below zero. A missing SPEF fails the run. Before routing,
``make measure-flat-views`` writes the lane's netlist and an estimated SPEF
from its placed database, and ``MEASURE_PARASITICS=estimated`` then lets the top go
without parasitics. The planted cases put 120 buffers in front of one lane
flop, which must become the worst setup endpoint and fail, run without
the lane's SPEF, which must fail, and read the lanes' SPEFs before the top's
(``LANES_FIRST=1``, for that case only), which must fail on the partially
annotated drivers.

Reset X check
=============

The requirements (Verification and sign-off) ask for a short four-state
simulation in which no control output is unknown after reset.
``tb/xcheck_tb.sv`` holds every reset for its minimum length from the
specification (Clocks and resets): 40 core_clk cycles for ``core_rst_n``,
four hclk cycles for ``hrst_n`` and four rclk cycles for each ``rrstN_n``. It
runs all clocks, each rclk at its own phase, keeps valids, selects and scan
enables idle, and leaves every data input unknown. From the last reset's
release it samples the control outputs of the interface (``main_tready``,
``resid_tvalid``, ``ahb_hreadyout`` and ``ahb_hresp``) in the middle of each
of 2,000 core cycles and fails on any X or Z. Icarus Verilog cannot read some
forms in our RTL (whole unpacked arrays assigned at once, and arrays driven
both by ``assign`` and by a process), so Yosys elaborates the RTL first with
``proc`` alone and writes it out for Icarus. Note that the elaborated RTL
turns each ``if`` into a multiplexer, which passes an unknown select on where
the RTL's ``if`` would pick the else branch, so it is the more pessimistic of
the two. The planted case leaves ``core_rst_n`` unknown throughout.

Results so far
==============

``make -k measure`` at ``c091932`` (``build/measure``) read the lane's
final database, routed run 13 with its slew ECO, and top run 24's final
database (``build/top_final/eco3``); the row of routed run 24 comes from
``make measure-clocks`` on its first threshold-voltage step
(``build/measure_run24``). Clock figures are at the slow corner
with the SDC's 5% late derate unless the row says otherwise.

==================================  =====================================  =======
Measure                             Figure                                 Verdict
==================================  =====================================  =======
SLVT, lane                          9.96% (4,601 of 46,195 cells)          pass
SLVT, top                           8.72% (6,783 of 77,767 cells)          pass
Lane utilization                    58.14% (6,728.6 of 11,572.6 um2)       pass
Gray, write pointer                 105.8 ps, skew 20.3 ps                 pass
Gray, read pointer                  100.7 ps, skew 9.3 ps                  pass
Lane core_clk, alone                201.9 ps, skew 32.3 ps (fast 118.8,    pass
                                    21.2)
Lane rclk                           210.0 ps, skew 25.6 ps (fast 128.0,    pass
                                    19.7)
Top core_clk, routed run 24         619.9 ps, skew 167.5 ps (fast 441.5,   fail
                                    148.0)
Top core_clk, final                 656.7 ps, skew 204.4 ps (fast 478.0,   fail
                                    184.5); latest sinks two
                                    r_buffer[0] registers behind the
                                    second ECO's split buffer, lanes'
                                    registers 479.3 to 548.1 ps
Flat timing, final, func            setup 5.1 ps (SS), 166.2 ps (FF);      pass
                                    hold 12.4 ps (SS), 4.8 ps (FF)
Flat timing, final, shift           setup 575.0 ps (SS), 686.0 ps (FF);    pass
                                    hold 18.1 ps (SS), 6.4 ps (FF)
Reset X check                       0 unknown in 2,000 samples             pass
==================================  =====================================  =======

Planted cases
=============

``make measure-bad`` was run on an earlier development database of the lane and its netlists, not on run 13, and
every planted case failed with its planted cause. The utilization case was
also run on the placed lane, where the measure itself passes.

==========================  ===================================================
Case                        Result
==========================  ===================================================
SLVT swap                   36.00%, over 35%
Utilization, placed lane    59.23%, outside 57.5% to 58.5%
Gray, slow write bit        write pointer skew 338.8 ps, over 200 ps
Clock, late lane flop       lane alone: core_clk skew 347.4 ps (from the pin,
                            no derate; before: insertion 670.2 ps, skew 373.2
                            ps); flat top: skew 345.0 ps, latest register a
                            planted lane flop (``b262cf7``)
Flat, late lane flop        setup -2,873.0 ps at that flop
Flat, no lane SPEF          fails, no file
Flat, lane SPEFs first      fails, 2,029 drivers with partially annotated
                            nets (``build/measure_s26bad``, top
                            ``build/top_vt25``)
Reset X check, core reset   2,000 of 2,000 samples unknown
==========================  ===================================================
