#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_log.py    Fails a stage on unmatched constraints or open setup
# ---------------------------------------------------------------------------

import re
import sys
from pathlib import Path

# Messages that name an object the constraints could not find
UNMATCHED = re.compile(r"(WARNING|ERROR) (STA|ORD)-\d+\].*(not found|no objects|matched nothing)", re.I)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_log.py STAGE_LOG CHECK_SETUP_REPORT")
    log_path = Path(sys.argv[1])
    setup_path = Path(sys.argv[2])
    for path in (log_path, setup_path):
        if not path.is_file():
            sys.exit(f"check_log: missing {path}")

    failures = []
    for line in log_path.read_text().splitlines():
        if UNMATCHED.search(line):
            failures.append(f"unmatched constraint: {line.strip()}")

    # check_setup -verbose prints nothing when every endpoint is constrained
    for line in setup_path.read_text().splitlines():
        if line.strip():
            failures.append(f"check_setup: {line.strip()}")

    for failure in failures[:50]:
        print(failure)
    if failures:
        print(f"FAIL {len(failures)} constraint problems in {log_path.name}")
        sys.exit(1)
    print(f"PASS constraints of {log_path.name}: every object matched, every endpoint constrained")


if __name__ == "__main__":
    main()
