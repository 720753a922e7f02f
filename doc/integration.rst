=================
Integration notes
=================

Catalina-RAL is handed over as the top ``ral_top``, which contains eight
placed copies of the hardened lane partition ``ral_lane`` (``u_lane0`` in the
west to ``u_lane7`` in the east) and four SRAMs. The lane inputs face the
SerDes on the south edge, the main stream enters in the west and the residual
leaves in the east, and AHB, clocks, resets and scan are on the north edge.
The DFE bus crosses the block from west to east.

Views
=====

``make handoff`` writes the views of both levels to ``build/handoff/``, from
their routed databases. The clock-tree and crossing reports stand in each
level's sign-off folder (``build/signoff/ral_lane``, ``build/signoff/ral_top``).

=======================  ====================  ===============================
View                     Levels                Corners or modes
=======================  ====================  ===============================
GDS                      ral_lane, ral_top     \-
LEF abstract             ral_lane, ral_top     \-
Liberty abstract         ral_lane, ral_top     SS, TT, FF
Netlist, with scan       ral_lane, ral_top     \-
SPEF                     ral_lane, ral_top     one RC set (ASAP7 has one)
SDC                      ral_lane, ral_top     ``func``, ``shift``
=======================  ====================  ===============================

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
The SRAMs have only a typical Liberty view, so every figure on a path through
them is an estimate. Every timing exception in the SDC carries its reason in
a comment beside it.

The Liberty abstracts come from OpenSTA's ``write_timing_model``, one
corner a session, from an SDC without driving cells. Each arc holds the
nominal late path: the writer takes no derate, so the parent's derates
apply once, and one table serves both analyses. A parent therefore reads
hold from a block's output about 28 ps later than the block's own early
path at SS (lane output ``xsp_im[20]``: 314.97 ps in the view at 1.44 fF,
0.95 times that in the parent, against 271.5 ps derated early in the lane
alone), and the setup arcs at the inputs lack the block's own derates.
Flat timing over both levels (``make measure-flat``) covers both; the
project's flat figures are in the README.

Clocks and resets
=================

The three kinds of clock are asynchronous to one another, and the eight rclks
are asynchronous to each other.

=============  =========  ==========  ========  ==========  =========  =====
Clock          Pin        func        shift     Insertion   Skew       Reaches
=============  =========  ==========  ========  ==========  =========  =====
core_clk       north      888.9 ps    10 ns     600 ps      100 ps     all
rclk0..7       south      7.999 ns    10 ns     350 ps      80 ps      lane N
hclk           north      4.0 ns      10 ns     \-          \-         AHB
=============  =========  ==========  ========  ==========  =========  =====

The core_clk insertion is counted from the ``core_clk`` pin to any flop,
lane flops included, and the skew over the top and all eight lanes. We plan
about 300 ps for the trunk in the top band to the lane pins and about 200 ps
inside a lane. The rclk figures are counted from the lane's own ``rclk`` pin.
The chip's tree should bring its registers that face our ports to the same
insertion as ours, because the port budgets below count from the mean clock
arrival at the port registers.

Each Gray pointer bus between rclk and core_clk has at most 800 ps of delay
and 200 ps of bit-to-bit skew, both measured on the routed database.

Every reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own domain. ``hrst_n`` must in addition be
released on an hclk edge (Port timing). Each reset must be held for at
least the length below.

============  ===================  ==========================================
Reset         Minimum length       Domain
============  ===================  ==========================================
core_rst_n    40 core_clk cycles   core domain of the top and every lane
rrstN_n       4 rclkN cycles       rclk side of lane N
hrst_n        4 hclk cycles        AHB interface
============  ===================  ==========================================

Each reset can be applied alone while the others run. ``main_tready`` and
``resid_tvalid`` fall in the cycle in which ``core_rst_n`` falls, and AHB
accesses end with ERROR while the core domain is in reset. The design
specification (Clocks and resets) gives what each reset does.

Port timing
===========

Input and output delays count from the mean clock arrival at the port
registers, except at the lanes, whose data is launched against rclkN at our
pin. Setup uncertainty is 3% of the period and hold uncertainty 8 ps. Every
input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

