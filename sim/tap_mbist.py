#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tap_mbist.py    TAP and memory BIST runs on a netlist or the RTL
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
MACROS             = 10
BENCH_FILES        = ["sim/tap_mbist_tb.sv", "sim/tap_mbist_monitor.sv", "sim/tap_mbist_fault.sv"]


def macro_instance(index):
    return f"u_delay_line.g_macro[{index}].u_ram.u_macro"


# Each run: bench test, planted cell (macro, address, bit, value) or None,
# and the macro whose fail bit must be the only one set
RUNS = {
    "tap":               ("tap",           None,           None),
    "mbist_pass":        ("mbist",         None,           None),
    "mbist_stuck0":      ("mbist",         (6, 37, 21, 0), 6),
    "mbist_stuck1":      ("mbist",         (6, 37, 21, 1), 6),
    "mbist_stuck1_last": ("mbist",         (9, 63, 63, 1), 9),
    "mbist_expect_miss": ("mbist",         (6, 37, 21, 0), 5),
    "mbist_restart":     ("mbist_restart", (6, 37, 21, 0), 6),
    "mbist_reset":       ("mbist_reset",   (6, 37, 21, 0), 6),
}
DEFAULT_RUNS = ["tap", "mbist_pass", "mbist_stuck0", "mbist_stuck1", "mbist_stuck1_last",
                "mbist_restart", "mbist_reset"]

# Repetitions in the bench: pairs of runs in mbist_restart, and tck edges
# after the core reset in mbist_reset
RESTART_PAIRS  = 10
RESET_CAPTURES = 6


def fail(message):
    print(f"FAIL tap_mbist: {message}")
    sys.exit(1)


def expected_status(expect_macro):
    """MBIST_STATUS after a finished run, as the bench prints it (bit 12 first)."""
    fail_bits = 0 if expect_macro is None else 1 << expect_macro
    value = (fail_bits << 3) | ((fail_bits != 0) << 1) | 1
    return format(value, "013b")


def plusargs_of(run):
    test, fault, expect_macro = RUNS[run]
    arguments = [f"+test={test}"]
    if fault is not None:
        macro, address, bit, value = fault
        arguments += [f"+macro_fault={macro_instance(macro)}", f"+macro_fault_address={address}",
                      f"+macro_fault_bit={bit}", f"+macro_fault_value={value}"]
    arguments.append("+expect_fail=none" if expect_macro is None else f"+expect_fail={expect_macro}")
    return arguments


