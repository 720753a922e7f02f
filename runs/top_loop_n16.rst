=================================================
Top at N = 16: tracking loop and accumulator size
=================================================

After the third size round the top synthesized to 61,798 cells against its
limit of 54,000, and run 9 missed setup by 707.5 ps. The tracking loop
(``top_track``, about 29,400 cells) and the accumulator's leak units were
the largest parts, and both modules had families of failing paths of their
own. This round reworked ``top_track``, ``top_accum``, ``top_regs`` and
``top_ahb`` only. Every step was checked with the top bench
(``signoff run signoff/ral_top.toml --only lock,design,bench``) and the
``top_ctrl`` unit tests, which compare the accumulators and the loop's
parameters with the reference model.

Where the cells went
====================

We counted cells in the fan-in cone of each register group of the
synthesized top (``1_2_yosys.v``). Two mapping effects stood out, neither
visible in the RTL:

* A wide binary select maps to about twice the cells of an OR of words
  under decoded selects. A 16:1 select of 32 registers took 31 cells a bit
  against 20, and the held-sum read of the loop (32 words of 38 bits) took
  2,642 cells. All wide selects of the loop, the shadow data, the register
  read and the accumulator window are now written in the AND-OR form, and
  the held-sum read dropped to 905 cells.
* The kit's only flop gives an inverted output, so a word copied plainly
  from register to register, or read plainly by a select, needs an inverter
  a bit. After the first changes of this round the top still had 4,545
  inverters, 2,944 of them directly behind flops, 551 behind the held sums
  and 282 behind the S0 ring. The held sums, the
  accumulator's read word, the read data on its way to ``ahb_hrdata`` and
  the ramp select are now stored in the polarity that their neighbours
  need. The S1 ring's -S1.i is taken a cycle later from its back register,
  so every held word comes from a register that holds it plainly.

The S1 rings (eight lanes, 38 bits, a select of shifted running sums, a row
of full adders and a carry chain) were the largest logic block, about 5,100
cells. Their adder is now cut into 10-bit groups whose carries enter the
next group at the next update of the same part, two cycles later, and the
loop adds the kept carries when it reads a held word. This took 244 cells
off ``top_track`` and the carry chain off the ring's path. The bin weights
are registered per lane from a bin count of each lane's own, so a weight
drives one ring and not eight.

Other changes: S1 is 38 bits, not 39, because the magnitude of S1 stays
below N^2/4 * 2^31.
Registers loaded before they are used lost their reset (issue count, entry
timers, send and ramp select, ramp data, bin numbers, window data, access
read data, AHB address and data words), and the copy's reset moved behind
the bus select. The leak shift is sampled a cycle ahead of each bin, with
one copy for each half of each lane's shifter, and the imaginary
correlations come from an always-loaded register that is zero in every
real-part cycle, so neither takes a select from ``load_leak``. The loop
adds the phase or slope error a stage ahead of the copy bus and registers
the new gain a stage ahead of its bus, and the specification gives the new
cycles.

A fault found on the way
========================

With the loop's writes moved a cycle earlier, ``main_gaps`` failed from
residual block 59::

   3201.821 ns: BENCH ERROR residual block 59 (output block 59) sample 0: expected 0023fee1, seen 0022febb

A probe of the shadow writes showed update 7 sent twice. The next loop's
first write to the copy met the last send cycle of update 7, which went out
from the copy, and the copy was pushed into the queue as unsent. Every later
update then reached the lanes a block late. The same failure had appeared
earlier with a one-cycle change of the AHB register latency, so it was a
fault of the queue and not of the change. The push now leaves out an update
whose last word leaves the copy in that cycle, and the specification says
so. The earlier move of the loop's writes was then taken back for its own
reason (below), and the fix stays.

Tries taken back
================

* An AHB register read one core cycle later, to take the parameter select
  off the read path, made ``main_gaps`` fail as above; it was taken back
  before the fault was found.
* The difference of a term's two products from the four carry-save vectors
  of its products, with one carry chain in place of two, cost 1,076 cells
  against 531. The flow maps the two plain adders to short chains, because
  ABC sees slack on them.
* Writing every adder as an explicit carry chain changed nothing (29,292
  cells against 29,248 for ``top_track`` alone). ABC rebuilds the adders
  whichever way they are written.

Size
====

Whole top, counted from the synthesis report of each place run
(``make ral_top-place``, which synthesizes first):

=================  ======  ==========  =====  =====  ===============
RTL                Total   Sequential  INV    BUF    Area (um2)
=================  ======  ==========  =====  =====  ===============
before (164eb90)   61,798  14,756      4,599  4,100  13,508
run 10 (af3e715)   54,178  14,945      3,073  3,230  12,949
run 11 (bebf8be)   56,523  14,978      3,075  3,386  \-
run 12 (9e334d6)   55,154  14,977      3,058  3,278  13,006
=================  ======  ==========  =====  =====  ===============

The before row is the third round's record; the RTL was the same at the
start of this round. Sequential counts flops and clock gates. Only the four
modules of this round changed between the rows. Run 12 differs from run 10
by 32 flops of the gain register and one gate of the queue fix, yet counts
976 cells more, and the datapath, whose RTL did not change at all, moved
by 585 cells between runs 10 and 11. ABC works on the flattened top, so its
result moves by about a thousand cells for a change anywhere, and a single
count judges a change of a few hundred cells poorly. The last two commits
of this round (inverted S1 group carries and timers without the reset) came
after run 12 and were not synthesized with the top.

