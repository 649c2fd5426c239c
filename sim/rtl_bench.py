#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rtl_bench.py    Project testbench on an RTL folder under Verilator
# ---------------------------------------------------------------------------
#
# Builds the bench of design.json on the design files of design.json and the
# models of the kit cells that they instantiate, with the files of rtl/ taken
# from the folder given (a copy of rtl/ with an edit, for a test that must
# fail on that edit), and runs the named bench runs with their plusargs from
# design.json. A run passes only when the simulation exits with 0 and its
# last line is BENCH PASS.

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

ROOT = nl.ROOT


def fail(message):
    print(f"FAIL rtl_bench: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run the project testbench on an RTL folder")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder that stands for rtl/")
    parser.add_argument("--runs", nargs="+", required=True, help="bench runs by test name")
    parser.add_argument("--work", default=str(ROOT / "build/sim/rtl_bench"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    args = parser.parse_args()

    rtl = Path(args.rtl).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "design.json").read_text())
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

    sources = []
    for name in design["files"] + bench["files"]:
        path = Path(name)
        source = rtl / path.name if path.parts[0] == "rtl" else ROOT / path
        if not source.is_file():
            fail(f"no source {source}")
        sources.append(str(source))

    # The kit cells that the RTL instantiates by name, as models from the kit
    cells = set()
    for path in sources:
        cells |= set(re.findall(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s", Path(path).read_text(), re.M))
    try:
        models = nl.liberty_models(work / "cells", cells)
    except nl.NetlistError as error:
        fail(str(error))
    sources += [str(model) for model in models if str(model) not in sources]

    # Build
    started = time.time()
    objects = work / "obj_dir"
    binary = objects / "rtl_bench"
    build_command = [
        "verilator", "--binary", "--timing", "-j", "1", "--threads", "1",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "--timescale", bench.get("timescale", "1ns/1ps"),
        "--top-module", bench["top"], "--Mdir", str(objects), "-o", "rtl_bench",
    ] + sources
    (work / "build.cmd").write_text(shlex.join(build_command) + "\n")
    with open(work / "build.log", "w") as log:
        result = subprocess.run(build_command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0 or not binary.is_file():
        print((work / "build.log").read_text()[-3000:])
        fail("verilator build failed")
    print(f"build of {rtl}: {time.time() - started:.0f} s")

    # Runs, from the project root as the bench reads tests/cases from there
    failures = 0
    for run in args.runs:
        command = [str(binary)] + plusargs[run] + [f"+period_ns={period_ns}"]
        (work / f"{run}.cmd").write_text(shlex.join(command) + "\n")
        began = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=args.timeout)
            output = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode() + f"\ntime-out after {args.timeout} s\n"
            code = -1
        (work / f"{run}.log").write_text(output)

        # Verilator's own report lines start with a dash
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        passed = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
        for line in lines:
            if line.startswith("SUMMARY") or "rror" in line or line.startswith(("FAIL", "ERROR")):
                print(f"  {run}: {line}")
        print(f"{'PASS' if passed else 'FAIL'} rtl_bench {' '.join(plusargs[run])}: {time.time() - began:.0f} s")
        failures += not passed

    if failures:
        fail(f"{failures} of {len(args.runs)} runs failed on {rtl}")
    print(f"PASS rtl_bench: {len(args.runs)} runs on {rtl}")


if __name__ == "__main__":
    main()
