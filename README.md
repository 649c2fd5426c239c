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

The routed block of run eco_192w, drawn from its GDS by `make
route_picture`: signal routing on M4 to M7 shaded by wire density, the power
grid in grey, the ten delay-line macros and the die outlined in black.

## Status

**The block is not signed off. The project defines sign-off as SIGNOFF
PASS of `make signoff` with nothing listed in `signoff/pending`. `make
signoff` on the present layout (run signoff_w) ran to its end with SIGNOFF
FAIL, on sign-off's `record` check alone, and `signoff/pending` lists three
targets of the `clk` budget that the layout misses: the insertion delay at
SS and at FF, and the earliest macro at FF.**

The present layout, eco_192w, is the RTL of 35cc3ed with the flow and
constraints of 53055c8, which equal this commit's, built from an empty
build folder by `make -j6 handoff` (tree back_192v, global route
groute_192w, detailed route route_192w, ECO, final database, GDS and
hand-off views eco_192w). `make signoff` ran on it from a checkout of
7868e3c with that build folder (run signoff_w, runs/signoff_repaired.rst):

- every check of sign-off passed but `record`, which found three figures
  moved from `runs/signoff.csv`, the record of the layout before the
  repairs: timed endpoints 274,966 against 244,950, exceptions 15 against
  17, excepted endpoints 5,350 against 5,358. The repaired constraints time
  `scan_en` in shift mode and no longer carry the two exceptions of the BIST
  status crossing, which accounts for the three. The mend is to write the
  file with `make signoff SIGNOFF_FLAGS=--record` and commit it;
- every project check of `make signoff` passed: the four-state reset check,
  the netlist bench, the TAP and MBIST runs, both scan shift simulations,
  the floorplan, SLVT and scan checks, and both clock reports with their
  three misses listed.

`runs/signoff.csv` at this commit is still the record of the layout before
the repairs. The layout was built again from an empty build folder on another
machine, with each stage's figures of the first build and the same final
netlist byte for byte. `make signoff SIGNOFF_FLAGS=--record` on it (run
signoff_y) was stopped unfinished: its routing check and its record were
still running, and every check that had ended passed
(runs/signoff_repaired.rst). The figures below are those of signoff_w.

Open:

- sign-off's `record` check, whose figures in `runs/signoff.csv` are still
  those of the layout before the repairs (signoff_w: timed endpoints,
  exceptions and excepted endpoints moved, as listed above);
- `clk` insertion delay, routed, 507.0 ps at SS and 305.2 ps at FF
  against 450 / 280 ps (specification section 11.2.1), and after the tree
  525.1 / 325.7 ps; the earliest macro at FF is 27.3 ps early routed and
  29.0 ps after the tree, against at least 30 ps. Each stands in
  `signoff/pending` with its figure and cause, and the flow's clock
  reports pass with them listed;
- the release run (`SIGNOFF_RELEASE=1`, `--release`) has not run on this
  layout.

The known limits of the block, each with its figure and run, are in
section 8.2 of doc/integration.rst, and the order of the layouts in
runs/history.rst.

**Release 1.0** is commit 2685a5c (runs/release_one.rst). It has the six
faults that section 7 of doc/design_review.rst lists, each repaired in the
present RTL with a test that fails before the repair.

## Targets

