#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_pending.py    Verdict of a clock budget report against signoff/pending
# ---------------------------------------------------------------------------
"""Decide a clock budget report (flow/clock_report.tcl) from its session logs.

    clock_pending.py CHECK PENDING LOG:STATUS [LOG:STATUS ...]

CHECK is the report's name (clock_report_tree or clock_report_route), PENDING
the open-items file, and each LOG:STATUS a session's log with the session's
exit status. The report passes when every budget line of every log passes,
or when each budget line that fails is listed in PENDING by a row

    CHECK CLOCK KIND FIGURE CORNER: reason, with the best figure

as check_floorplan treats its own miss. The row's reason opens with the
figure it excuses ("525.2 ps ..."), and a measured figure worse than the
row's (above it for an "at most" budget, below it for "at least") fails, so
a row never excuses more than its figure. A session that cannot run is never
excused by a row: a log that is missing or has no budget line, a line
"FAIL clock_report: ..." (the script's own error), an item with nothing
measured, a line that does not parse, a non-zero status without a failing
budget line, or a failing budget line with a zero status all fail. A row
of CHECK that names an item which passes, or an item that no log reports,
fails too, so that a row is removed once its miss is gone.
"""

import re
import sys

BUDGET = re.compile(
    r"^(PASS|FAIL) (\S+) (\S+) (\S+): (-?[0-9]+\.[0-9]) ps, "
    r"(at most|at least) ([0-9]+) ps at (slow|fast)$")
ROW_FIGURE = re.compile(r"^(-?[0-9]+(?:\.[0-9]+)?) ps\b")


def main(argv):
    if len(argv) < 4:
        print("FAIL clock_pending: usage: clock_pending.py CHECK PENDING LOG:STATUS ...")
        return 2
    check, pending = argv[1], argv[2]
    errors = []
    items = {}

    for spec in argv[3:]:
        log, sep, status = spec.rpartition(":")
        if not sep or not status.lstrip("-").isdigit():
            errors.append(f"argument {spec} is not LOG:STATUS")
            continue
        status = int(status)
        try:
            with open(log) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            errors.append(f"cannot read {log}: {error.strerror}")
            continue
        verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
        budget_lines = 0
        failing = 0
        for line in verdicts:
            if line.startswith("FAIL clock_report:"):
                errors.append(f"{log}: the report did not run: {line}")
                continue
            if line.endswith(": nothing measured"):
                errors.append(f"{log}: {line}")
                continue
            match = BUDGET.match(line)
            if not match:
                errors.append(f"{log}: unparsed verdict line: {line}")
                continue
            verdict, clock, kind, figure, value, _, _, corner = match.groups()
            key = (clock, kind, figure, corner)
            if key in items:
                errors.append(f"{log}: {' '.join(key)} is reported twice")
            items[key] = (verdict, float(value), match.group(6), line)
            budget_lines += 1
            failing += verdict == "FAIL"
        if budget_lines == 0:
            errors.append(f"{log}: no budget line")
        elif status != 0 and failing == 0:
            errors.append(f"{log}: the session ended with status {status} and no budget miss")
        elif status == 0 and failing:
            errors.append(f"{log}: {failing} budget misses with a session status of 0")

    rows = {}
    try:
        with open(pending) as handle:
            for number, text in enumerate(handle.read().splitlines(), 1):
                words = text.split()
                if not words or words[0] != check:
                    continue
                if len(words) < 6 or not words[4].endswith(":"):
                    errors.append(f"{pending} line {number}: a {check} row needs "
                                  f"'{check} CLOCK KIND FIGURE CORNER: reason'")
                    continue
                key = (words[1], words[2], words[3], words[4][:-1])
                figure = ROW_FIGURE.match(words[5] + " " + (words[6] if len(words) > 6 else ""))
                if not figure:
                    errors.append(f"{pending} line {number}: the reason of a {check} row "
                                  f"must open with its figure in ps")
                    continue
                rows[key] = (number, float(figure.group(1)))
    except OSError as error:
        errors.append(f"cannot read {pending}: {error.strerror}")

    listed = 0
    for key, (verdict, value, sense, line) in sorted(items.items()):
        if verdict == "FAIL":
            if key not in rows:
                errors.append(f"not listed in {pending}: {line}")
                continue
            number, row_value = rows[key]
            worse = value > row_value if sense == "at most" else value < row_value
            if worse:
                errors.append(f"{line}: worse than the {row_value:.1f} ps of "
                              f"{pending} line {number}")
                continue
            listed += 1
            print(f"listed: {line} ({pending} line {number}, {row_value:.1f} ps)")
    for key, (number, _) in sorted(rows.items(), key=lambda item: item[1][0]):
        if key not in items:
            errors.append(f"{pending} line {number} lists {' '.join(key)}, which no log reports")
        elif items[key][0] == "PASS":
            errors.append(f"{pending} line {number} lists {' '.join(key)}, which passes: remove the row")

    for error in errors:
        print(f"FAIL {check}: {error}")
    if errors:
        return 1
    if listed:
        print(f"{check}: every miss ({listed}) is listed in {pending}")
    else:
        print(f"{check}: every budget item passes")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
