# Vireo-EHN

Vireo-EHN is the IPv6 extension-header normalizer of one 400GbE port. It takes
a 512-bit AXI4-Stream at 1.2 GHz, walks each packet's chain of Hop-by-Hop,
Destination Options, Routing and Fragment headers, removes padding-only and
repeated headers, sorts the rest into the order of RFC 8200 section 4.1 and
rewrites the next-header fields and the payload length, with a constant
latency of 32 cycles. A delay line of ten 64 x 64 register-file macros holds
every beat while the chain is parsed. Per-type policy and counters sit on a
register ring, and a TAP runs the memory BIST and sets test mode. Its state
machine, instruction register, BYPASS and IDCODE follow IEEE 1149.1, and it
has no boundary-scan register.
The block is implemented in ASAP7 with the project's own Yosys and OpenROAD
scripts, with scan chains, memory BIST and the TAP.

![Routed block](doc/layout.png)

The routed block of run eco_192t (the repaired RTL of 35cc3ed with the
flow of 5864306, the first layout of the repaired design), drawn from its GDS by `make route_picture`:
signal routing on M4 to M7 shaded by wire density, the power grid in grey,
the ten delay-line macros and the die outlined in black.

## Status

**The block is not signed off as the project defines it, which asks for
SIGNOFF PASS, every check of `make signoff` passing and nothing listed in
`signoff/pending`. The layout of this commit's flow is built to GDS and
hand-off views (runs back_192v, groute_192w, route_192w, eco_192w); `make
signoff` has not run on it.** The RTL and
constraints repair six faults found after layout (section 7 of
doc/design_review.rst): a normalized jumbogram kept a Jumbo Payload Length
that counted removed headers (such packets now pass with reason JUMBO), the
TAP loaded its update stage on the rising edge of `tck`, MBIST_STATUS could
pair done with another run's fail bits, the macro's setup and hold checks
were timed at 50 ps instead of 55 ps, `scan_en` was timed in no mode, and a
row of `signoff/pending` could excuse more than its figure. Each fault has a
test that fails on the design before the repair and passes after it.

Two layouts of the repaired design reached GDS and hand-off views. The
first (run eco_192t, flow of 5864306) had a `clk` tree and port registers
worse than those of the layout before the repairs (run eco_192r). The flow
of 44bfac2 mends the causes found (runs/tree_repair.rst): the tree stage
pads a leaf driver that also feeds tree cells after its output, moves the
cells above late branches to a faster flavor, and chooses the macros' taps
at both corners; the ECO stage adds two clock rounds that balance the tree
by flavor on the routed parasitics. Its layout (tree back_192v, route
route_192v, ECO eco_192v) reads, routed, `clk` skew 68.6 / 38.2 ps at SS /
FF, insertion 507.8 / 308.3 ps, macros 54.4 to 82.6 / 27.2 to 47.9 ps early
and port registers 27.7 ps from the mean on the ECO's timing: each better
than eco_192r's figures (86.7 / 44.2, 513.8 / 306.8, 39.4 to 129.7 / 24.7 to
71.5, 32.8 ps) but the FF insertion, and the skew and macros at SS meet the
budget. Five load pins of two nets read 333 to 357 ps at SS against the 320
ps slew limit there. The flow of this commit mends both: the global-route
repair repairs slew again after timing repair (on groute_192w the two nets'
far pins read 143 and 87 ps on the estimate), and the ECO's clock moves
keep 6 ps of setup instead of 10 ps (the clock round alone so, run
eco_clock_k on eco_192v, reads the FF insertion at 305.6 ps).

The layout of this commit's flow (tree back_192v, global route groute_192w,
detailed route route_192w, ECO eco_192w, all built again from an empty
folder) reads, routed, `clk` skew 69.2 / 35.8 ps at SS / FF, insertion
507.0 / 305.2 ps, macros 54.5 to 81.3 / 27.3 to 49.8 ps early, port
registers 26.7 ps from the mean on the ECO's timing, setup +6.1 ps at SS and
hold +5.0 ps at FF on the ECO's timing, and no pin over a slew limit there.
Each clock figure is better than eco_192r's; the skew and macros at SS and
the FF skew and latest macro meet the budget, and `signoff/pending` lists
the three that miss (insertion at SS and FF, earliest macro at FF) with
these figures, so `make clock_report_route` passes on it. Sign-off's checks
have not run on this layout.

What has run on the repaired design (records: runs/repair_layout.rst,
runs/tree_repair.rst):

- sign-off's lock, design, bench, coverage and mutant checks pass on the
  RTL (run function_s); the crossing check passes in every mode on the
  legal placement;
- with the flow of 5864306, the layout runs synth_192s, back_192s,
  groute_192s, route_192t and eco_192t (final database, GDS and hand-off
  views), and on its final database sign-off's timing and electrical
  checks (run slack_t, `signoff run --only slack,electrical`: 96 of 96 and
  25 of 25 items, setup +6.06 ps at SS, hold +3.48 ps at FF with the
  macro's checks at 55 ps, `scan_en` in shift setup +1.23 ns and hold +10.7
  ps); on its final netlist the four-state reset check, the netlist bench,
  the TAP and MBIST runs and the zero-delay scan shift simulation pass;