def judge(run, output, code):
    """Problems found in one run's output; an empty list is a pass."""
    test, fault, expect_macro = RUNS[run]
    problems = []

    # Verilator's own report lines start with a dash
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if code != 0:
        problems.append(f"exit code {code}")
    if not lines or lines[-1].strip() != "TAP_MBIST PASS":
        problems.append("last line is not TAP_MBIST PASS")
    problems += [line for line in lines if line.startswith("ERROR") or "TAP_MBIST FAIL" in line]

    # The planted cell must be announced by exactly the named instance
    announced = [line for line in lines if line.startswith("MACRO FAULT")]
    if fault is None:
        if announced:
            problems.append(f"fault announced in a run without one: {announced[0]}")
    else:
        macro, address, bit, value = fault
        wanted = f".{macro_instance(macro)} address {address} bit {bit} stuck at {value}"
        if len(announced) != 1 or not announced[0].endswith(wanted):
            problems.append(f"expected one line MACRO FAULT ...{wanted}, got {announced or 'none'}")

    if test == "tap":
        if len([line for line in lines if line.startswith("IDCODE ")]) != 3:
            problems.append("expected three IDCODE reads")
        if len([line for line in lines if line.startswith("BYPASS ")]) != 2:
            problems.append("expected two BYPASS scans")

    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", output, re.M))
    if test in ("mbist_restart", "mbist_reset"):
        if figures.get("mbist_same_address_cycles") != "0":
            problems.append(f"FIGURE mbist_same_address_cycles {figures.get('mbist_same_address_cycles')}, "
                            "expected 0")

    if test == "mbist_restart":
        if figures.get("mbist_restart_runs") != str(2 * RESTART_PAIRS):
            problems.append(f"FIGURE mbist_restart_runs {figures.get('mbist_restart_runs')}, "
                            f"expected {2 * RESTART_PAIRS}")
        if figures.get("mbist_restart_done_shown") != "0":
            problems.append(f"done read between two runs in {figures.get('mbist_restart_done_shown')} "
                            "captures, expected 0")
        sampled = figures.get("mbist_restart_pulse_sampled", "")
        if not sampled.isdigit() or int(sampled) == 0:
            problems.append(f"FIGURE mbist_restart_pulse_sampled '{sampled}': no tck edge sampled the end "
                            "of a run")
        aims = [line for line in lines if line.startswith("AIM offset ")]
        if len(aims) != RESTART_PAIRS:
            problems.append(f"{len(aims)} captures aimed at the end of a run, expected {RESTART_PAIRS}")

    if test == "mbist_reset":
        if figures.get("mbist_reset_captures") != str(RESET_CAPTURES):
            problems.append(f"FIGURE mbist_reset_captures {figures.get('mbist_reset_captures')}, "
                            f"expected {RESET_CAPTURES}")
        captures = re.findall(r"^RESET capture on tck edge (\d+) ", output, re.M)
        if captures != [str(index) for index in range(1, RESET_CAPTURES + 1)]:
            problems.append(f"captures after the core reset on tck edges {captures}, "
                            f"expected 1 to {RESET_CAPTURES}")

    if test == "mbist":
        cycles = figures.get("mbist_done_after_max")
        status = figures.get("mbist_status")
        if cycles is None:
            problems.append("no FIGURE mbist_done_after_max")
        elif int(cycles) > MBIST_LIMIT_CYCLES:
            problems.append(f"done read {cycles} core cycles after the start, limit {MBIST_LIMIT_CYCLES}")
        if status != expected_status(expect_macro):
            problems.append(f"MBIST_STATUS {status}, expected {expected_status(expect_macro)}")
        macro_lines = [line for line in lines if line.startswith("MACRO ") and "writes" in line]
        if len(macro_lines) != MACROS:
            problems.append(f"{len(macro_lines)} macro operation lines, expected {MACROS}")
        same_address = figures.get("mbist_same_address_cycles")
        verdicts = [line for line in lines if line.startswith("SAME_ADDRESS ")]
        if same_address is None:
            problems.append("no FIGURE mbist_same_address_cycles")
        elif int(same_address) != 0 or verdicts != ["SAME_ADDRESS PASS: 0 read-and-write cycles "
                                                    f"on one address over {MACROS} macros"]:
            problems.append(f"{same_address} cycles in which a macro read and wrote one address")
    return problems


