==================================================================
The lane boundary read flat: core_clk skew, and two ECO attempts
==================================================================

Flat timing of the top's final database (``build/top_vt25``, ECO 24 with
its flop threshold-voltage pass, `top_eco24_n16.rst`_) with lane run 12's
ECO netlist and SPEF, from main at ``0415d60`` (``make measure-flat
MEASURE_DIR=build/measure_vt25``), misses where sign-off, which times the
lanes through their Liberty views, passes:

=========  ========  ===================================  =========================================
Mode       Corner    Setup (ps)                           Hold (ps)
=========  ========  ===================================  =========================================
func       slow      -16.3, ``u_lane7/res_valid_in``      -40.6, ``xsp_im_next[148]``
func       fast      +161.4                               -28.9, ``xsp_im_next[171]``
shift      slow      +526.8                               -43.3, ``u_dfe_pipe.west_stage[234]``
shift      fast      +669.4                               -28.9, ``xsp_im_next[171]``
=========  ========  ===================================  =========================================

The shift-mode hold miss at the slow corner starts at the input port
``dfe_in[234]``, not at a lane; sign-off passes it as well, and that
difference was not studied. Sign-off's slack check on the same database reads +6.1 ps of setup into
``u_lane7/res_valid`` and +13.2 ps of hold at ``xsp_im_next[148]`` (the
vt24 run, whose nets these are).

Why the two disagree
====================

The worst hold path, read flat with its clocks expanded (a probe on the
database of ECO 24, ``build/top_vt24``, in OpenSTA): lane 6's output
register ``xsp_im[4]`` is clocked at 412.7 ps (early, derated), 146 ps
after the lane's ``core_clk`` pin at 266.5 ps, and its data reaches the
top's ``xsp_im_next[148]`` at 503.5 ps, which is clocked at 560.7 ps. The
lane's view gives the same output 299.5 ps from the pin at its smallest
load, which the top's early derate makes 284.5 ps, against 237.0 ps flat:
the view reads the output 47 ps later. The same lane alone, with its own
SDC (a probe on ``build/lane_eco``), puts that register at 253.4 ps from
an ideal clock edge, of which 60.4 ps are the driving cell that its SDC
sets on the ``core_clk`` port, with 120 ps of slew into the first clock
buffer. Taking the SDC's derates out before the view is written did not
change the view's arc (the test view, written to a scratch folder, had the
same 299.54 ps), so the view's writer does not take them; the cause in the
view's arcs was not found further.

