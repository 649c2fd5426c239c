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

The picture shows the legal placement of run place_192c (runs/runs.csv): the ten
macros in black, parse lanes light blue, egress window orange, gather red,
rewriter brown, ring node green, and in grey the mapped gates whose names carry
no unit. It is drawn by `flow/picture.tcl` and `flow/picture.py`.

## Status

The block is **not signed off**. The RTL, the reference model and the
testbench are complete and the bench passes on the RTL. The flow reaches a
legal placement at full size, and CI's checks (lock, design, bench, coverage,
mutants, the early sign-off run and the floorplan and SLVT checks) pass. The
block is 2.8 times the planned cell count, placed setup misses the 0.833 ns
period by 334 ps, and the IR estimate is three times its limit. Clock trees,
scan stitching, routing, GDS and the full sign-off have not been run.

The targets and the measured figures are listed below. Each figure names the
run and the commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 614 Gb/s | 614.6 Gb/s | bench `test=workload`, ff2afc7 |
| Latency | 32 cycles for every beat | checked on every output beat | bench, all vector runs |
| Bench runs | all pass | 12 of 12 | `signoff --only design,bench,mutants`, ff2afc7 |
| Mutants | 85 % of 30, 70 % of 20 control | 90 % (27 of 30), control 90 % (18 of 20) | `signoff --only design,bench,mutants`, ff2afc7 |
| Coverage | 90 % of lines and branches | 99.5 % lines, 96.4 % branches | `signoff --only coverage`, a56c8bc |
| Cells | about 51,000 placed | 134,207 synthesized, 140,730 placed at 192 bytes | runs/place_second.rst, 145d566 |
| SLVT share | at most 35 % | 27.4 % of placed cells | `flow/count_slvt.tcl`, 145d566 |
| Aspect ratio, utilization | 1.3, 46 % | 1.300, 48.4 % after repair (core 194.40 x 252.72 um) | runs/place_second.rst, 145d566 |
| Setup at SS, placed | within 5 % of 0.833 ns | WNS -334.2 ps, TNS -53.5 ns | runs/place_second.rst, 145d566 |
| Static IR drop | at most 2.4 % at workload power | 7.5 % VDD, 6.2 % VSS (estimate, activity 0.2, 139 mW) | runs/place_second.rst, 145d566 |
| MBIST | within 4,000 cycles | 1,834 cycles on RTL | bench `test=mbist`, ff2afc7 |
| Scan | 12 chains within 2 % | not stitched | |
| Routing, DRC, LVS, timing in every mode | clean | not run | |

## Open items

- Size. The parse lanes, the egress window and the gather are each several
  times their planned size (runs/synth_first.rst). The planned size in the
  specification is corrected, and the units that an area reduction would
  target are listed there.
- Timing. Placed slow-corner setup misses the period by 334 ps, in the
  parse lanes' scanner and walker loops (runs/place_second.rst).
- IR drop. The estimate uses a fixed switching activity, not the
  workload's, and is three times the limit.
- Not yet built: scan stitching with lockup latches, the clock trees, timing
  repair at both corners, routing, GDS, the hand-off views, the gate-level
  and four-state simulations, and the full sign-off run.
- Five mutants survive the bench and want better tests: the walker's
  over-limit compare (`ehn_chain_walker.sv` lines 174 and 175), the egress
  look-ahead bit `look_position[4]` and the ingress cut-path length compare
  (both believed to change no output, not proved), and the BIST read enable
  stuck at 1 during writes.
- The map queue is shown free of overflow for bursts of early starts (bench
  run burst), not proved for every mix of traffic.
- The map deadline holds for windows up to 216 bytes (specification section
  5.6), narrower than the accepted range of 192 to 320.
- `signoff/pending` holds no rows: every check that CI runs passes. The
  checks that need a routed layout have not been run and are listed above.

## Tools

The project needs the tools of the chip machine image: Yosys with
`read_slang`, Verilator, OpenROAD and OpenSTA, Python 3, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/vireo_ehn.toml` counts as signed off. The ASAP7 platform
files are read where the OpenROAD flow scripts install them (`$FLOW_HOME`).

## Test command

    make ci

This runs the reference model's self-check and compares the committed vectors
with a fresh generation, then `signoff run signoff/vireo_ehn.toml --only
lock,design,bench,coverage,mutants`, the flow through legal placement (it stops on an
unmatched constraint, an unconstrained endpoint, an illegal macro or an
unconnected supply), the floorplan check, and `signoff run --early` on the
placed database.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `vireo_ehn` |
| `models/` | the project's model of the `fakeregfile_64x64` macro |
| `model/` | the Python reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `tb/` | the self-checking testbench |
| `constraints/` | one SDC for each mode (func, shift, capture, bist) |
| `flow/` | synthesis, scan swap, floorplan, power grid, placement and checks |
| `signoff/` | sign-off configuration, locked limits and open rows |
| `doc/` | specification, interface and design-review documents |
| `runs/` | the run table and a record of each run that decided something |

Build outputs go to `build/`, which is not committed.
