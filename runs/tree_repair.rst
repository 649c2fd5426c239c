.. ---------------------------------------------------------------------------
.. tree_repair.rst    Clock tree of the repaired design
.. ---------------------------------------------------------------------------

=================================
Clock tree of the repaired design
=================================

The layout of the repaired design (run eco_192t, runs/repair_layout.rst)
missed the ``clk`` budget of specification section 11.2.1 and the port
window of section 9.4 by more than the layout before the repairs (run
eco_192r), and ``signoff/pending`` had been brought to its figures:

=====================================  ================  ================
Item                                   eco_192r          eco_192t
=====================================  ================  ================
routed ``clk`` skew, SS / FF           86.7 / 44.2 ps    101.2 / 55.1 ps
routed insertion, SS / FF              513.8 / 306.8 ps  536.3 / 321.7 ps
macros early, least, SS (routed)       39.4 ps           32.5 ps
skew / insertion after the tree, SS    65.0 / 525.2 ps   79.4 / 547.8 ps
port registers from the mean, SS       32.8 ps           38.4 ps
=====================================  ================  ================

This record traces the causes, gives the mends in the tree stage and the
ECO stage, and the runs made with them. The rows of ``signoff/pending`` for
the routed report and the port registers are back at the figures of
eco_192r, without the row for the skew at FF; the tree report's rows hold
the figures of run back_192v, each no worse than its row of eco_192r.

1. Causes
=========

The build folder of eco_192r was not kept, so its tree was not compared
with the new one cell by cell. The repaired netlist has 361 more cells
(152,149 against 151,788), and its global placement is a new one, so the
tree builder's clustering, its own delay buffers and the branches left late
after the balance fall on other gates. The flow had no step that made a
late branch earlier except the move up the tree, which goes back where the
parent net is long. The causes below were read on the databases of
back_192s, back_192u and back_192v (clock paths from ``report_checks
-format full_clock_expanded`` on the placement estimate, and the tree
report's groups).

a. Late branches behind the tree builder's delay buffers. In back_192s the
   latest registers, those of the egress bank gate's region 6 copy (up to
   547.8 ps at SS, 55 ps after the branch target of 493.0 ps), are clocked
   through four delay buffers that the tree builder put between the root
   and their gate (``delaybuf_73``, ``delaybuf_72``, ``delaybuf_46``,
   ``delaybuf_45``, 35 to 46 ps each); the egress history copies of
   regions 4 to 6 end up to 48 ps after the target. The late moves of the
   tree stage went back for slew (58 gate moves and 282 leaf moves in the
   last passes), and the delay balance only adds delay.

b. Padding ahead of a leaf driver that also feeds tree cells. The tree
   builder hangs sub-branches on some nets that also clock registers. The
   balance padded such a driver by its registers' offset with buffers
   ahead of it, which delays its sub-branches too, although they reach
   the target by their own offsets. In back_192u the latest registers,
   ungated registers of the lane 2 scanner (529.2 ps, 36 ps after the
   target), sat behind two delay buffers (47 ps) ahead of the driver
   above their leaf, ``clkbuf_6_2__f_clk_regs``.

c. Macro taps chosen at the fast corner alone. The tree stage hangs each
   macro on the tree net nearest to an arrival 40 ps before the register
   mean at FF. In back_192s macro 2 hung on a net of the delay balance,
   29.9 ps early at FF and 37.1 ps at SS: the balance buffers (``BUFx4``)
   slow down more between the corners than the tree buffers.

d. Macro taps load the net they hang on. The taps are chosen after the
   balance, and a macro's buffer sits at the macro, so its tap net takes the
   wire to it. In back_192v the latest registers, those of the egress queue
   4 header gate (525.1 ps, 32 ps after the target, 10 ps or less after the
   target when the balance ended), hang two delay-balance buffers below
   ``clknet_leaf_23_clk``, the net of macros 8 and 9. This one is not
   mended (section 4).

