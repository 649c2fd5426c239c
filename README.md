# Vireo-EHN

Vireo-EHN is the IPv6 extension-header normalizer of one 400GbE port. It takes
a 512-bit AXI4-Stream at 1.2 GHz, walks each packet's chain of Hop-by-Hop,
Destination Options, Routing and Fragment headers, removes padding-only and
repeated headers, sorts the rest into the order of RFC 8200 section 4.1 and
rewrites the next-header fields and the payload length, with a constant
latency of 32 cycles. A delay line of ten 64 x 64 register-file macros holds
every beat while the chain is parsed. Per-type policy and counters sit on a
register ring, and an IEEE 1149.1 TAP runs the memory BIST and sets test mode.
The block is implemented in ASAP7 with the project's own Yosys and OpenROAD
scripts.

![Routed block](doc/layout.png)

The picture shows the routed block of run eco_192r, the layout that
`make signoff` passed in run signoff_t (runs/signoff_cloned.rst): signal
routing on M4 (blue), M5 (green), M6 (orange) and M7 (red), shaded by wire
density, the power grid on M5 to M7 in grey and the M8 and M9 straps as a
faint grid, and the ten delay-line macros and the die outlined in black. It
is drawn from the GDS by `make route_picture` (`flow/route_picture.py`).
The legal placement of run back_192j, by unit, is in doc/placement.png
(`make picture`).

## Status

**The present layout passes sign-off.** `make signoff` ran in a clean
clone of commit 2746a37 (run signoff_t, runs/signoff_cloned.rst, 10,791
s) on the layout of run eco_192r, which the flow of commit 42a6454 built on
the frozen RTL of c7a4fd7 (runs/gate_cloning.rst). The clone was given a
copy of the built folder; the content stamps of every committed flow input
matched, so no flow stage ran again, and the layout was not rebuilt from
an empty folder there. The commits after 2746a37 change no stage that
`make signoff` runs (they change the flow's own IR estimate, records and
documents). The full `signoff run signoff/vireo_ehn.toml` ended with
**SIGNOFF PASS**, every check that applies passing:

- slack: setup +6.95 ps at SS and hold +3.35 ps at FF in every mode.
- electrical: worst data-pin slew 288 ps at SS (limit 320 ps), every port
  buffered.
- clocks: port registers of `clk` within 32.8 ps of the mean at SS
  (sign-off limit 41.65 ps), clock-pin slew 57.1 ps at TT (limit 60 ps).
- routing (0 of 177,436 nets open, 0 shorts, 0 violations), drc, lvs,
  sdc, constrained, exceptions, crossings, equiv, rtl, gatesim, bench,
  coverage, mutants, power (169.8 mW at TT on the workload), ir (1.55 %
  VDD, 1.68 % VSS), goals and the rest.

The lock check is not applicable in the clone, which has no copy of the
locked limits beside it; the committed limits in `signoff/` are unchanged
since run signoff_o compared them with the lock.

In the same run every project check but the two clock budget reports
passes: the four-state reset check, the netlist bench (8 runs), the TAP and MBIST
runs (15 runs, doc/netlist_tests.txt), the scan shift simulation with the
kit's zero-delay models (12 of 12 chains) and with 100 ps on register
outputs, the floorplan check (utilization 50.8 percent), the SLVT count
(21.5 percent) and the scan check. `make clock_report_tree` and `make
clock_report_route` fail on the `clk` budget of specification section
11.2.1, so `make signoff` ends with an error.

**Release 1.0** is the commit tagged `v1.0` (message "Release 1.0: ...").
Its layout is that of the clean-checkout build release_a (flow of d887043
on c7a4fd7), and its figures come from `make signoff` run from a clean
checkout of commit 050ec2d (run signoff_p, runs/release_one.rst): SIGNOFF
PASS with setup +4.15 ps at SS, hold +4.33 ps at FF, data-pin slew
315.9 ps, port registers 33.7 ps at SS, clock-pin slew 42.4 ps at TT,
170.5 mW and IR drop 1.55 / 1.69 percent, and `signoff run --release` on
the same database (run release_p) passed with the same figures. On that
layout the zero-delay scan shift (4 of 12 chains), the floorplan check
(51.3 percent) and the clock reports missed. The present layout differs
from the release from legal placement on:

