# ---------------------------------------------------------------------------
# activity.py    Workload switching activity from the RTL bench
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

# ---------------------------------------------------------------------------
# Bench main and cell models
# ---------------------------------------------------------------------------

# The bench writes no waveform, and this Verilator fails to build it with
# tracing on (V3Localize internal error), so a main of our own runs it and
# dumps the design's public signals over the window given on the command
# line. Only the bits named in the map file are written, under the name of
# the netlist pin that carries them. A key that ends in a dot maps a whole
# scope, a cell kept from the RTL, onto that cell's pins; the cell's ports
# are listed as keys of their own, since Verilator marks no direction on the
# ports of an inner module.
MAIN = r"""
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>
#include "verilated.h"
#include "verilated_syms.h"
#include "VBENCH.h"

struct Bit {
  const uint8_t *byte;
  uint8_t mask;
  bool value;
  std::string code;
};

static std::string vcd_code(size_t index) {
  std::string code;
  do {
    code += char(33 + index % 94);
    index /= 94;
  } while (index);
  return code;
}

// The match lives in a buffer that the next call overwrites, so it is copied
static std::string plus_value(VerilatedContext *context, const char *name) {
  std::string match = context->commandArgsPlusMatch(name);
  return match.empty() ? std::string() : match.substr(1 + std::string(name).size());
}

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto bench = std::make_unique<VBENCH>(context.get());

  std::string dump_file = plus_value(context.get(), "activity_vcd=");
  std::string map_file  = plus_value(context.get(), "activity_map=");
  std::string from_arg  = plus_value(context.get(), "activity_from_ps=");
  std::string to_arg    = plus_value(context.get(), "activity_to_ps=");
  bool window = !dump_file.empty() && !map_file.empty() && !from_arg.empty() && !to_arg.empty();
  uint64_t from_ps = window ? std::stoull(from_arg) : 0;
  uint64_t to_ps   = window ? std::stoull(to_arg) : 0;

  std::unordered_map<std::string, std::string> pin_of;
  if (window) {
    std::ifstream map(map_file);
    std::string key, pin;
    while (map >> key >> pin) pin_of[key] = pin;
  }

  std::vector<Bit> bits;
  std::FILE *vcd = nullptr;
  const std::string design_scope = "TOP.BENCH.dut";
  size_t public_bits = 0;

  while (!context->gotFinish()) {
    bench->eval();
    uint64_t now = context->time();

    // Header and initial values
    if (window && !vcd && now >= from_ps) {
      vcd = std::fopen(dump_file.c_str(), "w");
      std::fprintf(vcd, "$timescale 1ps $end\n$scope module BENCH $end\n$scope module dut $end\n");
      for (const auto &scope_entry : *context->scopeNameMap()) {
        std::string scope_name = scope_entry.first;
        const VerilatedScope *scope = scope_entry.second;
        if (scope_name.compare(0, design_scope.size(), design_scope) != 0 || !scope->varsp())
          continue;
        std::string prefix = scope_name.substr(design_scope.size());
        if (!prefix.empty()) prefix = prefix.substr(1) + ".";
        auto cell = pin_of.find(prefix);
        for (const auto &var_entry : *scope->varsp()) {
          const VerilatedVar &var = var_entry.second;
          if (var.isParam() || !var.datap()) continue;
          size_t elements = 1;
          for (const auto &range : var.unpackedRanges()) elements *= range.elements();
          uint32_t width = var.entBits();
          size_t element_bytes = var.entSize();
          for (size_t element = 0; element < elements; ++element) {
            std::string element_name = prefix + var.name();
            size_t rest = element;
            std::string indices;
            for (int dim = var.udims() - 1; dim >= 0; --dim) {
              const VerilatedRange &range = var.unpackedRanges()[dim];
              indices = "[" + std::to_string(range.low() + rest % range.elements()) + "]" + indices;
              rest /= range.elements();
            }
            element_name += indices;
            const uint8_t *data = static_cast<const uint8_t *>(var.datap()) + element * element_bytes;
            int low = var.pdims() ? var.low(0) : 0;
            for (uint32_t bit = 0; bit < width; ++bit) {
              ++public_bits;
              std::string key = element_name;
              if (var.pdims()) key += "[" + std::to_string(low + bit) + "]";
              std::string pin;
              if (cell != pin_of.end()) {
                // Verilator gives the ports of an inner module no direction,
                // so a cell's ports are those that the map lists by name.
                if (!pin_of.count(prefix + var.name())) continue;
                pin = cell->second + key.substr(prefix.size());
              } else {
                auto found = pin_of.find(key);
                if (found == pin_of.end()) continue;
                pin = found->second;
              }
              Bit entry{data + bit / 8, uint8_t(1u << (bit % 8)), false, vcd_code(bits.size())};
              std::fprintf(vcd, "$var wire 1 %s %s $end\n", entry.code.c_str(), pin.c_str());
              bits.push_back(entry);
            }
          }
        }
      }
      std::fprintf(vcd, "$upscope $end\n$upscope $end\n$enddefinitions $end\n#%llu\n$dumpvars\n",
                   (unsigned long long)now);
      for (auto &bit : bits) {
        bit.value = (*bit.byte & bit.mask) != 0;
        std::fprintf(vcd, "%c%s\n", bit.value ? '1' : '0', bit.code.c_str());
      }
      std::fprintf(vcd, "$end\n");
      std::printf("activity: %zu public bits, %zu mapped, %zu in the map\n",
                  public_bits, bits.size(), pin_of.size());
    }

    // Value changes
    else if (vcd) {
      bool stamped = false;
      for (auto &bit : bits) {
        bool value = (*bit.byte & bit.mask) != 0;
        if (value == bit.value) continue;
        if (!stamped) {
          std::fprintf(vcd, "#%llu\n", (unsigned long long)now);
          stamped = true;
        }
        bit.value = value;
        std::fprintf(vcd, "%c%s\n", value ? '1' : '0', bit.code.c_str());
      }
      if (now >= to_ps) {
        std::fprintf(vcd, "#%llu\n", (unsigned long long)now);
        break;
      }
    }

    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }

  if (vcd) std::fclose(vcd);
  bench->final();
  return 0;
}
"""

