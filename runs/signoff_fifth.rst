.. ---------------------------------------------------------------------------
.. signoff_fifth.rst    Port buffers and scan-enable split at global route
.. ---------------------------------------------------------------------------

==================================================
Port buffers and scan-enable split at global route
==================================================

Run signoff_k left two classes open on the route of route_192j: slack on
two ``scan_in`` paths, which the ECO stage misread because it took the SDC
before the parasitics, and electrical, on the scan-enable slew and the
unbuffered ``scan_out`` ports (runs/signoff_fourth.rst). This record holds
the committed two-round ECO on that route (run eco_192m), the changes to
the global-route repair that the electrical class needs, and the layout
built from them (runs back_192n, route_192n, eco_192n).

1. Two-round ECO with the parasitics read first (runs eco_192m, slack_m)
=========================================================================

``make final gds`` on the route of route_192j, flow of commit 5a66a50, 4
threads: the first round swapped 158 cells (setup -16.7 to -1.1 ps at
SS), the second 27 (setup +3.5 ps at SS, hold +0.3 ps at FF), with 26 port
branches moved toward the mean. The flow's fast-corner report still
counted 30 pins over the slew limit, all on scan-enable nets.

``signoff run signoff/vireo_ehn.toml -j 4 --only slack`` (run slack_m,
1,930 s): every slack item passes, setup +4.7 ps at SS and hold +0.47 ps
at FF, the figures of slack_l. The check fails only because the pending
slack row then covers nothing. This layout is kept in ``build/flow_m``.

2. Causes of the electrical misses
==================================

``scan_out`` ports. The 12 ports are driven by the scan-out AND gates
(``u_scan_port.u_scan_out_*``), which ``test_mode`` holds at 0 in func
mode. ``buffer_ports`` at legal placement skips a port whose net is
constant under case analysis, so these ports never got a buffer. Every
other signal port has one, and the clock ports have their trees.

Scan-enable slew. The SDC holds ``scan_en`` and ``test_mode`` by case
analysis in every mode, and ``repair_design`` leaves a constant net alone,
so after legal placement and the tree stage no repair looked at the
scan-enable tree again. Sign-off checks slew on these nets in every mode.
The worst SE pin slew of each of the 432 scan-enable nets (16 to 88 loads)
was read twice in flow sessions, on the global-route estimate of
route_192j's ``groute.odb`` and on the extraction of its ``route.odb``,
with the case on ``scan_en`` lifted:

===================================  ==============================
Figure                               Value
===================================  ==============================
Nets                                 432
Extraction less estimate, median     +41 ps
Extraction less estimate, range      -20 to +130 ps
Nets over 300 ps on extraction       9, each over 193 ps estimated
``net10898`` (61 loads)              218.1 ps estimated, 337.4 ps
                                     extracted
``net10620`` (68 loads)              313.8 ps estimated, 347.4 ps
                                     extracted
===================================  ==============================

The path delays of the estimate are within 26 ps of extraction on average
(runs/rc_estimate.rst), so the gap is particular to these nets.
``report_net`` on both shows that it lies in the wire resistance and not
in the capacitance, which extraction reads lower:

=============================  ===============  ===============
Wire capacitance               Estimate         Extraction
=============================  ===============  ===============
``net10898`` (61 loads)        25.4 fF          15.6 fF
``net10577`` (66 loads)        21.1 fF          10.7 fF
``net10620`` (68 loads)        49.6 fF          35.8 fF
=============================  ===============  ===============

Each of these nets spans a column of scan flops (``net10898``: 7.3 by
26.5 um). Why the routed tree has the higher resistance, its layers or its
topology, has not been measured, so the repair works from the measured
gap.

3. Global-route repair (run back_192n)
======================================

``flow/groute_repair.tcl`` (commit d887043) changes in three ways:

- the parasitics are estimated before the SDC is read, as in the ECO
  stage, so that ``at_mean_arrival`` takes the reference register that
  sign-off takes;
- ``scan_en`` and ``test_mode`` are lifted from case analysis during
  ``repair_design`` and set again after it;
- after that repair, each scan-enable net whose worst SE pin the estimate
  puts over 180 ps (320 ps less the 130 ps gap and a 10 ps margin) is split
  in two, the loads beyond the median of the longer side of its bounding
  box moving to a ``BUFx12f_ASAP7_75t_R`` at their centre, and each
  unbuffered signal port gets a ``BUFx4_ASAP7_75t_R`` at the port's x and
  its driver's y. Both are placed by the detailed placement that follows
  the repair, inside the same incremental global route.

Three trials failed on the way, each in the first minutes of the stage:
``insert_buffer`` stopped with a floating-point exception in
``dpl::Opendp::pointOffMacro``, as no detailed placement had run in the
session; with the buffers made in the database and placed in a global-route
session of their own ahead of the repair, ``estimate_parasitics`` stopped
with EST-0104 (inconsistent parasitics state) and, once reordered,
``repair_design`` with RSZ-0074 on an unchanged net. The committed order
makes the buffers inside the repair's own incremental session.

The stage ran on ``groute_clock.odb`` of back_192j (copied with its
upstream databases, so nothing before it was rebuilt), 8 threads, 878 s:

======================================  ====================  ====================
Item (global-route estimate)            back_192j             back_192n
======================================  ====================  ====================
Slew repair                             344 violations        345 violations
Scan-enable nets split                  --                    135 (4,613 loads)
Port buffers added                      --                    12
Setup WNS / TNS at SS                   -34.1 ps / -1.16 ns   -34.2 ps / -0.70 ns
Hold WNS                                +13.0 ps              +13.0 ps
Hold buffers                            1,062                 972
Overflow                                0                     0
Slew violators, func / test cases off   --                    0 / 0
======================================  ====================  ====================