- `flow/clone_gates.tcl` clones each clock gate by placed region before
  the electrical repair (57 of the 86 gates into 269), so that no gated
  tree spans the die height (specification section 9.4);
- the legal-placement repair leaves out BUFx16f and BUFx24 and buffers the
  ports with BUFx2, which brings the legal placement to 50.8 percent of
  the core;
- the global-route repair keeps a slew margin of 30 percent;
- the macro clock buffers are numbered by instance name; a repeat of the
  tree stage from the same stitched database gave the same tree (run
  cts_rep).

No release was cut from the present layout, and `signoff run --release`
has not run on it.

**The block is not signed off as the project defines it**, which needs
every check of `make signoff` to pass. What stays open, each item with its
best figure after the recorded attempts:

| Item | Best figure | Target | Run |
|---|---|---|---|
| Clock budget of specification section 11.2.1, `clk` registers (`make clock_report_tree`, `make clock_report_route`) | after the tree: skew 65.0 ps SS, 45.0 ps FF (met), insertion up to 525.2 ps SS, 331.8 ps FF; routed: skew 86.7 ps SS (3.7 over), 44.2 ps FF (met), insertion up to 513.8 ps SS, 306.8 ps FF; macros 39.4 to 129.7 ps early at SS and 24.7 to 71.5 ps at FF (release: routed skew 97.4 / 56.7 ps, insertion 591.0 / 372.8 ps) | skew 83 / 50 ps, insertion 450 / 280 ps, macros 50 to 100 ps early at SS and 30 to 50 ps at FF | signoff_t on 2746a37; attempts cts_b0 to cts_b4, clone_y with back_192q, cts_z |
| Port registers, specification section 8.3 (sign-off's limit of 41.65 ps passes) | 32.8 ps from the mean at SS | 30 ps | signoff_t on 2746a37 (33.7 ps in signoff_p, 32.9 ps in signoff_o) |

Five clock tree trials (runs/clock_budget.rst) found that the egress bank,
history and rotate registers, each behind one clock gate across the full
die height, set a floor of 448.5 ps at SS on the register arrivals before
any balance, so the insertion budget cannot be met by delay matching alone,
and the trial with the lowest insertion delay needed 7,046 hold buffers.
Cloning the gates by region removed that floor and brought the skew within
the budget after the tree (65.0 ps SS, 45.0 ps FF), but the path from the
`clk` pin on the south edge to the centre (about 152 ps at SS) and the six
levels of the register tree keep the insertion delay over 450 ps; a root
trunk (trial cts_z) did not shorten it (runs/gate_cloning.rst).

The history of the layout is in runs/: the first pass to GDS
(runs/route_first.rst), the gather band (runs/gather_band.rst,
runs/route_second.rst), the netlist that keeps every register
(runs/route_third.rst, sign-off run signoff_h: setup -194.4 ps, hold -10.0
ps, 1,240 slew misses), the layout with seeded parse lanes, the centred
core reset synchronizer, measured wire RC and scan columns
(runs/back_fourth.rst, runs/lane_placement.rst, runs/rc_estimate.rst) and
its per-corner ECO (runs/signoff_fourth.rst, sign-off run signoff_k:
setup -16.0 ps, slew and port-buffer misses), the release layout, the
same placement and tree with scan_out port buffers and split scan-enable
nets from the global-route repair on (runs/signoff_fifth.rst), its full
sign-off with the clean-checkout build (runs/signoff_sixth.rst), and
`make signoff` from a clean checkout with the release run
(runs/release_one.rst). The clock tree trials against the budget are in
runs/clock_budget.rst, the present layout, with clock gates cloned by
region, in runs/gate_cloning.rst, and its `make signoff` in
runs/signoff_cloned.rst.

**RTL freeze** is declared at commit c7a4fd7. Later RTL changes need a reason
from a report, a review or a failing test. The outline is fixed from that
commit on (`flow/common.tcl`):

| Item | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 205.20 | 265.68 | 54,517.5 |
| Core | 200.88 | 261.36 | 52,502.0 |

The core gives the scan netlist of c7a4fd7 (21,936.6 um2 of cells and
2,340.8 um2 of macros) a utilization of 46.2 percent, at an aspect ratio
of 1.30. The synthesis that keeps every register (commit 45d1f00) gives the
same RTL 22,536.5 um2 of cells after the scan swap, 47.4 percent of the
fixed core.

The targets and the measured figures are listed below. Each figure names the
run and the commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 614 Gb/s | 614.6 Gb/s | bench `test=workload` in sign-off run signoff_t (`make signoff`, clean checkout of 2746a37), layout of eco_192r (flow of 42a6454) on c7a4fd7 |
| Latency | 32 cycles for every beat | checked on every output beat | bench, all vector runs |
| Bench runs | all pass | 12 of 12; sign-off's bench check 17 of 17 items | `.ci/run` on a clean checkout, 7e354bd; sign-off run signoff_t (`make signoff`, clean checkout of 2746a37), layout of eco_192r (flow of 42a6454) on c7a4fd7 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 control (4 survivors: one proved equivalent, three settled by proofs under stated conditions, of which the BIST read enable is also caught by the TAP and MBIST bench) | sign-off run signoff_t (`make signoff`, clean checkout of 2746a37), layout of eco_192r (flow of 42a6454) on c7a4fd7; `make mutant_proofs`, 702d421; `make tap_mbist_read_held`, 755410f |
| Coverage | 90 % of lines and branches | 99.7 % lines, 96.8 % branches | sign-off run signoff_t (`make signoff`, clean checkout of 2746a37), layout of eco_192r (flow of 42a6454) on c7a4fd7 |
| Four-state reset check | no unknown control output | passed on the final netlist | `make four_state` in run signoff_t (`make signoff`, clean checkout of 2746a37), layout of eco_192r (flow of 42a6454) on c7a4fd7 |
| Cells | 140,000 synthesized as planned (size limit 210,000) | 151,788 synthesized (151,520 as the size check counts), 176,068 placed logic cells | runs/route_third.rst, 45d1f00 on c7a4fd7 |
| SLVT share | at most 35 % | 21.5 % of the placed cells at legal placement (`make slvt`); 20.9 % after the ECO of eco_192r | `make slvt` in run signoff_t (`make signoff`, clean checkout of 2746a37), layout of eco_192r (flow of 42a6454) on c7a4fd7; run eco_192r |
| Aspect ratio, utilization | 1.3, 46 % | 1.301; 47.4 % of the core for the scan netlist, 50.8 % at legal placement (floorplan check window 45 to 51 %) | runs/route_third.rst, 45d1f00 on c7a4fd7; `make check_floorplan` in run signoff_t (`make signoff`, clean checkout of 2746a37), layout of eco_192r (flow of 42a6454) on c7a4fd7 |
| Setup at SS, placed | within 5 % of 0.833 ns | +0.4 ps after legalization repair, measured wire RC (-218.2 ps on back_192h) | run back_192j, runs/back_fourth.rst, d52cfdb on c7a4fd7 |
| Static IR drop | at most 2.4 % at workload power | 1.55 % VDD, 1.68 % VSS at 169.8 mW (sign-off); flow estimate at legal placement 1.90 % VDD, 1.95 % VSS | sign-off run signoff_t (`make signoff`, clean checkout of 2746a37), layout of eco_192r (flow of 42a6454) on c7a4fd7; `make ir`, run ir_t2 (runs/ir_activity.rst), 63b6df5 |
| MBIST | within 4,000 cycles | 1,834 cycles on RTL and on the final netlist; through the TAP done within 1,777 to 2,161 cycles, and a planted stuck bit names its macro alone | bench `test=mbist`; `make gate_bench` and `make tap_mbist` (doc/netlist_tests.txt) in run signoff_t (`make signoff`, clean checkout of 2746a37), layout of eco_192r (flow of 42a6454) on c7a4fd7 |
| Scan | 12 chains within 2 % | 12 chains of 2,457 or 2,458 flops, two lockup latches in the last chain | runs/route_third.rst, 45d1f00 on c7a4fd7 |
| Scan shift simulation | every chain flushes | zero-delay models: 12 chains, 29,487 flops, 7,454 shift cycles; with 100 ps on every register output: the same (release 1.0: 4 of 12 chains wrong with zero-delay models) | `make scan_shift`, `make scan_shift_qdelay` in run signoff_t (`make signoff`, clean checkout of 2746a37), layout of eco_192r (flow of 42a6454) on c7a4fd7 |
| Hold after the clock tree | met at SS and FF | +15.1 ps SS, +9.1 ps FF, 9 hold buffers (placement parasitics) | run back_192j, runs/back_fourth.rst, d52cfdb on c7a4fd7 |
| Setup after the clock tree | met at SS | -36.3 ps (TNS -0.20 ns), gather selects and `s_axis_tkeep` inputs (placement parasitics) | run back_192j, runs/back_fourth.rst, d52cfdb on c7a4fd7 |
| Hold on global-route parasitics | met at SS and FF | -0.9 ps FF, +14.1 ps SS before repair, clock nets routed first | runs/clock_groute.rst, 31cbba8 on 160be74 |
| Port registers | within 30 ps of the mean arrival (specification section 8.3); sign-off holds them to 41.65 ps, 5 % of the period | 32.8 ps at SS, 20.2 ps at TT, 23.8 ps at FF (within sign-off's limit, over the specification's 30 ps at SS) | sign-off run signoff_t (`make signoff`, clean checkout of 2746a37), layout of eco_192r (flow of 42a6454) on c7a4fd7 |
| Clock-pin slew | at most 60 ps at TT | 57.1 ps at an egress history register | sign-off run signoff_t (`make signoff`, clean checkout of 2746a37), layout of eco_192r (flow of 42a6454) on c7a4fd7 |
| Clock skew and insertion | `clk` registers: skew 83 ps SS, 50 ps FF; insertion 450 ps SS, 280 ps FF; macros 50 to 100 ps SS, 30 to 50 ps FF early (specification 11.2.1) | routed: skew 86.7 ps SS, 44.2 ps FF; insertion up to 513.8 ps SS, 306.8 ps FF; macros 39.4 to 129.7 ps SS, 24.7 to 71.5 ps FF early. After the tree: skew 65.0 / 45.0 ps, insertion up to 525.2 / 331.8 ps | `make clock_report_route`, `make clock_report_tree` in run signoff_t (`make signoff`, clean checkout of 2746a37), layout of eco_192r (flow of 42a6454) on c7a4fd7 |
| Routing, DRC, LVS, timing in every mode | clean | detailed route with no router violation after 9 passes (route_192r); sign-off routing (0 of 177,436 nets open, 0 shorts, 0 violations), DRC and LVS pass; setup +6.95 ps at SS and hold +3.35 ps at FF in every mode; SIGNOFF PASS | runs route_192r and signoff_t, runs/gate_cloning.rst and runs/signoff_cloned.rst, 2746a37 (flow of 42a6454) on c7a4fd7 |

## Open items

- Repeatability. In the release layout `flow/cts.tcl` numbered the ten
  macro clock buffers in the order of their macros' database handles,
  which follow memory addresses, so two builds gave the same buffers at
  the same places under other indexes. The present flow numbers them by
  instance name, and the tree stage run again from the same stitched
  database gave the same tree, name for name (run cts_rep,
  runs/signoff_cloned.rst); the stages after the tree and a build from an
  empty folder have not been repeated with the present flow.
- Scan-enable margin. The global-route repair splits scan-enable nets from
  a margin of 130 ps measured on the extraction of route_192j, where the
  wire resistance of these nets, not their capacitance, exceeds the
  estimate. The cause is not traced (runs/signoff_fifth.rst).
- Port registers. Within sign-off's 41.65 ps at every corner (32.8 ps at
  SS on the present layout, run signoff_t; 33.7 ps on the release layout,
  run signoff_p; 32.9 ps on that of eco_192n, run signoff_o), but over the
  30 ps that specification section 8.3 sets.
