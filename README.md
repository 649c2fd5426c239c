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

![Placed block](doc/placement.png)

The picture shows the legal placement of run back_192h (runs/route_third.rst,
commit 45d1f00 on c7a4fd7): the ten macros in black, parse lanes light blue,
egress window orange, gather red, rewriter brown, ring node green, and in grey
the mapped gates whose names carry no unit. The five parse lanes share the
west half and are not kept apart: the option scanners of three lanes spread
over most of the core height, which sets the worst setup paths. It is drawn
by `make picture` (`flow/picture.tcl` and `flow/picture.py`).

## Status

The block is **not signed off**. The RTL, the reference model and the
testbench are complete, and the bench, coverage and mutant runs pass on the
RTL. Every stage from synthesis to GDS, the hand-off views and `make signoff`
are written. The first full pass (RTL of 160be74) was routed with three
detailed-route passes, leaving 89,367 router violations, and taken to GDS,
hand-off views and the full sign-off run (runs/route_first.rst).

The detailed router could not clear that pass because the gather and egress
window logic packed the band between the macros and the east edge
(runs/gather_band.rst). Global placement now estimates congestion with the
global router and holds that band to 40 percent density while it places.
The frozen RTL was routed with it (runs/route_second.rst, commit 2f81b2c):
no router violation after 11 passes, and sign-off's DRC and LVS pass on its
GDS (run phys_g2), with setup -97.9 ps and hold -9.1 ps on extracted
parasitics.

The frozen RTL was then built again from synthesis with every optimization
at `-keepdc`, so that the netlist keeps each register of the RTL
(runs/route_third.rst, commit 45d1f00 and later). Sign-off's rtl check now
passes (run rtl_legal). The detailed route ended after 10 passes with no
violation and no net without wires (5,003 s at 12 threads), the ECO stage
swapped 1,078 cells between threshold-voltage flavors, and the final
database was streamed to GDS and written as hand-off views. On extracted
parasitics setup misses by 194.4 ps at SS (TNS -3.01 ns), in the option
scanners of lanes 2 and 3, whose registers the placement spreads over most
of the core height, and hold misses by 10.0 ps at FF on scan shift paths.

SIGNOFF_RESULT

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
| Throughput | at least 614 Gb/s | 614.6 Gb/s | bench `test=workload`, 160be74 |
| Latency | 32 cycles for every beat | checked on every output beat | bench, all vector runs |
| Bench runs | all pass | 12 of 12 | `.ci/run` on a clean checkout, 7e354bd |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 control (4 survivors) | `make function`, c7a4fd7 |
| Coverage | 90 % of lines and branches | 99.7 % lines, 96.8 % branches | `make function`, c7a4fd7 |
| Four-state reset check | no unknown control output | passed on the synthesis netlist | `make four_state`, 160be74 |
| Cells | about 51,000 placed (size limit 153,000 synthesized) | 146,376 synthesized, 152,363 placed | runs/place_third.rst, 160be74 |
| SLVT share | at most 35 % | 22.8 % of placed cells | `flow/count_slvt.tcl`, 160be74 |
| Aspect ratio, utilization | 1.3, 46 % | 1.301, 48.5 % (core 200.88 x 261.36 um) | runs/place_third.rst, 160be74 |
| Setup at SS, placed | within 5 % of 0.833 ns | WNS +2.7 ps, no violating endpoint | runs/place_third.rst, 160be74 |
| Static IR drop | at most 2.4 % at workload power | 1.72 % VDD, 1.88 % VSS (estimate, 84.6 mW) | runs/place_third.rst, 160be74 |
| MBIST | within 4,000 cycles | 1,834 cycles on RTL and on the synthesis netlist | bench `test=mbist`, `make gate_bench`, 8d5be0a |
| Scan | 12 chains within 2 % | 12 chains of 2,409 or 2,410 flops, two lockup latches in the last chain | runs/route_second.rst, 224c960 on c7a4fd7 |
| Scan shift simulation | every chain flushes | passed on the stitched netlist of the earlier RTL | `make scan_shift`, runs/back_first.rst |
| Hold after the clock tree | met at SS and FF | +10.2 ps SS, +7.3 ps FF, 198 hold buffers (placement parasitics) | runs/route_second.rst, 224c960 on c7a4fd7 |
| Setup after the clock tree | met at SS | -5.6 ps in a lane's option scanner (placement parasitics) | runs/route_second.rst, 224c960 on c7a4fd7 |
| Hold on global-route parasitics | met at SS and FF | -0.9 ps FF, +14.1 ps SS before repair, clock nets routed first | runs/clock_groute.rst, 31cbba8 on 160be74 |
| Port registers | within 30 ps of the mean arrival | `s_axis` -23.5/+14.1 ps, `m_axis` -19.8/+10.0 ps at SS | runs/route_second.rst, 224c960 on c7a4fd7 |
| Clock-pin slew | at most 60 ps at TT | 48.2 ps | runs/route_second.rst, 224c960 on c7a4fd7 |
| Routing, DRC, LVS, timing in every mode | clean | detailed route with no router violation after 11 passes; sign-off DRC and LVS pass; setup -97.9 ps and hold -9.1 ps on extracted parasitics (flow ECO reports) | runs/route_second.rst, 9249bf1 on c7a4fd7 |

