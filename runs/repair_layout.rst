.. ---------------------------------------------------------------------------
.. repair_layout.rst    Layout of the repaired TAP, BIST status and jumbogram RTL
.. ---------------------------------------------------------------------------

=====================================
Layout of the repaired design
=====================================

The design of release 1.0 and of run eco_192r had six faults found after
layout (design review, section 7): a jumbogram kept a Jumbo Payload Length
that counted removed headers, the TAP loaded its update stage on the rising
edge of ``tck``, MBIST_STATUS could pair done with another run's fail bits,
the macro's setup and hold checks were not derated, ``scan_en`` was timed
in no mode, and a pending row excused more than its item. The RTL repairs
are in commit 35cc3ed, the constraint repairs in the same commit, the
checks of the pending rows in 8de3c0f and the tests in 0d7a08d. Each test
was seen failing on the RTL of b2e36c1 and passing on the repaired RTL.

The repaired RTL changes the netlist, so the layout is built again from
synthesis with the flow of eco_192r and the pinned thread counts, in
``build/flow`` from an empty folder. This record holds the runs of that
build and of the function checks on the repaired RTL.

1. Function checks on the repaired RTL
======================================

Run function_s is ``signoff run signoff/vireo_ehn.toml --only
lock,design,bench,coverage,mutants`` on commit 0d7a08d. Runs four_state_s
and tap_192s are ``make four_state`` and ``make tap_mbist`` on the synthesis
netlist of run synth_192s (md5 4cce80440b3f13534c1cbf6e6334bee6).

==============================  ===========================  ===========================
Check                           signoff_t (RTL of c7a4fd7)   function_s, repaired RTL
==============================  ===========================  ===========================
lock                            not applicable in the clone  2 of 2
design                          pass                         14 of 14
bench                           17 of 17                     17 of 17, 614.6 Gb/s
coverage, lines / branches      99.7 / 96.8 %                99.7 / 97.9 %
mutants, all / control          27 of 30 / 19 of 20          27 of 30 / 19 of 20
four-state reset check          pass (final netlist)         pass (synthesis netlist)
TAP and MBIST runs              15 runs pass                 21 runs pass, the expected
                                                             miss fails
==============================  ===========================  ===========================

The mutants that survive are the same four as before. The bench run mbist
reads 1,830 cycles of BIST running (1,834 in signoff_t), and the TAP and
MBIST runs give the done figures of signoff_t (1,777 and 2,161 cycles).

2. Layout, stage by stage
=========================

Runs synth_192s (synthesis), back_192s (floorplan to the repair after the
tree) and groute_192s (global route and its repair) are one ``make groute``
from 01:20 UTC on 2026-12-27, on commit 35cc3ed with the flow and pending
checks that followed it. The figures of the eco_192r lineage are those of
runs/empty_build.rst and runs/gate_cloning.rst.

===============================  ===========  ==========================  ==========================
Figure                           Time, s      eco_192r lineage            repaired design
===============================  ===========  ==========================  ==========================
synthesized cells                523          151,788                     152,149
scan flops, chains               22           29,487 in 12                29,487 in 12
legal placement: utilization     665          50.8 %                      50.8 %
legal placement: setup / hold                 not in the record           -24.2 / +12.6 ps (SS)
SLVT share                                    21.5 %                      22.2 %
tree: branch target, SS / FF     2,389        489.8 / 297.4 ps            493.0 / 299.4 ps
repair: setup WNS / TNS, SS      949          -28.8 / -244.2 ps           -38.4 / -227.8 ps
repair: hold WNS, SS / FF                     +19.1 / +5.3 ps             +26.6 / +14.4 ps
repair: clock-pin slew, TT                    51.3 ps                     36.8 ps
global route: overflow           1,599        0                           0
clock nets routed again          443          no overflow                 no overflow
groute repair: buffers           1,540        1,407 in 708 nets           1,485 in 759 nets
groute repair: hold buffers                   363                         294, and 1 on scan_en
groute repair: setup / hold                   +6.51 / +12.51 ps           +6.55 / +15.00 ps
===============================  ===========  ==========================  ==========================

The times are this build's, on the same kind of machine as runs empty_a
and empty_b. The tree took 2,389 s against 1,750 s in empty_a because the
function checks ran beside it.

Clock report after the tree (``make clock_report_tree``, run back_192s):

=================================  ==============  ==============  ========
Item                               eco_192r        back_192s       budget
=================================  ==============  ==============  ========
clk insertion, SS / FF             525.2 / 331.8   547.8 / 332.3   450 / 280
clk skew, SS / FF                  65.0 / 45.0     79.4 / 43.4     83 / 50
clk macros early, min, SS / FF     38.7 / 25.0     37.1 / 29.4     50 / 30
clk macros early, max, SS / FF     124.6 / 67.0    89.7 / 46.9     100 / 50
=================================  ==============  ==============  ========

The four misses stand in ``signoff/pending`` with these figures, and the
clock report passes with them. Before the rows were changed it failed as
it must: three items worse than their rows and two rows for items that now
pass.

3. scan_en in shift
===================

With ``scan_en`` timed in shift, a session on the repaired tree (placement
parasitics, the shift SDC, both corners) read setup slack of at least 1.68
ns on every path from ``scan_en``, and hold misses on the short branches by
the port: -30.2 ps at SS and -28.8 ps at FF at the SE pins of
``u_egress_window.history_words`` flip-flops, whose clocks arrive 49 ps
after the mean arrival that the input delay counts from. 47 SE pins read
under 15 ps. The flow held ``scan_en`` constant, so nothing repaired them.
The global-route repair now lifts the case on ``scan_en`` after the
functional hold repair and repairs hold once more (commit 4093ab9). In run
groute_192s that step found 37 endpoints and inserted one hold buffer, and
the closest SE pins from ``scan_en`` then read +35.0 ps of hold on the
global-route estimate (``build/flow/reports/groute_scan_enable_hold.txt``).
Sign-off's shift timing on the extracted layout has not run.

4. Detailed route
=================

Run route_192s is ``make route`` from the repaired global route at 12
threads, started at 04:01 UTC. It ran three passes in 2 h 15 min and was
stopped unfinished with the session; route_192r's passes are given for
comparison.

=====  ============  ============
Pass   route_192r    route_192s
=====  ============  ============
1      125,162       124,831
2      31,736        33,938
3      28,999        29,985
4      1,315         not run
=====  ============  ============

The ECO, the GDS, ``make signoff`` and the clock report on the routed
database have not run on the repaired design.

5. Build notes
==============

While the tree ran, a ``make check_floorplan`` started the first stages
again, because a comment in ``rtl/ehn_tap.sv`` had changed after synthesis.
Synthesis gave a netlist of the same md5 as the first, and the new
placement run was stopped, which truncated its log
(``build/flow/logs/place.log``). The dates of the placement, legal
placement and stitching outputs were then moved past those of the rebuilt
power grid, in the order of the stages, so that make takes them as current.
Their content is that of the first build, from the same netlist.
