#!/usr/bin/env python3
"""Power estimate of one level from its session's reports, written as build/estimate/LEVEL.txt."""

import argparse
import json
import re
import sys
import tomllib

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"(-?\d+\.\d+e[-+]\d+)"
ROW = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s+(-?\d+\.\d)%$")
FIGURES = ("internal", "switching", "leakage")


class EstimateError(Exception):
    pass


def read_power(path):
    """Rows of the power report in mW: {group: (internal, switching, leakage, total)}."""
    rows = {}
    lines = [line.rstrip() for line in open(path) if line.strip()]
    expected = ["Group", "Power", "-----"]
    for number, line in enumerate(lines, 1):
        if number <= 3:
            if not line.split()[0].startswith(expected[number - 1]):
                raise EstimateError(f"{path}:{number}: not the report's header: {line}")
            continue
        row = ROW.match(line)
        if row:
            rows[row.group(1)] = tuple(float(value) * 1e3 for value in row.groups()[1:5])
        elif not (set(line) <= {"-"} or re.fullmatch(r"\s+(\d+\.\d%\s*)+", line)):
            raise EstimateError(f"{path}:{number}: line not understood: {line}")
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        raise EstimateError(f"{path}: no row for {', '.join(missing)}")
    total = rows["Total"]
    parts = [sum(rows[group][index] for group in GROUPS[:-1]) for index in range(4)]
    if any(abs(part - whole) > 1e-6 + 1e-4 * abs(whole) for part, whole in zip(parts, total)):
        raise EstimateError(f"{path}: the groups do not sum to the total")
    return rows


def read_annotation(path):
    """Pins and ports by the source of their activity, from the annotation report's counts."""
    counts = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip()
        if line.startswith("Unannotated pins:"):
            break
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise EstimateError(f"{path}:{number}: line not understood: {line}")
        counts[fields[0]] = int(fields[1])
    if "unannotated" not in counts:
        counts["unannotated"] = 0
    if sum(counts.values()) == 0:
        raise EstimateError(f"{path}: no counts")
    return counts


def read_macros(path):
    macros = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise EstimateError(f"{path}: header not understood")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise EstimateError(f"{path}:{number}: line not understood: {line.strip()}")
            macros.append((fields[0], fields[1], *(float(value) * 1e3 for value in fields[2:])))
    return macros


def read_summary(path):
    fields = {}
    for line in open(path):
        key, _, value = line.rstrip("\n").partition("\t")
        if key != "unmatched_net":
            fields[key] = value
    return fields