- Clock-pin slew. 57.1 ps at TT on an egress history register under a
  cloned gate (run signoff_t), within sign-off's 60 ps by 2.9 ps; the
  release layout had 42.4 ps. The register sits on a leaf net of a copy's
  tree whose BUFx12 drives 9 registers spread over 59 by 32 um (read from
  the final database). The flow holds clock nets to 65 ps at SS
  at the tree stage only, on estimated wires, and does not check them
  after routing.
- Clock tree. The budget of specification section 11.2.1 is missed, and
  `make clock_report_tree` and `make clock_report_route` fail, the only
  checks of `make signoff` that do. On the routed layout of the present
  flow (run signoff_t, as in eco_192r) the `clk`
  registers skew by 86.7 ps at SS (budget 83) and 44.2 ps at FF (50),
  their insertion delay reaches 513.8 ps at SS (450) and 306.8 ps at FF
  (280), and the macros are 39.4 to 129.7 ps early at SS (50 to 100) and
  24.7 to 71.5 ps at FF (30 to 50). On the release layout (run signoff_p)
  the figures were 97.4 / 56.7 ps of skew and 591.0 / 372.8 ps of
  insertion. Five trials of the tree script (runs/clock_budget.rst) found
  a floor of 448.5 ps at SS set by the egress registers behind one gate
  each across the die height; cloning the gates by region removed it
  (runs/gate_cloning.rst), and the insertion delay left is the path from
  the `clk` pin on the south edge to the centre of the die (about 152 ps
  at SS) and six levels of the register tree. The macro taps are chosen
  at FF from the tree's nets and land 24.7 to 71.5 ps early against a
  target of 40 ps. Design review finding K1 stays open.
