.. ---------------------------------------------------------------------------
.. signoff_fourth.rst    Sign-off of the route_192j layout and the per-corner ECO
.. ---------------------------------------------------------------------------

==============================================================
Sign-off of the route_192j layout and the per-corner ECO stage
==============================================================

Runs signoff_j, eco_192k and signoff_k, on the layout of runs/back_fourth.rst
(frozen RTL of c7a4fd7, detailed route of route_192j). Every figure below
comes from the named run; sign-off figures from ``signoff run``, flow
figures from the flow's own reports on the flow's extraction.

1. Sign-off of eco_192j (run signoff_j)
=======================================

``signoff run signoff/vireo_ehn.toml -j 8`` on the final database of
eco_192j (flavor swaps of the earlier ECO stage, commit 32a61fb): 6,262 s.
24 checks passed: lock, size, design, structure, bench, coverage,
placement, grid, equiv, lvs, macros, gatesim, drc, mutants, power (170.5
mW), rtl, ir, parasitics, corners, sdc, routing, and the rest of the
timing group; frozen, antenna, rebuilt, levels and faults had nothing to
judge.

==========================  ==========================================================
Check                       Result on signoff_j
==========================  ==========================================================
slack                       setup -16.1 ps at SS in func, capture and bist: 3 of
                            60,283 endpoints, -28.6 ps in all (``scan_in[3]`` and
                            ``scan_in[1]`` to the first flops of their chains through
                            two hold buffers and the port buffer, and
                            ``u_mbist.expect_code[2]`` to ``u_mbist.mismatch[6]``);
                            hold met in every mode and corner (+0.47 ps at FF,
                            +14.8 ps at TT, +21.8 ps at SS)
clocks                      port-register skew 49.8 ps at SS against 41.65 (114 of
                            1,325 registers, worst ``u_ingress.beat_index[3]``,
                            every one late); met at TT (23.9 ps) and FF (16.3 ps);
                            clock-pin slew 39.7 ps at TT (limit 60), met
electrical                  data-pin slew over 320 ps on the scan-enable nets (5
                            pins at SS, 1 at TT, 24 at FF, worst the clock gate
                            ``u_ingress.u_cg_beat.u_icg/SE``, 344.5 ps), and
                            ``port_buffers``: the 12 ``scan_out`` ports are driven by
                            their output gates with no buffer between
crossings                   fail: the capture-mode entry named ``rst_n``, which the
                            capture SDC now holds at 1 by case analysis, so it
                            started no crossing; the entry now names ``ring_rst_n``
                            alone
record                      fail: the figures differ from the recorded run
                            signoff_h (setup, cell area, wire length, exceptions)
==========================  ==========================================================

Against signoff_h (route_third): setup from -194.4 ps (75 endpoints) to
-16.1 ps (3), hold from -10.0 ps (91 endpoints) to met, data-pin slew from
1,240 pins (478 ps) to 5 (344.5 ps), clock-pin slew from 72.3 ps to 39.7
ps, port-register skew from 60.5 ps to 49.8 ps.

The ``port_buffers`` miss is older than this layout: signoff_h read the
same 12 ports. The scan_out gates are AND gates of the scan port logic
whose output is constant under the func SDC's case analysis on the test
mode flop, and ``buffer_ports`` (flow/legalize.tcl) skips a constant net. A
fix needs the case analysis lifted around ``buffer_ports`` as it is for
``scan_en``, and so a new layout from legal placement.

2. Per-corner ECO stage (run eco_192k)
======================================

The ECO stage timed both corners in one session. Sign-off times one corner
a session, and the port budgets follow the mean clock arrival through a
reference register chosen at each corner; with both corners loaded the
flow chose another reference register, and it did not see the two
``scan_in`` paths that sign-off failed. ``flow/eco.tcl`` now runs in
sessions of one corner each:

- ``ECO_STEP=setup`` (SS): endpoints under +3 ps; each combinational cell
  on such a path one flavor faster; where no cell of the path can move,
  the clock branch of the launching register faster, or else that of the
  capturing register slower (the buffers that clock only that branch's
  flip-flops and lockup latches); port registers more than 33 ps from the
  registers' mean clock arrival moved toward it the same way; drivers of
  pins over the slew limit one flavor faster.
- ``ECO_STEP=hold`` (FF): a candidate is kept only if the hold slack
  through the cell, or of the branch registers' other side, less the
  estimated loss, stays at 8 ps or more; fast-corner slew drivers added.
- ``ECO_STEP=swap``: the kept swaps on the database (same outline, no
  wire changes); ``ECO_STEP=report`` at each corner in its own session.

A swap's gain or loss is estimated from the cell's delay in the session
and the kit's flavor ratios (flow/eco_vt.tcl), so the stage runs two
rounds, the second from the first's result. Two rounds at 2 threads, each
step a session of about 5 minutes:

==============================  ==================  ==================  ==================
Flow report (SS setup, FF hold)  route (before)      after round 1       after round 2
==============================  ==================  ==================  ==================
Setup WNS / TNS, SS             -14.1 / -110.3 ps   -1.1 / -1.1 ps      +3.5 ps / 0
Hold WNS, FF                    +0.3 ps             +0.3 ps             +0.3 ps
Slew pins over 320 ps, SS / FF  5 / 36              2 / 35              2 / 30
Worst slew, FF (clock gate SE)  346.7 ps            345.1 ps            343.4 ps
Port registers, farthest, SS    49.8 ps             38.5 ps             (sign-off below)
Swaps                                               154                 27
==============================  ==================  ==================  ==================

