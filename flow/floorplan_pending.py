#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan_pending.py    Verdict of the floorplan check against signoff/pending
# ---------------------------------------------------------------------------
"""Decide the floorplan check (flow/check_floorplan.tcl) from its log.

    floorplan_pending.py LOG:STATUS PENDING

The check passes when every verdict line of the log passes, or when each
failing item is listed in PENDING by a row

    check_floorplan ITEM: FIGURE UNIT ..., reason

whose ITEM is the item's name as the log prints it and whose FIGURE is the
figure with which the miss is listed. A measured figure that misses its
limit by more than the row's figure would fails, so a row never excuses more
than its figure. Only items with a figure and a limit in the log can be
listed. A log without the check's closing count, a verdict line that does
not parse, a failure count that disagrees with the lines, a status that
disagrees with them, a row for an item that passes or that the log does not
report, and a row without a figure all fail.
"""

import re
import sys

VERDICT = re.compile(r"^(PASS|FAIL) ([^:]+): (.*)$")
CLOSING = re.compile(r"^check_floorplan: ([0-9]+) failed$")
NUMBER  = r"(-?[0-9]+(?:\.[0-9]+)?)"

# How far a figure lies beyond its limit, from the verdict's detail. Each
# rule gives the figure and a function of the figure and the detail.
RULES = [
    (re.compile(r"^utilization$"),
     re.compile(rf"^{NUMBER} percent, target [0-9.]+ \({NUMBER} to {NUMBER}\)$"),
     lambda value, low, high: max(low - value, value - high)),
    (re.compile(r"^aspect ratio$"),
     re.compile(rf"^{NUMBER} \(core .*\), target {NUMBER}, within {NUMBER}$"),
     lambda value, target, tolerance: abs(value - target) - tolerance),
    (re.compile(r"^macro halo "),
     re.compile(rf"^{NUMBER} um at least, target at least {NUMBER} um$"),
     lambda value, low: low - value),
    (re.compile(r"^macro channel$"),
     re.compile(rf"^{NUMBER} um between the columns, target {NUMBER} to {NUMBER} um$"),
     lambda value, low, high: max(low - value, value - high)),
    (re.compile(r"^(placement|macro keep-outs|pin sides|pin layers|stream bus order|"
                r"stream heights|special wires)$"),
     re.compile(rf"^{NUMBER} "),
     lambda value: value),
]


def excess(item, detail, value=None):
    """How far the item misses its limit, with the log's figure or VALUE."""
    for name_rule, detail_rule, measure in RULES:
        if not name_rule.search(item):
            continue
        match = detail_rule.match(detail)
        if not match:
            return None
        numbers = [float(text) for text in match.groups()]
        if value is not None:
            numbers[0] = value
        return numbers[0], measure(*numbers)
    return None


def main(argv):
    if len(argv) != 3:
        print("FAIL floorplan_pending: usage: floorplan_pending.py LOG:STATUS PENDING")
        return 2
    log, sep, status = argv[1].rpartition(":")
    pending = argv[2]
    errors = []
    if not sep or not status.lstrip("-").isdigit():
        print(f"FAIL check_floorplan: argument {argv[1]} is not LOG:STATUS")
        return 2
    status = int(status)

    items = {}
    closing = None
    try:
        with open(log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL check_floorplan: cannot read {log}: {error.strerror}")
        return 1
    for line in lines:
        if line.startswith(("PASS", "FAIL")):
            match = VERDICT.match(line)
            if not match:
                errors.append(f"{log}: unparsed verdict line: {line}")
                continue
            verdict, item, detail = match.groups()
            if item in items:
                errors.append(f"{log}: {item} is reported twice")
            items[item] = (verdict, detail, line)
        elif line.startswith("check_floorplan:"):
            match = CLOSING.match(line)
            if not match:
                errors.append(f"{log}: unparsed closing line: {line}")
                continue
            closing = int(match.group(1))

    failing = sum(verdict == "FAIL" for verdict, _, _ in items.values())
    if not items:
        errors.append(f"{log}: no verdict line")
    if closing is None:
        errors.append(f"{log}: no closing count, so the check did not finish")
    elif closing != failing:
        errors.append(f"{log}: closing count {closing} against {failing} failing lines")
    if status != 0 and failing == 0:
        errors.append(f"{log}: the session ended with status {status} and no failing item")
    elif status == 0 and failing:
        errors.append(f"{log}: {failing} failing items with a session status of 0")

    rows = {}
    try:
        with open(pending) as handle:
            for number, text in enumerate(handle.read().splitlines(), 1):
                if not text.startswith("check_floorplan "):
                    continue
                match = re.match(rf"^check_floorplan +([^:]+): +{NUMBER}\b", text)
                if not match:
                    errors.append(f"{pending} line {number}: a check_floorplan row needs "
                                  "'check_floorplan ITEM: FIGURE ...'")
                    continue
                rows[match.group(1).strip()] = (number, float(match.group(2)))
    except OSError as error:
        errors.append(f"cannot read {pending}: {error.strerror}")

    listed = 0
    for item, (verdict, detail, line) in sorted(items.items()):
        if verdict != "FAIL":
            continue
        if item not in rows:
            errors.append(f"not listed in {pending}: {line}")
            continue
        number, row_value = rows[item]
        measured = excess(item, detail)
        if measured is None:
            errors.append(f"{line}: the item has no figure and limit that a row can list "
                          f"({pending} line {number})")
            continue
        value, miss = measured
        _, row_miss = excess(item, detail, row_value)
        if miss > row_miss + 1e-9:
            errors.append(f"{line}: worse than the figure {row_value:g} of {pending} line {number}")
            continue
        listed += 1
        print(f"listed: {line} ({pending} line {number}, figure {row_value:g})")
    for item, (number, _) in sorted(rows.items(), key=lambda entry: entry[1][0]):
        if item not in items:
            errors.append(f"{pending} line {number} lists {item}, which the log does not report")
        elif items[item][0] == "PASS":
            errors.append(f"{pending} line {number} lists {item}, which passes: remove the row")

    for error in errors:
        print(f"FAIL check_floorplan: {error}")
    if errors:
        return 1
    if listed:
        print(f"check_floorplan: every miss ({listed}) is listed in {pending}")
    else:
        print("check_floorplan: every item passes")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