- Scan shift simulation. On the present layout every chain flushes in the
  zero-delay Icarus simulation (`make scan_shift` in run signoff_t). On
  the final netlist of the release 4 of the 12 chains shifted wrong there
  (run signoff_p, as on eco_192k and eco_192n: chains 8 to 11, their
  output fitting chains 1 to 6 flops shorter), while the hand-off's chain
  check and sign-off's shift hold passed and all 12 chains flushed with
  100 ps on every register output; the zero-delay run depends on races
  between clock tree branches in the simulator, so a later layout can
  fail it again.
- Hold margin. Hold is met at sign-off, by 3.35 ps at FF (run signoff_t);
  the block keeps little margin for a top level whose flat timing reads hold inside the
  block worse than the block's own views do. No flat timing with a top was
  run.
- Lane stripes. A lane padded for placement needs more than its stripe at
  the placement density, so lanes overlap their neighbours' stripes
  (design review F4), and the ring-domain reset synchronizer at the south
  edge lengthens the last chain (F6).
- Utilization. The legal placement of the present flow is 50.8 percent
  full, 0.2 points under the top of the floorplan check's window of 45 to
  51 percent (run back_192q; the release layout had 51.3 percent).
- Activity in the flow's IR estimate. `make ir` now reads the workload
  activity of every clock gate, macro pin and gate copy (design review
  finding K2, fixed; runs/ir_activity.rst), but 16 of the 212 copies'
  outputs read a rate other than their gate's in the timer, though their
  signals are equal; the cause is not traced. Sign-off's power and IR
  checks simulate the final netlist and do not depend on it.