e. Routed arrivals that differ by branch from the placement estimate. In
   eco_192t the earliest registers, the lane 3 pair-table gate's region 1
   copy, arrived 33.3 ps earlier routed than estimated, and the three
   ingress user-data branches 45.1 ps before the mean. The ECO stage moved
   a port branch by the flavor of its own buffers only, and no other
   branch at all.

2. Mends
========

In ``flow/cts.tcl``:

- a leaf driver that also feeds tree cells is padded after its output, on
  its register loads alone (cause b);
- after the balance, the cells above a branch more than 10 ps (SS) or 6 ps
  (FF) after the target move one flavor step faster (R to L, L to SL) in
  two passes, nearest the registers first, each only if no branch under the
  cell falls more than 10 ps (SS) or 6 ps (FF) below the target by the
  estimate (cause a); the flavors share outline and pins, so placement does
  not change;
- a macro's tap is chosen for its arrival at both corners, 40 ps early at
  FF and 72 ps at SS, the middles of the budget's windows (cause c).

In the ECO stage (``flow/eco_clock.tcl``, ``flow/eco.tcl``,
``flow/route.mk``), two clock rounds on the extracted parasitics of the
routed database, the first before the timing rounds and the second after
the first of them: every
``clk`` register should lie within 30 ps after and 40 ps before the mean
arrival at SS (16 and 28 ps at FF), and a port register within 28 ps (17
ps at FF). A register outside moves toward the mean by a flavor step of
the tree cells above it, nearest first, each only if no register under the
cell leaves its window on the other side at either corner and the side
that loses setup keeps 6 ps (10 ps in the flow of 44bfac2, see section 3);
the hold step of the round guards hold at FF. A fast-corner session writes the arrivals and cell delays that the
slow session reads, one corner a session. A macro less than 44 ps early at
SS gets its own buffer one step faster (causes c and e).

3. Runs
=======

Runs back_192u and back_192v are the tree and the repair after it, from the
stitched database of the repaired design's build (back_192s), each in a
folder of its own at the pinned thread counts (8 threads). Run back_192u has
the late flavor step and the macro taps of both corners; run back_192v
adds the padding after a driver that feeds tree cells, and is the tree of
the present layout. Figures are the tree stage's log (the latest
branch is its estimate from leaf means, after the late flavor step), the
tree report (``make clock_report_tree``, placement estimate on
``repair.odb``) and the repair's summary.

=====================================  ==============  ==============  ==============
Item                                   back_192s       back_192u       back_192v
=====================================  ==============  ==============  ==============
tree stage, s                          2,389           2,119           2,644
drivers padded after their output      -               -               2
late flavor: cells one step faster     -               271 + 18        266 + 22
latest branch after target, SS         not computed    24.0 ps         10.2 ps
latest branch after target, FF         not computed    20.6 ps         15.9 ps
clk insertion, SS / FF                 547.8 / 332.3   529.2 / 327.8   525.1 / 325.7
clk skew, SS / FF                      79.4 / 43.4     63.5 / 38.9     59.3 / 36.8
clk macros early, SS                   37.1 to 89.7    57.6 to 79.0    57.5 to 78.9
clk macros early, FF                   29.4 to 46.9    29.1 to 46.5    29.0 to 46.5
repair: setup WNS / TNS, SS            -38.4 / -227.8  -38.3 / -178.1  -38.3 / -131.1
repair: hold WNS, SS / FF              +26.6 / +14.4   +26.8 / +11.0   +26.8 / +11.0
repair: clock-pin slew, TT             36.8 ps         36.8 ps         36.8 ps
=====================================  ==============  ==============  ==============

Against the tree rows of eco_192r (insertion 525.2 / 331.8 ps, macros
38.7 to 124.6 / 25.0 to 67.0 ps early), back_192v is no worse on each item,
and the macros now meet the budget at SS and its upper bound at FF; the
insertion at SS is 0.1 ps under the row. The latest branch of the stage's
estimate (10.2 ps after the target) and the report's latest registers (32 ps
after it) differ by cause d. The global route of back_192u ran in its own
folder (groute 1,824 s, trees and signals 364 s, repair 1,318 s, no
overflow) and was not routed further.

