#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py    Shift simulation through every stitched scan chain
# ---------------------------------------------------------------------------

import argparse
import json
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl

SHIFT_PERIOD_NS = 10
TCK_HALF_NS     = 20
PEEK_CYCLES     = 16
RANDOM_EXTRA    = 64
FLUSH_EXTRA     = 8
IR_SCAN_CTRL    = "1010"


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def port_bit(name):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?", name)
    if not match:
        return None, None
    return match.group(1), (int(match.group(2)) if match.group(2) is not None else None)


def port_ref(name):
    base, bit = port_bit(name)
    return nl.verilog_name(base) + ("" if bit is None else f"[{bit}]")


def output_pin(master):
    if re.match(r"^(SDF[HL]x|DFF[HL]QNx|DFFASRHQNx|ASYNC_DFFH)", master):
        return "QN"
    return "Q"


# ---------------------------------------------------------------------------
# Chain description
# ---------------------------------------------------------------------------

def load_chains(path, expected):
    try:
        description = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the chain description {path}: {error}")
    chains = description.get("chains") if isinstance(description, dict) else None
    if not isinstance(chains, list) or not chains:
        fail(f"{path}: no chains")
    if len(chains) != expected:
        fail(f"{path}: {len(chains)} chains, expected {expected}")

    seen_cells = {}
    for position, chain in enumerate(chains):
        for key in ("index", "scan_in", "scan_out", "length", "inverting", "cells", "lockups"):
            if key not in chain:
                fail(f"{path}: chain {position} has no {key}")
        if chain["length"] != len(chain["cells"]):
            fail(f"chain {chain['index']}: length {chain['length']} but {len(chain['cells'])} cells listed")
        if chain["length"] < 1:
            fail(f"chain {chain['index']}: empty")
        for cell in chain["cells"]:
            if cell in seen_cells:
                fail(f"cell {cell} is on chains {seen_cells[cell]} and {chain['index']}")
            seen_cells[cell] = chain["index"]
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(len(chains))):
        fail(f"{path}: chain indices {indices} are not 0 to {len(chains) - 1}")
    return sorted(chains, key=lambda chain: chain["index"])


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------

