#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# prove_mutant.py    Sequential equivalence of an RTL mutant and the RTL
# ---------------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

RTL_FILES = [
    "rtl/ehn_pkg.sv",
    "rtl/ehn_chain_walker.sv",
    "rtl/ehn_clock_gate.sv",
    "rtl/ehn_core_regs.sv",
    "rtl/ehn_delay_line.sv",
    "rtl/ehn_egress_window.sv",
    "rtl/ehn_gather.sv",
    "rtl/ehn_ingress.sv",
    "rtl/ehn_mbist.sv",
    "rtl/ehn_option_scanner.sv",
    "rtl/ehn_order_checker.sv",
    "rtl/ehn_parse_lane.sv",
    "rtl/ehn_ram_64x64.sv",
    "rtl/ehn_reset_sync.sv",
    "rtl/ehn_result_table.sv",
    "rtl/ehn_rewriter.sv",
    "rtl/ehn_ring_node.sv",
    "rtl/ehn_scan_port.sv",
    "rtl/ehn_sync.sv",
    "rtl/ehn_tap.sv",
    "rtl/vireo_ehn.sv",
    "models/fakeregfile_64x64.sv",
    "formal/cells.sv",
    "formal/scopes.sv",
]

# ---------------------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------------------

# Each edit changes a copy of one RTL file and must match exactly once. The
# scope is the partial top whose outputs are compared.
MUTANTS = {
    "look_position": {
        "change": "u_egress_window.look_position[4] (offset 0, arrival 4) stuck at 0",
        "file":   "rtl/ehn_egress_window.sv",
        "find":   "    look_position <= ahead_position;\n",
        "put":    "    look_position <= ahead_position;\n"
                  "    look_position[0][4] <= 1'b0;\n",
        "scope":  "proof_egress",
    },
    "position_over": {
        "change": "walker no-chunk compare of position_over stuck at 0",
        "file":   "rtl/ehn_chain_walker.sv",
        "find":   "                                   $signed({1'b0, position_ahead}) > limit_ahead - 8'sd4;\n",
        "put":    "                                   1'b0;\n",
        "scope":  "proof_lane",
    },
    # Observable mutants, for the check that a difference is found
    "bad_emit": {
        "change": "rewriter output enable ignores stage_valid",
        "file":   "rtl/ehn_rewriter.sv",
        "find":   "  assign emit = stage_valid & core_rst_n;\n",
        "put":    "  assign emit = core_rst_n;\n",
        "scope":  "proof_egress",
    },
    "bad_lane_busy": {
        "change": "parse lane busy flag stuck at 0",
        "file":   "rtl/ehn_parse_lane.sv",
        "find":   "  assign lane_busy = active;\n",
        "put":    "  assign lane_busy = 1'b0;\n",
        "scope":  "proof_lane",
    },
}

# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

# A rule scope has one output, fault, which must never rise. A rule bounds
# the cycles in which a mutant's edit takes effect, and its scope says why
# the rest is not observed. An edit, when given, is made on a copy first.
RULES = {
    "walk_no_chunk": {
        "change": "walker no-chunk over-limit compare stops only cut packets, which walk no chunk after it",
        "scope":  "proof_walk_rule",
    },
    "cut_short": {
        "change": "byte_count[5] never changes the cut-path end_short compare under the stream rules",
        "scope":  "proof_cut_rule",
    },
    "bist_read": {
        "change": "bist_ren held at 1 changes only macro read registers that nothing samples before the next read",
        "scope":  "proof_bist_rule",
    },
    "walk_shadow": {
        "change": "the position_over walker differs from the RTL walker only in done and reason of a cut packet, and gives the same lane result done",
        "shadow": "position_over",
        "scope":  "proof_walk_shadow",
    },
    "walk_reason": {
        "change": "while lane 0 holds a cut packet its reason reaches only PROTOCOL entries of the result table",
        "scope":  "proof_walk_reason",
        "engine": "pdr",
    },
    "walk_checker": {
        "change": "an entry reason on PROTOCOL entries and in cycles without an entry changes no order checker output",
        "scope":  "proof_walk_checker",
    },
    # Broken rules, for the check that a fault is found
    "bad_walk_no_chunk": {
        "change": "the same rule without the cut-packet term",
        "file":   "formal/scopes.sv",
        "find":   "  assign fault = (!cut_held && walking && beyond) ||\n",
        "put":    "  assign fault = (walking && beyond) ||\n",
        "scope":  "proof_walk_rule",
    },
    "bad_cut_short": {
        "change": "the same rule with tkeep free on a beat without tlast",
        "file":   "formal/scopes.sv",
        "find":   "  assign keep = s_axis_tlast ? 64'((65'd1 << (7'(last_bytes) + 7'd1)) - 65'd1) : '1;\n",
        "put":    "  assign keep = 64'((65'd1 << (7'(last_bytes) + 7'd1)) - 65'd1);\n",
        "scope":  "proof_cut_rule",
    },
    "bad_walk_shadow": {
        "change": "the same rule without the cut-packet term",
        "shadow": "position_over",
        "file":   "formal/scopes.sv",
        "find":   "                 (!cut_held && stop_differs) ||\n",
        "put":    "                 stop_differs ||\n",
        "scope":  "proof_walk_shadow",
    },
    "bad_walk_reason": {
        "change": "the same rule with the cut mark of a queue entry ignored",
        "file":   "rtl/ehn_result_table.sv",
        "find":   "    entry_protocol <= queue_pass[head] || queue_cut[head];\n",
        "put":    "    entry_protocol <= queue_pass[head];\n",
        "scope":  "proof_walk_reason",
        "engine": "pdr",
    },
    "bad_walk_checker": {
        "change": "the same rule with the free reason on entries that are not PROTOCOL",
        "file":   "formal/scopes.sv",
        "find":   "  assign reason_in[1] = (entry_valid && !entry_protocol) ? entry_reason : other_reason;\n",
        "put":    "  assign reason_in[1] = entry_protocol ? entry_reason : other_reason;\n",
        "scope":  "proof_walk_checker",
    },
    "bad_bist_read": {
        "change": "the same rule with the ingress left open during a BIST run",
        "file":   "rtl/ehn_core_regs.sv",
        "find":   "  assign ingress_enable = core_rst_n & policy_loaded & ~mbist_active;\n",
        "put":    "  assign ingress_enable = core_rst_n & policy_loaded;\n",
        "scope":  "proof_bist_rule",
    },
}

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------


