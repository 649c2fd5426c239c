# ---------------------------------------------------------------------------
# netlist.py    Netlist reading and cell models for simulation
# ---------------------------------------------------------------------------

import gzip
import os
import re
import subprocess
from pathlib import Path

ROOT       = Path(__file__).resolve().parent.parent
FLOW_HOME  = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT        = FLOW_HOME / "platforms" / "asap7"
CELL_DIR   = KIT / "verilog" / "stdcell"
LIBERTY    = KIT / "lib" / "NLDM"
MACRO_SV   = ROOT / "models" / "fakeregfile_64x64.sv"

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

LIBERTY_VTS = ("LVT", "RVT", "SLVT")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------

def plain_name(identifier):
    """Instance or net name as the tools report it, without Verilog escapes."""
    identifier = identifier.strip()
    if identifier.startswith("\\"):
        return identifier[1:]
    return identifier.replace("\\", "")


def verilog_name(name):
    """Escaped identifier for a name that is not a simple one."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_netlist(path, top):
    """Ports of the top module and the master of every instance in it."""
    ports     = []
    instances = {}
    in_top    = False
    found     = False
    statement = ""
    header    = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    port_decl = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)

    with open_text(path) as netlist:
        for line in netlist:
            if not in_top:
                match = re.match(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", line)
                if match and plain_name(match.group(1)) == top:
                    in_top = True
                    found  = True
                continue
            if re.match(r"^\s*endmodule", line):
                break

            # Port declarations may span lines
            if statement or re.match(r"^\s*(input|output|inout)\b", line):
                statement += line
                if ";" not in line:
                    continue
                match = port_decl.match(statement.split(";")[0])
                statement = ""
                if not match:
                    continue
                direction = match.group(1)
                msb = int(match.group(3)) if match.group(2) else None
                lsb = int(match.group(4)) if match.group(2) else None
                for name in match.group(5).split(","):
                    if name.strip():
                        ports.append((direction, plain_name(name), msb, lsb))
                continue

            match = header.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances[plain_name(match.group(2))] = match.group(1)

    if not found:
        raise NetlistError(f"{path}: no module {top}")
    if not ports:
        raise NetlistError(f"{path}: module {top} has no port declarations")
    return ports, instances


def parse_tie(text):
    """INSTANCE/PIN=0|1 as ((instance, pin), value)."""
    try:
        target, value = text.rsplit("=", 1)
        instance, pin = target.rsplit("/", 1)
    except ValueError:
        raise NetlistError(f"expected INSTANCE/PIN=0|1, got {text}")
    if value not in ("0", "1"):
        raise NetlistError(f"tie value must be 0 or 1, got {value}")
    return (instance, pin), value


def tie_pins(source, target, ties):
    """Copy a netlist with some instance pins tied to a constant.

    ties maps (instance, pin) to "0" or "1". Every tie must be found once.
    """
    pending = dict(ties)
    header  = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    current = None
    with open_text(source) as netlist, open(target, "w") as copy:
        for line in netlist:
            match = header.match(line)
            if match and match.group(1) not in KEYWORDS:
                current = plain_name(match.group(2))
            if current is not None:
                for (instance, pin), value in list(pending.items()):
                    if instance != current:
                        continue
                    pattern = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(pin))
                    if pattern.search(line):
                        line = pattern.sub(".%s(1'b%s)" % (pin, value), line, count=1)
                        del pending[(instance, pin)]
            if line.rstrip().endswith(");"):
                current = None
            copy.write(line)
    if pending:
        missing = ", ".join(f"{instance}/{pin}" for instance, pin in pending)
        raise NetlistError(f"{source}: pins not found: {missing}")


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

def module_names(path):
    names = set()
    with open_text(path) as text:
        for line in text:
            match = re.match(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", line)
            if match:
                names.add(plain_name(match.group(1)))
    return names


def physical_stubs(work_dir, masters, files):
    """Empty modules for tap, filler and decap cells, which have no pins."""
    defined = set()
    for path in files:
        defined |= module_names(path)
    names = sorted(master for master in masters
                   if master not in defined and re.match(r"^(TAPCELL|FILLER|DECAP)", master))
    if not names:
        return []
    target = Path(work_dir) / "asap7_physical_cells.v"
    target.write_text("".join(f"module {name};\nendmodule\n" for name in names))
    return [target]


def check_models(masters, files):
    defined = set()
    for path in files:
        defined |= module_names(path)
    missing = sorted(set(masters) - defined)
    if missing:
        raise NetlistError("no model for cells: " + " ".join(missing[:20]))


def icarus_models(work_dir, masters, q_delay_ns=0.0):
    """The kit's Verilog models, with run-time copies for the other flavors.

    The kit ships models of the RVT cells only. The LVT and SLVT cells have
    the same functions, so their models are the RVT text under their names.

    The kit's models have no delay. With q_delay_ns above 0, run-time copies
    give the output of every flip-flop and latch that delay, so that a
    register clocked through more buffers of the tree than its neighbour
    does not take the neighbour's new value in the same time step.
    """
    work_dir = Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    kit_files = [CELL_DIR / name for name in KIT_MODELS]
    if q_delay_ns > 0:
        delayed = []
        for path in kit_files:
            target = work_dir / f"q_delay_{path.name}"
            text = path.read_text()
            target.write_text(text.replace("buf (QN, int_fwire_IQN);", f"buf #{q_delay_ns} (QN, int_fwire_IQN);")
                                  .replace("buf (Q, int_fwire_IQ);", f"buf #{q_delay_ns} (Q, int_fwire_IQ);"))
            delayed.append(target)
        kit_files = delayed
    files = list(kit_files)
    for flavor in ("L", "SL"):
        target = work_dir / f"asap7_cells_{flavor}.v"
        with open(target, "w") as copy:
            for path in kit_files:
                text = path.read_text()
                copy.write(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavor} ")
                               .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavor}("))
        files.append(target)
    files.append(MACRO_SV)
    files += physical_stubs(work_dir, masters, files)
    check_models(masters, files)
    return files


ICG_MODEL = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
"""


def liberty_models(work_dir, masters):
    """Cell models built by Yosys from the kit's Liberty, for Verilator.

    Verilator reads no UDP tables, so the kit's Verilog models cannot serve.
    Liberty gives every cell function except the clock gate's, which is
    written here.
    """
    work_dir = Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    target = work_dir / "asap7_liberty_cells.v"
    script = []
    for vt in LIBERTY_VTS:
        sources = sorted(LIBERTY.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"))
        if not sources:
            raise NetlistError(f"no {vt} TT Liberty in {LIBERTY}")
        for source in sources:
            readable = source
            if source.suffix == ".gz":
                readable = work_dir / source.name[:-3]
                with gzip.open(source, "rt") as packed, open(readable, "w") as plain:
                    plain.write(packed.read())
            script.append(f"read_liberty -ignore_miss_func -overwrite {readable}")
    script.append(f"write_verilog -noattr {target}.cells")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)],
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise NetlistError("yosys read_liberty failed:\n" + result.stderr[-2000:])

    cells_text = Path(f"{target}.cells").read_text()
    with open(target, "w") as models:
        models.write(cells_text)
        for name in sorted(master for master in masters if master.startswith("ICG")):
            models.write(ICG_MODEL.format(name=name))
    files = [target, MACRO_SV]
    files += physical_stubs(work_dir, masters, files)
    check_models(masters, files)
    return files
