#!/usr/bin/env python3
"""Judges one run of the mask comparison on a planted copy against what the plant must give."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("log")
    parser.add_argument("--status", type=int, required=True, help="exit status the comparison must give")
    parser.add_argument("--actual", type=int, required=True, help="exit status it gave")
    parser.add_argument("--json", help="its table; with no table only the log is read")
    parser.add_argument("--changed", action="append", default=[], help="a layer that must be listed as changed")
    parser.add_argument("--only-changed", action="store_true", help="no layer but those given may be changed")
    parser.add_argument("--reason", default=None, help="every FAIL line must match this pattern")
    arguments = parser.parse_args()

    misses = []
    if arguments.actual != arguments.status:
        misses.append(f"exit status {arguments.actual}, {arguments.status} expected")

    with open(arguments.log) as log:
        lines = log.read().splitlines()
    failures = [line for line in lines
                if line.startswith("mask compare: FAIL, ") and "the comparison failed" not in line]
    verdict = [line for line in lines if re.match(r"mask compare: (PASS|FAIL)", line)]
    if not verdict:
        misses.append("no verdict in the log")
    if arguments.reason is None and failures:
        misses.append(f"{len(failures)} FAIL lines where none was expected")
    if arguments.reason is not None:
        if not failures:
            misses.append("no FAIL line")
        misses += [f"unexpected: {line}" for line in failures if not re.search(arguments.reason, line)]

    if arguments.json:
        with open(arguments.json) as table:
            changed = json.load(table)["changed"]
        misses += [f"{layer} is not listed as changed" for layer in arguments.changed if layer not in changed]
        if arguments.only_changed:
            misses += [f"{layer} is listed as changed" for layer in changed if layer not in arguments.changed]

    if misses:
        for miss in misses:
            print(f"mask fault {arguments.name}: MISSED, {miss}")
        return 1
    print(f"mask fault {arguments.name}: found as planted ({verdict[-1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