def edit(name, spec):
    text = (ROOT / spec["file"]).read_text()
    count = text.count(spec["find"])
    if count != 1:
        sys.exit(f"ERROR {name}: edit matches {count} times in {spec['file']}")
    return text.replace(spec["find"], spec["put"])


def mutate(name, spec, work):
    target = work / Path(spec["file"]).name
    target.write_text(edit(name, spec))
    return target


# A shadow is a mutant's module under the name MODULE_MUTANT, so that a
# rule scope can hold it beside the RTL module.
def shadow(name, work):
    spec = MUTANTS[name]
    module = Path(spec["file"]).stem
    text = edit(name, spec)
    header = f"module {module}\n"
    count = text.count(header)
    if count != 1:
        sys.exit(f"ERROR {name}: module header matches {count} times in {spec['file']}")
    target = work / f"{module}_{name}.sv"
    target.write_text(text.replace(header, f"module {module}_{name}\n"))
    return target


def read_commands(top, files):
    sources = " ".join(str(path) for path in files)
    return [
        f"read_slang --top {top} --single-unit --compat vcs --ignore-timing"
        f" --ignore-assertions -I{ROOT / 'rtl'} {sources}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "chformal -remove",
        "delete t:$print t:$scopeinfo",
        "opt_clean",
        f"rename {top} DESIGN",
    ]


def write_script(spec, mutated, work, rule=False, shadows=()):
    gold_files = [ROOT / path for path in RTL_FILES]
    gate_files = [mutated if path == spec.get("file") else ROOT / path for path in RTL_FILES]
    gate_files += list(shadows)
    top = spec["scope"]
    lines = []
    if rule:
        lines += [command.replace("DESIGN", "miter") for command in read_commands(top, gate_files)]
    else:
        lines += [command.replace("DESIGN", "gold") for command in read_commands(top, gold_files)]
        lines += ["design -stash gold"]
        lines += [command.replace("DESIGN", "gate") for command in read_commands(top, gate_files)]
        lines += [
            "design -stash gate",
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "miter -equiv -flatten gold gate miter",
        ]
    lines += [
        "hierarchy -top miter",
        "memory_map",
        "opt_clean",
        "setundef -init -zero",
        "clk2fflogic",
        "setundef -undriven -expose",
        "setundef -anyseq",
        "flatten",
        "opt -fast",
        "techmap",
        "opt -fast",
        # A select past the last lane (result table) leaves x bits after
        # techmap. They become free values, which can only add differences.
        "setundef -anyseq",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_rtlil {work / 'miter.il'}",
        f"write_aiger -zinit -map {work / 'miter.map'} {work / 'miter.aig'}",
    ]
    script = work / "miter.ys"
    script.write_text("\n".join(lines) + "\n")
    return script


# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