With the rows of eco_192r (``git show 8de3c0f:signoff/pending``), both
clock reports fail on eco_192t (reports kept from that build): the routed
report on insertion 536.3 / 321.7 ps, skew 101.2 ps at SS and the
unlisted 55.1 ps at FF, and macros 32.5 ps early at SS; the tree report on
insertion 547.8 / 332.3 ps and macros 37.1 ps early at SS. On back_192v
with the same rows the tree report lists each miss no worse than its row
and fails only on the rows for items that now pass, as its rule requires;
with the rows of back_192v it passes.

Run eco_clock_t is an earlier form of the ECO clock step, at the slow
corner alone with windows of 38 ps either way (28 ps for port registers),
one round on the routed database of eco_192t (route_192t), scratch folder,
4 threads. With the clock report on its result and ``route.spef``: skew
81.0 / 47.6 ps at SS / FF, insertion 524.0 / 317.6 ps, macros 42.0 to 95.7
/ 30.2 to 50.2 ps early; setup -12.3 ps at SS and hold +5.5 ps at FF on the
flow's timing before the timing rounds; 117 swaps kept, one dropped for
hold.

Run eco_clock_u is the ECO stage of commit 44bfac2 (``make eco``: the
rounds eco_clock_1, eco_1, eco_clock_2, eco_2 and eco) on the same routed
database of eco_192t, in a folder of its own at 2 threads, with the clock
report (``flow/clock_report.tcl``) on its result and ``route.spef``. Against
the routed figures of eco_192r and eco_192t:

=====================================  ==============  ==============  ==============
Item                                   eco_192r        eco_192t        eco_clock_u
=====================================  ==============  ==============  ==============
clk skew, SS / FF                      86.7 / 44.2     101.2 / 55.1    74.6 / 45.3
clk insertion, SS / FF                 513.8 / 306.8   536.3 / 321.7   516.5 / 315.3
clk macros early, SS                   39.4 to 129.7   32.5 to 95.8    41.2 to 94.9
clk macros early, FF                   24.7 to 71.5    27.3 to 50.3    29.9 to 50.0
port registers from the mean, SS       32.8            38.4            26.7
setup / hold, flow's timing            +5.7 / +3.3     +4.8 / +3.4     +4.8 / +6.9
=====================================  ==============  ==============  ==============

