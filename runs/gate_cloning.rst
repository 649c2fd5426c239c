.. ---------------------------------------------------------------------------
.. gate_cloning.rst    Clock gates cloned by region and a smaller legal repair
.. ---------------------------------------------------------------------------

=======================================================
Clock gates cloned by region and a smaller legal repair
=======================================================

The tree trials of runs/clock_budget.rst found that the egress bank,
history and rotation registers, each behind one clock gate across the full
die height, set a floor of 448.5 ps at SS under the ``clk`` tree. The
release layout also filled 51.3 percent of the core at legal placement,
over the floorplan check's window of 45 to 51 percent. Both were taken up
from the stitched netlist of the frozen RTL c7a4fd7 (synthesis unchanged),
in the flow folder of run release_a, so that placement (``place.odb``) is
that of back_192j and every stage from legal placement on was run again.

1. Split by word (withdrawn)
============================

A split of the three registers' gates by 64-bit word in the RTL was
synthesized (163 gates in place of 86) and placed. Its review (design
review finding G1) showed from the placement of eco_192n that one word of a
history entry spans 118 to 185 um of height, because the egress window is
arranged by bit slice and the placer mixes the words, so the split keeps
most of each tree's span. The RTL change was withdrawn before the tree.

2. Clock gates cloned by region
===============================

``flow/clone_gates.tcl`` now runs before the electrical repair at legal
placement. A gate whose registers spread over more than 80 um of width plus
height is copied once for each region of them, found by halving at the
median along the longer side, down to 32 registers. On the back_192j
placement (trial clone_y, 2 threads) a limit of 60 um and 24 registers gave
75 split gates and 316 copies, and 80 um and 32 registers gave 57 and 212,
which was taken. The largest splits::

    clone_gates: u_egress_window.g_history\[0\].u_gate.u_icg split into 16 regions of 32/32/.../32 registers
    clone_gates: u_egress_window.u_bank_gate.u_icg split into 23 regions of 64/64/.../128 registers
    clone_gates: u_egress_window.u_rotate_gate.u_icg split into 8 regions of 32/33/65/131/131/65/33/33 registers
    clone_gates: u_ingress.u_cg_beat.u_icg split into 9 regions of 161/81/.../41 registers
    clone_gates: 57 of 86 clock gates split, 212 clones added

The flow's legal placement (run back_192q, 8 threads) printed the same
counts. The figures after the tree are from ``make clock_report_tree`` on
placement parasitics (budget: insertion 450 / 280 ps, skew 83 / 50 ps,
macros 50 to 100 / 30 to 50 ps early, at SS / FF).

======================================  ==================  ==================
Item                                    cts_b0              back_192q
======================================  ==================  ==================
Clock gates on ``clk``                  86                  298
Branch target, SS / FF                  570.6 / 349.1 ps    489.8 / 297.4 ps
Register insertion, SS                  535.3-614.4 ps      460.2-525.2 ps
Register insertion, FF                  340.5-401.5 ps      286.8-331.8 ps
Skew, SS / FF                           79.1 / 61.0 ps      65.0 / 45.0 ps
Macros early, SS                        47.8-110.2 ps       38.7-124.6 ps
Macros early, FF                        37.8-67.4 ps        25.0-67.0 ps
Balance buffers (gate and leaf passes)  1,218               971
Shift paths within one leaf net         25,334-25,400       25,162 of 29,473
Tree stage time                         1,067 s (4 thr.)    1,089 s (8 thr.)
======================================  ==================  ==================

Skew now meets the budget at both corners, and the insertion delay fell by
89 ps at SS and 70 ps at FF, but it is still 75 ps and 52 ps over. The
latest registers (525.2 ps at SS) are history registers behind their copies
and ungated registers, and the copies' clock pins are reached at 335.7 to
425.9 ps. The
rest is the path from the ``clk`` pin on the south edge, whose first root
buffer, at the centre of the sinks, has its output at about 152 ps after
136 um of bare wire, and the six levels of the register tree. The macro
taps spread wider than before (pass 2 put them 27.5 to 66.7 ps early at FF
against a target of 40 ps).

Trial cts_z (4 threads) ran the tree on the same stitched database with the
root trunk of cts_b2 (four ``BUFx12`` over 136 um from the pin) and every
gate moved to the centre of its registers. Its branch target rose to 513.9
ps at SS and 311.0 ps at FF, so the trunk does not shorten the path from
the pin, and it was not taken.

