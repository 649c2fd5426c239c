.. ---------------------------------------------------------------------------
.. signoff_sixth.rst    Full sign-off of route_192n and a clean-checkout build
.. ---------------------------------------------------------------------------

=========================================================
Full sign-off of route_192n and a clean-checkout build
=========================================================

Run signoff_n judged the layout of route_192n (ECO eco_192n) on its physical
checks only (runs/signoff_fifth.rst). This record holds the full sign-off of
that database, a trial on the electrical margin of the placement repair, and
the first stages of the flow rebuilt from a clean checkout.

1. Full sign-off (run signoff_o)
================================

``signoff run signoff/vireo_ehn.toml -j 12 --record`` ran on the final
database of eco_192n in ``build/flow``, from commit 219e9b2 (flow inputs
equal to d887043 on c7a4fd7), in 7,565 s. Its verdict:

::

    PASS  clocks       44 of 44 items passed, 6458 s
    PASS  routing      6 of 6 items passed, 7565 s
    SIGNOFF PASS vireo_ehn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that applies passed, so ``signoff/pending`` needs no row of
sign-off's own. The figures were written to runs/signoff.csv. The checks
that had not run on this layout before gave the figures below.

==============================  ================================================
Item                            signoff_o
==============================  ================================================
Port-register skew, ``clk``     32.9 ps at SS, 18.0 ps at TT, 15.2 ps at FF in
                                func (at most 41.65 ps); 0 of 1,325 registers
                                over
Clock-pin slew                  42.8 ps at TT (at most 60 ps), a lane-0 scanner
                                register
Routing                         0 of 178,251 signal nets open, 0 shorts, 0
                                violations, no net above M7
Exceptions                      17, each with a reason, each matching a path
SDC, constrained                40 and 33 items pass
==============================  ================================================

The other figures equal those of signoff_n: setup +5.3 ps at SS, hold
+3.8 ps at FF, worst data-pin slew 314.8 ps, power 170.5 mW at TT on the
workload, IR drop 1.55 % on VDD and 1.69 % on VSS. The rtl check compares
118 of its 90,961 points on 20,000 random cycles rather than by proof. The
mutants check counts four survivors (22, 24, 30 and 92), within its limit.

A first start of this run at 01:27 was ended by the kernel's
out-of-memory killer after 21 minutes (the sign-off process held 16 GB),
because a second sign-off run had started beside it: ``make -n signoff``
runs the recipe of the signoff target, which calls ``$(MAKE)``. The run
was started again alone.

Sign-off passing is not yet the block signed off. The project's own
scripts still miss the floorplan utilization (section 2), the zero-delay
scan shift simulation and the clock budget of specification section 11.2.1
(runs/signoff_fifth.rst, section 6), and ``make signoff`` has not run to
the end from a clean checkout (section 3). The port registers lie within
sign-off's limit but 2.9 ps over the 30 ps of specification section 8.3 at
SS.

2. Placement repair without margins (run legal_m0)
==================================================

The legal placement fills 51.3 percent of the core, over the floorplan
check's window of 45 to 51 percent. In the placement of back_192j the
repair adds 9,523 buffers: 7,222 on long wires and 2,301 for load slew,
mostly BUFx6f and larger (5,462 BUFx6f, 943 BUFx12f, 884 BUFx10, 434
BUFx24), plus the 1,398 port buffers. The trial ran ``flow/legalize.tcl``
on ``place.odb`` of back_192j with the slew and capacitance margins of
``repair_design`` at 0 instead of 10 percent (``build/trial_u``, 2
threads):

======================================  ================  ================
Item                                    back_192j         legal_m0
======================================  ================  ================
Repair margins                          10 % / 10 %       0 % / 0 %
Buffers inserted (nets)                 9,535 (4,689)     8,517 (4,350)
Area added by the repair                +6.8 %            +6.1 %
Design area                             26,928 um2        26,752 um2
Utilization (floorplan check)           51.3 %, fail      51.0 %, pass
Worst setup slack, ideal clocks, SS     +0.35 ps          +0.08 ps
Worst hold slack                        +36.07 ps         +36.22 ps
======================================  ================  ================

Without margins the check passes at the edge of its window. The change was
not taken: the margins stand for the gap between the estimate and the
extraction, which the scan-enable nets showed to be real (runs/signoff_fifth.rst),
and a new placement would start the whole layout again. The row under
``check_floorplan`` stays in ``signoff/pending``.

3. Flow from a clean checkout (run release_a)
=============================================

Commit 219e9b2 makes every stage depend on content stamps of its committed
inputs and pins the thread counts of placement (8), the tree (8), global
routing (8) and detailed routing (12). A clean clone of that commit, with
an empty build folder, ran ``make groute``, ``make route`` and ``make
handoff``. The stages up to global routing took these times:

==================  ==========  ========================================
Stage               Time (s)    Result against ``build/flow``
==================  ==========  ========================================
synth               323         ``synth.v`` byte for byte equal
scan, floorplan     22          databases byte for byte equal
pdn                 154         equal
place               732         equal
legalize            357         equal
stitch              14          equal
cts                 1,168       equal reports; the ten macro clock
                                buffers carry other indexes
repair              508         equal reports
groute              868         no overflow, equal reports
clock_groute        299         no overflow
groute_repair       892         no overflow, equal reports
==================  ==========  ========================================

The global-route databases of both builds, written as DEF, differ only in
the names of ``clkbuf_macro_0`` to ``clkbuf_macro_9`` and their nets, at
the same ten places. ``flow/cts.tcl`` numbers these buffers in the order of
``lsort -unique`` on the macros' database handles, which follow memory
addresses. The names are left as they are until the layout is built again,
since a change to the script rebuilds every stage from the tree on.

The detailed route therefore starts from a database whose objects are
numbered otherwise, and it does not repeat route_192n, though it ends as
cleanly. The ECO rounds land close to those of eco_192n:

======================================  ====================  ====================
Item                                    route_192n, eco_192n  release_a
======================================  ====================  ====================
Router violations by pass               118,890 to 0 in 9     118,767, 29,148,
                                                              25,293, 1,260, 77,
                                                              24, 11, 11, 0
Detailed route time, 12 threads         4,958 s               4,484 s
Setup WNS at SS before the ECO          -14.3 ps              -13.0 ps
Flavor swaps, first / second round      90 / 14               89 / 12
Setup WNS at SS after the ECO           +4.3 ps               +3.9 ps
Hold WNS at FF after the ECO            +3.7 ps               +4.3 ps
Slew pins over 320 ps after the ECO     0                     0
======================================  ====================  ====================

The ECO figures are the stage's own (extraction, one corner a session).
``make handoff`` then wrote every view; its scan-chain check passed and
failed on the copy without a flop, as it must. On this database sign-off's
slack and electrical checks alone (run slack_r, ``--only
slack,electrical -j 8``, 2,068 s) pass every item: setup +4.2 ps at SS,
hold +4.3 ps at FF, worst data-pin slew 315.9 ps. On its final netlist
``make four_state``, ``make gate_bench`` (8 runs) and ``make tap_mbist``
(15 runs, no macro reading and writing one address, and the run that
expects the wrong macro failing as it must) pass, and so does ``make
scan_shift_qdelay`` (12 chains, 29,487 flops, 7,454 shift cycles, 1,828 s).

Not run on this database: the full sign-off, the zero-delay scan shift
simulation, the floorplan, SLVT and scan checks of ``make signoff`` and the
clock reports. ``make signoff`` in the clone will continue from the
built views, since the stamps hold the content of the committed inputs.
