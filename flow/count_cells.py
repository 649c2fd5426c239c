#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# count_cells.py    Cells by unit and SLVT share after synthesis
# ---------------------------------------------------------------------------

import re
import sys
from collections import defaultdict

SLVT_LIMIT_PCT = 35.0
TOP = "vireo_ehn"

# Buffers, inverters and ties are counted apart from the logic
SUPPORT = re.compile(r"^(BUF|HB|INV|TIEHI|TIELO)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")

header = re.compile(r"^=== (\S+)( hierarchy)? ===$")
cell_line = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\w+_ASAP7_75t_(L|R|SL)|fakeregfile_64x64)$")


def unit_of(module):
    # Modules are unique per instance and named MODULE$TOP.PATH
    if "$" not in module:
        return "(top)"
    path = module.split("$", 1)[1]
    parts = path.split(".")[1:]
    if not parts:
        return "(top)"
    if parts[0].startswith("g_lane") and len(parts) > 1:
        return parts[0] + "." + parts[1]
    return parts[0]


def main(path):
    figures = defaultdict(lambda: defaultdict(float))
    module = None
    with open(path) as report:
        for line in report:
            match = header.match(line.rstrip())
            if match:
                module = match.group(1)
                # The hierarchy summary repeats every cell
                if module == "design":
                    module = None
                continue
            if line.lstrip().startswith("Chip area for top module"):
                module = None
            if module is None:
                continue
            match = cell_line.match(line.rstrip())
            if not match:
                continue
            count = int(match.group(1))
            area = float(match.group(2))
            master = match.group(3)
            unit = figures[unit_of(module)]
            if master.startswith("fakeregfile"):
                unit["macros"] += count
                continue
            unit["cells"] += count
            unit["area"] += area
            if FLOP.match(master):
                unit["flops"] += count
            elif SUPPORT.match(master):
                unit["support"] += count
            if master.endswith("_SL"):
                unit["slvt"] += count

    total = defaultdict(float)
    for unit in figures.values():
        for key, value in unit.items():
            total[key] += value
    if total["cells"] == 0:
        sys.exit(f"count_cells: no cells read from {path}")

    columns = ("cells", "flops", "support", "slvt", "area")
    print(f"{'unit':<28}" + "".join(f"{name:>10}" for name in columns))
    for name, unit in sorted(figures.items(), key=lambda item: -item[1]["cells"]):
        print(f"{name:<28}" + "".join(f"{unit[key]:>10.0f}" for key in columns))
    print(f"{'total':<28}" + "".join(f"{total[key]:>10.0f}" for key in columns))
    print(f"macros {total['macros']:.0f}")

    share = 100.0 * total["slvt"] / total["cells"]
    print(f"SLVT {total['slvt']:.0f} of {total['cells']:.0f} cells, {share:.1f} percent (limit {SLVT_LIMIT_PCT:.0f})")
    if share > SLVT_LIMIT_PCT:
        sys.exit("count_cells: SLVT share over the limit")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: count_cells.py SYNTH_STAT_REPORT")
    main(sys.argv[1])
