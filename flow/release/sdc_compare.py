#!/usr/bin/env python3
"""Port-path slack of the packaged SDCs against the flow's SDCs and the sign-off reports."""

import argparse
import json
import os
import re
import sys

FIGURES = ["setup_from_inputs", "setup_to_outputs", "hold_from_inputs", "hold_to_outputs"]
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class CompareError(Exception):
    pass


# Each line: figure, slack in ps, startpoint and endpoint; reference, clock, pin and mean arrival
# (the helper's choice); or named, clock and pin (as a packaged SDC writes it).
def read_result(path):
    if not os.path.isfile(path):
        raise CompareError(f"{path} is missing: its session did not finish")
    figures = {}
    references = {}
    named = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in FIGURES and len(fields) == 4:
                figures[fields[0]] = (float(fields[1]), fields[2], fields[3])
            elif fields[0] == "reference" and len(fields) == 4:
                references[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "named" and len(fields) == 3:
                named.setdefault(fields[1], []).append(fields[2])
            else:
                raise CompareError(f"{path}:{number}: line not read: {line.strip()}")
    missing = [figure for figure in FIGURES if figure not in figures]
    if missing:
        raise CompareError(f"{path} lacks {', '.join(missing)}")
    return figures, references, named


# Sign-off names the worst path to the outputs, and the worst path of all, which is the worst
# from the inputs when it starts at a port. Where it is not, sign-off gives no figure to hold
# the inputs' to.
SIGNOFF_ITEMS = {"setup": "setup_from_inputs", "hold": "hold_from_inputs",
                 "output_setup": "setup_to_outputs", "output_hold": "hold_to_outputs"}
SIGNOFF_TEXT = re.compile(r"^(-?[0-9.eE+-]+) ns .*, (\S+) to (\S+)$")


def signoff_figures(folder, level, mode, corner):
    path = os.path.join(folder, level, "report.json")
    if not os.path.isfile(path):
        return None
    with open(path) as data:
        report = json.load(data)
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    found = {}
    for check, figure in SIGNOFF_ITEMS.items():
        name = f"{check}/{mode}/{CORNER_TAGS[corner]}"
        if name not in items:
            raise CompareError(f"{path} has no item {name}")
        match = SIGNOFF_TEXT.match(items[name]["text"])
        if not match:
            raise CompareError(f"{path}: {name} not read: {items[name]['text']}")
        start = match[2]
        if figure.endswith("from_inputs") and "/" in start:
            continue
        found[figure] = (float(match[1]) * 1000, start, match[3])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of the sessions' results")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--limit", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rows = []
    signoff_rows = []
    pins = []
    failures = []
    try:
        for level in arguments.levels:
            for mode in arguments.modes:
                for corner in arguments.corners:
                    stem = os.path.join(arguments.results, f"{level}_{mode}_{corner}")
                    packaged, _, named = read_result(stem + "_packaged.txt")
                    flow, references, _ = read_result(stem + "_flow.txt")
                    if not references:
                        raise CompareError(f"{stem}_flow.txt names no reference pin of the helper")
                    differences = {figure: packaged[figure][0] - flow[figure][0] for figure in FIGURES}
                    largest = max(FIGURES, key=lambda figure: abs(differences[figure]))
                    for figure in FIGURES:
                        if abs(differences[figure]) > arguments.limit:
                            failures.append(f"{level} {mode} {corner} {figure}: packaged {packaged[figure][0]:+.2f} ps, "
                                            f"flow {flow[figure][0]:+.2f} ps")
                    rows.append([level, mode, corner] + [f"{packaged[figure][0]:+.2f}" for figure in FIGURES]
                                + [f"{differences[largest]:+.2f} ({largest.replace('_', ' ')})"])

                    signoff = signoff_figures(arguments.signoff, level, mode, corner)
                    if signoff is None:
                        signoff_rows.append([level, mode, corner] + ["no report"] * len(FIGURES))
                    else:
                        signoff_rows.append([level, mode, corner] + [
                            f"{signoff[figure][0]:+.2f} ({packaged[figure][0] - signoff[figure][0]:+.2f})"
                            if figure in signoff else "-" for figure in FIGURES])
                    for clock, (pin, mean) in sorted(references.items()):
                        written = named.get(clock, [])
                        same = "same" if written == [pin] else ", ".join(written) or "none"
                        pins.append([level, mode, corner, clock, pin, f"{mean:.1f}", same])
    except (OSError, ValueError, KeyError, CompareError) as error:
        print(f"release sdc check: FAIL, could not run: {error}")
        return 1

    figures = ["Setup from inputs", "Setup to outputs", "Hold from inputs", "Hold to outputs"]
    lines = ["Worst port-path slack (ps) of the packaged SDCs, and its largest difference to the flow SDC's:", ""]
    lines += table(["Level", "Mode", "Corner"] + figures + ["Largest difference"], rows)
    lines += ["", f"Sign-off's figures (ps) from {arguments.signoff}, with the packaged SDC's difference to them:", ""]
    lines += table(["Level", "Mode", "Corner"] + figures, signoff_rows)
    lines += ["", "The flow SDC's reference pins, which the helper chose with one corner loaded, and the packaged SDC's:", ""]
    lines += table(["Level", "Mode", "Corner", "Clock", "Pin", "Mean arrival (ps)", "Packaged SDC"], pins)
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    for failure in failures:
        print(f"release sdc check: FAIL, {failure}, more than {arguments.limit} ps apart")
    if failures:
        return 1
    print(f"release sdc check: PASS, {len(rows)} sessions of each SDC within {arguments.limit} ps on every port figure")
    return 0


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


if __name__ == "__main__":
    sys.exit(main())