Each figure names its run; runs are listed in runs/runs.csv. Sign-off run
signoff_w and the project checks of its `make signoff` read the present
layout (eco_192w) and RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 614 Gb/s | 614.6 Gb/s | bench `test=workload`, signoff_w |
| Latency | 32 cycles for every beat | checked on every output beat | bench, every vector run, signoff_w |
| Bench runs | all pass | 17 of 17 items of sign-off's bench check; the netlist bench 8 of 8 runs on the final netlist | signoff_w |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 control | signoff_w |
| Coverage | 90 % of lines and branches | 99.7 % lines, 97.9 % branches | signoff_w |
| Setup, every mode | met at SS | +7.27 ps (func, capture and bist); `scan_en` in shift +1.22 ns | signoff_w |
| Hold, every mode | met at FF | +5.00 ps in every mode, at a scan-in pin; +15.3 ps at SS | signoff_w |
| Data-pin slew | at most 320 ps at SS | 305.6 ps, no pin over in any mode | signoff_w |
| Clock-pin slew | at most 60 ps at TT | 45.7 ps | signoff_w |
| Port registers | within 30 ps of the mean arrival (section 9.4), at SS and FF | 26.8 ps at SS, 13.3 ps at FF (`clk`, modes func, capture and bist) | sign-off's clocks check, signoff_w |
| Clock skew and insertion, `clk` (section 11.2.1) | skew 83 / 50 ps, insertion 450 / 280 ps at SS / FF; macros 50 to 100 / 30 to 50 ps early | routed: skew 69.2 / 35.8 ps, insertion 507.0 / 305.2 ps, macros 54.5 to 81.3 / 27.3 to 49.8 ps early (insertion and FF earliest macro miss, listed); after the tree: skew 59.3 / 36.8 ps, insertion 525.1 / 325.7 ps, macros 57.5 to 78.9 / 29.0 to 46.5 ps (the same misses, listed) | `make clock_report_route` and `make clock_report_tree` in signoff_w, on eco_192w and back_192v |
| Power at TT, workload | no limit (the IR drop limit applies at this power) | 168.4 mW | signoff_w |
| Static IR drop | at most 2.4 % | 1.54 % VDD, 1.70 % VSS | signoff_w |
| Routing, DRC, LVS | clean | 0 of 176,654 signal nets open, 0 router violations, DRC and LVS pass (DRC on 114 of 567 windows) | signoff_w |
| Utilization, aspect ratio | 46 %, 1.3 | 50.8 % at legal placement (check window 45 to 51 %), 1.301 | `make check_floorplan` in signoff_w |
| SLVT share | at most 35 % | 22.2 % of placed cells at legal placement | `make slvt` in signoff_w |
| Cells | 140,000 planned, size limit 210,000 | 151,873 synthesized, 140,215 buffers and ties aside; 177,905 placed | signoff_w |
| MBIST | within 4,000 cycles from the end of the wait for an empty pipeline to done (specification section 8.2) | 1,830 cycles from the first ring read of BIST running 1 to the first of 0, wait included, on the final netlist and on the RTL. Through the TAP, done read 0 at 1,801 and 1 at 2,185 cycles from the falling edge of `tck` in Update-DR that loads the start level to the capture (the rising edge of `tck` that leaves Capture-DR) of MBIST_STATUS; 21 runs pass (doc/netlist_tests.txt) | `make gate_bench` and `make tap_mbist` on the final netlist in signoff_w; bench run mbist, signoff_w |
| Scan | 12 chains within 2 % | 12 chains of 2,457 or 2,458 flops, 0.04 % apart | `make check_scan` in signoff_w |
| Scan shift simulation | every chain flushes | 12 of 12 chains, zero-delay and with 100 ps on every register output | `make scan_shift`, `make scan_shift_qdelay` on the final netlist in signoff_w |
| Four-state reset check | no unknown control output | passes on the final netlist | `make four_state` in signoff_w |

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
fails if any of them fails. `make signoff SIGNOFF_FLAGS=--record` gives the
sign-off run `--record`, which writes its figures to `runs/signoff.csv`
after a change that moves them; the file is then committed. It takes hours and runs outside CI. Each flow stage depends on content stamps of the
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
| `sim/` | netlist simulations: four-state reset check, netlist bench, TAP and MBIST runs, scan shift; the bench on a copy of the RTL; `tap_excerpt.py`, which writes doc/netlist_tests.txt from the output of `make signoff` |
| `formal/` | equivalence proofs and rules for the mutants that survive the bench (`make mutant_proofs`) |
| `constraints/` | one SDC for each mode (func, shift, capture, bist) |
| `flow/` | synthesis to GDS: one script a stage, make rules, and the flow's checks |
| `signoff/` | sign-off configuration, locked limits and open rows |
| `doc/` | specification, interface, design-review and integration documents, the layout picture and the netlist test excerpt |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv`, the main figures that `signoff run --record` writes |

Build outputs go to `build/`, which is not committed.