def read_level(path):
    """Figures of a level's own estimate file, in mW."""
    figures = {}
    for line in open(path):
        match = re.match(r"^(total|internal|switching|leakage|clock)_mw\s+(\S+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    if set(figures) != {"total", "internal", "switching", "leakage", "clock"}:
        raise EstimateError(f"{path}: not a whole estimate")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("tile", "wallaroo"))
    parser.add_argument("--folder", required=True, help="the session's output folder")
    parser.add_argument("--database", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--max-unannotated", type=float, required=True, help="percent of pins")
    parser.add_argument("--tile-estimate", help="the tile's own estimate, for the top")
    parser.add_argument("--tile-copies", type=int, default=8)
    parser.add_argument("--limits", help="the top's limits, for the SRAMs' fixed power")
    parser.add_argument("--reference", help="a sign-off report.json to compare with")
    parser.add_argument("--clocks", required=True, choices=("propagated", "ideal"))
    parser.add_argument("--times", help="step and seconds, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = []
    try:
        rows = read_power(f"{arguments.folder}/power.txt")
        counts = read_annotation(f"{arguments.folder}/annotation.txt")
        activity = read_summary(f"{arguments.folder}/activity.txt")
        macros = read_macros(f"{arguments.folder}/macros.tsv")
        pins = sum(counts.values())
        unannotated = 100.0 * counts["unannotated"] / pins

        own = dict(zip(FIGURES, rows["Total"][:3]))
        clock = rows["Clock"][3]
        groups = []
        if arguments.level == "tile":
            if macros:
                raise EstimateError(f"the tile has macros: {[macro[0] for macro in macros]}")
            figures = dict(own, clock=clock, total=rows["Total"][3])
        else:
            if not (arguments.tile_estimate and arguments.limits):
                raise EstimateError("the top needs --tile-estimate and --limits")
            tiles = [macro for macro in macros if macro[1] == "tile"]
            srams = [macro for macro in macros if macro[1] != "tile"]
            if len(tiles) != arguments.tile_copies:
                raise EstimateError(f"{len(tiles)} tile instances, not {arguments.tile_copies}")
            limits = tomllib.load(open(arguments.limits, "rb"))
            fixed = limits["power"]["macro_mw"]
            unknown = sorted({macro[1] for macro in srams} - set(fixed))
            if unknown:
                raise EstimateError(f"no fixed power in {arguments.limits} for {unknown}")
            tile = read_level(arguments.tile_estimate)
            # the tiles' views carry their own power, which their estimate replaces
            for index, name in enumerate(FIGURES):
                own[name] -= sum(macro[2 + index] for macro in tiles)
            sram_fixed = sum(fixed[macro[1]] for macro in srams)
            sram_liberty = sum(macro[5] for macro in srams)
            tiles_total = len(tiles) * tile["total"]
            figures = dict(own, clock=clock, total=sum(own.values()) + tiles_total + sram_fixed)
            groups = [("own cells, SRAMs' Liberty included", sum(own.values())),
                      ("SRAMs, Liberty", sram_liberty),
                      (f"tiles, {len(tiles)} at their own estimate", tiles_total),
                      (f"SRAMs, fixed {len(srams)} x macro_mw", sram_fixed)]
    except (EstimateError, OSError, KeyError, ValueError) as error:
        print(f"power estimate: FAIL: {error}")
        return 1

    lines.append(f"level            {arguments.level}")
    lines.append(f"database         {arguments.database}")
    lines.append(f"commit           {arguments.commit}")
    lines.append(f"activity         {activity['saif']} scope {activity['scope']}, {activity['run_ns']} ns, "
                 f"{activity['matched']} of {activity['nets']} nets")
    lines.append(f"corner           TT, placement parasitics, {arguments.clocks} clocks")
    lines.append(f"pins             {pins}, {counts['unannotated']} without activity ({unannotated:.3f}%, "
                 f"bound {arguments.max_unannotated}%)")
    lines.append("")
    for name in ("total", "internal", "switching", "leakage", "clock"):
        lines.append(f"{name}_mw{' ' * (14 - len(name))}{figures[name]:.4f}")
    if arguments.level == "wallaroo":
        lines.append(f"tile_mw          {tile['total']:.4f}")
    for name, value in groups:
        lines.append(f"group            {value:9.4f}  {name}")

    status = 0
    if unannotated > arguments.max_unannotated:
        lines.append(f"power estimate: FAIL: {unannotated:.3f}% of the pins have no activity, "
                     f"above {arguments.max_unannotated}%")
        status = 1

    if arguments.reference:
        reference = json.load(open(arguments.reference))["figures"]
        signoff = {name: reference[f"{name}_power_mw"] for name in ("internal", "switching", "leakage", "clock")}
        signoff["total"] = reference["power_mw"]
        names = ["total", "internal", "switching", "leakage", "clock"]
        if arguments.level == "wallaroo":
            # sign-off's macro figure holds the tiles' own runs, the SRAMs' Liberty and their fixed power
            signoff["macros"] = reference["macro_power_mw"]
            figures["macros"] = tiles_total + sram_liberty + sram_fixed
            signoff["other cells"] = signoff["total"] - signoff["macros"]
            figures["other cells"] = figures["total"] - figures["macros"]
            names += ["macros", "other cells"]
        lines.append("")
        lines.append(f"calibration against {arguments.reference}")
        lines.append(f"{'figure':12} {'estimate':>10} {'sign-off':>10} {'difference':>11}")
        for name in names:
            difference = 100.0 * (figures[name] - signoff[name]) / signoff[name]
            lines.append(f"{name:12} {figures[name]:10.4f} {signoff[name]:10.4f} {difference:+10.2f}%")

    if arguments.times:
        lines.append("")
        for line in open(arguments.times):
            step, seconds = line.split()
            lines.append(f"seconds          {step} {seconds}")

    if status == 0:
        lines.append(f"power estimate: PASS {figures['total']:.3f} mW")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
