.. ---------------------------------------------------------------------------
.. back_fourth.rst    Seeded lanes, measured wire RC and scan columns
.. ---------------------------------------------------------------------------

==============================================
Seeded lanes, measured wire RC and scan columns
==============================================

The netlist of synthesis 45d1f00 on the frozen RTL c7a4fd7 was placed
again from the floorplan with four changes, each judged from the reports of
runs/route_third.rst (run back_192h):

- each parse lane seeded into its own stripe (runs/lane_placement.rst);
- the wire RC of every stage before detailed routing measured on the
  block's own extraction (runs/rc_estimate.rst), with the global-route
  repair margins of that record;
- scan pins in pairs on the south edge, chains in columns that start and
  end at the south edge, and the chain ends in the port-register balance;
- late clock branches moved up one buffer before the balance.

Run back_192i took these from the floorplan to global routing in
``build/flow``. Its worst paths then ran from the core reset synchronizer,
placed by its pin at the south edge, to the rewriter's output registers at
the east edge. Run back_192j, in ``build/flow_j``, holds the synchronizer at
the core's centre through global placement (commit d52cfdb) and is
otherwise the same. Both ran at 8 threads, side by side.

Placement to global route
=========================

Slack is from placement parasitics up to the repair after the tree, and
from global-route parasitics after it, all with the measured wire RC and at
SS unless noted.

======================================  ================  ================  ================
Item                                    back_192h         back_192i         back_192j
======================================  ================  ================  ================
Wire RC of the estimate                 kit               measured          measured
Setup WNS / TNS, legal placement        -218.2 / -2,140   -112.1 / -16.9    +0.4 / 0
                                        ns (kit RC)       ns                ns
Setup WNS / TNS after the tree          -241.4 ps         -223.6 / -36.7    -262.2 / -32.0
                                                          ns                ns
Setup WNS / TNS after repair            -184.8 / -1.64    -141.0 / -25.6    -36.3 / -0.20
                                        ns                ns                ns
Hold WNS after repair, SS / FF          +11.5 / +9.3      +15.7 / +13.6     +15.1 / +9.1
Hold buffers in the repair              5,989             5,783             9
Worst clock-pin slew, TT                76.2 ps           37.4 ps           40.8 ps
Stream and scan registers balanced      1,313             1,324             1,337
Global route, raw: setup / hold         -157.7 / -7.1     -148.0 / -25.2    -100.2 / -9.6
After global-route repair: setup        -127.3 / -1.19    stopped           -34.1 / -1.16
(WNS / TNS)                             ns                                  ns
After global-route repair: hold         +10.6 ps          stopped           +13.0 ps
Hold buffers at global route            --                --                1,062
Global-route wire length                2,653,049 um      --                2,501,991 um
Overflow                                0                 0                 0
======================================  ================  ================  ================

The global-route repair of back_192i ran with a hold margin of 35 ps and
had not ended after 80 minutes; that of back_192j, with the same margin,
reported ``Found 31511 endpoints with hold violations`` and had not ended
after 30 minutes. Both were stopped, and the stage keeps a 15 ps margin
(commit 0d2c1b5), with which back_192j repaired 912 endpoints with 1,062
buffers in 594 s.

Worst paths after the repair
============================

In back_192i 295 endpoints of the worst group started at
``u_core_reset.u_sync.q`` and ended at ``m_axis_tdata`` registers, with 59
more at ``m_axis_tkeep``. The path crossed the die twice: from the
synchronizer at (132, 3) um through the test-mode bypass and a buffered net
to the rewriter's output enable, and from there along the whole east edge::

    u_core_reset.u_sync.q$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)    45.8
    ...
    wire2526/Y (BUFx16f_ASAP7_75t_SL)                          55.0
    rebuffer11070/Y (BUFx12f_ASAP7_75t_SL)                     85.5
    ...
    _248021_/Y (NAND2x2_ASAP7_75t_SL)                          16.2
    ...
    rebuffer11091/Y (BUFx12f_ASAP7_75t_SL)                     97.4
    u_rewriter.m_axis_tdata[457]$_DFF_P_/D                   1494.8
    slack (VIOLATED)                                         -141.0

With the synchronizer at the centre (back_192j) no reset path is among the
worst. The worst groups there are the gather's selects
(``history_select`` to ``gather_data``, -36.3 ps) and the ``s_axis_tkeep``
inputs to ``u_ingress.keep_bytes`` (-32.3 ps). On back_192i the tkeep path
carried two hold buffers of 126 and 136 ps that the hold repair had put on
it, on top of its 300 ps input budget.

The hold repair after the tree of back_192j stopped with RSZ-0064 after 9
buffers, with hold at +15.1 ps SS and +9.1 ps FF, inside the 15 ps margin
at 8,980 endpoints. After the global-route repair the worst setup paths run
from the egress history's slot enables to ``build_last`` (-34.1 ps) and
from the ingress beat index to a lane's ``chunk_data`` (-28.7 ps).

Clock tree
==========

``make clock_report_tree`` on the repaired tree of back_192j (placement
parasitics, measured wire RC) against the budget of specification section
11.2.1:

============================  ===================  ===================  ==========
Figure                        SS                   FF                   Budget
============================  ===================  ===================  ==========
clk register insertion        535.4 to 614.4 ps    341.0 to 401.5 ps    450 / 280
clk register skew             79.1 ps              60.5 ps              83 / 50
clk macros early              up to 110.3 ps       37.8 to 67.4 ps      100 / 50
ring_clk register skew        26.0 ps              28.2 ps              83 / 50
tck register skew             23.0 ps              15.4 ps              83 / 50
============================  ===================  ===================  ==========

On back_192h the same report read a ``clk`` skew of 99.5 ps at SS and
51.9 ps at FF, and a ``ring_clk`` skew of 66.9 ps at SS, with the kit's
clock wire RC. The insertion delay is still set by seven delay buffers at
the root that the tree builder adds to match the gated trees, and the
late-branch move kept only 12 of 25 gate moves and 2 of 553 leaf moves,
the rest going back for slew.

Detailed route and extraction (runs route_192j, eco_192j)
==========================================================

``build/flow_j`` became ``build/flow`` and was routed at 12 threads. The
router ended after 9 passes with no violation and no net without wires
(violations 118,037, 28,281, 25,083, 1,457, 112, 11, 3, 3, 0; 4,042 s).
On the extracted parasitics, timed in a session of its own::

    eco: before setup_wns_ps -14.1
    eco: 44 setup swaps, 1 hold swaps, 45 cells changed flavor
    eco: after setup_wns_ps -13.6

==================================  ==================  ==================
Item (extracted, SS setup, FF hold)  eco_192h            eco_192j
==================================  ==================  ==================
Setup WNS before the ECO            -194.4 ps           -14.1 ps
Setup TNS before the ECO            -11.60 ns           -0.11 ns
Setup WNS / TNS after the ECO       -194.4 / -3.01 ns   -13.6 / -0.014 ns
Hold WNS after the ECO              -10.0 ps            +0.3 ps
Detailed-route passes               10                  9
==================================  ==================  ==================

The one endpoint left is ``u_mbist.mismatch[6]`` from
``u_mbist.expect_code[2]`` (the launch clock 92 ps later than the
capture clock); ``u_gather.gather_data[69]`` from
``u_egress_window.bank_select[42]`` is next at +0.01 ps. The global-route
estimate with the
measured wire RC read -34.1 ps, so it was 20 ps pessimistic on this route.
Not yet run on this layout: sign-off, the hand-off views, the netlist
simulations and the clock report on the routed tree.