ABC_SCRIPT = ("read_aiger {aig}; strash; print_stats; &get -n; &scl; &lcorr; &scorr -C 1000;"
              " &put; print_stats; dprove -v -F 8 -T {pdr}; write_cex -a {cex}")

# A rule whose fault is inductive on the flops as written goes straight to
# PDR, because the retiming inside dprove moves the flops and loses that.
PDR_SCRIPT = "read_aiger {aig}; strash; print_stats; pdr -v -T {pdr}; write_cex -a {cex}"


def run(command, log, seconds):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# The counterexample is replayed on the mapped miter, which keeps the gold
# and gate signal names.
def replay(work, seconds):
    cex = work / "cex.aiw"
    if not cex.exists():
        print("TRACE none: ABC wrote no counterexample")
        return
    # The free clock makes every frame a step of the global clock
    command = (f"read_rtlil {work / 'miter.il'}; sim -r {cex} -map {work / 'miter.map'}"
               f" -multiclock -zinit -scope miter -vcd {work / 'cex.vcd'}")
    code = run(["yosys", "-q", "-p", command], work / "replay.log", seconds)
    if code != 0 or not (work / "cex.vcd").exists():
        print(f"TRACE failed, see {work / 'replay.log'}")
        return
    print(f"TRACE {work / 'cex.vcd'}")
    frames = read_vcd(work / "cex.vcd")
    for frame, values in enumerate(frames):
        if values.get("fault") == "1":
            print(f"TRACE frame {frame}: fault rises")
            break
        for name in sorted(values):
            if name.startswith("gold_"):
                port = name[len("gold_"):]
                gate = values.get("gate_" + port)
                if gate is not None and gate != values[name]:
                    print(f"TRACE frame {frame}: {port} gold {values[name]} gate {gate}")
        if values.get("trigger") == "1":
            break


def read_vcd(path):
    names = {}
    frames = []
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$var":
            names[fields[3]] = fields[4]
        elif fields[0].startswith("#"):
            if fields[0] != "#0":
                frames.append(dict(values))
        elif fields[0].startswith("b") and len(fields) == 2 and fields[1] in names:
            values[names[fields[1]]] = fields[0][1:]
        elif fields[0][0] in "01xz" and fields[0][1:] in names:
            values[names[fields[0][1:]]] = fields[0][0]
    frames.append(dict(values))
    return frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS) + sorted(RULES))
    parser.add_argument("--work", default="build/mutants/proof")
    parser.add_argument("--seconds", type=int, default=1800)
    args = parser.parse_args()

    rule = args.mutant in RULES
    spec = RULES[args.mutant] if rule else MUTANTS[args.mutant]
    work = (ROOT / args.work / args.mutant).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    mutated = mutate(args.mutant, spec, work) if "file" in spec else None
    shadows = [shadow(spec["shadow"], work)] if "shadow" in spec else []
    script = write_script(spec, mutated, work, rule, shadows)
    print(f"{'RULE' if rule else 'MUTANT'} {args.mutant}: {spec['change']}, scope {spec['scope']}")

    code = run(["yosys", "-q", "-l", str(work / "miter.log"), "-s", str(script)],
               work / "yosys.out", args.seconds)
    if code != 0 or not (work / "miter.aig").exists():
        print(f"UNDECIDED {args.mutant}: miter build failed, see {work / 'miter.log'}")
        return 2

    engine = PDR_SCRIPT if spec.get("engine") == "pdr" else ABC_SCRIPT
    abc = engine.format(aig=work / "miter.aig", pdr=max(60, args.seconds // 2), cex=work / "cex.aiw")
    log = work / "abc.log"
    code = run(["yosys-abc", "-c", abc], log, args.seconds)
    text = log.read_text()
    for line in text.splitlines():
        if re.search(r"Networks are|Property|Output .* asserted|counter-example", line, re.I):
            print(f"ABC   {line.strip()}")

    if code is None:
        print(f"UNDECIDED {args.mutant}: time limit of {args.seconds} s")
        return 2
    if re.search(r"Networks are equivalent|Property proved", text):
        if rule:
            print(f"PROVED {args.mutant}: fault of {spec['scope']} never rises from the zero state")
        else:
            print(f"PROVED {args.mutant}: no input sequence from the zero state changes an output of {spec['scope']}")
        return 0
    if re.search(r"not equivalent|Output \d+ of miter .* was asserted", text, re.I):
        if rule:
            print(f"DIFFERS {args.mutant}: fault of {spec['scope']} rises")
        else:
            print(f"DIFFERS {args.mutant}: an output of {spec['scope']} changes")
        replay(work, args.seconds)
        return 1
    print(f"UNDECIDED {args.mutant}: no verdict in {log}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
