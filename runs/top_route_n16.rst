===============================================
Top clock tree and routing at N = 16, run 10
===============================================

Run 10 takes run 9's placement of the top (the reduced netlist of 61,798
cells on the 126.9 um lane) past detailed placement for the first time. The
lanes are read through the views written from lane run 11's clock-tree
database, slow and fast, so every top figure here rests on those views and
on the SRAMs' typical-only models, and is an estimate. The clock tree ran
as ``make ral_top-cts NUM_CORES=4``, and global route as the ``grt``
target of the same flow call that ``make ral_top-route`` makes, so that it
could be judged before detailed routing. The top's
RTL and flow inputs had not changed since run 9 (only the lane's SDC had),
so the copied results of run 9 were touched in stage order and the flow
started at the clock tree. Timing figures are the flow's own, with both
corners loaded and the parasitics of the stage.

Clock structure
===============

core_clk enters at the centre of the north edge. A port buffer sits in the
highest row under the pin and drives the trunk root in the band's lowest
rows. From the root, a balanced binary trunk runs along the bottom of the
band: a repeater halfway to each quarter point, a buffer at each quarter
point, one above each lane pair and a leaf buffer above each lane's
``core_clk`` pin (``flow/ral_top/clock_trunk.tcl``). The lanes are equal
and abutted, so every branch of a level has the same length, and the eight
lane pins arrive within 4 ps of each other.

The band's own sinks hang on five branches that the tree builder fills in:

* four register branches, one a quarter of the band, each rooted beside
  that quarter's pair buffer and fed from it,
* one branch for the 60 clock gates, fed from the port buffer, a stage ahead
  of the root, since the gated trees below the gates are the deepest of the
  band.

After the tree (``flow/ral_top/clock_balance.tcl``), every branch is
delayed to the lanes' registers. Their target is the mean arrival at the
lane pins plus 245 ps, the middle of the routed lane's own insertion at the
slow corner (230.2 to 260.4 ps, lane run 11). One BUFx2 measures the delay
of a step, and chains of BUFx2 go in front of each register root and each
gate's clock pin, first rounded down and then to the nearest step. The four
SRAM clock pins are held off the tree builder, which would give them a
macro tree of their own, and each gets a copy of the nearest register leaf
buffer, fed from the same net. hclk gets a stock tree of its own. Each
``rclkN`` port drives only lane N's ``rclk`` pin across the 8.1 um south
strip, so it gets no buffer at the top.

Setup repair is bounded at the top (``flow/ral_top/repair.tcl``): two
passes on the worst path, since the misses are in the RTL, and hold is
repaired in full, also on endpoints that miss setup.

Clock tree
==========

The first start stopped in the tree builder::

   [ERROR CTS-0056] Error when finding -clk_nets in DB.

The trunk script passed the gated nets' names as a Tcl list, so names with
escaped brackets reached the builder inside braces. They now go as one
plain string, as the database writes them.

Before the tree, with the flow's clock wire estimate (M5), the trunk
reached the lane pins at 349 ps. The port's driver pulled 60 um of wire
into the root (169 ps of slew at its input), and the root drove the 185 um
runs to the quarter points directly (182 ps). With the port buffer and the
halfway repeaters, the lane pins arrive at 303 ps, and at 311 to 315 ps
once the register branches load the pair buffers.

The first tree had one register branch and one gate branch, both from the
root. The project's clock script (``scripts/measure/clocks.tcl``, with the
routed lane's figures for the slow corner and the flow's M5 estimate) read
621.0 ps of insertion and 104.7 ps of skew. The register tree alone spread
over 75 ps (523.9 to 598.9 ps); its latest leaves were those that also
drove an SRAM clock pin, and the clock gate of the accumulator's leak
registers arrived 50 ps after the lanes without any delay to take out. The
second tree has the four quarter branches, the gate branch from the port
buffer and the SRAM copies:

