.. ---------------------------------------------------------------------------
.. signoff_cloned.rst    make signoff on the layout with cloned clock gates
.. ---------------------------------------------------------------------------

=====================================================
make signoff on the layout with cloned clock gates
=====================================================

The layout of run eco_192r (runs/gate_cloning.rst, section 5: clock gates
cloned by region, legal repair without the largest buffers, 30 percent
slew margin at global route) was built by the flow of commit 42a6454 in the
main build folder. A clean clone of commit 4b83044 was given a copy of that
folder, then moved to commit 2746a37. Between 42a6454 and 2746a37 only
README.md and runs/ change, which no stage of the flow reads, and the
content stamps of every committed flow input equalled the files
(``build/flow/stamps``, compared file by file before the run), so ``make
signoff`` started from the built final database and ran no flow stage. The
layout was therefore not built from an empty folder in this clone; the
build of release_a (runs/signoff_sixth.rst, section 3) showed that the flow
repeats byte for byte up to global routing from an empty folder.

1. make signoff (run signoff_t)
===============================

``make signoff`` ran from 18:40 to 21:40 UTC in the clone (10,791 s). The
recipe ran the hand-off's scan-chain case, the full ``signoff run
signoff/vireo_ehn.toml`` (no ``-j``, so every core; 6,159 s), then the
project's own checks on the final netlist and database. Sign-off's verdict:

::

    PASS  slack        96 of 96 items passed, 2198 s
    PASS  ir           2 of 2 items passed, 3738 s
    PASS  clocks       44 of 44 items passed, 5170 s
    PASS  routing      6 of 6 items passed, 6159 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vireo_ehn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the clone, which has no copy of the
locked limits beside it; the limits in ``signoff/`` are the committed ones,
unchanged since run signoff_o compared them with the lock. The figures
against those of release 1.0 (run signoff_p):

=================================  ====================  ====================
Item                               signoff_p             signoff_t
=================================  ====================  ====================
Setup, worst mode, SS              +4.15 ps              +6.95 ps
Hold, worst mode, FF               +4.33 ps              +3.35 ps
Data-pin slew, SS (limit 320 ps)   315.9 ps              288.0 ps
Port-register skew ``clk``, SS     33.7 ps               32.8 ps
Port-register skew ``clk``, TT/FF  17.5 / 14.0 ps        20.2 / 23.8 ps
Clock-pin slew, TT (limit 60 ps)   42.4 ps               57.1 ps
Mean ``clk`` arrival SS/TT/FF      539 / 405 / 333 ps    471 / 350 / 282 ps
Power, TT, workload                170.5 mW              169.8 mW
IR drop VDD / VSS                  1.55 / 1.69 %         1.55 / 1.68 %
Routing                            0 of 178,251 nets     0 of 177,436 nets
                                   open, 0 shorts, 0     open, 0 shorts, 0
                                   violations            violations
Mutants (all / control)            27 of 30, 19 of 20    27 of 30, 19 of 20
=================================  ====================  ====================

The worst setup path in func runs from the core reset synchronizer
``u_core_reset.u_sync.q`` to ``u_rewriter.m_axis_tdata[70]`` and in capture
from ``u_egress_window.bank_select[99]`` to ``u_gather.gather_data[228]``.
The worst hold at FF is the delay-line write data
``u_ingress.dl_wkeep[61]`` into macro 8. The widest port register at SS is
``u_ingress.dl_wdata[509]``, 32.8 ps early against a mean of 471.3 ps. The
worst clock pin at TT is an egress history register
(``g_history[6].source_data[68]``), 57.1 ps against the 60 ps limit: it
lies under one of the cloned gates, on a leaf net whose BUFx12 drives 9
registers spread over 59 by 32 um (read from the final database), and the
margin is 2.9 ps where release 1.0 kept 17.6 ps. The rtl check compares 119 of 90,960 points on 20,000
random cycles rather than by proof, and the DRC deck ran on 114 of the
die's 567 windows.

The project's checks that followed gave:

===============================  ======  ==========================================
Check                            Result  Figure
===============================  ======  ==========================================
four_state                       pass    no unknown control output, 2 packets out
gate_bench                       pass    8 runs on the final netlist
tap_mbist                        pass    15 runs, no same-address cycle in 12
                                         BIST runs; the run that expects the
                                         wrong macro fails as it must
scan_shift (zero-delay models)   pass    12 chains, 29,487 flops, 7,454 shift
                                         cycles, 1,682 s
scan_shift_qdelay                pass    12 chains, 1,720 s
check_floorplan                  pass    up to date from the build: 54 items,
                                         utilization 50.8 % (window 45 to 51)
slvt                             pass    21.5 % of placed cells (limit 35)
check_scan                       pass    up to date from the build: 29,487 of
                                         29,487 scan flops on chains
clock_report_tree                fail    ``clk`` insertion 525.2 ps SS and
                                         331.8 ps FF, skew 65.0 ps SS and
                                         45.0 ps FF (both within budget),
                                         macros 38.7 to 124.6 ps early at SS
                                         and 25.0 to 67.0 ps at FF
clock_report_route               fail    ``clk`` insertion 513.8 ps SS and
                                         306.8 ps FF, skew 86.7 ps SS and
                                         44.2 ps FF, macros 39.4 to 129.7 ps
                                         early at SS and 24.7 to 71.5 ps at FF
===============================  ======  ==========================================

``make signoff`` therefore ended with an error (exit 2), as its recipe does
when any check fails, and only the two clock reports failed. Every other
check of the project passes on this layout, among them the three that
missed on release 1.0: the zero-delay scan shift (4 of 12 chains there),
the floorplan check (51.3 % there) and, within the clock reports, the
skew after the tree at SS and FF and the routed skew at FF. ``ring_clk`` and
``tck`` meet their budgets in both reports. The ``clk`` misses are those of
eco_192r (runs/gate_cloning.rst, section 5), now the block's only failing
checks; they are listed with these figures in the README after the
recorded attempts cts_b0 to cts_b4 (runs/clock_budget.rst), clone_y with
back_192q and cts_z (runs/gate_cloning.rst).

2. Repeat of the tree stage (run cts_rep)
=========================================

To check that the tree stage repeats at its pinned thread count now that
the macro clock buffers are numbered by instance name, ``flow/cts.tcl`` ran
again at 8 threads from a copy of the stitched database of the main build
folder, in a folder of its own (980 s, 4.1 GB). Every instance of the new
``cts.odb`` has the name, master, location and pin connections of the one
that eco_192r was built from (177,639 instances, dumped and compared
line by line), and four of the stage's reports (summary, skew, latency
and macro clock) are byte-identical; the setup and hold reports were not
compared. The stages after the
tree were not repeated.

3. Figures recorded (run signoff_u)
===================================

``signoff run signoff/vireo_ehn.toml --record --out build/signoff/record``
ran in the same clone at commit f4ea998 (no flow input changed, so the same
database) from 21:43 to 23:23 UTC (5,958 s, every core) and wrote
runs/signoff.csv, whose figures before were those of signoff_o::

    PASS  slack        96 of 96 items passed, 2215 s
    PASS  clocks       44 of 44 items passed, 5027 s
    PASS  routing      6 of 6 items passed, 5958 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vireo_ehn: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure equals that of signoff_t but the RTL simulation time
(setup 0.006952 ns, hold 0.003352 ns, 169.78 mW, 244,950 timed
endpoints).

Not done or not checked
=======================

- The layout was not rebuilt from an empty folder in the clone (see the
  introduction), and the detailed route has not been repeated.
- The release run (``--release``) was not made on this database.
- The DRC deck ran on 114 of 567 windows.
