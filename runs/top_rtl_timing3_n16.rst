=============================================
Top RTL timing, third round: loop and readout
=============================================

Top run 16 (`top_route16_n16.rst`_) missed setup after the clock tree by up
to 150.0 ps in eight families of the top's own units: the loop's S0 adders,
the accumulator's carry chain and read select, the loop's operand, the
shadow-write data and the register read, and the top engine's twiddle
multiples. This round changed ``top_accum``, ``top_track`` and
``top_regs``. The lane, the ``fft_*`` files, the flow and the floorplan are
as at ``8f89584``.

Each change was measured first on the netlist: ``make ral_top-synth`` (the
flow's synthesis, ABC at 600 ps), then OpenSTA on ``1_2_yosys.v`` at the
slow corner with the flow's SDC, ideal clocks and no wires, taking the
worst path into each group of registers. One placement of commit
``e8a51c3`` was then timed as in the second round::

   make -o lane-abstract ral_top-place BUILD=build/run1 NUM_CORES=3 LANE_ABSTRACT=build/lane_r12_abstract

against top run 18's ``3_place.odb`` (the RTL of ``8f89584``, the same
floorplan and flow, placed by ``make ral_top-place``), both with
``scripts/measure/timing_setup.tcl``, ``PARASITICS=estimated`` and
``CLOCKS=ideal``. Placed figures rest on the lane's abstract and the SRAMs'
typical-only views, so they are estimates.

What failed after the tree
==========================

Run 16's ``4_cts.odb``, timed again as its record did (propagated clocks,
placement parasitics, clock wires at M5's resistance), gives the same
family figures, and in every family the worst path launches from a later
clock leaf than it captures on:

==============================================  =======  =======  =======  =======
Family (worst path)                             Launch   Capture  Skew     Slack
==============================================  =======  =======  =======  =======
``part_value`` -> ``s0_back`` (gated)           554.2    466.2    -88.0    -150.0
twiddle ``z_im`` -> ``multiple_im``             569.8    469.0    -100.8   -117.2
``partial_n`` (gated) -> ``c_value_n`` (gated)  564.2    482.0    -82.2    -116.2
``g_queue.head`` -> ``ramp_data``               551.8    476.5    -75.3    -106.6
``issue_stage`` -> ``operand``                  550.2    477.8    -72.4    -104.0
``window_pending`` -> ``partial_n`` (gated)     553.8    483.2    -70.6    -103.7
``access_address`` -> ``access_rdata_n``        531.9    475.5    -56.4    -92.2
``carry_n`` (gated) -> ``c_value_n`` (gated)    564.3    482.0    -82.3    -104.6
==============================================  =======  =======  =======  =======

Clock arrivals at the register pins and slack are in ps at the slow
corner, as the setup check sees them: the launch clock derated late (1.05)
and the capture clock early (0.95). The worst paths launch from leaves at
532 to 570 ps and capture on leaves at 466 to 483 ps, so 56 to 101 ps of
each miss comes from the clock. Most of that is the derate rather than the
tree's own skew, because a gated branch hangs from the trunk's port buffer
and a register branch from a pair buffer, so the two share only the port
buffer and reconvergence gives back 6.8 ps. On the S0 path the arrivals
without derate are 527.8 ps at launch and 490.7 ps at capture, 37.1 ps of
skew, and the derate on the two unshared branches adds about 51 ps. Without it every family but S0 would have been
within 36 ps of meeting. The accumulator's row and result registers sit
behind two clock gates, whose branches differ by 82 ps on the carry chain,
and the S0 input register sits on a plain leaf 88 ps later than the
ring's gated one. The tree's balance is a matter for the flow. On the RTL
side, the changes below put both ends of such a path behind one clock gate
where the unit gates them anyway, and shorten the paths. Run 16's record
gives -90.4 ps for ``carry_n``, because it counts each endpoint once, under
the start of its worst path, where the table takes the worst path between
the two groups.