The first clock round swapped 161 cells and the second 35; the timing rounds
swapped 11, 1 and 0. The port-register figure is the ECO's own (its timing at
SS, mean 480.1 ps); sign-off's clocks check did not run on this database.
In the second clock round 471 moves toward the mean were held back for
setup: the registers still late at FF (up to 25.5 ps after the mean, the
egress window's history, bank-select and bank registers) capture paths with
less than the keep of setup, and with a keep of 3 ps instead of 10 ps (a
trial of that round alone, stopped after its hold step) the same moves were
held back. The second clock round's own reports after its swaps did not
run, since the link to the routed parasitics had moved with the build
folder; the round was taken up again with the link mended, and the next
round's reports before its swaps time the same database. The skew now meets the budget at both corners on this layout,
and the insertion at SS and FF stays over eco_192r's figures by 2.7 and 8.5
ps: its latest registers are those late paths.

The layout of the flow of 44bfac2 continued from back_192v with ``make
build/flow/route.spef``. Its global route (run groute_192v: 1,794 s,
clock nets routed again in 149 and 313 s, the repair 1,373 s) has no
overflow; the repair inserted 1,524 buffers in 778 nets, 232 hold buffers
and one on ``scan_en``, and 12 port buffers, and split 70 scan-enable
nets, with setup +8.41 ps and hold +15.00 ps on the estimate. Its detailed
route (run route_192v, 12 threads) was stopped once with a session after
three passes, and taken up again from the kept global route on 2026-12-27
at 22:29 UTC: it repeated the same three passes (125,572, 33,775 and
30,264 violations) and ended after ten (1,834, 168, 31, 10, 6, 6 and 0) in
8,608 s with no signal net without wires; the extraction wrote 176,650
nets in 192 s. Its log was later overwritten by a detailed route that a
``make tap_mbist`` started on the changed global route (stopped at once,
``route.odb`` unchanged); the figures here are from the session's output.
``make handoff`` then ran the ECO (run eco_192v: clock round 28 swaps,
timing round 37, clock round 3, timing rounds 1 and 0), the final
database (106 s), the GDS and the hand-off views (slow 425 s, typical 218
s, fast 272 s, shift 236 s, capture 258 s, bist 206 s), and the chain
check passed (12 chains). The clock report ran on ``route.odb`` before the
ECO (scratch outputs, same script and SPEF) and as ``make
clock_report_route`` on ``final.odb``:

=====================================  ==============  ==============  ==============  ==============
Item                                   eco_192r        route_192v      eco_192v        eco_clock_k
=====================================  ==============  ==============  ==============  ==============
clk skew, SS / FF                      86.7 / 44.2     72.7 / 42.6     68.6 / 38.2     68.6 / 35.5
clk insertion, SS / FF                 513.8 / 306.8   509.9 / 310.4   507.8 / 308.3   507.8 / 305.6
clk macros early, SS                   39.4 to 129.7   54.8 to 83.0    54.4 to 82.6    54.4 to 82.5
clk macros early, FF                   24.7 to 71.5    27.4 to 48.0    27.2 to 47.9    27.2 to 47.9
port registers from the mean, SS       32.8            not timed       27.7            not timed
setup / hold, flow's timing            +5.7 / +3.3     -11.6 / +5.2    +7.9 / +5.2     +2.5 / +5.2
pins over the 320 ps slew limit, SS    0               5               5               5
=====================================  ==============  ==============  ==============  ==============

The port-register figure is the ECO's own (its timing at SS, mean 478.8
ps). Against the figures listed before, every clock item of eco_192v is
better, and the skew and the macros at SS now meet the budget, but for the
FF insertion, 308.3 ps against 306.8 ps; ``make clock_report_route``
fails on it and on the rows of the items that now pass. Two faults remain
in this layout.

Run slack_v is ``signoff run --only slack,clocks,electrical`` on the final
database of eco_192v (``--out build/signoff/partial_192v``). Its slack
check passed 96 of 96 items (3,851 s): setup +8.9 ps at SS in modes func,
capture and bist (``u_gather.gather_data[426]``), hold +5.3 ps at FF
(``u_egress_window.history_words[3520]``), ``scan_en`` in shift setup
+1.23 ns at SS. Its electrical check passed 13 of 25 items (3,842 s) and
failed the slew of every mode at every corner on the pins below: five at
SS (worst ``_227916_/B1``, 355.6 ps), two at TT, one at FF.Its clocks check (the port registers against the mean arrival) had not
ended when the run was stopped with the session, after 2 h 4 min in all
and about an hour past the other two checks, so sign-off has not measured the port registers of this layout;
the run gives no verdict.

Slew. Five load pins on two nets read 333 to 357 ps at SS after routing
against the limit of 320 ps, in every round of the ECO, which found no
flavor swap for them: the nets ``_116968_`` (a BUFx6f SLVT of synthesis,
ten loads over 70 x 90 um) and ``_111895_`` (a BUFx3 SLVT, ten loads up to
93 um away) run mostly on M2 and M3. Their driver pins read 89 and 156 ps;
the far pins read 281 and 234 ps on the estimate of groute_192v, under the
limit but over the 224 ps that the repair's 30 percent slew margin aims at.
The repair runs its slew repair before timing repair, and nothing repairs
slew after it. A trial of ``repair_design`` with the same margins on
``groute.odb`` (scratch session, cases set) found 6 nets and inserted 8
buffers; those far pins then read 143 and 87 ps, with setup +8.41 ps and
hold +15.00 ps unchanged on the estimate.