By module, each synthesized alone with the flow's synthesis and cell set,
before at ``2bc345a`` and after at ``9e334d6``:

=================  ======  ======
Module             Before  After
=================  ======  ======
``top_track``      29,248  23,846
``top_accum``      10,131  10,044
``top_regs``       889     815
``top_ahb``        894     689
=================  ======  ======

A module alone loses less than it does inside the top, because its ports
keep inverters and buffers that the top's neighbours absorb.

Placed timing
=============

Runs 10 to 12 placed commits ``af3e715``, ``bebf8be`` and ``9e334d6``
(``make ral_top-place BUILD=build/lane11 NUM_CORES=2``, with ``lane11b``
and ``lane11c`` for the later two) on the lane views of lane run 11. Run
11 had each lane's leak shift in two copies, which was taken back after
it. Timing is OpenSTA on ``3_place.odb`` at the slow corner with placement
parasitics and ideal clocks, grouped into families of start and end
registers, the worst slack of each (ps):

==============================================================  ======  ======  ======  ======
Family                                                          Run 9   Run 10  Run 11  Run 12
==============================================================  ======  ======  ======  ======
``u_accum.load_leak`` to ``c_value``                            -683.8  gone    gone    gone
``u_core_reset_sync.stage2`` to ``u_track`` copy, dirty,        -506.0  gone    gone    gone
slots and gates
``u_track.weight_last``, ``weight_even``, ``weight_step``       -401.2  -50.2   gone    gone
to ``s1_back``
``u_accum.c_value`` to ``u_track.s0_back``                      -303.9  -104.2  -49.7   -72.3
``u_core_reset_sync.stage2`` to ``u_accum.timer``               -294.3  -111.3  \-      -136.2
``u_core_reset_sync.stage2`` to ``u_regs.error_flags``          -285.6  gone    gone    gone
``u_core_reset_sync.stage2`` to ``u_regs.access_rdata``         -250.0  gone    gone    gone
``u_track.product_carry`` or ``product_sum`` to ``product``     -193.9  -225.9  gone    -68.9
``u_track.product`` to ``difference``                           -159.6  -94.7   gone    -122.4
``u_ahb.access_address`` to ``u_regs.access_rdata``             -113.1  -66.6   gone    gone
``xsp_valid`` to ``u_accum.c_value``                            \-      -344.3  -218.4  -322.1
``u_accum.shift_held`` to ``c_value``                           \-      -290.2  -293.9  -290.0
``u_track.gain_step`` to the gain words                         \-      -108.5  gone    gone
``u_track.issue_count`` to ``operand``                          \-      -108.3  -57.5   -141.6
``u_track.fine_shift`` to the new phase or slope                \-      -101.2  gone    gone
``u_track.send_sel`` to ``ramp_data``                           \-      \-      -111.9  gone
``u_core_reset_sync.stage2`` to ``u_track.entry_timer``         \-      \-      \-      -123.6
==============================================================  ======  ======  ======  ======

The script reports the worst path of each endpoint and families worse than
-45 ps, so \- means a family that was either better than -45 ps or ended
on the same registers as a worse one. "Gone" is better than -45 ps.

=====  ========  ========  ==========  ==========  ===============
Run    WNS (ps)  TNS (ns)  Failing     Hold (ps),  Cell area (um2)
                           endpoints   slow
=====  ========  ========  ==========  ==========  ===============
9      -707.5    -1,587    \-          +33.3       11,441
10     -655.8    -431      3,406       +40.5       10,793
11     -543.9    -329      2,127       +40.9       10,874
12     -587.1    -407      3,187       +40.9       10,814
=====  ========  ========  ==========  ==========  ===============

The worst paths of the top are now outside these modules (the residual
drop counter behind ``resid_tready``, the release hop from lane 7 into
``u_deskew``). In these modules three causes remain:

* The correlations reach ``top_accum`` from the band registers above their
  lanes, up to about 330 um away, and enter the leak adder in the same
  cycle. The wire alone takes about 250 ps (``xsp_re[3]`` to
  ``c_value`` in run 10: 35.6, 67.4 and 127.5 ps in three repeaters). A
  register of the real parts beside the accumulator, with the imaginary
  parts held a cycle longer, would take this off for about 200 flops and
  as many gates, and moves the accumulator's schedule by a cycle.
* ABC builds each leak shifter as a decoded select, so a shift register
  bit drives over a hundred gates, and about 250 ps go into its buffer
  tree before the first shifter gate. Two copies of the shift register a
  lane (run 11) did not change this. Registering the shifted word beside
  the read word in the SRAM read cycle would take the shifter off the leak
  cycle for 256 flops.
* ABC maps an adder that it believes has slack to a long chain of MAJ
  cells. In run 10 the product adder, a plain 54-bit add between
  registers, arrived at 1,059 ps after placement; in run 11 the same RTL
  met. ABC is given the bare clock period (``ABC_CLOCK_PERIOD_IN_PS`` =
  888.9) without clock-to-output, setup, uncertainty, derate or wires, so
  any path that it fills is about 150 to 250 ps late once placed. The
  operand select and the product and difference adders move between runs
  for this reason.

The reset reached the accumulator's block timers and the loop's entry
timers through their load enables in run 12; the last commit of the round
takes the reset off the counts and was not placed.

Not checked
===========

The mutants, coverage and gate-level runs of the sign-off were not run for
this round, nor ``signoff run --early``, and nothing after detailed
placement was run. The four-state reset check (``make measure-xcheck``)
passed on the final RTL.