- with the flow of 44bfac2, the tree and repair of back_192v from the
  stitched database of back_192s, the global route groute_192v, the
  detailed route route_192v and `make handoff` (eco_192v: ECO, final
  database, GDS, hand-off views, chain check), `make clock_report_route`
  and the TAP and MBIST runs on it, and sign-off's slack and electrical
  checks (run slack_v: 96 of 96 slack items, setup +8.9 ps at SS, hold
  +5.3 ps at FF; electrical fails on the five slew pins); its clocks check was stopped
  unfinished;
- with the flow of this commit, from an empty build folder, `make -j6
  handoff`: the tree and repair (the figures of back_192v again), the
  global route (the figures of groute_192w again: no overflow, setup
  +8.41 ps and hold +15.00 ps on the estimate, no pin over a limit), the
  detailed route route_192w (ten passes, 125,278 to 0 violations, 4,636 s
  at 12 threads), the ECO, final database, GDS and hand-off views of
  eco_192w (chain check passes), and `make clock_report_route` on it.

Not run on the present flow's layout: `make signoff` (sign-off and the
project's netlist checks), and the release run.

The known limits of the block, each with its figure and run, are in
section 8.2 of doc/integration.rst, and the order of the layouts in
runs/history.rst. The layout of eco_192r, the design before the repairs,
passed `make signoff` from a clean clone of 2746a37 (run signoff_t,
runs/signoff_cloned.rst) with SIGNOFF PASS under the earlier constraints.

**Release 1.0** is commit 2685a5c. Its layout (run release_a) passed
sign-off in `make signoff` (run signoff_p) and in the release run (run
release_p), both SIGNOFF PASS with setup +4.15 ps at SS and hold +4.33 ps at
FF (runs/release_one.rst). It has the six faults above. On that layout the
zero-delay scan shift simulation fails 4 of 12 chains, the floorplan check
misses (51.3 percent against at most 51) and both clock reports miss
(routed skew 97.4 / 56.7 ps, insertion 591.0 / 372.8 ps at SS / FF). The
layout of eco_192r was built again from an empty folder with the same
result byte for byte (runs/empty_build.rst); no release was cut from it.

## Targets