4. Detailed route and ECO (runs route_192n, eco_192n)
=====================================================

``build/flow_n`` became ``build/flow`` (the route_192j layout moved to
``build/flow_m``) and was routed at 12 threads: 9 passes, violations
118,890, 29,268, 25,635, 1,416, 98, 19, 13, 13, 0, no net without wires,
4,958 s (route_192j: 4,042 s, at the same count but beside other runs
this time). Extraction took 136 s. The two-round ECO (4 threads, commit
d887043), timed in sessions of one corner each on the extraction:

======================================  ====================  ====================
Item (extracted, SS setup, FF hold)     eco_192m              eco_192n
======================================  ====================  ====================
Setup WNS / TNS before the ECO          -16.7 ps / -0.13 ns   -14.3 ps / -0.07 ns
Hold WNS before the ECO                 +0.3 ps               +3.7 ps
Slew pins over 320 ps, SS / FF          5 / 36                0 / 0
Flavor swaps, first / second round      158 / 27              90 / 14
Port branches moved, first / second     26 / 23               21 / 14
Port registers, farthest from the mean  49.8, then 38.5 ps    41.3, then 34.1 ps
Setup WNS after the ECO                 +3.5 ps               +4.3 ps
Hold WNS after the ECO                  +0.3 ps               +3.7 ps
SLVT share                              21.2 %                21.2 %
======================================  ====================  ====================

Finish (65 s) and GDS followed with the flow's own settings.

5. Sign-off of the physical checks (run signoff_n)
==================================================

``signoff run signoff/vireo_ehn.toml -j 9 --only
lock,size,structure,placement,grid,macros,equiv,gatesim,drc,crossings,power,lvs,parasitics,electrical,slack,corners,ir,goals``
on the final database of eco_192n (flow of commit 1121df5 on the frozen
RTL of c7a4fd7), 2,885 s. The checks on the RTL alone (design, bench,
coverage, mutants, rtl) were left out, as the RTL and netlist are those of
signoff_k. The other five checks ran in runs of their own, which did not
finish (section 7).

==========================  ==========================================================
Check                       Result (signoff_n)
==========================  ==========================================================
slack                       every item passes: setup +5.3 ps at SS in func, capture
                            and bist (``g_lane[3]`` walker ``word_offset_nonzero``),
                            hold +3.8 ps at FF (+19.1 ps at SS); failed only on its
                            pending row, which covered nothing
electrical                  every item passes: worst data-pin slew 314.8 ps at SS and
                            298.0 ps at FF, no port without a buffer; failed only on
                            its pending row
power                       170.5 mW at TT on the workload, 100 % of pins annotated
ir                          1.55 % on VDD, 1.69 % on VSS (limit 2.4 %)
drc, lvs, crossings         pass (258 rules, 0 violations)
goals                       die area passes; ``bench_throughput_gbps`` is an error
                            because the bench check did not run in this subset
==========================  ==========================================================

Lock, size, structure, placement, grid, macros, equiv, gatesim, parasitics
and corners also pass. The verdict is SIGNOFF FAIL, since the two pending
rows had nothing left to cover and the subset did not measure the bench's
throughput. Both rows are removed from ``signoff/pending``.

6. Hand-off and netlist simulations
===================================

``make handoff`` stopped at the scan-chain description: the trace in
``flow/scan_chains.tcl`` expected the scan-out gate to drive the port and
found the new port buffer. With the trace following buffers (commit
1121df5) the description of all 12 chains matches the shift chains and the
netlist, and every view is built. On ``build/flow/final.v``:

==============================  ==================================================
Run                             Result
==============================  ==================================================
``make four_state``             pass, no unknown control output after reset
``make gate_bench``             8 of 8 runs pass
``make tap_mbist``              15 of 15 runs pass, no macro reads and writes one
                                address in 12 BIST runs; the run expecting the
                                wrong macro fails as it must
``make scan_shift_qdelay``      pass, 12 chains, 29,487 flops, 1,830 s
``make scan_shift``             fail, 4 of 12 chains wrong (zero-delay races, as
                                on eco_192k), 1,739 s
``make clock_report_route``     ``clk`` skew 96.4 ps at SS and 56.6 ps at FF,
                                insertion up to 590.2 ps at SS and 372.8 ps at FF,
                                macros 26.6 to 128.4 ps early at SS; budget missed.
                                ``ring_clk`` and ``tck`` within budget
==============================  ==================================================

7. Not run, and open
====================

The clocks, sdc, constrained, exceptions and routing checks of sign-off
have not run to the end on this layout. Run rest_n (``-j 2``) was stopped
after 50 minutes, and run rest_o (``-j 12``, the same checks) after 34
minutes, when the session's time ran out: sign-off ran two timing sessions
at a time, and 10 of the 12 mode and corner sessions had finished, with
no check decided (in signoff_k these checks ended 6,925 to 8,294 s into a
full run at 12 cores). The port-register skew and the clock-pin slew of this
layout are therefore not yet measured by sign-off; the ECO's own figure
for the port registers was 34.1 ps from the mean before its second round
moved 14 more branches. No full ``make signoff`` has run on this layout,
nor from a clean checkout. The check of the floorplan (utilization 51.3
percent at legal placement) stays in ``signoff/pending``, since legal
placement did not change.

The estimate gap on the scan-enable nets is handled by a margin drawn from
one layout's extraction. A layout whose scan-enable nets route differently
may need another value, and its cause (resistance of the routed trees) is
not understood.
