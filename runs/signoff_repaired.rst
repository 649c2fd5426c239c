.. ---------------------------------------------------------------------------
.. signoff_repaired.rst    make signoff on the layout of the repaired design
.. ---------------------------------------------------------------------------

==================================================
make signoff on the layout of the repaired design
==================================================

The layout of the repaired RTL (commit 35cc3ed) with the flow of commit
53055c8 was built from an empty build folder by ``make -j6 handoff``: tree
and repair with the figures of run back_192v, global route with those of
groute_192w, detailed route route_192w and ECO, final database, GDS and
hand-off views eco_192w (runs/tree_repair.rst, section 3). The build folder
was kept. A new checkout of commit 7868e3c, whose flow, constraints, RTL
and sign-off configuration equal those of 53055c8, was given that folder by
a link. ``make handoff`` in it remade no stage: the content stamps of the
committed flow inputs equalled the files, and only the hand-off's
scan-chain case ran. While the runs below ran, the checkout held
uncommitted changes to ``doc/layout.png``, ``doc/netlist_tests.txt`` and a
new ``sim/tap_excerpt.py``, which neither the flow nor sign-off reads.

1. make signoff (run signoff_w)
===============================

``make signoff`` ran from 03:53 to 06:20 UTC (8,822 s for the sign-off
run, which read the build folder in place). Every check of sign-off passed
but ``record``:

