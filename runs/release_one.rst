.. ---------------------------------------------------------------------------
.. release_one.rst    Release 1.0: make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==================================================
Release 1.0: make signoff from a clean checkout
==================================================

The clean clone of commit 219e9b2 built the flow to the hand-off views in
its own build folder (run release_a, runs/signoff_sixth.rst, section 3).
The clone was then moved to commit 050ec2d, whose committed flow inputs
are those of 219e9b2: between the two commits only README.md,
doc/integration.rst, runs/, the mutant rules (``formal/``) and the
``mutant_proofs`` target of the Makefile change, and no stage of the flow
reads them. The content stamps therefore kept every built stage, which
``make -n`` on the flow targets confirmed before the run (``final.gds is
up to date``). This record holds ``make signoff`` in that clone and the
release run of sign-off on the same database.

1. make signoff (run signoff_p)
===============================

``make signoff`` ran from 07:27 to 10:40 UTC (11,571 s). The recipe ran the
hand-off's scan-chain case, the full ``signoff run
signoff/vireo_ehn.toml`` (no ``-j``, so every core; 6,669 s), then the
project's own checks on the final netlist and database. Sign-off's verdict:

::

    PASS  slack        96 of 96 items passed, 2442 s
    PASS  clocks       44 of 44 items passed, 5471 s
    PASS  routing      6 of 6 items passed, 6669 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vireo_ehn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the clone, which has no copy of the
locked limits beside it; the limits in ``signoff/`` are the committed ones,
which run signoff_o compared with the lock. The figures of this database
against those of signoff_o (layout of route_192n and eco_192n):

=================================  ====================  ====================
Item                               signoff_o             signoff_p
=================================  ====================  ====================
Setup, worst mode, SS              +5.3 ps               +4.15 ps
Hold, worst mode, FF               +3.8 ps               +4.33 ps
Data-pin slew, SS (limit 320 ps)   314.8 ps              315.9 ps
Port-register skew ``clk``, SS     32.9 ps               33.7 ps
Port-register skew ``clk``, TT/FF  18.0 / 15.2 ps        17.5 / 14.0 ps
Clock-pin slew, TT (limit 60 ps)   42.8 ps               42.4 ps
Power, TT, workload                170.5 mW              170.5 mW
IR drop VDD / VSS                  1.55 / 1.69 %         1.55 / 1.69 %
Routing                            0 opens, shorts,      0 of 178,251 nets
                                   violations            open, 0 shorts, 0
                                                         violations
Mutants (all / control)            27 of 30, 19 of 20    27 of 30, 19 of 20
=================================  ====================  ====================

The worst setup path runs from ``position_ahead[4]`` to ``upper_frag`` in
the lane-0 walker, and the widest port register is
``u_rewriter.m_axis_tdata[337]`` (0.5727 ns against a mean of 0.5389 ns at
SS). The rtl check again compares 118 of 90,961 points on 20,000 random
cycles rather than by proof, and the DRC deck ran on 114 of the die's 567
windows.

The project's checks that followed gave:

===============================  ======  ==========================================
Check                            Result  Figure
===============================  ======  ==========================================
four_state                       pass    no unknown control output, 2 packets out
gate_bench                       pass    8 runs on the final netlist
tap_mbist                        pass    15 runs; the run that expects the wrong
                                         macro fails as it must
scan_shift (zero-delay models)   fail    4 of 12 chains wrong (chains 8 to 11)
scan_shift_qdelay                pass    12 chains, 29,487 flops, 7,454 shift
                                         cycles, 2,055 s
check_floorplan                  fail    utilization 51.3 % (window 45 to 51),
                                         listed in ``signoff/pending``
slvt                             pass    21.5 % of placed cells (limit 35)
check_scan                       pass    up to date from the build
clock_report_tree                fail    ``clk`` insertion 614.4 ps SS, skew
                                         79.1 ps SS and 60.5 ps FF
clock_report_route               fail    ``clk`` insertion 591.0 ps SS, skew
                                         97.4 ps SS and 56.7 ps FF, macros
                                         25.9 to 127.9 ps early at SS
===============================  ======  ==========================================

``make signoff`` therefore ended with an error, as its recipe does when
any check fails. Each failing check is a listed miss of the README, and
none is new. Chains 8 to 11 shift 1,225, 1,248, 1,237 and 1,252 of their
4,997 output bits wrong, the same chains and counts that the netlist of
eco_192k gave, and with 100 ps on every register output every chain
flushes.

2. Release run (run release_p)
==============================

``signoff run signoff/vireo_ehn.toml --release --out
build/signoff/release`` ran on the same database from 09:24 to 11:36 UTC
(7,907 s, every core, beside the netlist simulations of signoff_p). It
applied the release bars, under which an open item fails:

::

    PASS  clocks       44 of 44 items passed, 6756 s
    PASS  routing      6 of 6 items passed, 7907 s
    SIGNOFF PASS vireo_ehn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run with no check left unrun. Every
figure and every item text equals those of signoff_p but for the paths of
its logs. The lock check is not applicable for the reason given in
section 1.

``signoff/pending`` holds one row, for the project's floorplan check,
which is not a check of sign-off, so the release bars do not see it. The
block is therefore signed off by sign-off's own verdict, but not as the
project defines it: the floorplan check, the zero-delay scan shift and
the clock budget miss (section 1), and the port registers stay 3.7 ps over
the 30 ps of specification section 8.3 at SS.

3. The release commit
=====================

Release 1.0 is the commit that adds this record, 2685a5c. Against
050ec2d it changes README.md, runs/ (this record, the clock tree trials of
runs/clock_budget.rst and the run table), doc/layout.png (drawn from the
GDS of release_a by ``make route_picture``), doc/netlist_tests.txt (the TAP
and MBIST excerpt of signoff_p) and doc/integration.rst (its figures now
from signoff_p). No stage of the flow reads these files. A clean checkout of the release
therefore repeats the stages up to global routing byte for byte, but the
detailed route can differ in detail, as that of release_a differed from
route_192n, because ``flow/cts.tcl`` numbers the ten macro clock buffers
by memory order (an open item of the README). Sign-off was not run again
on the release commit itself. The final netlist has md5
f062c80ab2652ad9e0e8fc159a3c9387.

Not run for the release: ``signoff run --record`` (runs/signoff.csv holds
the figures of signoff_o), the DRC deck on the other 453 windows, and a
second build at other thread counts.