# Kit cells that the RTL instantiates. The kit's own models time their
# inputs through $setuphold, which Verilator does not evaluate.
CELL_MODELS = {
    "ICGx1_ASAP7_75t_R": """\
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
    "AND2x2_ASAP7_75t_R": """\
module AND2x2_ASAP7_75t_R (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule
""",
}

# Every signal of the design is made public for the main to read
PUBLIC_RULE = 'public_flat_rw -module "{module}" -var "*"\n'


# ---------------------------------------------------------------------------
# Netlist names
# ---------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\($")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
PIN = re.compile(r"\.(\w+)\(")


def netlist_map(netlist_file):
    """RTL bit name to the netlist pin that carries it."""
    pins = {}
    instance = None
    with open(netlist_file) as handle:
        for line in handle:
            port = PORT.match(line)
            if port and instance is None:
                _, high, low, name = port.groups()
                name = name.lstrip("\\")
                if high is None:
                    pins[name] = name
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        pins[f"{name}[{bit}]"] = f"{name}[{bit}]"
                continue
            start = INSTANCE.match(line)
            if start:
                instance = (start.group(2).lstrip("\\"), [])
                continue
            if instance is None:
                continue
            instance[1].extend(PIN.findall(line))
            if line.strip().endswith(");"):
                name, cell_pins = instance
                instance = None
                if "$_" in name:
                    # Flip-flops are named after the register bit they hold
                    output = "QN" if "QN" in cell_pins else "Q"
                    if output in cell_pins:
                        pins[name[:name.index("$_")]] = f"{name}/{output}"
                elif not name.startswith("_"):
                    # Macros and kit cells instantiated in the RTL: the scope,
                    # and each port that the netlist connects
                    pins[name + "."] = name + "/"
                    for pin in cell_pins:
                        pins[f"{name}.{pin}"] = f"{name}/{pin}"
    return pins


def run(command, log_path, cwd):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"activity: {command[0]} failed, see {log_path}")
    with open(log_path) as log:
        return log.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("FLOW_BUILD", "build/flow"))
    parser.add_argument("--run", default="test=workload")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("NUM_THREADS", "4")))
    args = parser.parse_args()

    root = os.getcwd()
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    netlist = os.path.join(root, args.build, "synth.v")
    if not os.path.exists(netlist):
        sys.exit(f"activity: {netlist} not found")
    work = os.path.join(root, args.build, "activity")
    os.makedirs(work, exist_ok=True)

    # -----------------------------------------------------------------------
    # Build
    # -----------------------------------------------------------------------

    main_file = os.path.join(work, "activity_main.cpp")
    with open(main_file, "w") as handle:
        handle.write(MAIN.replace("BENCH", bench["top"]))

    cells = set()
    for name in design["files"]:
        with open(os.path.join(root, name)) as handle:
            cells.update(re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", handle.read()))
    unknown = cells - set(CELL_MODELS)
    if unknown:
        sys.exit(f"activity: no model for {', '.join(sorted(unknown))}")
    models_file = os.path.join(work, "activity_cells.sv")
    with open(models_file, "w") as handle:
        handle.write("\n".join(CELL_MODELS[cell] for cell in sorted(cells)))

    modules = list(cells)
    for name in design["files"]:
        with open(os.path.join(root, name)) as handle:
            modules += re.findall(r"^module\s+(\w+)", handle.read(), re.MULTILINE)
    config_file = os.path.join(work, "public.vlt")
    with open(config_file, "w") as handle:
        handle.write("`verilator_config\n")
        handle.write(f'lint_off -file "{models_file}"\n')
        for module in modules:
            handle.write(PUBLIC_RULE.format(module=module))

    sources = [os.path.join(root, name) for name in design["files"] + bench["files"]]
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "-Wno-fatal",
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", bench["top"], "--build-jobs", str(args.jobs),
               "-Mdir", os.path.join(work, "obj"), config_file, main_file, models_file] + sources
    run(command, os.path.join(work, "build.log"), root)
    binary = os.path.join(work, "obj", "V" + bench["top"])

    # -----------------------------------------------------------------------
    # Workload window
    # -----------------------------------------------------------------------

    plusargs = [entry for entry in bench["plusargs"] 
                if args.run in [word.lstrip("+") for word in entry.split()]]
    if len(plusargs) != 1:
        sys.exit(f"activity: no single bench run matches {args.run}")
    plusargs = plusargs[0].split()
    period_ns = design["clocks"][0]["period_ns"]
    plusargs.append(f"+period_ns={period_ns}")

    text = run([binary] + plusargs, os.path.join(work, "window.log"), root)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.MULTILINE))
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        sys.exit("activity: the workload run did not pass")
    if "workload_start_ns" not in figures or "workload_end_ns" not in figures:
        sys.exit("activity: the workload run printed no window")
    from_ns = float(figures["workload_start_ns"])
    to_ns = float(figures["workload_end_ns"])

    # -----------------------------------------------------------------------
    # Dump
    # -----------------------------------------------------------------------

    pins = netlist_map(netlist)
    map_file = os.path.join(work, "netlist.map")
    with open(map_file, "w") as handle:
        for key in sorted(pins):
            handle.write(f"{key} {pins[key]}\n")

    vcd = os.path.join(root, args.build, "workload.vcd")
    partial = os.path.join(work, "workload.vcd")
    text = run([binary] + plusargs + [f"+activity_vcd={partial}", f"+activity_map={map_file}",
                                      f"+activity_from_ps={round(from_ns * 1000)}",
                                      f"+activity_to_ps={round(to_ns * 1000)}"],
               os.path.join(work, "dump.log"), root)

    # Most registers must be found by name, or the VCD says little
    counts = re.search(r"^activity: (\d+) public bits, (\d+) mapped, (\d+) in the map$", text,
                       re.MULTILINE)
    if not counts:
        sys.exit("activity: the dump run wrote no signals")
    print(counts.group(0))
    registers = sum(1 for key in pins if not key.endswith("."))
    if int(counts.group(2)) < 0.9 * registers:
        sys.exit(f"activity: only {counts.group(2)} of {registers} register and port bits found in the RTL")
    os.replace(partial, vcd)
    print(f"activity: {args.run} from {from_ns} ns to {to_ns} ns in {vcd}")


if __name__ == "__main__":
    main()