- Routed ECO with new cells. The ECO stage swaps threshold-voltage flavors
  only, which changes no wire. `ECO_REPAIR=route` runs the resizer on the
  routed database and routes the changed nets again (`flow/eco_route.tcl`,
  runs/eco_recipe.rst); it has run only on the kit's gcd example, and
  would cost this block about two hours at 12 threads. The slew and port
  misses were fixed before routing instead (runs/signoff_fifth.rst).
- Capture. The capture SDC holds `rst_n` at 1, so the reset bypass is not
  timed at speed; patterns that assert a reset pin must capture at the
  shift rate (specification section 8.3). In signoff_n capture passes with
  func.
- Release. Release 1.0 rests on `make signoff` from a clean checkout of
  050ec2d (run signoff_p), whose flow inputs equal the release's; sign-off
  was not run again on the release commit itself. The present layout
  (signoff_t) has not been released, and `signoff run --release` has not
  run on it. runs/signoff.csv holds its figures, written by `signoff run
  --record` on the same database (run signoff_u, SIGNOFF PASS).
- Global-route repair. Its incremental routes see only the nets that it
  changed, so its overflow check counts those nets alone.
- Size. The block synthesizes to 151,788 cells, 8 percent over the plan of
  140,000 that specification section 11.1 set at the first synthesis, and
  within the size check's 210,000.
