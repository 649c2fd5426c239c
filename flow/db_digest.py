#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# db_digest.py    Compare two database listings of flow/db_digest.tcl
# ---------------------------------------------------------------------------
"""Compare two listings written by flow/db_digest.tcl.

    db_digest.py LISTING_A LISTING_B

Prints each listing's SHA-256 and line count, then, for each kind of line
(inst, pin, port, guide, wire), how many lines stand in one listing only and
the first five of them. Exits 0 only when the listings are equal; an empty or
unreadable listing, or a line of an unknown kind, fails.
"""

import hashlib
import sys

KINDS = ("inst", "pin", "port", "guide", "wire")


def read(path):
    with open(path, "rb") as handle:
        data = handle.read()
    lines = data.decode().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    for line in lines:
        if line.split(" ", 1)[0] not in KINDS:
            raise ValueError(f"{path}: line of unknown kind: {line[:80]}")
    return hashlib.sha256(data).hexdigest(), lines


def main(argv):
    if len(argv) != 3:
        print("FAIL db_digest: usage: db_digest.py LISTING_A LISTING_B")
        return 2
    try:
        listings = [read(path) for path in argv[1:]]
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL db_digest: {error}")
        return 1
    for path, (digest, lines) in zip(argv[1:], listings):
        counts = {kind: 0 for kind in KINDS}
        for line in lines:
            counts[line.split(" ", 1)[0]] += 1
        summary = ", ".join(f"{counts[kind]} {kind}" for kind in KINDS)
        print(f"{path}: sha256 {digest}, {len(lines)} lines ({summary})")
    if listings[0][0] == listings[1][0]:
        print("PASS db_digest: the listings are equal")
        return 0
    first, second = (set(lines) for _, lines in listings)
    for kind in KINDS:
        only_a = sorted(line for line in first - second if line.startswith(kind + " "))
        only_b = sorted(line for line in second - first if line.startswith(kind + " "))
        if not only_a and not only_b:
            print(f"{kind}: equal")
            continue
        print(f"{kind}: {len(only_a)} lines only in the first, {len(only_b)} only in the second")
        for line in only_a[:5]:
            print(f"  < {line[:160]}")
        for line in only_b[:5]:
            print(f"  > {line[:160]}")
    print("FAIL db_digest: the listings differ")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