::

    PASS  slack        96 of 96 items passed, 2981 s
    PASS  electrical   25 of 25 items passed, 2963 s
    PASS  ir           2 of 2 items passed, 7302 s
    PASS  clocks       44 of 44 items passed, 7593 s
    PASS  routing      6 of 6 items passed, 8822 s
    FAIL  record       17 of 20 items passed, 0 s
            fail excepted_endpoints: 5350, recorded as 5358 (within 0.02)
            fail exceptions: 15, recorded as 17 (within 0.02)
            fail timed_endpoints: 2.7497e+05, recorded as 2.4495e+05 (within 4.9e+03)
    SIGNOFF FAIL vireo_ehn (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` held the figures of run signoff_t, the layout before
the repairs. The repairs changed the constraints in two ways that move
these three figures. ``scan_en`` is no longer held at its shift value in
shift mode, so the paths through the scan-enable pins are timed (274,966
timed endpoints against 244,950). The BIST status crossing no longer has
its ``set_max_delay`` and its hold ``set_false_path`` from the held status
registers to ``tck`` (15 exceptions against 17, 5,350 excepted endpoints
against 5,358). The constraint files' diff from the commit of signoff_t
holds exactly these changes to exceptions and case analysis.

Every project check of ``make signoff`` passed: the four-state reset check,
the netlist bench (8 runs), the TAP and MBIST runs (21 runs, and the run
that must fail fails on its status read), the scan shift simulation
without delays (12 chains, 2,499 s) and with 100 ps on register outputs
(2,702 s), the floorplan, SLVT and scan checks, and both clock reports with
their three misses listed.

2. After signoff_w
==================

The row of ``signoff/pending`` for the ``clk`` port registers (32.8 ps from
the mean, run signoff_t) was removed in commit 0c0648b, since signoff_w's
clocks check reads 26.8 ps at SS and 13.3 ps at FF, within the 30 ps of
specification section 9.4. No check reads that row.

A second ``make signoff`` with ``--record`` (run signoff_x) was started on
the same build folder. The machine was replaced before its output was read,
and the build folder and its log were lost with it; no figure of signoff_x
is used, and the ``runs/signoff.csv`` that it wrote is not committed.

The layout was then built again from an empty build folder on the new
machine, in a clean checkout of 0c0648b, by ``make -j6 handoff`` and then
``make signoff SIGNOFF_FLAGS=--record`` (run signoff_y), from 15:03 UTC.
``make -j6 handoff`` ended at 18:54 and gave the figures of the first
build at each stage:

- the tree stage those of back_192v (branch target 493.0 / 299.4 ps, 266
  and 22 cells in the late flavor step, latest branch 10.2 / 15.9 ps after
  the target; 1,543 s) and the repair its hold (+26.8 / +11.0 ps at SS /
  FF; 534 s);
- the global-route repair those of groute_192w (no overflow, 5 slew
  violations mended by 6 buffers in the second slew repair; 988 s);
- the detailed route those of route_192w: ten passes, 125,278, 34,471,
  31,358, 1,965, 205, 33, 19, 13, 15 and 0 violations, in 4,787 s at 12
  threads;
- the ECO those of eco_192w: 30, 28, 4, 2 and 1 swaps in its five rounds,
  setup +6.1 ps at SS and hold +5.0 ps at FF on its timing, no pin over a
  slew limit; the chain check passed.

The final netlist is byte for byte that of eco_192w (MD5
80d2e965fadb50e1f5d07e1c04c07740, as in ``doc/netlist_tests.txt``). The
GDS and the database of the first build were not kept, so they were not
compared.

``make signoff SIGNOFF_FLAGS=--record`` began at 18:54 on that build and
was stopped unfinished at about 20:50 UTC, when the session that ran it had to
end. By then sign-off had printed these checks, each passing (times from
the start of the sign-off run):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  bench        17 of 17 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 492 s
    PASS  gatesim      24 of 24 items passed, 946 s
    PASS  mutants      2 of 2 items passed, 1103 s
    PASS  drc          3 of 3 items passed, 1173 s
    PASS  grid         7 of 7 items passed, 1365 s
    PASS  lvs          7 of 7 items passed, 1471 s
    PASS  rtl          7 of 7 items passed, 1486 s
    PASS  placement    4 of 4 items passed, 1671 s
    PASS  macros       7 of 7 items passed, 2001 s
    PASS  power        5 of 5 items passed, 2472 s
    PASS  crossings    15 of 15 items passed, 2559 s
    PASS  parasitics   3 of 3 items passed, 2658 s
    PASS  electrical   25 of 25 items passed, 2659 s
    PASS  slack        96 of 96 items passed, 2669 s
    PASS  corners      17 of 17 items passed, 2669 s
    PASS  ir           2 of 2 items passed, 2766 s
    PASS  clocks       44 of 44 items passed, 6683 s
    PASS  sdc          40 of 40 items passed, 6685 s

Its routing check and its record were still running, so it gave
no verdict, wrote no ``report.json`` and did not write ``runs/signoff.csv``.
The project checks of the same ``make signoff`` had given:

::

    PASS four_state: no unknown control output after reset, 2 packets out
    PASS gate_bench: 8 runs on build/flow/final.v
    PASS tap_mbist: 21 runs on build/flow/final.v
    FAIL tap_mbist: 3 of 3 runs failed on build/flow/final.v   (the run that must fail)
    PASS scan_shift: 12 chains, 29487 flops, 7454 shift cycles, 1995 s
    PASS scan_shift: 12 chains, 29487 flops, 7454 shift cycles, 2630 s   (100 ps on register outputs)
    check_floorplan: every item passes   (utilization 50.8 percent)
    clock_report_tree: every miss (3) is listed in signoff/pending

The routed clock report was running; its lines so far read the figures of
eco_192w (insertion 507.0 ps, skew 69.2 ps, macros 54.5 to 81.3 ps early
at SS).

The figures of signoff_y's passing checks were not read, since sign-off
writes them to ``report.json`` at its end.

3. Figures
==========

The figures are those of signoff_w.

===================================  =======================================
Item                                 Figure
===================================  =======================================
setup, SS                            +7.27 ps, func, capture and bist, from
                                     ``u_egress_window.bank_select[16]`` to
                                     ``u_gather.gather_data[61]``
setup, ``scan_en`` in shift, SS      +1.22 ns
hold, FF                             +5.00 ps, every mode, to the scan input
                                     of ``u_scanner.jump_exit[117]`` (lane 1)
data-pin slew, SS                    305.6 ps, no pin over in any mode
clock-pin slew, TT                   45.7 ps
``clk`` port registers               26.8 ps from the mean at SS, 13.3 ps
                                     at FF
mean ``clk`` arrival                 477 / 355 / 287 ps at SS / TT / FF
power, TT, workload                  168.4 mW
static IR drop                       1.54 % VDD, 1.70 % VSS
routing                              0 of 176,654 signal nets open, 0
                                     violations
DRC, LVS                             pass (DRC on 114 of 567 windows)
bench, coverage, mutants             17 of 17; 99.7 / 97.9 %; 27 of 30 and
                                     19 of 20 control
MBIST                                1,830 cycles (bench, ring reads); done
                                     read 0 at 1,801 and 1 at 2,185 cycles
                                     through the TAP
===================================  =======================================

The routed ``clk`` figures of the flow's report are those of eco_192w:
skew 69.2 / 35.8 ps, insertion 507.0 / 305.2 ps, macros 54.5 to 81.3 /
27.3 to 49.8 ps early at SS / FF. ``signoff/pending`` lists the insertion at
both corners and the earliest macro at FF, after the tree and routed.

4. Hand-off results
===================

``doc/netlist_tests.txt`` is written by ``sim/tap_excerpt.py`` from the
output of signoff_w's ``make signoff``: the TAP and MBIST runs on the final
netlist of eco_192w. ``doc/layout.png`` is drawn by ``make route_picture``
from the final GDS of eco_192w (23 s).

5. Not run
==========

- The release run (``SIGNOFF_RELEASE=1``) on this layout.
- ``make signoff SIGNOFF_FLAGS=--record`` to its end on this layout (run
  signoff_y was stopped unfinished, section 2), so ``runs/signoff.csv`` is
  still the record of the layout before the repairs.
