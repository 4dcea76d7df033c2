#!/usr/bin/env python3
"""Sort the setup ends of one or more sessions into the speed grade's classes of paths."""

import argparse
import re
import sys

# Classes by level, first match wins; a path is classed by its end, then by its start.
CLASSES = {
    "tile": [
        ("FMA stages", r"u_fma\d|s\d_|product|operand_held|g_pipe|g_second_pipe"),
        ("sequencer", r"u_seq|sequencer|u_rom|u_context|u_control"),
        ("tile ports", r"^(feed_|ret_|rst_n|done|pull|u_port|u_return)"),
        ("scan_en and clock gate enables", r"scan_en|u_icg/ENA|u_icg/SE|_gate"),
    ],
    "wallaroo": [
        ("ports, scan_en and clock gate enables",
         r"^(ray_in|result_|key_|ahb_|scan_)|u_icg/ENA|u_icg/SE|scan_en"),
        ("spine and tile ports", r"u_spine|u_tile_"),
        ("feeder and SRAM reads", r"u_feed|u_sram|u_store|fakeram|u_desc|u_key"),
    ],
}


def classify(level, start, end):
    for name, pattern in CLASSES[level]:
        if re.search(pattern, end) or re.search(pattern, start):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(CLASSES), required=True)
    parser.add_argument("--session", action="append", required=True, metavar="LABEL=TSV")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    for session in args.session:
        label, path = session.split("=", 1)
        table = {}
        examples = {}
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:3] != ["slack_ps", "start", "end"]:
                sys.exit(f"classes: FAIL, {path} has no header of setup ends")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    sys.exit(f"classes: FAIL, {path} line {number} has {len(fields)} fields")
                slack = float(fields[0])
                name = classify(args.level, fields[1], fields[2])
                worst, count = table.get(name, (slack, 0))
                table[name] = (min(worst, slack), count + 1)
                if slack <= worst:
                    examples[name] = f"{fields[1]} -> {fields[2]}"
        lines.append(f"{args.level} {label}")
        lines.append(f"  {'class':40s} {'worst ps':>9s} {'ends':>6s}  worst path")
        for name, _ in CLASSES[args.level] + [("other", "")]:
            if name in table:
                worst, count = table[name]
                lines.append(f"  {name:40s} {worst:9.1f} {count:6d}  {examples[name]}")
            else:
                lines.append(f"  {name:40s} {'-':>9s} {0:6d}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
