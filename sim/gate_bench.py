#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_bench.py    Project testbench on a netlist under Verilator
# ---------------------------------------------------------------------------

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl

MBIST_LIMIT_CYCLES = 4000


def fail(message):
    print(f"FAIL gate_bench: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run the project testbench on a netlist")
    parser.add_argument("netlist", nargs="?", default=str(nl.ROOT / "build/flow/synth.v"))
    parser.add_argument("--runs", nargs="+", default=["tap", "mbist"], help="bench runs by test name")
    parser.add_argument("--work", default=str(nl.ROOT / "build/sim/gate_bench"))
    parser.add_argument("--starts", nargs="+", default=["1", "2", "3", "ones"],
                        help="flop and memory starts: random seeds, or ones")
    parser.add_argument("--reuse", action="store_true", help="run the last build again")
    parser.add_argument("--tie", action="append", default=[], metavar="INSTANCE/PIN=0|1",
                        help="simulate a copy with a pin tied to a constant")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    args = parser.parse_args()

    netlist_path = Path(args.netlist).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not netlist_path.is_file():
        fail(f"no netlist {netlist_path}")

    design = json.loads((nl.ROOT / "design.json").read_text())
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    plusargs = {}
    for entry in bench["plusargs"]:
        match = re.search(r"\+test=(\S+)", entry)
        if match:
            plusargs[match.group(1)] = entry.split()
    for run in args.runs:
        if run not in plusargs:
            fail(f"design.json has no bench run {run}")

    try:
        ports, instances = nl.read_netlist(netlist_path, design["top"])
        models = nl.liberty_models(work / "cells", set(instances.values()))
        if args.tie:
            tied = work / "netlist_tied.v"
            nl.tie_pins(netlist_path, tied, dict(nl.parse_tie(text) for text in args.tie))
            print(f"tied {', '.join(args.tie)} in {tied}")
            netlist_path = tied
    except nl.NetlistError as error:
        fail(str(error))
    print(f"netlist {args.netlist}: {len(instances)} instances")

    # Build
    started = time.time()
    objects = work / "obj_dir"
    binary = objects / "gate_bench"
    build_command = [
        "verilator", "--binary", "--timing", "-j", "1", "--threads", "1",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "--x-initial", "unique", "--x-assign", "unique",
        "--timescale", bench.get("timescale", "1ns/1ps"),
        "--top-module", bench["top"], "--Mdir", str(objects), "-o", "gate_bench",
        "-CFLAGS", "-O0",
    ]
    build_command += [str(nl.ROOT / path) for path in bench["files"]]
    build_command += [str(netlist_path)] + [str(model) for model in models]
    if args.reuse and binary.is_file() and (work / "build.cmd").read_text() == shlex.join(build_command) + "\n":
        print(f"reusing {binary}")
    else:
        (work / "build.cmd").write_text(shlex.join(build_command) + "\n")
        with open(work / "build.log", "w") as log:
            result = subprocess.run(build_command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
        if result.returncode != 0:
            print((work / "build.log").read_text()[-3000:])
            fail("verilator build failed")
        print(f"build {time.time() - started:.0f} s")

    # Runs, from the project root as signoff runs them
    failures = 0
    total = 0
    for run in args.runs:
        for start in args.starts:
            if start == "ones":
                reset = ["+verilator+rand+reset+1"]
            else:
                reset = ["+verilator+rand+reset+2", f"+verilator+seed+{start}"]
            command = [str(binary)] + reset + plusargs[run] + [f"+period_ns={period_ns}"]
            name = f"{run}_start_{start}"
            (work / f"{name}.cmd").write_text(shlex.join(command) + "\n")
            began = time.time()
            try:
                result = subprocess.run(command, capture_output=True, text=True, cwd=nl.ROOT, timeout=args.timeout)
                output = result.stdout + result.stderr
                code = result.returncode
            except subprocess.TimeoutExpired as expired:
                output = (expired.stdout or b"").decode() + f"\ntime-out after {args.timeout} s\n"
                code = -1
            (work / f"{name}.log").write_text(output)

            # Verilator's own report lines start with a dash
            lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
            figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", output, re.M))
            passed = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
            for line in lines:
                if line.startswith(("SUMMARY", "FIGURE")) or "rror" in line:
                    print(f"  {name}: {line}")
            if run == "mbist":
                cycles = figures.get("mbist_cycles")
                if cycles is None:
                    print(f"  {name}: no FIGURE mbist_cycles")
                    passed = False
                elif int(cycles) > MBIST_LIMIT_CYCLES:
                    print(f"  {name}: {cycles} core cycles, limit {MBIST_LIMIT_CYCLES}")
                    passed = False
            verdict = "PASS" if passed else "FAIL"
            print(f"{verdict} gate_bench {' '.join(plusargs[run])} start {start}: {time.time() - began:.0f} s")
            failures += not passed
            total += 1

    if failures:
        fail(f"{failures} of {total} runs failed on {args.netlist}")
    print(f"PASS gate_bench: {total} runs on {args.netlist}")


if __name__ == "__main__":
    main()
