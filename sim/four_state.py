#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# four_state.py    Icarus reset check of a netlist with unknown flops
# ---------------------------------------------------------------------------

import argparse
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl

BENCH = nl.ROOT / "sim" / "four_state_tb.sv"


def fail(message):
    print(f"FAIL four_state: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of a netlist")
    parser.add_argument("netlist", nargs="?", default=str(nl.ROOT / "build/flow/synth.v"))
    parser.add_argument("--top", default="vireo_ehn")
    parser.add_argument("--work", default=str(nl.ROOT / "build/sim/four_state"))
    parser.add_argument("--tie", action="append", default=[], metavar="INSTANCE/PIN=0|1",
                        help="simulate a copy with a pin tied to a constant")
    parser.add_argument("--idle-only", action="store_true", help="send no packets")
    args = parser.parse_args()

    netlist_path = Path(args.netlist).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not netlist_path.is_file():
        fail(f"no netlist {netlist_path}")

    try:
        ports, instances = nl.read_netlist(netlist_path, args.top)
        models = nl.icarus_models(work / "cells", set(instances.values()))
        if args.tie:
            tied = work / "netlist_tied.v"
            nl.tie_pins(netlist_path, tied, dict(nl.parse_tie(text) for text in args.tie))
            print(f"tied {', '.join(args.tie)} in {tied}")
            netlist_path = tied
    except nl.NetlistError as error:
        fail(str(error))
    print(f"netlist {args.netlist}: {len(instances)} instances")

    # Compile
    started = time.time()
    image = work / "four_state.vvp"
    compile_command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image),
                       str(BENCH), str(netlist_path)] + [str(model) for model in models]
    (work / "compile.cmd").write_text(" ".join(compile_command) + "\n")
    result = subprocess.run(compile_command, capture_output=True, text=True)
    messages = [line for line in result.stderr.splitlines() if "sorry: ifnone" not in line]
    (work / "compile.log").write_text("\n".join(messages) + "\n")
    if result.returncode != 0:
        print("\n".join(messages[-20:]))
        fail("iverilog failed")
    compiled = time.time()

    # Run
    run_command = ["vvp", "-n", str(image)] + (["+idle_only"] if args.idle_only else [])
    (work / "run.cmd").write_text(" ".join(run_command) + "\n")
    result = subprocess.run(run_command, capture_output=True, text=True, cwd=work)
    log = result.stdout + result.stderr
    (work / "sim.log").write_text(log)
    finished = time.time()

    verdicts = [line for line in log.splitlines() if line.startswith(("PASS four_state", "FAIL four_state"))]
    for line in log.splitlines():
        if line.startswith(("X at", "resets released", "IDCODE", "beat out")):
            print(line)
    print(f"compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s")
    if result.returncode != 0 or len(verdicts) != 1:
        print(log[-2000:])
        fail("simulation ended without a verdict")
    print(verdicts[0])
    sys.exit(0 if verdicts[0].startswith("PASS") else 1)


if __name__ == "__main__":
    main()