FF insertion. After the second clock round the latest registers at FF are
ten of the egress window (sums, bounds and run inputs) and one gather
register, 18.3 to 19.3 ps after the mean of 289.0 ps, where 17.8 ps would
keep the insertion at 306.8 ps. Those of the egress window hang below a
leaf buffer and a branch buffer that are SLVT already; the next cell up
(``clkbuf_5_30_0_clk_regs``, LVT, 179 registers) was held back because
one of its registers, the output register ``u_rewriter.m_axis_tkeep[32]``,
had 14.3 ps of setup, less than the move plus the keep of 10 ps. Run
eco_clock_k is that clock round alone on ``eco_1.odb`` of eco_192v, in a
folder of its own at 4 threads, with a keep of 6 ps: it moved 4 cells
(hold step kept 4 swaps) and the clock report on its result reads the FF
insertion at 305.6 ps and the FF skew at 35.5 ps, with setup +2.5 ps and
hold +5.2 ps, which the timing rounds after it take up.

Mends (this commit's flow): ``flow/groute_repair.tcl`` repairs slew a
second time after hold repair, with the same margins and both cases
lifted as for the first; ``flow/eco_clock.tcl`` has a keep of its own for
clock moves, ``eco_clock_keep``, 6 ps, since a timing round follows each
clock round and repairs every endpoint under the 3 ps setup margin, and a
move's estimate was above the move measured (8.7 ps against 6.7 to 7.1 ps
on the port branches of eco_192t). The global route with the mended repair
(run groute_192w, 1,664 s, from the same ``groute_clock.odb``) has no
overflow: the first repair inserted 1,524 buffers in 778 nets as before,
the second found 5 slew violations and inserted 6 buffers in 5 nets, and
setup reads +8.41 ps and hold +15.00 ps on the estimate, with no pin over
a limit. The far pins of the two nets read 143 and 87 ps there.

The layout of the present flow was then built from an empty build folder
with ``make -j6 handoff`` at the pinned thread counts. The tree and repair
gave the figures of back_192v again (266 and 22 cells in the late flavor
step, branch target 493.0 / 299.4 ps), and the global route those of
groute_192w (no overflow, setup +8.41 ps, hold +15.00 ps, no pin over a
limit). Its detailed route (run route_192w) took ten passes, 125,278,
34,471, 31,358, 1,965, 205, 33, 19, 13, 15 and 0 violations, in 4,636 s
at 12 threads, with no signal net without wires. The ECO (run eco_192w)
swapped 30, 28, 4, 2 and 1 cells in its five rounds; no round found a pin
over a slew limit, and its timing reads setup +6.1 ps at SS and hold
+5.0 ps at FF after the last round. ``make clock_report_route`` on its
final database:

=====================================  ==============  ==============
Item                                   eco_192r        eco_192w
=====================================  ==============  ==============
clk skew, SS / FF                      86.7 / 44.2     69.2 / 35.8
clk insertion, SS / FF                 513.8 / 306.8   507.0 / 305.2
clk macros early, SS                   39.4 to 129.7   54.5 to 81.3
clk macros early, FF                   24.7 to 71.5    27.3 to 49.8
port registers from the mean, SS       32.8            26.7
setup / hold, flow's timing            +5.7 / +3.3     +6.1 / +5.0
pins over the 320 ps slew limit, SS    0               0
=====================================  ==============  ==============

The port-register and slew figures of eco_192w are the ECO's own (its
timing at SS, mean 477.2 ps). Every clock item is better than the figure
listed before; the skew at both corners, the macros at SS and the latest
macro at FF meet the budget, and their rows are removed from
``signoff/pending``, whose three remaining route rows (insertion at SS and
FF, earliest macro at FF) now give the figures of eco_192w. The clock
report passes with them. ``make signoff`` on this layout is recorded in
runs/signoff_repaired.rst.

4. Open
=======

- Cause d: the macro taps load the net they hang on after the balance. Not
  mended; the ECO clock rounds treat the registers that it makes late.
- The clk insertion stays over the budget's 450 / 280 ps: about 150 ps of
  it is the path from the south-edge pin to the first root buffer.