def write_bench(path, top, ports, instances, chains, cycles, peek_from):
    inputs    = [port for port in ports if port[0] == "input"]
    clocks    = {"clk", "ring_clk"}
    held_high = {"rst_n", "ring_rst_n"}

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  reg shift_clk;")
    for direction, name, msb, lsb in ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        kind = "reg " if direction == "input" else "wire"
        if name not in clocks:
            lines.append(f"  {kind} {width}{nl.verilog_name(name)};")
    lines.append(f"  reg [{len(chains) - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  reg captured;")
    lines.append("  integer cycle;")
    lines.append("")

    connections = []
    for direction, name, msb, lsb in ports:
        signal = "shift_clk" if name in clocks else nl.verilog_name(name)
        connections.append(f"    .{nl.verilog_name(name)}({signal})")
    lines.append(f"  {nl.verilog_name(top)} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # TAP access
    lines += [
        "  task tap_step(input tms_value, input tdi_value);",
        "    begin",
        "      tms = tms_value;",
        "      tdi = tdi_value;",
        f"      #{TCK_HALF_NS};",
        "      captured = tdo;",
        "      tck = 1'b1;",
        f"      #{TCK_HALF_NS};",
        "      tck = 1'b0;",
        "    end",
        "  endtask",
        "",
    ]

    # Chain outputs and cells, chain order, first cell first
    outs = [port_ref(chain["scan_out"]) for chain in chains]
    lines.append("  task show_outputs;")
    lines.append(f"    $display(\"OUT %0d %b\", cycle, {{{', '.join(outs)}}});")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task show_cells;")
    lines.append("    begin")
    for chain in chains:
        refs = []
        for cell in chain["cells"]:
            refs.append(f"dut.{nl.verilog_name(cell)}.{output_pin(instances[cell])}")
        joined = ",\n        ".join(refs)
        lines.append(f"      $display(\"CELLS {chain['index']} %0d %b\", cycle, {{\n        {joined}}});")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"stimulus.txt\", stimulus);")
    lines.append("    shift_clk = 1'b0;")
    for direction, name, msb, lsb in inputs:
        if name in clocks:
            continue
        value = "1'b1" if name in held_high else "'0"
        if name == "trst_n":
            value = "1'b0"
        if name == "tms":
            value = "1'b1"
        lines.append(f"    {nl.verilog_name(name)} = {value};")

    # TAP steps as (tms, tdi). The second DR scan shifts test_mode out first
    # and writes 1 again.
    ir_bits   = IR_SCAN_CTRL[::-1]
    reset     = [(1, 0)] * 5 + [(0, 0)]
    ir_scan   = [(1, 0), (1, 0), (0, 0), (0, 0)]
    ir_scan  += [(int(position == len(ir_bits) - 1), int(bit)) for position, bit in enumerate(ir_bits)]
    ir_scan  += [(1, 0), (0, 0)]
    dr_scan   = [(1, 0), (0, 0), (0, 0), (1, 1), (1, 0), (0, 0)]
    read_step = len(reset) + len(ir_scan) + len(dr_scan) + 3
    lines += [f"    #{2 * TCK_HALF_NS};", "    trst_n = 1'b1;"]
    for step, (tms_value, tdi_value) in enumerate(reset + ir_scan + dr_scan + dr_scan):
        lines.append(f"    tap_step(1'b{tms_value}, 1'b{tdi_value});")
        if step == read_step:
            lines.append("    $display(\"TAP test_mode %b\", captured);")
    lines += [
        "",
        "    scan_en = 1'b1;",
        f"    #{SHIFT_PERIOD_NS};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    ]
    for position, chain in enumerate(chains):
        lines.append(f"      {port_ref(chain['scan_in'])} = stimulus[cycle][{len(chains) - 1 - position}];")
    lines += [
        f"      #{SHIFT_PERIOD_NS // 2 - 1};",
        "      show_outputs;",
        f"      if (cycle >= {peek_from} && cycle < {peek_from + PEEK_CYCLES}) show_cells;",
        "      #1 shift_clk = 1'b1;",
        f"      #{SHIFT_PERIOD_NS // 2} shift_clk = 1'b0;",
        "    end",
        "    $display(\"DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def best_fit(observed, stream, start, stop, longest):
    """Length and inversion that explain the observed stream, if any."""
    for length in range(1, longest + 1):
        for invert in (0, 1):
            if all(observed[cycle] == str(stream[cycle - length] ^ invert)
                   for cycle in range(max(start, length), stop)):
                return length, invert
    return None


def check_chain(chain, stream, observed, peeks, phases):
    length = chain["length"]
    invert = 1 if chain["inverting"] else 0
    total  = len(stream)
    problems = []

    # Output stream, pattern and both flushes
    mismatches = [cycle for cycle in range(length, total)
                  if observed[cycle] != str(stream[cycle - length] ^ invert)]
    if mismatches:
        first = mismatches[0]
        problems.append(f"{len(mismatches)} of {total - length} output bits wrong, first at shift {first} "
                        f"(saw {observed[first]}, expected {stream[first - length] ^ invert})")
        fit = best_fit(observed, stream, length, phases[0], phases[0] - RANDOM_EXTRA // 2)
        if fit:
            problems.append(f"the output fits length {fit[0]}, inverting {bool(fit[1])}")

    for name, begin, end in (("ones", phases[0], phases[1]), ("zeros", phases[1], phases[2])):
        tail = [observed[cycle] for cycle in range(begin + length, end)]
        value = str((1 if name == "ones" else 0) ^ invert)
        if any(bit != value for bit in tail):
            problems.append(f"flush of {name} not seen at scan_out")

    # Each cell holds the bit shifted in k+1 cycles earlier, inverted or not
    wrong_cells = []
    final_sense = None
    for position, cell in enumerate(chain["cells"]):
        senses = set()
        for cycle, bits in peeks.items():
            value = bits[position]
            if value not in "01":
                senses.add("x")
                continue
            senses.add(int(value) ^ stream[cycle - 1 - position])
        if len(senses) != 1 or "x" in senses:
            wrong_cells.append((position, cell))
        elif position == length - 1:
            final_sense = senses.pop()
    if wrong_cells:
        listed = ", ".join(f"{position}:{cell}" for position, cell in wrong_cells[:5])
        problems.append(f"{len(wrong_cells)} cells not at their listed place ({listed})")
    elif final_sense is not None and final_sense != invert:
        problems.append(f"last cell's sense {final_sense} disagrees with inverting {chain['inverting']}")
    return problems


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a stitched netlist")
    parser.add_argument("netlist", nargs="?", default=str(nl.ROOT / "build/flow/synth.v"))
    parser.add_argument("--chains", help="chain description (default: reports/scan_chains.json beside the netlist)")
    parser.add_argument("--top", default="vireo_ehn")
    parser.add_argument("--expect-chains", type=int, default=12)
    parser.add_argument("--source", action="append", default=[], help="more Verilog for the netlist")
    parser.add_argument("--work", default=str(nl.ROOT / "build/sim/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--q-delay-ns", type=float, default=0.0,
                        help="delay of every flip-flop and latch output in the cell models (default none)")
    args = parser.parse_args()

    netlist_path = Path(args.netlist).resolve()
    chains_path = Path(args.chains) if args.chains else netlist_path.parent / "reports" / "scan_chains.json"
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not netlist_path.is_file():
        fail(f"no netlist {netlist_path}")

    chains = load_chains(chains_path, args.expect_chains)
    try:
        ports, instances = nl.read_netlist(netlist_path, args.top)
    except nl.NetlistError as error:
        fail(str(error))

    # Description against the netlist
    port_names = {port[1] for port in ports}
    for chain in chains:
        for key in ("scan_in", "scan_out"):
            base, _ = port_bit(chain[key])
            if base not in port_names:
                fail(f"chain {chain['index']}: no port {chain[key]}")
        for cell in chain["cells"] + chain["lockups"]:
            if cell not in instances:
                fail(f"chain {chain['index']}: no instance {cell}")
    for required in ("clk", "ring_clk", "tck", "trst_n", "tms", "tdi", "tdo", "scan_en"):
        if required not in port_names:
            fail(f"netlist has no port {required}")
    on_chains = {cell for chain in chains for cell in chain["cells"]}
    scan_cells = {name for name, master in instances.items() if master.startswith("SDF")}
    off_chains = sorted(scan_cells - on_chains)
    if off_chains:
        fail(f"{len(off_chains)} scan flops on no chain, first {off_chains[0]}")

    # Stimulus: random load, then flushes of ones and zeros
    longest = max(chain["length"] for chain in chains)
    random_cycles = longest + RANDOM_EXTRA
    flush_cycles  = longest + FLUSH_EXTRA
    phases = (random_cycles, random_cycles + flush_cycles, random_cycles + 2 * flush_cycles)
    cycles = phases[2]
    generator = random.Random(args.seed)
    streams = []
    for chain in chains:
        stream = [generator.randint(0, 1) for _ in range(random_cycles)]
        stream += [1] * flush_cycles + [0] * flush_cycles
        streams.append(stream)
    with open(work / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(stream[cycle]) for stream in streams) + "\n")

    bench = work / "scan_shift_tb.v"
    peek_from = random_cycles - PEEK_CYCLES
    write_bench(bench, args.top, ports, instances, chains, cycles, peek_from)

    # Compile and run
    masters = set(instances.values())
    sources = [Path(source) for source in args.source]
    extra = set()
    for source in sources:
        extra |= nl.module_names(source)
    try:
        models = nl.icarus_models(work / "cells", masters - extra, args.q_delay_ns)
    except nl.NetlistError as error:
        fail(str(error))
    started = time.time()
    compile_command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
                       str(bench), str(netlist_path)] + [str(source) for source in sources] + [str(model) for model in models]
    (work / "compile.cmd").write_text(" ".join(compile_command) + "\n")
    result = subprocess.run(compile_command, capture_output=True, text=True)
    messages = [line for line in result.stderr.splitlines() if "sorry: ifnone" not in line]
    if result.returncode != 0:
        print("\n".join(messages[-20:]))
        fail("iverilog failed")
    run_command = ["vvp", "-n", str(work / "scan_shift.vvp")]
    (work / "run.cmd").write_text(" ".join(run_command) + "\n")
    with open(work / "sim.log", "w") as log:
        result = subprocess.run(run_command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    output = (work / "sim.log").read_text()
    elapsed = time.time() - started
    if result.returncode != 0 or "DONE" not in output:
        print(output[-2000:])
        fail("simulation did not finish")

    # Read the log
    observed = {index: {} for index in range(len(chains))}
    peeks = {chain["index"]: {} for chain in chains}
    tap_value = None
    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "OUT":
            for position in range(len(chains)):
                observed[position][int(fields[1])] = fields[2][position]
        elif fields[0] == "CELLS":
            peeks[int(fields[1])][int(fields[2])] = fields[3]
        elif fields[0] == "TAP":
            tap_value = fields[2]
    if tap_value != "1":
        fail(f"test_mode read back through SCAN_CTRL as {tap_value}")

    failed = 0
    for position, chain in enumerate(chains):
        if len(observed[position]) != cycles or len(peeks[chain["index"]]) != PEEK_CYCLES:
            fail(f"chain {chain['index']}: log incomplete")
        problems = check_chain(chain, streams[position], observed[position], peeks[chain["index"]], phases)
        status = "ok" if not problems else "; ".join(problems)
        print(f"chain {chain['index']:2d}  length {chain['length']:5d}  inverting {int(chain['inverting'])}  "
              f"lockups {len(chain['lockups']):3d}  {status}")
        failed += bool(problems)

    flops = sum(chain["length"] for chain in chains)
    summary = f"{len(chains)} chains, {flops} flops, {cycles} shift cycles, {elapsed:.0f} s"
    if failed:
        fail(f"{failed} of {len(chains)} chains wrong; {summary}")
    print(f"PASS scan_shift: {summary}")


if __name__ == "__main__":
    main()
