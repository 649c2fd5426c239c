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

3. Detailed route to the hand-off views (run empty_a)
=====================================================

(in progress)

Not done or not checked
=======================

- empty_b stopped at the global-route repair: the detailed route, the ECO
  and the later stages ran in empty_a alone.
- ``make signoff`` and the release run have not run on this build.