The repair after the tree (back_192q, 8 threads, 475 s) gave:

======================================  ==================  ==================
Item                                    back_192j           back_192q
======================================  ==================  ==================
Setup WNS / TNS, SS                     -36.3 / -197.9 ps   -28.8 / -244.2 ps
Hold WNS, SS / FF                       +15.1 / +9.1 ps     +19.1 / +5.3 ps
Hold buffers in the repair              9                   18
Worst clock-pin slew, TT                40.8 ps             51.3 ps
======================================  ==================  ==================

3. Legal repair without the largest buffers
===========================================

The electrical repair at legal placement added 9,535 buffers (+6.8 percent
of the cell area), 434 of them ``BUFx24`` and 943 ``BUFx12f``, and the 1,398
port buffers were the delay cell ``HB3xp67``. Three trials ran
``flow/legalize.tcl`` on the back_192j placement with ``BUFx2`` port buffers
and some buffers kept out of ``repair_design`` (4, 3 and 2 threads). Slack is
after the stage's setup repair, with ideal clocks at SS.

==============================  =========  ========  ========  ========  =========
Item                            back_192j  legal_v   legal_x   legal_w   back_192q
==============================  =========  ========  ========  ========  =========
Kept out                        none       BUFx10,   BUFx12f,  BUFx16f,  BUFx16f,
                                           BUFx12,   BUFx16f,  BUFx24    BUFx24
                                           BUFx12f,  BUFx24
                                           BUFx16f,
                                           BUFx24
Clock gates cloned              no         no        no        no        yes
Buffers inserted                9,535      9,637     9,504     9,564     9,628
Area added by the repair        +6.8 %     +5.2 %    +5.1 %    +5.6 %    +5.7 %
Design area (um2)               26,928     26,500    26,491    26,616    26,683
Utilization, floorplan check    51.3 %     50.5 %    50.5 %    50.7 %    50.8 %
Setup WNS, SS                   +0.35 ps   -69.7 ps  -69.6 ps  -33.2 ps  +0.27 ps
==============================  =========  ========  ========  ========  =========

legal_w keeps most of the saving at the smallest cost in slack, so it was
taken into the flow together with the clones. ``make check_floorplan`` on
the legal placement of back_192q passes::

    PASS utilization: 50.8 percent, target 46 (45.0 to 51.0)

4. Routing of the cloned layout (runs groute_192q to eco_192q)
==============================================================

The flow went on from the repaired tree of back_192q through global
routing, detailed routing at 12 threads and the two-round ECO. Slack is at
SS for setup and FF for hold, on global-route parasitics up to the repair
and on extraction after routing.

======================================  ==================  ==================
Item                                    back_192j, route    back_192q, route
                                        _192n, eco_192n     _192q, eco_192q
======================================  ==================  ==================
Global route, raw: setup / hold         -100.2 / -9.6 ps    -40.3 / +1.5 ps
After global-route repair: setup        -34.2 ps            +6.0 ps
After global-route repair: hold         +13.0 ps            +12.5 ps
Hold buffers at global route            1,062               331
Global-route wire length                2,501,991 um        2,492,018 um
Detailed route passes                   118,890 to 0 in 9   117,847 to 0 in 9
Detailed route time, 12 threads         4,958 s             4,323 s
Setup WNS before the ECO                -14.3 ps            -27.0 ps
Flavor swaps, first / second round      90 / 14             27 / 0
After the ECO: setup / hold             +4.3 / +3.7 ps      +3.0 / +4.8 ps
Pins over the 320 ps slew limit, SS     0                   1 (328.1 ps)
Port registers, farthest from mean      --                  32.8 ps at SS
======================================  ==================  ==================

``make clock_report_route`` on the final database and its extraction gave
(budget as above):

======================================  ==================  ==================
Item                                    signoff_p           eco_192q
======================================  ==================  ==================
Register insertion, SS                  up to 591.0 ps      426.2-513.8 ps
Register insertion, FF                  up to 372.8 ps      260.8-307.6 ps
Skew, SS / FF                           97.4 / 56.7 ps      87.6 / 46.9 ps
Macros early, SS                        25.9-127.9 ps       42.3-130.2 ps
Macros early, FF                        32.5-69.5 ps        24.1-72.0 ps
======================================  ==================  ==================