The project's clock measurement had the same blind spot: the top's figure
added each lane's own earliest and latest insertion, from the lane alone,
to the lane's pin arrival at the top, so the lane's registers stood about
100 ps later than they are. ``scripts/measure/clocks_flat.tcl``
(``88ea62a``) measures core_clk over the top and its eight lanes flat,
from the top's pin, without the SDC's derates; ``scripts/measure/clocks.tcl``
now measures the lane from its pin (the port's arrival taken off) without
derates. On the final top database (``make measure-clocks
MEASURE_DIR=build/measure_vt25c``, from ``942c958``):

==================================  ==================  ==================
Figure                              Slow                Fast
==================================  ==================  ==================
core_clk insertion, flat            592.1 ps            387.8 ps
core_clk skew, flat                 170.3 ps            113.6 ps
lanes' registers, flat              421.7 to 485.9 ps   274.2 to 321.9 ps
lane alone: core_clk                191.6 ps, 29.3 ps   115.3 ps, 22.0 ps
lane alone: rclk                    197.1 ps, 35.1 ps   117.1 ps, 20.8 ps
old sum, derated                    631.7 ps, 108.3 ps  412.5 ps, 93.9 ps
==================================  ==================  ==================

At the slow corner the latest register is ``u_track.s0_back[0][13]`` (the
top's loop) and the earliest ``line_re[1][112]`` of lane 7's FFT. The old
sum is the figure of the earlier script (derated arrivals, the lane
figures added to the pins' arrivals).

The insertion limit (600 ps) is met and the skew limit (100 ps) is not:
the top's registers were balanced against lane insertions that were 100
ps too late. The planted cases of both scripts fail as they must (a lane
flop behind fourteen buffers: lane skew 347.4 ps; flat, skew 345.0 ps with
a planted flop the latest register; ``make measure-clocks-bad
MEASURE_DIR=build/measure_bad_clk``).

Top ECO 27: lane-boundary margins (stopped)
===========================================

The top ECO got two settings for its own judgement only
(``flow/scripts/eco_setup.tcl``, ``0415d60``): ``LANE_EARLY_DERATE``
scales the lane views' delay arcs on early paths, and
``LANE_SETUP_UNCERTAINTY`` sets the setup uncertainty at the lanes' clock
pins. A probe on the final database with 0.79 and 50 ps read the two flat
misses back (setup -17.2 ps into ``u_lane7/res_valid``, hold -34.5 ps at
``xsp_im_next[148]``; 187 hold endpoints under 5 ps at slow, 270 at
fast). ECO 27 ran on the final database with 0.76 and 50 ps, the clock
step off: 205 / 281 hold misses at slow / fast before, none after three
hold rounds and 41 resized buffers. It stopped in its new load step:
``insert_buffer`` ended the session with EST-0104 (inconsistent parasitics
state) on parasitics read before the last legalisation. The step now
estimates parasitics before it inserts (``b262cf7``). ECO 27 was not
started again, since the lane clock step below addresses the cause.

Top ECO 28: delay cells in front of the lane pins
=================================================

A new step of the top ECO (``LANE_CLOCK_DELAY``, ``b262cf7`` and
``942c958``'s fix of the net it reads back) puts a chain of BUFx2 delay
cells in front of each lane's ``core_clk`` pin, beside it, and routes the
chain as clock nets. From the flat figures, the lanes' earliest registers
should move to about 520 ps: 82, 81, 65, 68, 84, 85, 98 and 98 ps for
lanes 0 to 7::

   make ral_top-eco BUILD=build/top_vt25 TOP_ECO=build/top_eco28 \
     TOP_ECO_SETTINGS='CLOCK_MOVE=0 CLOCK_LATEST=100000 LANE_CLOCK_DELAY="u_lane0 82 u_lane1 81 u_lane2 65 u_lane3 68 u_lane4 84 u_lane5 85 u_lane6 98 u_lane7 98"' \
     LANE_ROUTED_VIEWS=build/top21/ral_lane/views LANE_ABSTRACT=build/top21/ral_lane/abstract NUM_CORES=8

Its first start stopped when the step read the new net by the name it had
given (``insert_buffer`` names it otherwise for a single load); the second
ran. From ``build/top_eco28/ral_top/logs/eco_top.log``: 4, 4, 3, 4, 4, 4,
5 and 5 cells; the lane pins, read with the chains' nets estimated from
placement with the platform's clock wire values, moved from 311.5 to 346.6
ps to 428.8 to 445.8 ps (85 to 121 ps later, more than asked, since the
estimate reads the chains' and feeding nets slower than extraction does).
With that, sign-off's view of the lanes reads setup -91.7 ps at slow:
lane outputs launch later, and the paths from the lanes' ``sts_marker`` to
``u_deskew.frm_hop_pos`` had 28.8 ps of setup in sign-off's slack check on
the final database (the only lane-output paths under 150 ps). At the fast
corner 38 hold endpoints fell under zero (worst -26.2 ps).

The ECO's steps then (from the same log): hold 41 endpoints under 5 ps
at fast, cleared in its rounds; the load step put a BUFx4f in SL beside
``_66784_`` (no load miss left on its own reading, but its refresh
estimated every changed net, and 31 fast-corner hold endpoints that the
hold steps had left met read under zero; the step now estimates only the
buffered net, ``67aca17``, not run since); setup sizing took -91.7 ps to
-52.1 ps; 111 cells inserted, 23 resized, 214 nets changed. The route:
59.5 minutes of detailed routing at eight threads, 0 violations. The
threshold-voltage pass with flops (``build/top_vt28``) read setup -67.8 ps
on 14 endpoints before and -48.3 ps on 4 after 212 swaps, hold -8.2 ps at
fast on 23.

Sign-off's corners, parasitics, slack, electrical, routing and LVS checks
on it (``build/signoff/ral_top_vt28``, from ``67dbe6b``): the load miss is
gone (electrical fails only on the pending row that then had nothing
under it), routing and LVS pass, and slack fails: setup -48.3 ps at SS on
4 endpoints, from ``u_lane0/sts_marker`` to ``u_deskew.frm_hop_pos``, and
hold -1.7 / -4.2 / -9.1 ps at SS / TT / FF on 5 / 7 / 27 endpoints, all
from the ports ``dfe_in`` into ``u_dfe_pipe.west_stage``, whose input
delays the SDC counts from the mean clock arrival of the port registers.
The flat clock measurement (``make -k measure-clocks measure-flat
MEASURE_DIR=build/measure_vt28``, from ``67dbe6b``):

==================================  ==================  ==================
Figure                              Slow                Fast
==================================  ==================  ==================
core_clk insertion, flat            592.5 ps            387.9 ps
core_clk skew, flat                 102.8 ps            89.0 ps (met)
lanes' registers, flat              520.0 to 575.4 ps   \
==================================  ==================  ==================

The lanes now sit inside the top's spread; what is left of the skew at the
slow corner is the top's own, from ``u_track.held_s1_i_n[0][20]`` at 489.7
ps to ``u_track.s0_back[0][13]`` at 592.5 ps. Flat timing of it, from the same run:

=========  ========  ===================================  =========================================
Mode       Corner    Setup (ps)                           Hold (ps)
=========  ========  ===================================  =========================================
func       slow      +1.3, ``resid_tdata[12]``            +5.2, ``u_dfe_pipe.west_stage[234]``
func       fast      +174.0                               -1.1, ``u_dfe_pipe.west_stage[65]``
shift      slow      +526.8                               +4.1, ``u_dfe_pipe.west_stage[234]``
shift      fast      +669.4                               -0.7, ``u_dfe_pipe.west_stage[65]``
=========  ========  ===================================  =========================================

Flat, the lane boundary no longer misses: the ``sts_marker`` paths that
sign-off reads at -48.3 ps meet, and so do the lane-output holds and the
lane-input setup of the final database. What is left flat is hold from
the ``dfe_in`` ports into the DFE's west stage at the fast corner in
both modes (-1.1 and -0.7 ps).

ECO 28 is not adopted: sign-off's slack fails. The lane delay costs the
``sts_marker`` paths the setup they had, on sign-off's view of the lanes,
which reads a lane output about 45 ps later than flat timing; a next
attempt needs that path shortened or its capture clock later, and the
``dfe_in`` port budgets looked at, before the delay cells go in.

.. _top_eco24_n16.rst: top_eco24_n16.rst