def same_address_count(output):
    """The monitor's count from one BIST run, or None where it made none."""
    match = re.search(r"^FIGURE mbist_same_address_cycles (\d+)$", output, re.M)
    return None if match is None else int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="TAP and memory BIST runs on a netlist or the RTL")
    parser.add_argument("netlist", nargs="?", default=str(nl.ROOT / "build/flow/final.v"))
    parser.add_argument("--rtl", help="folder of RTL files to simulate in place of the netlist")
    parser.add_argument("--runs", nargs="+", default=DEFAULT_RUNS, choices=sorted(RUNS))
    parser.add_argument("--starts", nargs="+", default=["1", "2", "ones"],
                        help="flop and memory starts: random seeds, or ones")
    parser.add_argument("--work", default=str(nl.ROOT / "build/sim/tap_mbist"))
    parser.add_argument("--reuse", action="store_true", help="run the last build again")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each run")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((nl.ROOT / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]

    # Design sources: the RTL files of the design, read from the given
    # folder, or a netlist with the kit's cell models
    if args.rtl:
        rtl = Path(args.rtl).resolve()
        design_name = f"RTL {args.rtl}"
        sources = []
        for name in design["files"]:
            path = rtl / Path(name).name if name.startswith("rtl/") else nl.ROOT / name
            if not path.is_file():
                fail(f"no RTL file {path}")
            sources.append(str(path))

        # The kit cells that the RTL instantiates by name
        cells = set()
        for path in sources:
            cells |= set(re.findall(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s", Path(path).read_text(), re.M))
        try:
            models = nl.liberty_models(work / "cells", cells)
        except nl.NetlistError as error:
            fail(str(error))
        sources += [str(model) for model in models if str(model) not in sources]
        print(f"RTL {args.rtl}: {len(design['files'])} files, {len(cells)} kit cells")
    else:
        netlist_path = Path(args.netlist).resolve()
        design_name = args.netlist
        if not netlist_path.is_file():
            fail(f"no netlist {netlist_path}")
        try:
            ports, instances = nl.read_netlist(netlist_path, design["top"])
            models = nl.liberty_models(work / "cells", set(instances.values()))
        except nl.NetlistError as error:
            fail(str(error))
        macros = sorted(name for name, master in instances.items() if master == "fakeregfile_64x64")
        if macros != sorted(macro_instance(index) for index in range(MACROS)):
            fail(f"netlist macro instances are not {macro_instance('N')} for N 0 to {MACROS - 1}: {macros}")
        sources = [str(netlist_path)] + [str(model) for model in models]
        print(f"netlist {args.netlist}: {len(instances)} instances, {len(macros)} macros")

    # Build
    started = time.time()
    objects = work / "obj_dir"
    binary = objects / "tap_mbist"
    build_command = [
        "verilator", "--binary", "--timing", "-j", "1", "--threads", "1",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
        "--top-module", "tap_mbist_tb", "--Mdir", str(objects), "-o", "tap_mbist",
        "-CFLAGS", "-O0",
    ]
    build_command += [str(nl.ROOT / path) for path in BENCH_FILES]
    build_command += sources
    if args.reuse and binary.is_file() and (work / "build.cmd").is_file() \
            and (work / "build.cmd").read_text() == shlex.join(build_command) + "\n":
        print(f"reusing {binary}")
    else:
        (work / "build.cmd").write_text(shlex.join(build_command) + "\n")
        with open(work / "build.log", "w") as log:
            result = subprocess.run(build_command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
        if result.returncode != 0 or not binary.is_file():
            print((work / "build.log").read_text()[-3000:])
            fail("verilator build failed")
        print(f"build {time.time() - started:.0f} s")

    # Runs
    failures = 0
    total = 0
    same_address_total = 0
    same_address_runs = 0
    same_address_missing = 0
    for run in args.runs:
        for start in args.starts:
            if start == "ones":
                reset = ["+verilator+rand+reset+1"]
            else:
                reset = ["+verilator+rand+reset+2", f"+verilator+seed+{start}"]
            seed = "1" if start == "ones" else start
            command = [str(binary)] + reset + plusargs_of(run) + [f"+seed={seed}", f"+period_ns={period_ns}"]
            name = f"{run}_start_{start}"
            (work / f"{name}.cmd").write_text(shlex.join(command) + "\n")
            began = time.time()
            try:
                result = subprocess.run(command, capture_output=True, text=True, cwd=nl.ROOT,
                                        timeout=args.timeout)
                output = result.stdout + result.stderr
                code = result.returncode
            except subprocess.TimeoutExpired as expired:
                output = (expired.stdout or b"").decode() + f"\ntime-out after {args.timeout} s\n"
                code = -1
            (work / f"{name}.log").write_text(output)

            if RUNS[run][0].startswith("mbist"):
                count = same_address_count(output)
                if count is None:
                    same_address_missing += 1
                else:
                    same_address_total += count
                    same_address_runs += 1

            for line in output.splitlines():
                if line.startswith(("MACRO FAULT", "IDCODE", "BYPASS", "STATUS", "CHECK", "SAME_ADDRESS",
                                    "RESTART", "RESET")) \
                        or re.match(r"^FIGURE mbist_(done_after|operation|first)", line):
                    print(f"  {name}: {line}")
            problems = judge(run, output, code)
            for problem in problems:
                print(f"  {name}: {problem}")
            verdict = "FAIL" if problems else "PASS"
            print(f"{verdict} tap_mbist {run} start {start}: {time.time() - began:.0f} s")
            failures += bool(problems)
            total += 1

    # Same-address monitor over every BIST run
    bist_runs = same_address_runs + same_address_missing
    if bist_runs:
        if same_address_missing:
            print(f"FAIL same address: no count from {same_address_missing} of {bist_runs} BIST runs, "
                  f"{same_address_total} cycles in the others")
        elif same_address_total:
            print(f"FAIL same address: {same_address_total} read-and-write cycles on one address "
                  f"in {bist_runs} BIST runs")
        else:
            print(f"PASS same address: 0 read-and-write cycles on one address in {bist_runs} BIST runs")

    if failures:
        fail(f"{failures} of {total} runs failed on {design_name}")
    print(f"PASS tap_mbist: {total} runs on {design_name}")


if __name__ == "__main__":
    main()