- Mutants. Four mutants survive the bench. The egress look-ahead bit
  `look_position[4]` stuck at 0 is proved equivalent over the egress window
  and rewriter (`make mutant_proofs`, `formal/`). The walker's over-limit
  compare when no chunk is decoded is reachable (a packet cut by two idle
  cycles). On lane 0 four rules of `make mutant_proofs` settle it: the
  compare stops only cut packets (`walk_no_chunk`); a second walker with
  the edit beside the lane's own differs only in its done flag and reason,
  only while the lane holds a cut packet (`walk_shadow`); the result table
  gives the same outputs whatever reason lane 0 reports then
  (`walk_reason`, with its reason entry differing only where the entry is
  invalid or a protocol error); and such a reason changes no output of the
  order checker (`walk_checker`). Each has a broken twin that must fail.
  `walk_reason` counts only the cycles before the first overflow of the
  table's queue, which no proof excludes (the table's own assertion and the
  lane timing do); lanes 1 to 4 rest on the lanes being alike; and the
  chaining of the four rules is an argument, not one proof. The ingress cut-path compare is proved unreachable under
  the stream rules of specification section 2.1 (`tkeep` all ones without
  `tlast`). The BIST read enable stuck at 1 (in every cycle, not only on
  reads) is caught by the project's TAP and MBIST bench on the RTL, whose
  read count and whose new check of specification section 8.2 (no macro
  reads and writes one address in a cycle) both fail on it (`make
  tap_mbist_read_held`, 30,720 such cycles in 3 BIST runs); the rule
  `bist_read` of `make mutant_proofs` proves, with `scan_en` at 0 and from
  the zero state, that no read register it leaves stale is sampled by the
  BIST compare, the rotation register or the rewriter before the macro reads
  again; that nothing else reads those registers rests on reading the RTL.
  Sign-off's own bench does not
  see it, so sign-off still counts all four as survivors, within its limit.
- RTL comparison. Sign-off's rtl check passes, but compares only with
  scan_en at 0 and not the scan outputs, and 118 of 90,961 compare points
  rest on 20,000 random cycles rather than a proof (runs signoff_o and
  signoff_p; 119 of 90,960 in signoff_t).
- Idle cycles. At most one idle cycle between two beats of a packet is legal;
  two or more in a row end the packet as a protocol error (specification
  section 2.2). An upstream source that bunches its idle cycles is not served.
- The map queue is shown free of overflow for bursts of early starts (bench
  run burst), not proved for every mix of traffic.
- DRC runs on 114 of the die's 567 windows, which sign-off draws at random;
  the other windows were not checked (runs signoff_o, signoff_p and
  signoff_t).

## Tools