Causes and changes
==================

Accumulator carry chain (``partial_n`` and ``carry_n`` to ``c_value_n``,
-116.2 and -90.4 ps). The add cycle held the 33-bit carry chain, the
overflow test and the clamp's 32-bit select. The result register now holds
the sum with its overflow and sign, and the clamp is applied on its way to
the SRAM and the loop, whose input register had more than 300 ps to spare
in every placement. The full-adder row and the result register share one
clock gate, so the carry chain starts and ends on one branch of the tree
(``fcaa115``).

Accumulator read select (``window_pending`` to ``partial_n``, -103.7 ps).
The select between the two SRAMs' words was decoded from the burst and
window flags and drove all 256 multiplexers through a buffer tree. It is
now a register a lane, loaded a cycle ahead, and each copy decodes its own
lane for a window read (``fcaa115``).

Loop S0 (``part_value`` to ``s0_back``, -150.0 ps). The 36-bit ring add
took its part from a register on a plain leaf 88 ps later than the ring's
gated one. The ring is now two 18-bit halves, the high half adding each
part a cycle later with the low half's carry, and the input register sits
on the rings' clock gate (``fb43808``). S1 and the held set read the sums a
cycle later. In the placement the valid that zeroed the adders' input
outside a burst fanned out to 144 bits a half and made the worst path
(``part_valid`` to ``s0_low_back``, -259.6 ps). The input register now
takes the zero instead, on the wire from the accumulator (``bdc3b4a``,
after the placement).

Loop operand (``issue_stage`` to ``operand``, -104.0 ps). The one-hot pick
of a held word and the add of its group carries were one cycle. The pick
is now registered and the add has the next cycle (``99f9067``). The loop
writes each word a cycle later.

Shadow-write data (``g_queue.head`` to ``ramp_data``, -106.6 ps). The head
pointer and the send state were decoded in the write cycle and reached all
256 bits of both queue entries through buffers. Each lane now has one-hot
selects registered a cycle ahead from the next state of the send and the
dirty flags, which writes the same words in the same cycles (``21fa903``).

Register read (``access_address`` to ``access_rdata_n``, -92.2 ps). The
address decode, the 24-word select of the lane parameters and the register
select were one cycle. The selects are now registered one-hot from the
address, which holds through an access, and a register access completes
two core cycles after it starts instead of one, inside the crossing's
handshake (``e8a51c3``).

Twiddle multiples (``z_im`` to ``multiple_im``, -117.2 ps), not changed.
The lane's twiddle (``fft_twiddle_half``, one sample every two cycles)
reduces its products to carry-save form and leaves the carry-propagate add
to the next cycle. The top's ``fft_twiddle`` forms each constant multiple
of up to six signed shifted terms (11,585 has six canonical digits) with
the full 34-bit carry-propagate add in one cycle, so its logic is deeper
than the lane's. Placed with ideal clocks the family was only -34.5 ps (run
18) and -16.3 ps (run 1), and after the tree 100.8 ps of its miss was skew.
A copy of the RTL that kept the multiples in carry-save form and added them
in the pick stage, which ``PRODUCT_REG`` gives the top, passed the
transform's unit bench (``tests/unit/fft/run.sh`` on that copy, 972 top
bins, no error), but on the netlist it moved the worst path from the
multiples (+122.6 ps) to the pick stage (+74.3 ps) with 55,290 synthesized
cells against 54,583. The ``fft_*`` files belong to the signed-off lane's
RTL as well, so the file was left as it is.

Results
=======

Netlist, worst slack into each group (ps, slow corner, ideal clocks, no
wires). The twiddle's RTL did not change, and its figure moved from +84.4
to +122.6 ps between syntheses, which is the resolution of this measure.