Each figure names its run and commit; runs are listed in runs/runs.csv.
Figures of function_s, synth_192s, back_192s, back_192v, eco_192w,
eco_192v, eco_192t and slack_t are of the repaired RTL of this commit;
back_192v and eco_192w are built with this commit's flow, eco_192v with the
flow of 44bfac2,
whose global-route repair and ECO clock rounds differ, and back_192s,
eco_192t and slack_t with the flow of 5864306, whose tree and ECO differ
(slack_t is `signoff run --only slack,electrical` on the final database of
eco_192t, not a sign-off). The
others are from sign-off run signoff_t (`make signoff`, clean clone of
2746a37 with the built folder of eco_192r), on the layout of eco_192r, the
design before the repairs, timed with the macro checks at 50 ps and
`scan_en` in no mode; they have not been measured on the present layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 614 Gb/s | 614.6 Gb/s | bench `test=workload`, function_s |
| Latency | 32 cycles for every beat | checked on every output beat | bench, every vector run, function_s |
| Bench runs | all pass | 17 of 17 items of sign-off's bench check | function_s |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 control | function_s |
| Coverage | 90 % of lines and branches | 99.7 % lines, 97.9 % branches | function_s |
| Setup, every mode | met at SS | +6.06 ps (worst mode func, also capture and bist); `scan_en` in shift +1.23 ns | slack_t |
| Hold, every mode | met at FF | +3.48 ps, with the macro's hold check at 55 ps (macro pins +14.1 ps); `scan_en` in shift +10.7 ps at SS, +28.8 ps at FF | slack_t |
| Data-pin slew | at most 320 ps at SS | 311.6 ps (slack_t); 357.5 ps on the ECO's timing of eco_192v (5 pins over, flow of 44bfac2); no pin over on the ECO's timing of eco_192w (this commit's flow); not measured by sign-off since slack_v | slack_t; eco_192v; eco_192w |
| Clock-pin slew | at most 60 ps at TT | 57.1 ps | signoff_t |
| Port registers | within 30 ps of the mean arrival (section 9.4); sign-off's limit 41.65 ps | 32.8 ps in signoff_t (the figure listed); 26.7 ps at SS on the ECO's timing of eco_192w (this commit's flow); not measured by sign-off since | signoff_t; eco_192w |
| Clock skew and insertion, `clk` (section 11.2.1) | skew 83 / 50 ps, insertion 450 / 280 ps at SS / FF; macros 50 to 100 / 30 to 50 ps early | after the tree: skew 59.3 / 36.8 ps, insertion 525.1 / 325.7 ps, macros 57.5 to 78.9 / 29.0 to 46.5 ps (misses listed); routed (eco_192w): skew 69.2 / 35.8 ps, insertion 507.0 / 305.2 ps, macros 54.5 to 81.3 / 27.3 to 49.8 ps (insertion and FF earliest macro miss, listed) | `make clock_report_tree`, back_192v; `make clock_report_route`, eco_192w |
| Power at TT, workload | no limit (the IR drop limit applies at this power) | 169.8 mW | signoff_t |
| Static IR drop | at most 2.4 % | 1.55 % VDD, 1.68 % VSS | signoff_t |
| Routing, DRC, LVS | clean | 0 of 177,436 nets open, DRC and LVS pass (DRC on 114 of 567 windows) | signoff_t |
| Utilization, aspect ratio | 46 %, 1.3 | 50.8 % at legal placement (check window 45 to 51 %), 1.301 | `make check_floorplan`, back_192s |
| SLVT share | at most 35 % | 22.2 % of placed cells at legal placement (back_192s); 21.5 % of cells after the ECO | `make slvt`, back_192s; eco_192t |
| Cells | 140,000 planned, size limit 210,000 | 152,149 synthesized | synth_192s, 35cc3ed |
| MBIST | within 4,000 cycles from the end of the wait for an empty pipeline to done (specification section 8.2) | 1,830 cycles from the first ring read of BIST running 1 to the first of 0, wait included (1,834 in signoff_t). Through the TAP, done read 0 at 1,801 and 1 at 2,185 cycles from the falling edge of `tck` in Update-DR that loads the start level to the capture (the rising edge of `tck` that leaves Capture-DR) of MBIST_STATUS (eco_192v) | `make gate_bench` on the final netlist of eco_192t; TAP and MBIST runs (sim/tap_mbist.py, 21 runs pass) on the final netlist of eco_192v |
| Scan | 12 chains within 2 % | 12 chains of 2,457 or 2,458 flops | back_192s, 35cc3ed |
| Scan shift simulation | every chain flushes | 12 of 12 chains, zero-delay (eco_192t); with 100 ps on register outputs in signoff_t only | `make scan_shift` on the final netlist of eco_192t |
| Four-state reset check | no unknown control output | passes on the final netlist | `make four_state`, eco_192t |

## Tools

The project needs the tools of the chip machine image: Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and OpenSTA, KLayout,
Python 3, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run signoff/vireo_ehn.toml` counts as signed
off. The ASAP7 platform files are read where the OpenROAD flow scripts
install them (`$FLOW_HOME`).

## Test command

    make ci

This runs the reference model's self-check and compares the committed vectors
with a fresh generation, then `signoff run signoff/vireo_ehn.toml --only
lock,design,bench,coverage,mutants`, the flow through legal placement, the
floorplan and SLVT checks, `signoff run --early` on the placed database, the
four-state reset check on the synthesis netlist, the shift simulation of a
small two-chain case (which must pass, and fail with two cells out of
order), the scan-chain check on the stitched database, the TAP and MBIST
runs on the RTL and on a copy whose BIST read enable is held at 1 (which
must fail), the bench's ring reset run on a copy whose ring node loads its
snapshot registers in every cycle but the copy cycle (which must fail on the
reads of 0 after each ring reset; `sim/rtl_bench.py`), and the decisions of
the clock reports and of the floorplan check on committed report lines
(which must fail without the rows that list the misses, and with rows whose
figures are better than the measured ones).

`make signoff` continues from the placement to GDS and the hand-off views,
runs the full `signoff run signoff/vireo_ehn.toml` (with `SIGNOFF_RELEASE=1`,
`--release`) and beside it the four-state check, the netlist bench, the TAP
and MBIST runs, the scan shift simulations, the floorplan, SLVT and scan
checks and the clock reports after the tree and on the routed database, and
fails if any of them fails. It takes hours and runs outside CI. Each flow stage depends on content stamps of the
committed files that it reads, so a new checkout of the same content keeps a
built folder. Placement, the tree and global routing run at 8 threads and
detailed routing at 12 (`PLACE_THREADS`, `TREE_THREADS`, `GROUTE_THREADS`,
`ROUTE_THREADS`), since another count can give another layout. `make digest`
writes a sorted listing of each stage database, and `make digest_compare
DIGEST_OTHER=DIR` compares them with another build's.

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
| `sim/` | netlist simulations: four-state reset check, netlist bench, TAP and MBIST runs, scan shift; the bench on a copy of the RTL |
| `formal/` | equivalence proofs and rules for the mutants that survive the bench (`make mutant_proofs`) |
| `constraints/` | one SDC for each mode (func, shift, capture, bist) |
| `flow/` | synthesis to GDS: one script a stage, make rules, and the flow's checks |
| `signoff/` | sign-off configuration, locked limits and open rows |
| `doc/` | specification, interface and design-review documents |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv`, the main figures that `signoff run --record` writes |

Build outputs go to `build/`, which is not committed.