The project needs the tools of the chip machine image: Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and OpenSTA, KLayout, Python 3, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/vireo_ehn.toml` counts as signed off. The ASAP7 platform
files are read where the OpenROAD flow scripts install them (`$FLOW_HOME`).

## Test command

    make ci

This runs the reference model's self-check and compares the committed vectors
with a fresh generation, then `signoff run signoff/vireo_ehn.toml --only
lock,design,bench,coverage,mutants`, the flow through legal placement (it stops
on an unmatched constraint, an unconstrained endpoint, an illegal macro or an
unconnected supply), the floorplan and SLVT checks, `signoff run --early` on
the placed database, the four-state reset check on the synthesis netlist, the
shift simulation of a small two-chain case (which must pass, and fail with two
cells out of order), the scan-chain check on the stitched database, and
the TAP and MBIST runs on the RTL, then on a copy of the RTL whose BIST read
enable is held at 1, which must fail.

`make signoff` continues from the placement to GDS and the hand-off views,
runs the full `signoff run signoff/vireo_ehn.toml`, and then the four-state
check, the netlist bench, the TAP and MBIST runs, the scan shift simulation
with the kit's zero-delay models and with 100 ps on register outputs,
the floorplan, SLVT and scan checks, and the clock insertion and skew
reports after the tree and on the routed database (`make clock_report_tree
clock_report_route`, against the budget of specification section 11.2.1).
It takes hours and runs outside CI.

Each stage of the flow depends on content stamps of the committed files that
it reads (`build/flow/stamps`), so a new checkout of the same content keeps a
built folder and continues where it stopped, and a changed file rebuilds the
stages after it. Placement, the clock tree, global routing and detailed
routing run at fixed thread counts (`PLACE_THREADS`, `TREE_THREADS`,
`GROUTE_THREADS` at 8, `ROUTE_THREADS` at 12), the counts that built the
present layout, because another count can give another result.

## Hand-off views

`make handoff` writes the views for chip integration into `build/flow/handoff`
from the final database. `HANDOFF_DIR` and `HANDOFF_LOG` set other folders
for the views and their logs. Each corner and each test mode is read from the
final database in an OpenROAD session of its own, because with several
corners loaded the fast timing model takes the slow clock-to-output. The
scan-chain description is checked against the chains of the shift simulation
and against the final netlist, and `make handoff_scan_case`, which
`make handoff` also runs, shows that check failing on a copy that lacks one
flop. Nothing built is committed. The views are listed below.

| View | File | Contents |
|---|---|---|
| GDS | `vireo_ehn.gds` | final layout with its filler, decap and tap cells; the delay-line macro cell is empty, because the kit has no layout for it |
| LEF | `vireo_ehn.lef` | abstract with the signal pins on M4 (west, east) and M5 (north, south), the VDD and VSS straps on M9, and an obstruction over the die on each of M1 to M8 |
| Liberty | `vireo_ehn_slow.lib`, `vireo_ehn_typical.lib`, `vireo_ehn_fast.lib` | functional-mode timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with ideal drive at `clk`, `ring_clk` and `tck` |
| Netlist | `vireo_ehn.v` | final netlist with scan flops and lockup latches, without filler, decap and tap cells |
| SPEF | `vireo_ehn.spef` | extracted parasitics; the kit has one extraction rule set, so the file serves every corner |
| SDC | `vireo_ehn_func.sdc`, `vireo_ehn_shift.sdc`, `vireo_ehn_capture.sdc`, `vireo_ehn_bist.sdc` | each mode's constraints as sign-off reads them, written at the slow corner |
| Scan chains | `vireo_ehn_scan_chains.txt` | for each of the 12 chains its `scan_in` and `scan_out` ports, length and inversion, then every flop and lockup latch in shift order with its clock |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `vireo_ehn` |
| `models/` | the project's model of the `fakeregfile_64x64` macro |
| `model/` | the Python reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `tb/` | the self-checking testbench |
| `sim/` | netlist simulations: four-state reset check, netlist bench, TAP and MBIST runs, scan shift |
| `formal/` | equivalence proofs and rules for the mutants that survive the bench (`make mutant_proofs`) |
| `constraints/` | one SDC for each mode (func, shift, capture, bist) |
| `flow/` | synthesis to GDS: one script a stage, make rules, and the flow's checks |
| `signoff/` | sign-off configuration, locked limits and open rows |
| `doc/` | specification, interface and design-review documents |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv`, the main figures that `signoff run --record` writes |

Build outputs go to `build/`, which is not committed.