==========================================  ============  ============
Group of endpoints                          ``8f89584``   ``bdc3b4a``
==========================================  ============  ============
S0 ring (``s0_*``)                          +78.8         +150.7
S0 input register to ring                   +86.1         +161.4
S1 ring (``s1_back``)                       +94.7         +137.7
Accumulator result (``c_value_n``, flags)   +64.0         +134.8
Accumulator row from the read select        +261.4        +317.2
Accumulator row from the SRAMs              +202.3        +223.1
Loop operand                                +122.4        +170.3
Loop operand pick (``issue_*``)             \-            +470.5
``ramp_data``                               +447.7        +530.3
Register read data                          +299.2        +456.7
Twiddle multiples (not changed)             +84.4         +122.6
Synthesized cells                           55,059        54,583
Cell area (um2)                             13,171        13,191
Flops                                       15,706        15,983
==========================================  ============  ============

Placed, ideal clocks, placement parasitics (families by start and end
register, worst slack in ps and endpoints):

==================================================  ==============  ==============
Family                                              Run 18          Run 1
==================================================  ==============  ==============
Commit                                              ``8f89584``     ``e8a51c3``
WNS (ps), TNS (ns)                                  -241.6, -32.6   -259.6, -15.3
Failing endpoints                                   658             231
``s0_front`` -> ``s0_back``                         -241.6, 76      \-
``s0_low_front`` -> ``s0_low_back`` (*)             \-              -130.9, 30
``s0_high_front`` -> ``s0_high_back``               \-              +69.4
``part_value`` -> S0 ring (*)                       -68.9, 6        -127.1, 28
``part_valid`` -> ``s0_low_back``, ``s0_carry``     \-              -259.6, 60
``weight_*`` -> ``s1_back``, ``s1_back_carry``      -135.8, 35      -178.0, 62
S0 ring -> ``s1_back``                              -99.2, 1        -68.8, 3
Accumulator read select -> ``partial_n``            -153.4, 166     gone
Accumulator read select -> ``carry_n``              -147.1, 160     gone
``partial_n`` -> ``c_value_n``                      -42.3, 34       +37.3
SRAM -> ``partial_n``                               \-              -18.0, 1
``issue_stage`` -> ``operand``                      -171.3, 12      +54.5
``issue_carry`` -> ``operand``                      \-              -63.2, 6
``operand`` -> ``product_sum``                      -42.4, 10       -77.2, 20
``operand`` -> ``gain_step``                        -28.3, 16       -67.0, 17
``g_queue.head`` -> ``ramp_data``                   -9.5, 5         +140.2
``access_address`` -> ``access_rdata_n``            -54.9, 2        +152.1
Twiddle ``z`` -> ``multiple``                       -34.5, 16       -16.3, 9
``resid_tready`` -> ``resid_tdata``                 -52.2, 27       -65.7, 28
==================================================  ==============  ==============

A family is the worst path of each failing endpoint, grouped by its start
and end registers, and a positive figure is the worst path into the
registers named. In rows marked (*), run 1's figure is the worst path
between the two groups of registers, because the valid's family holds the
worst path of their endpoints. Run 18's accumulator read select shows as
``rmw_read_im``, because synthesis merged ``load_read`` with that flop of
the same input. Run 1 is the commit before the input register took the
zero, so its worst family (``part_valid``) is the one that ``bdc3b4a``
removes, on the netlist only. The release hop (``sts_marker`` to
``frm_hop_pos``, -153.9 and -220.2 ps) reads about 150 ps worse with ideal
clocks than it is and is left out.

Cycle behaviour
===============

* The loop finishes two cycles later: one for the split S0 ring and one
  for the operand register. At N = 16 and the shortest spacing the unit
  bench's updates are written from 164 cycles after the block start (162
  before), and they still reach the lanes ahead of block b + 4 (entry at
  198). The specification (Ramp update schedule) and the sizing notes
  (Ramp update timing) give the new counts.
* A register access completes two core cycles after it starts instead of
  one. The AHB side sees this only as a longer wait state.