Round 1 took 92 data cells on 26 endpoints, two launch branches (the
MBIST expect register's three buffers, one egress select branch), 26
port-register branches (all late; one to three buffers each) and five
slew drivers; no candidate failed the hold guard. Round 2 moved the MBIST
branch's last buffer and 23 port branches one buffer further. SLVT share
21.2 percent.

The slew on the scan-enable nets is set by their wires: a faster driver
lowered the worst pin by 3 ps at FF and 11 ps at SS, and the nets need
more buffers, which a flavor swap cannot add. They are the nets of 62 to
69 loads behind ``load_slew10620``, ``wire10898`` and ``wire10905``
(BUFx24).

3. Sign-off of eco_192k (run signoff_k)
=======================================

``signoff run signoff/vireo_ehn.toml -j 12 --record`` on the final database
of eco_192k (flow of commit 697bbe9): SIGNOFF FAIL (slack and electrical open, clocks failed on its
pending row alone), 8,294 s.

==========================  ==========================================================
Check                       Result on signoff_k
==========================  ==========================================================
slack                       setup -16.0 ps at SS in func, capture and bist: 2 of
                            60,283 endpoints, -16.1 ps in all (``scan_in[3]`` and
                            ``scan_in[1]``, the second by 0.1 ps); hold met in
                            every mode and corner (+0.47 ps at FF)
clocks                      every item passes; port registers of ``clk`` 34.3 ps
                            from the mean at SS (limit 41.65; 49.8 ps on
                            signoff_j), 17.2 ps at TT, 16.3 ps at FF;
                            clock-pin slew 39.7 ps at TT. The check failed only
                            because the pending row had nothing left to cover;
                            the row is removed
electrical                  data-pin slew over 320 ps on the scan-enable nets: 2
                            pins at SS (333.7 ps at the clock gate
                            ``u_ingress.u_cg_beat.u_icg/SE``), 1 at TT (333.3 ps),
                            23 at FF (340.3 ps); ``port_buffers`` on the 12
                            ``scan_out`` ports as in signoff_j
crossings                   pass (13 of 13)
record                      not compared: the run wrote its 18 figures to
                            ``runs/signoff.csv`` (``--record``)
==========================  ==========================================================

Every other check passed: lock, size, design, structure, bench, coverage,
placement, grid, macros, equiv, mutants, gatesim, drc, rtl, crossings,
power (170.6 mW at TT on the workload), lvs, parasitics, corners, ir (1.55
percent on VDD, 1.69 on VSS), exceptions, constrained, sdc, routing and
goals; frozen, antenna, rebuilt, levels and faults had nothing to judge.

The two ``scan_in`` paths are those of signoff_j: the ECO did not see them.
Timed in a flow session on the same database, ``scan_in[3]`` read +6.0 ps
with ``u_scanner.jump_exit[181]`` as the reference register of the port
budgets (clock arrival 547.0 ps), where sign-off took
``u_ingress.dl_wdata[422]`` (568.7 ps): the stage read the SDC before the
parasitics, so the registers' mean clock arrival, from which
``at_mean_arrival`` takes the reference, was measured without wires.
Sign-off reads the parasitics first. ``flow/eco.tcl`` now does the same.

4. Trial: a third round with the parasitics read first (run eco_192l)
=====================================================================

One more round of the stage, with the parasitics read ahead of the SDC,
on the database of eco_192k in a folder of its own (``build/flow_k3``):
2 endpoints under +3 ps (the two ``scan_in`` paths), 6 data candidates
(their hold buffers and port buffers), all kept by the hold guard; the
farthest port register 34.2 ps from the mean, and 2 port branches held
back by the setup guard; 6 swaps. Flow reports after it: setup +3.5 ps at
SS, hold +0.3 ps at FF.

``signoff run signoff/vireo_ehn.toml -j 4 -D stage=../flow_k3/final --only
slack`` (run slack_l, 2,206 s; no sign-off, since only one check ran):
every slack item passes, setup +4.7 ps at SS and hold +0.47 ps at FF, and
the check fails only because the pending slack row then covers nothing.

The committed stage runs two rounds from the route with the parasitics
read first; it has not run, and its result has not been measured.
eco_192l took two rounds with the old order and one with the new.

5. Netlist simulations on the final netlist of eco_192k
======================================================

``make four_state``: pass. ``make gate_bench``: 8 runs pass. ``make
tap_mbist``: BYPASS, IDCODE, MBIST pass (done within 1,777 to 2,161 core
cycles of the start edge), stuck bits named alone, and the run expecting
the wrong macro fails as it must. ``make clock_report_route``: ``clk`` skew
96.8 ps at SS and 58.9 ps at FF, insertion up to 590.6 ps at SS and 376.0
ps at FF, macros 19.4 to 121.0 ps early at SS and 31.7 to 68.2 ps at FF
(budget missed); ``ring_clk`` and ``tck`` within budget.

``make scan_shift`` (the kit's zero-delay models in Icarus) failed: chains
8 to 11 wrong, 1,225 to 1,252 of 4,997 output bits each, their output
fitting chains 1 to 6 flops shorter, 1,837 s. The hand-off chain check
(``make handoff``) found the netlist's chains equal to the described ones,
and sign-off's hold is met on every shift path. With 100 ps on every
flip-flop and latch output in run-time copies of the models (``make
scan_shift_qdelay``, ``--q-delay-ns 0.1``) all 12 chains flush (29,487
flops, 7,454 shift cycles, 2,038 s): in the zero-delay run a register
clocked through more tree buffers than the one before it on its chain takes
that register's new value in the same time step. ``make scan_shift`` stays
as it is and is listed as a miss.