============================================  ===========  ===========
Slow corner, placement parasitics             First tree   Second tree
============================================  ===========  ===========
Lane pins (ps)                                305 to 309   311 to 315
Band target (ps)                              553.1        559.9
Branches, farthest from target (ps)           +50.4        -21.8
Delay buffers                                 293          450
Register branch spread (ps)                   75.0         70.5 (all four)
Insertion, latest sink (ps)                   621.0        604.0
Earliest sink (ps)                            516.3        520.1
Skew (ps)                                     104.7        83.9
Hold buffers after the tree                   7,025        6,340
Setup after repair (ps)                       -699.1       -684.3
============================================  ===========  ===========

The latest sink of the second tree is the clock pin of the west alignment
SRAM (604.0 ps), 13 ps behind its copy buffer's output, and the latest
register is at 600.9 ps, so the insertion target is missed by 4 ps at this
stage.

These figures use the flow's clock wire estimate, M5's resistance, with
which the tree was built and balanced. ``make measure-clocks`` with
``MEASURE_PARASITICS=estimated`` on the two clock-tree databases estimates
clock wires at the platform's 51 ohm/um instead, 2.7 times M5's. It reads
the lane's own tree 72 ps slower than the routed lane (332.7 against
260.4 ps), and the top's much slower still, since the trunk's wires are
long:

=====================  ==============  ==============  ==============
Second tree            Lane pins (ps)  Insertion (ps)  Skew (ps)
=====================  ==============  ==============  ==============
Slow, M5 estimate      311.5 to 315.4  604.0           83.9
Slow, stock estimate   407.0 to 415.1  762.6           183.8
Fast, stock estimate   303.8 to 310.9  556.4           181.0
=====================  ==============  ==============  ==============

With the stock estimate the lanes' flops are late against the band's,
because the balance was made with M5 wires. Which estimate is right can
only be read from routed wires, which this run does not have (below).

Hold repair inserted 6,340 buffers for 6,459 endpoints (-83.0 ps at worst
before repair), nearly all on scan links and on the SRAM write-data pins,
which need about 50 ps of hold. Setup repair took 129 s for two passes and
left -684.3 ps (TNS -1,578 ns, 7,078 endpoints).

Global route
============

Global route overflowed in every attempt, in one place: x = 380 to 420 um,
over the east accumulator SRAM and in the band's lowest rows below it,
where lane 4's bus registers sit and the traffic from lanes 4 to 7 crosses
to the centre. Over the SRAM only M6 runs east-west. Most of lane 4's
north pins (168 of 195) lie in the east half of the lane, x = 420 to
462 um, just east of that SRAM. The overflow of the congestion reports
(gcells over capacity, and the sum of their overflow):

==========================================================  =======  =======
Attempt, extra iteration                                    Gcells   Sum
==========================================================  =======  =======
1, platform's 0.25 on every layer, 10                       10,371   61,599
2, M4 0.10 and M6 0, 5                                      6,462    22,026
3, M4 0 and M6 0, 5                                         4,715    18,822
3, third round, after two nets lost their spacing rule, 5   4,661    6,772
4, as 3 with every clock net's spacing rule taken off, 5    4,499    6,240
4, 10                                                       5,033    6,249
4, 20                                                       4,368    6,288
==========================================================  =======  =======

The fourth attempt's final report, after 30 extra iterations and 50
minutes of global routing (after 17 minutes of pin access)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1337880        382034           28.56%             4 /  1 / 2074
   M3             1745360        254503           14.58%             1 /  2 / 1860
   M4             1818000        538388           29.61%             5 /  1 / 953
   M5             1334072         85951            6.44%             1 /  2 / 620
   M6             1321301        290314           21.97%             4 /  0 / 3130
   M7              901753          9395            1.04%             0 /  1 /  3
   Total          8458366       1560585           18.45%            15 /  7 / 8640

   [INFO GRT-0018] Total wirelength: 1058505 um