* The accumulator's row and result registers load in one more cycle each
  per burst, when nothing reads them. No port or register-map outcome
  changed.

Checks
======

* ``signoff run signoff/ral_top.toml --only lock,design,bench -j 2 --out
  build/signoff/bench_c1`` and likewise at each commit (``bench_c2`` to
  ``bench_c6``, and ``bench_final`` for the comments of this record's
  commit): lock, design and bench pass, 24 of 24 bench items, transform
  interval 2.2884 cycles.
* ``tests/unit/top_ctrl/run.sh`` passes at each commit. Its accumulator and
  loop bench now reads the parameter copy a cycle after setting the select.
* ``signoff run signoff/ral_top.toml --only coverage,mutants -j 3 --out
  build/signoff/covmut`` on ``bdc3b4a``: coverage passes with 99.17% of
  lines and 98.78% of branches, and mutants pass, 26 of 30 (86.7%) and 18
  of 20 control mutants (90%). The survivors are the six of the second
  round (a ramp multiplier carry bit, lane 7's member-queue pointer bit, a
  reset value of the AHB write data, an inverse twiddle constant, and the
  control survivors ``line_first`` and ``term_bus_loop`` in
  ``param_busy``).

After the tree: top run 19
==========================

Top run 19 takes the RTL of ``48f762a`` (this round, ``bdc3b4a``
included) through synthesis, placement and the clock tree on run 18's
floorplan and flow (4 threads)::

   make -o lane-abstract BUILD=build/top19 NUM_CORES=4 ral_top-place
   make -o lane-abstract BUILD=build/top19 NUM_CORES=4 ral_top-cts

The band was balanced at 565.1 ps with 434 delay buffers, the chains'
reorder took their leaf changes from 10,628 to 1,663, and the flow's setup
repair left -91.3 ps on 553 endpoints (run 18: -246.4 ps on 1,052). Hold
repair (``-allow_setup_violations``) then inserted 6,151 buffers. It put
chains of up to eight BUFx2 (about 250 ps) on the paths from the low S0
sums into S1, whose short bits miss hold between the two rings' branches,
and so undid most of the setup repair there.
Timed after the stage (``4_cts.odb``, propagated clocks, clock wires at
M5's resistance, placement parasitics, slow corner), WNS is -185.4 ps and
TNS -19.6 ns:

==================================================  ==========  =========
Family                                              Worst (ps)  Endpoints
==================================================  ==========  =========
``s0_low_front`` -> ``s1_back``                     -185.4      12
``s0_low_front`` -> ``s1_back_carry``               -181.7      5
``weight_even`` -> ``s1_back``                      -108.7      6
``part_value`` -> ``s0_low_back``                   -86.0       1
Accumulator SRAM -> ``partial_n``                   -84.9       56
``operand`` -> ``gain_step``                        -77.4       10
Accumulator SRAM -> ``carry_n``                     -76.2       40
Top FFT ``late_re`` -> ``out_re``                   -76.0       16
==================================================  ==========  =========

Run 18's worst families after the tree (the loop's S0 at -245.0 ps, the
operand at -168.0 ps, the accumulator's read select at -116.5 ps) are gone.
What is left is mostly the S1 ring's inputs, where the hold buffers sit,
and the accumulator's SRAM read.

Not checked
===========

* Run 19 stopped after the clock tree, so no routed or extracted figure is
  from the changed RTL. The skew table is from run 16.
* ``bdc3b4a`` (the zero in the input register) was placed only in run 19. The S1
  weights (``weight_*`` to ``s1_back``, -178.0 ps in run 1 against
  -135.8 ps in run 18) and the operand's fanout into the multiplier and the
  gain step (-77.2 and -67.0 ps) were not changed. Neither was among run
  16's families after the tree, and both got worse in run 1, next to the
  changed S0 ring.
* Hold was not read.

.. _top_route16_n16.rst: top_route16_n16.rst