## Open items

- Setup after the clock tree. On the spread placement the worst path misses
  by 5.6 ps on placement parasitics (runs/route_second.rst). The macro
  clocks are 31 to 66 ps early at FF against the 40 ps planned.
- Global-route timing. On the spread placement a lane's option-scanner path
  misses setup by 19.7 ps on global-route parasitics; its capturing register
  is clocked 105 ps before the launching one. The repair stage's incremental
  routes see only the nets that it changed, so its overflow check counts
  those nets alone.
- Physical checks. With the wire patches kept, sign-off's DRC (on 114 of
  the 567 windows that it draws) and LVS pass on the final layout of the
  frozen RTL (run phys_g2). Its routing check
  was run only on the earlier database without patches (run phys_g) and has
  not been run again. The hand-off views were written from that earlier
  database and must be written again.
- Timing on extracted parasitics. The routed frozen RTL misses setup by
  97.9 ps at SS (TNS -9.7 ns), on the select nets from
  `u_egress_window.bank_select` across the wider gather band to
  `u_gather.gather_data`, and hold by 9.1 ps (runs/route_second.rst).
- ECO stage. `flow/eco.tcl` stops in its setup repair with RSZ-0074 on the
  routed database of the frozen RTL, although every net is routed globally
  first: the router's tree for a two-pin net that already has detailed wires
  reaches one pin. No repair has run on extracted parasitics, and the final
  database is the routed one unchanged (ECO_REPAIR=none).
- RTL comparison. Yosys merges flip-flops with equal inputs and ties off
  flip-flops that settle to a constant, so 438 registers of the RTL have no
  partner in the netlist and sign-off's rtl check fails on every register
  they feed. A synthesis with each opt step at `-keepdc`, tried outside the
  flow, kept all but 18 unobservable policy bits (151,415 cells); it needs a
  full rebuild and has not been signed off.
- Size. The block synthesizes to 2.9 times the planned 51,000 cells, within
  the size limit. The units that an area reduction would target are listed in
  specification section 11.1.
- Four mutants survive the bench: the egress look-ahead bit
  `look_position[4]` stuck at 0, the ingress cut-path length compare, the BIST
  read enable stuck at 1 during writes, and the walker's over-limit compare
  when no chunk is decoded. For each, a reading of the RTL finds no input that
  changes an output (the first two are masked by valid bits and by the cut
  packet's forced PROTOCOL pass, the BIST's extra reads are overwritten before
  use, the walker's is only a one-chunk delay of the same pass reason). These
  are arguments, not proofs: sign-off's own proofs stayed undecided.
- Idle cycles. At most one idle cycle between two beats of a packet is legal;
  two or more in a row end the packet as a protocol error (specification
  section 2.2). An upstream source that bunches its idle cycles is not served.
- The map queue is shown free of overflow for bursts of early starts (bench
  run burst), not proved for every mix of traffic.
- The workload VCD annotates only registers, ports and macro pins (5 % of
  pins); sign-off's power check needs the workload on the final netlist.
- Sign-off of the first pass. `signoff run signoff/vireo_ehn.toml` ran in
  full on the first-pass layout (RTL of 160be74, run signoff_first). It
  passed lock, design, bench, coverage, mutants, gatesim, size, equiv,
  structure, placement, grid, macros, power, ir, parasitics and corners, and
  failed slack, electrical, drc, lvs, rtl and crossings. On the global-route
  database of the frozen RTL (run groute_checks) crossings now passes, since
  no chain ends on a ring-clock flop, and rtl still fails: 5,684 register
  next states and 1,302 macro inputs are not matched, with 438 RTL
  registers unpaired. Each miss stands in `signoff/pending`.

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
cells out of order), and the scan-chain check on the stitched database.

`make signoff` continues from the placement to GDS and the hand-off views,
runs the full `signoff run signoff/vireo_ehn.toml`, and then the four-state
check, the netlist bench, the scan shift simulation and the floorplan, SLVT
and scan checks on the final netlist. It takes hours and runs outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `vireo_ehn` |
| `models/` | the project's model of the `fakeregfile_64x64` macro |
| `model/` | the Python reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `tb/` | the self-checking testbench |
| `sim/` | netlist simulations: four-state reset check, netlist bench, scan shift |
| `constraints/` | one SDC for each mode (func, shift, capture, bist) |
| `flow/` | synthesis to GDS: one script a stage, make rules, and the flow's checks |
| `signoff/` | sign-off configuration, locked limits and open rows |
| `doc/` | specification, interface and design-review documents |
| `runs/` | the run table and a record of each run that decided something |

Build outputs go to `build/`, which is not committed.