================  ===============================  =====  ========  ===========  ===========
Interface         Ports                            Edge   Clock     Input        Output
================  ===============================  =====  ========  ===========  ===========
SerDes lanes      ``laneN_data``, ``laneN_valid``  south  rclkN     0.5 to 4.0   \-
                                                                    ns after
                                                                    rclkN at
                                                                    the pin
Main stream       ``main_*``                       west   core_clk  400 ps       360 ps
Residual          ``resid_*``                      east   core_clk  400 ps       360 ps
DFE               ``dfe_in``, ``dfe_out``          west,  core_clk  400 ps       400 ps
                                                   east
AHB-Lite          ``ahb_h*``                       north  hclk      2.0 ns       2.0 ns
AHB reset         ``hrst_n``                       north  hclk      800 ps       \-
                                                                    (release)
Scan              ``scan_in``, ``scan_out``        north  each      20% of the   20% of the
                                                                    period       period
================  ===============================  =====  ========  ===========  ===========

``hrst_n`` may fall at any time, but it must rise on an hclk edge and reach
our pin within 800 ps of it, as AHB-Lite requires of HRESETn. Its rise takes
``ahb_hreadyout`` low through a gate in the block within the same cycle, so
that a transfer started in the first cycle is held. That path is timed
against hclk with the 2.0 ns output budget, leaving it 1,080 ps.

The lane pins of ``laneN_data`` and ``laneN_valid`` sit within lane N's
span of the south edge. The 0.5 ns minimum launch is the hold side of the
lane inputs, and it covers the rclk insertion of up to 350 ps. At core_clk a
400 ps input delay leaves about 460 ps inside for the path to the first
register, and a 360 ps output delay about 500 ps from the last register.

DFE pass-through
================

``dfe_in[255:0]`` enters on the west edge and leaves as ``dfe_out[255:0]`` on
the east edge exactly two core_clk cycles later. The bus passes two register
stages on core_clk inside our outline, the first column at about x = 120 um
and the second at about x = 520 um, and crosses the top band on M6 between
them. The bus has no handshake and is not otherwise used by the block. Its
pins are on M4 and M6. The stages have no reset, so ``dfe_out`` carries the
DFE's data from the second core_clk edge on, through a core reset as well.

Power
=====

The lanes have M1 and M2 rails with M5 and M6 straps, and their supply pins
on M6. The top joins them with M7 straps. The top is fed at points on its M7
straps that stand for the hub's grid, and the drop is analysed from those
points. The feed-point coordinates are set in the sign-off configuration of
the top and will be listed here with the power-grid run.

=====  =====  ======  ======
Net    Layer  x (um)  y (um)
=====  =====  ======  ======
VDD    M7     open    open
VSS    M7     open    open
=====  =====  ======  ======

Static IR drop is held to 3% per rail for the whole block. Because the drops
of the two levels add, the budget is shared as 1% inside a lane and 2% at the
top, with each of the four SRAMs taken at 3 mW. The drop in the hub's own
grid down to our feed points is outside these figures.

Scan
====

Each chain holds flops of one clock domain, at most 1,200 of them, and leaves
out the synchronizer flops.

=========  ======  =====================  ==========================
Level      Chains  Top ports              Lane ports
=========  ======  =====================  ==========================
ral_top    15      ``scan_in[14:0]``,     \-
                   ``scan_out[14:0]``
ral_lane   8       bits 15 + 8i to        ``scan_in[7:0]``,
           each    22 + 8i for lane i     ``scan_out[7:0]``
=========  ======  =====================  ==========================

The top has 79 scan inputs and 79 scan outputs. In shift mode
``test_mode`` and ``scan_en`` are held at 1 and every clock (core_clk,
rclk0 to rclk7 and hclk) runs at 100 MHz. Clock gates are open while
``scan_en`` is 1. The clock domain and length of each chain are listed under
Scan chains in the design specification. Every scan flop is an SDFH, which
has only an inverting output, so a chain of L flops returns each bit L
shifts later, inverted when L is odd.