In the second attempt, 19,542 of the 22,026 were horizontal, and 13,331
lay between y = 130 and 140 um, at the lanes' top edge. The first two
attempts were stopped. The third keeps its result after its extra
iterations (``-allow_congestion``), but global route then took the tree
builder's double-spacing rule off one clock net at a time, each time
followed by all ten extra iterations again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_track.g_copy\[6\].slope_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_gate_root_out

Each net took about twelve minutes, and the overflow fell to a third with
the second net, so the spacing rule of the clock nets that cross the
congested column holds much of the missing capacity. The fourth attempt
takes the rule off every net before global route and keeps the stock 30
extra iterations. Its overflow stopped falling at about 6,000 after five
iterations, so the column needs a floorplan change, not more iterations.

Power grid
==========

The 55 ``PDN-0110`` warnings of run 9's floorplan are all M4 to M5 vias on
VDD at x = 18.79 um, the east edge of the west alignment SRAM, where a
strap overlaps the edge of the SRAM's supply pins. The grid check at global
placement passed, so the SRAM is joined through its other straps. Over the
lanes no V6 is missing: each lane has 192 V6 cuts for each supply, one
stack for each of its 24 M6 pin shapes under each of the eight M7 straps,
at the ``-cut_pitch {0.34 0.08}`` of the grid script. The grid was left as
it is.

Results
=======

Figures from the flow's own repair tables, both corners loaded (setup at
the slow corner, hold over both), parasitics of the stage:

==========================  ============  =============  ============
Stage                       WNS (ps)      TNS (ns)       Hold (ps)
==========================  ============  =============  ============
Placed (run 9)              -707.5        -1,587         +33.3 (slow)
Tree, before repair         -784.9        -1,973         -83.0
Tree, after repair          -684.3        -1,578         +10.0
==========================  ============  =============  ============

The clock-tree database holds 6,340 hold buffers, 450 clock delay buffers,
23 trunk and branch root buffers and the four SRAM copies. Global route of
the fourth attempt used 18.45% of the routing resource with 1,058,505 um of
wire, and ended with the overflow above. Its database was not written
(below).

What failed or was not checked
==============================

* Global route overflows (8,640 in total) over the east accumulator SRAM.
  That is a floorplan matter: more rows below the accumulator SRAMs, the
  SRAMs moved off lane 4's bus, or the clock nets' spacing rule kept only
  outside that column. None was tried in this run.
* Detailed routing, antenna repair, fill, the final report and the GDS
  were not run, so the top has no routed database, no DRC count and no
  routed picture. The make targets ``ral_top-route`` and ``ral_top-finish``
  exist, but only their global-route step has run. The GDS merge leaves the
  fakeram SRAMs as empty cells, since the kit ships no layout for them,
  and the lane too while its views come from a database without a GDS.
* The global-route step's own repair did not finish, so there is no
  global-route database and no timing at global route. ``repair_design``
  with global-route parasitics had worked through 36,000 of 83,137 nets in
  24 minutes (217 buffers, 15 resized), slowing down, when the step was
  stopped to end the run in time. The bounded timing repair and the
  antenna repair of that step did not run.
* Clock insertion and skew are placement estimates only, and the two wire
  models disagree by about 160 ps of insertion. The targets of 600 ps and
  100 ps are open until the top is routed and extracted.
* The lane's insertion in the band's target (245 ps) is the routed lane's,
  while the top's timing reads the lane through views written from its
  clock-tree database (199.4 to 257.0 ps at the slow corner, 138.6 to
  187.6 ps at the fast one), so the band sits about 17 ps late against the
  lanes in the top's own timing.
* The delay chains are balanced at the slow corner only. At the fast
  corner the stock estimate reads 181.0 ps of skew, but that estimate is in
  question as a whole (above).
* hclk got a stock tree of 91 sinks, whose figures were not read.