The one slew miss is the input ``A2`` of ``_235536_``, a select net of ten
``AO22x1`` loads over 65 by 111 um driven by ``_235204_``, a ``BUFx6f`` that
is already SLVT, so the ECO has no faster flavor for it::

    _235536_/A2                           320.00  328.10   -8.10 (VIOLATED)

On the global-route parasitics of groute_192q the same pin read 235.1 ps,
inside the repair's target of 256 ps (320 ps less the 20 percent margin),
and routing added 40 percent. The margin of the global-route repair was
raised to 30 percent (224 ps), and the flow was run again from that repair.
The database of eco_192q was not taken to sign-off.

The zero-delay shift simulation (``sim/scan_shift.py`` as ``make
scan_shift`` runs it, on a copy of the final netlist and chain description
of eco_192q) flushed every chain, where on the release layout chains 8 to
11 shifted wrong::

    chain 11  length  2457  inverting 1  lockups   2  ok
    PASS scan_shift: 12 chains, 29487 flops, 7454 shift cycles, 1697 s

The misses of the release layout were put down to races between tree
branches in the simulator, where a capture clock that passes more tree
buffers than its launch clock takes the new value. Which change of the tree
removed them from this netlist was not traced, and the second route's
netlist flushed as well (section 5).

5. Second route with a 30 percent slew margin (runs groute_192r to eco_192r)
=============================================================================

The flow ran again from the global-route repair, with the slew margin of
``repair_design`` at 30 percent, on the same global route (groute_192q).

======================================  ==================  ==================
Item                                    eco_192q            eco_192r
======================================  ==================  ==================
Slew margin of the global-route repair  20 %                30 %
Buffers of that repair (nets)           647 (328)           1,407 (708)
After global-route repair: setup        +6.0 ps             +6.5 ps
After global-route repair: hold         +12.5 ps            +12.5 ps
Hold buffers at global route            331                 363
Detailed route passes                   117,847 to 0 in 9   125,162 to 0 in 9
Detailed route time, 12 threads         4,323 s             4,464 s
Setup WNS before the ECO                -27.0 ps            -10.6 ps
Flavor swaps, first / second round      27 / 0              38 / 0
After the ECO: setup / hold             +3.0 / +4.8 ps      +5.7 / +3.3 ps
Pins over the 320 ps slew limit, SS     1 (328.1 ps)        0
Port registers, farthest from mean      32.8 ps             32.8 ps
SLVT share after the ECO                21.0 %              20.9 %
Routed insertion, SS                    426.2-513.8 ps      427.1-513.8 ps
Routed insertion, FF                    260.8-307.6 ps      262.5-306.8 ps
Routed skew, SS / FF                    87.6 / 46.9 ps      86.7 / 44.2 ps
Macros early, SS                        42.3-130.2 ps       39.4-129.7 ps
Macros early, FF                        24.1-72.0 ps        24.7-71.5 ps
======================================  ==================  ==================

The ECO figures are the flow's own, on the extraction of the route, and the
clock figures come from ``make clock_report_route``. eco_192r ends with no
slew miss and met setup and hold, and the routed skew at FF is within the
budget, while the skew at SS is 3.7 ps over and the insertion delay 64 ps
over at SS and 27 ps at FF. The GDS and the hand-off views were written
from eco_192r, and the hand-off's chain check passed (29,487 of 29,487
scan flops listed).

Sign-off's slack and electrical checks alone (run slack_s, ``signoff run
--only slack,electrical``, every core, 1,662 s) passed on the final
database::

    PASS  electrical   25 of 25 items passed, 1658 s
    PASS  slack        96 of 96 items passed, 1662 s
    figures: period_ns=0.833 setup_slack_ns=0.006952 hold_slack_ns=0.003352

The worst data-pin slew is 288 ps at SS (limit 320 ps). The zero-delay
shift simulation on a copy of the final netlist of eco_192r flushed every
chain (``PASS scan_shift: 12 chains, 29487 flops, 7454 shift cycles``).
The other sign-off checks, the full ``make signoff`` and the other netlist
simulations have not run on this layout.

Not done or not checked
=======================

- The legal trials ran at 2 to 4 threads against the flow's 8, and only
  back_192q is a flow run.
- The flow's own IR estimate at legal placement maps workload activity by
  the names of the synthesized netlist, which has no copies, so the copies
  and their registers get propagated activity (design review finding K2;
  fixed later, runs/ir_activity.rst).
  Sign-off's power and IR checks simulate the final netlist and are not
  affected.
