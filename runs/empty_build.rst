.. ---------------------------------------------------------------------------
.. empty_build.rst    The present layout built from an empty folder
.. ---------------------------------------------------------------------------

=============================================
The present layout built from an empty folder
=============================================

The layout of run eco_192r, on which ``make signoff`` passed sign-off (run
signoff_t, runs/signoff_cloned.rst), was built stage by stage during its
trials: its global route came from groute_192q, and only its global-route
repair onwards ran with the flow of commit 42a6454. signoff_t itself ran in
a clone given that build folder, and only the tree stage was repeated (run
cts_rep). This record holds two builds of the present flow from empty build
folders, on a machine whose earlier build folders were gone.

Both builds are clean clones of commit 5d28b62, each with an empty build
folder of its own under ``/var/cache``, at the pinned thread counts
(``PLACE_THREADS``, ``TREE_THREADS`` and ``GROUTE_THREADS`` at 8,
``ROUTE_THREADS`` at 12, the other stages at the Makefile's 4). They ran
side by side from 07:38 UTC on 2026-12-26:

- run empty_a: ``make handoff``, every stage to the GDS and the hand-off
  views;
- run empty_b: ``make groute``, every stage to the repaired global route.

The flow stage inputs of 5d28b62 (the files under ``build/flow/stamps``:
the RTL, ``flow/*.tcl`` of the stages, ``flow/check_scan_chains.py`` and
the constraints) are those of 42a6454, which built eco_192r; the commits
between them change the flow's IR estimate (``flow/activity.py``,
``flow/ir.tcl``, not on the path to the GDS), records and documents.

1. The two builds, stage by stage
=================================

Every database that both builds wrote is byte-identical (md5 of the
``.odb`` files):

===============================  ==========  ===================================
Stage                            Time, s     md5 of the database, empty_a = empty_b
===============================  ==========  ===================================
synthesis (``synth.v``)          514         8ac0a6e25404bc7410a83b28fb37003e
scan swap                        21          3c2be871fc8e49867539db687fade40d
floorplan                        13          740f25d1ccbe29262bd0bae3df1be3ce
power grid                       251         873b792ddfdf47ec62c5affb918c1bd6
global placement                 1,088       3cb33bc6965c5b278257194694ebfbd8
legal placement                  504         4c1284318b3597fd02e4855f6f843dd4
scan stitching                   21          48fbbf34bbb4b3f364488a48db7ef28e
clock tree                       1,750       68d3d3c1c08192a69748daa3ac594b50
repair after the tree            866         0c7f6193e75941bd7420f8506e497bcc
global route                     1,721       05d174ab34a9071e35089064f0f68543
clock nets routed again          341         bca8e04e52fb5e89b46a5dd6c6020088
global-route repair              1,350       f3a1509fc8d95a4bb874bc177cbfabcc
===============================  ==========  ===================================

The times are those of empty_a; empty_b's are within 1 percent. They are
1.6 to 1.8 times those recorded on the machine that built eco_192r (tree
1,089 s, repair 475 s), with the two builds side by side and the load
average under 5 of 15 cores, so the difference is the machine's.

``make digest`` (``flow/db_digest.tcl``) wrote a sorted listing of the tree,
repair and global-route databases: every instance with master, location,
orientation and placement status, every pin connection, every port, and
every net's global-route guides. Their SHA-256, for a later build to compare
with::

    cts.txt     177,639 instances  3e804da84baac4faa7c1ab6c39346ebcc99f9c367ac0aeea1122c95685050ac9
    repair.txt  184,348 instances  39c92aed7693199be9333e6efa93d3bf368cad6d04dfb9cfbd1389e6eff1cf6d
    groute.txt  186,234 instances, 177,436 nets with guides
                                   1e438e7f31988d4014bf79a2145ad83ebbd35ae2c93ac2b45bd75feb4a63d30b

``flow/db_digest.py`` was seen failing on a listing with one orientation
changed and on an empty listing.

2. Against the records of eco_192r
==================================

The database files of eco_192r no longer exist, so the builds are compared
with its records (runs/gate_cloning.rst, runs/signoff_cloned.rst,
doc/netlist_tests.txt):

======================================  ====================  ====================
Item                                    record (eco_192r)     empty_a
======================================  ====================  ====================
Synthesized cells                       151,788               151,788
Scan flops, chains                      29,487 in 12          29,487 in 12
Tree: instances                         177,639 (cts_rep)     177,639
Tree: branch target, SS / FF            489.8 / 297.4 ps      489.8 / 297.4 ps
Tree: macro taps, pass 2, FF            27.5 to 66.7 ps       27.5 to 66.7 ps
                                        early                 early
Tree: shift paths in one leaf net       25,162 of 29,473      25,162 of 29,473
Repair: setup WNS / TNS, SS             -28.8 / -244.2 ps     -28.8 / -244.2 ps
Repair: hold WNS, SS / FF               +19.1 / +5.3 ps       +19.1 / +5.3 ps
Repair: worst clock-pin slew, TT        51.3 ps               51.3 ps
``make clock_report_tree``, ``clk``     insertion 525.2 /     insertion 525.2 /
                                        331.8 ps, skew 65.0   331.8 ps, skew 65.0
                                        / 45.0 ps, macros     / 45.0 ps, macros
                                        38.7 to 124.6 / 25.0  38.7 to 124.6 / 25.0
                                        to 67.0 ps early      to 67.0 ps early
Global route, raw: setup / hold         -40.3 / +1.5 ps       -40.3 / +1.49 ps
Global-route repair: buffers (nets)     1,407 (708)           1,407 (708)
Global-route repair: hold buffers       363                   363
After global-route repair: setup/hold   +6.5 / +12.5 ps       +6.51 / +12.51 ps
======================================  ====================  ====================

The clock report after the tree was run by ``make clock_report_tree`` on
the repaired tree of empty_a, first with an empty ``signoff/pending``, where
it failed on the six ``clk`` misses as it must, then with the rows that list
them, where it passed.

3. Detailed route to the final database (run empty_a)
=====================================================

empty_a went on alone from the global-route repair. Slack is at SS for
setup and FF for hold, on the extraction of the route:

======================================  ====================  ====================
Item                                    record (eco_192r)     empty_a
======================================  ====================  ====================
Detailed route, violations by pass      125,162 to 0 in 9     125,162, 31,736,
                                                              28,999, 1,315, 80,
                                                              13, 12, 12, 0
Detailed route time, 12 threads         4,464 s               7,994 s
Signal nets without wires               0                     0
Extracted nets                          --                    177,438 (195 s)
Port registers before the ECO           --                    35.0 ps, 5 branches
                                                              moved
Setup WNS / TNS before the ECO          -10.6 ps / --         -10.6 / -20.4 ps
Flavor swaps, first / second round      38 / 0                38 / 0
After the ECO: setup / hold             +5.7 / +3.3 ps        +5.7 / +3.3 ps
Pins over the 320 ps slew limit         0                     0
Port registers after the ECO            32.8 ps               32.8 ps
SLVT share after the ECO                20.9 %                20.9 % (37,399 of
                                                              178,688 cells)
Final netlist (``final.v``), md5        cc9e4384881467c3      cc9e4384881467c3
                                        5a03a5e0c684f9        5a03a5e0c684f9
======================================  ====================  ====================

The final netlist is byte-identical to the one that sign-off passed in run
signoff_t (doc/netlist_tests.txt gives its md5): every instance, master and
connection of the final database, fillers, decaps and taps aside, is that
of eco_192r. The locations and wires of eco_192r were not kept and cannot be
compared; sign-off's record check on this database (``make signoff``,
still to run) compares its figures with those of signoff_u. The routed
database's listing (``flow/db_digest.tcl`` on ``route.odb``: 382,384
instances, 177,436 nets with guides and with wires, 152 s) has SHA-256
c0a951cbb94a4ad8f5a0c810a376f98a273e7f8320975bc4714ec8129689f2ff, and that
of the final database (``final.odb``, the same counts, 137 s) has
534ec2a257b03a61a399d6abaed2058c1a1718600da9771d46f593e425d26856, for a later
build to compare with.

4. Final database, GDS and hand-off views (run empty_a)
=======================================================

Finish (103 s), the GDS and the hand-off views followed (hand-off sessions
slow 479 s, typical 239 s, fast 246 s, shift 161 s, capture 181 s, bist
about 170 s). The hand-off's chain check passed (29,487 of 29,487 scan flops
listed, 29,489 chain elements in the netlist) and failed, as it must, on the
copy that lacks a flop of chain 5. ``make handoff`` ended without an error
at 13:09 UTC, 5 h 31 min after the start, on a machine 1.6 to 1.8 times
slower than the one that built eco_192r.

``make route_picture`` drew the GDS of empty_a (signal shapes: M4 1,012,420,
M5 306,538, M6 60,179, M7 15,965; 37 s). The PNG is byte-identical to
doc/layout.png, which the same script drew from the GDS of eco_192r (md5
9320ee4c7611d79e6576cb2622e6bd1b): the wire density of M4 to M7 and the
macros agree to the picture's resolution of 800 by 793 pixels. This is the
only comparison of locations and wires with eco_192r that its records
allow.

Not done or not checked
=======================

- empty_b stopped at the global-route repair: the detailed route, the ECO
  and the later stages ran in empty_a alone, so two builds are compared
  byte for byte only up to the repaired global route. After it, empty_a is
  compared with the figures recorded for eco_192r and with its final
  netlist's md5.
- ``make signoff`` (with ``SIGNOFF_RELEASE=1``) has not run on this build;
  the build folder is kept for it.
