#!/usr/bin/env python3
"""Census of the hold buffers that the repair steps of one level insert, with their class, area,
power and the FF hold slack of the ends they serve, with and without their delay."""

import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff", "scripts"))
import hold_census  # noqa: E402

CLASSES = ("port input", "scan hop", "other")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL|FILLCELL)")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
TILE_PORT_GROUPS = [
    ("feed", re.compile(r"^feed_(valid|data)\b")),
    ("pull", re.compile(r"^pull$")),
    ("scan_en", re.compile(r"^scan_en$")),
    ("reset", re.compile(r"^rst_n$")),
]
NAME_GROUPS = [
    ("hold", re.compile(r"^hold\d+$")),
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("split", re.compile(r"^split\d+$")),
    ("remap", re.compile(r"^remap\d+$")),
    ("clone", re.compile(r"^clone_")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clknet|delaybuf)")),
    ("clkgate_enable", re.compile(r"^clkgate_enable")),
    ("load_slew", re.compile(r"^load_slew\d+$")),
    ("wire", re.compile(r"^wire\d+$")),
    ("max_length", re.compile(r"^max_length\d+$")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
    ("synthesis", re.compile(r"^(_\d+_|.*[.$\[])")),
]


class CensusError(Exception):
    pass


def name_group(name):
    for group, pattern in NAME_GROUPS:
        if pattern.match(name):
            return group
    return "other"


def read_stage(path):
    cells = {}
    try:
        with open(path) as tsv:
            reader = csv.reader(tsv, delimiter="\t")
            if next(reader, None) != ["instance", "cell", "area_um2"]:
                raise CensusError(f"{path} has no header line")
            for row in reader:
                if len(row) != 3:
                    raise CensusError(f"{path}: unparsed line {row}")
                cells[row[0]] = (row[1], float(row[2]))
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error.strerror}")
    if not cells:
        raise CensusError(f"{path} lists no instance")
    return cells


def parse_steps(items):
    steps = []
    for item in items:
        match = re.match(r"^([^=]+)=([^,]+),([^,]+)$", item)
        if not match:
            raise CensusError(f"step {item} is not NAME=BEFORE,AFTER")
        steps.append((match.group(1), read_stage(match.group(2)), read_stage(match.group(3)),
                      match.group(2), match.group(3)))
    return steps


def step_buffers(steps):
    """Repair hold buffers of each step, in the order of the steps."""
    owner = {}
    for name, before, after, *_ in steps:
        for instance in after:
            if instance not in before and name_group(instance) == "hold":
                if instance in owner:
                    raise CensusError(f"{instance} is new at both {owner[instance]} and {name}")
                owner[instance] = name
    if not owner:
        raise CensusError("no step inserts a hold buffer")
    return owner


def write_buffers(args):
    owner = step_buffers(parse_steps(args.step))
    with open(args.buffers, "w") as out:
        for instance in sorted(owner):
            out.write(instance + "\n")
    print(f"cts hold census: {len(owner)} repair buffers listed in {args.buffers}")


def setup_counts(steps, out):
    print("\nCells of each step by name, stage database to stage database (fill and tap cells left out)", file=out)
    for name, before, after, before_path, after_path in steps:
        new = [i for i in after if i not in before and not FILL.match(after[i][0])]
        gone = [i for i in before if i not in after and not FILL.match(before[i][0])]
        resized = [i for i in after if i in before and after[i][0] != before[i][0] and not FILL.match(after[i][0])]
        print(f"  {name}: {os.path.basename(before_path)} to {os.path.basename(after_path)}", file=out)
        print(f"    {'group':16s}{'new':>8s}{'of them buffers':>17s}{'removed':>9s}{'resized':>9s}", file=out)
        groups = sorted({name_group(i) for i in new + gone + resized})
        for group in groups:
            added = [i for i in new if name_group(i) == group]
            buffers = sum(1 for i in added if BUFFER_CELL.match(after[i][0]))
            removed = sum(1 for i in gone if name_group(i) == group)
            changed = sum(1 for i in resized if name_group(i) == group)
            print(f"    {group:16s}{len(added):8d}{buffers:17d}{removed:9d}{changed:9d}", file=out)
        # Clock gate copies and their enable buffers come with the clock tree, not with the setup repair.
        tree = ("hold", "clock tree", "clone", "clkgate_enable")
        setup_new = [i for i in new if name_group(i) not in tree]
        setup_gone = [i for i in gone if name_group(i) not in tree]
        setup_resized = [i for i in resized if name_group(i) not in tree]
        print(f"    {'all':16s}{len(new):8d}{sum(1 for i in new if BUFFER_CELL.match(after[i][0])):17d}"
              f"{len(gone):9d}{len(resized):9d}", file=out)
        print(f"    setup and electrical repair (all but hold, clock tree, clone and clkgate_enable): {len(setup_new)} new"
              f" cells ({sum(1 for i in setup_new if BUFFER_CELL.match(after[i][0]))} buffers), {len(setup_gone)} removed,"
              f" {len(setup_resized)} resized", file=out)


def read_power(path, wanted):
    power = {}
    with open(path) as tsv:
        reader = csv.reader(tsv, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise CensusError(f"{path} has the header {header}, not {expected}")
        for row in reader:
            if len(row) != 6:
                raise CensusError(f"{path}: unparsed line {row}")
            if row[0] in wanted:
                power[row[0]] = (row[1],) + tuple(float(value) * 1e3 for value in row[2:])
    missing = sorted(wanted - set(power))
    if missing:
        raise CensusError(f"{len(missing)} repair buffers have no power in {path}, such as {missing[0]}")
    return power


def read_session_buffers(path, wanted):
    ends = {}
    with open(path) as tsv:
        reader = csv.reader(tsv, delimiter="\t")
        if next(reader, None) != ["buffer", "input", "output", "ends"]:
            raise CensusError(f"{path} has no header line")
        for row in reader:
            if len(row) != 4 or not row[3]:
                raise CensusError(f"{path}: unparsed line {row}")
            ends[row[0]] = row[3].split(" ")
    if set(ends) != wanted:
        extra = sorted(set(ends) ^ wanted)
        raise CensusError(f"{len(extra)} buffers differ between the stage lists and the session, such as {extra[0]}")
    return ends


def read_paths(path, repair):
    """Hold paths of each end, worst first: (slack ps, [(buffer, delay ps)])."""
    try:
        with open(path) as report:
            checks = json.load(report)["checks"]
    except (ValueError, KeyError) as error:
        raise CensusError(f"{path} is not a timing report in JSON ({error})")
    paths = collections.defaultdict(list)
    for check in checks:
        try:
            if check["type"] != "check" or check["path_type"] != "min":
                raise CensusError(f"{path}: a {check['type']} {check['path_type']} path is no hold check")
            slack = float(check["slack"]) * 1e12
            points = check["source_path"]
            end = check["endpoint"]
            delays = []
            wire = 0.0
            for earlier, later in zip(points, points[1:]):
                instance = later["instance"]
                step = (float(later["arrival"]) - float(earlier["arrival"])) * 1e12
                if instance in repair and earlier["instance"] == instance:
                    delays.append((instance, step))
                elif instance in repair or earlier["instance"] in repair:
                    wire += step
        except (KeyError, TypeError, ValueError) as error:
            raise CensusError(f"{path}: a check is not understood ({error!r})")
        paths[end].append((slack, delays, wire))
    if not paths:
        raise CensusError(f"{path} holds no hold path")
    for end in paths:
        paths[end].sort(key=lambda item: item[0])
    return paths


def figures(values, margin):
    if not values:
        return "      -        -        -"
    return f"{min(values):7.1f}  {statistics.median(values):7.1f}  {sum(value < margin for value in values):7d}"


def report(args):
    steps = parse_steps(args.step)
    owner = step_buffers(steps)
    repair = set(owner)
    step_names = [step[0] for step in steps]
    out = open(args.report, "w")
    print(f"cts hold census of {args.level}: stage lists {', '.join(sorted({os.path.basename(p) for s in steps for p in s[3:]}))} "
          f"from {args.build}; routed layout {args.def_file}; parasitics {args.spef}; power {args.power}; "
          f"paths {args.paths}", file=out)

    # Class of each buffer on the routed netlist
    if args.level == "tile":
        hold_census.PORT_GROUPS = TILE_PORT_GROUPS
    directions = hold_census.read_lef_directions(args.lef)
    blocks = {macro for macro, pin in directions if macro in ("tile", "fakeram_256x128")}
    components, ports, nets = hold_census.read_def(args.def_file, with_nets=True)
    missing = sorted(repair - set(components))
    if missing:
        raise CensusError(f"{len(missing)} repair buffers are not in {args.def_file}, such as {missing[0]}")
    netlist = hold_census.Netlist(components, ports, nets, directions)
    census = hold_census.Census(netlist, repair)
    census.blocks = blocks
    outputs = collections.defaultdict(list)
    for net, driver in netlist.driver.items():
        if driver[0] != "port":
            outputs[driver[0]].append((net, driver[1]))
    kind = {buffer: hold_census.classify(census, buffer, outputs, blocks)[0] for buffer in repair}

    areas = {}
    for step in steps:
        for stage in step[1:3]:
            for cell, area in stage.values():
                areas[cell] = area
    power = read_power(args.power, repair)
    for buffer in repair:
        if power[buffer][0] != components[buffer]:
            raise CensusError(f"{buffer} is {components[buffer]} in the layout and {power[buffer][0]} in {args.power}")
        if components[buffer] not in areas:
            raise CensusError(f"{components[buffer]} has no area in the stage lists")

    ends = read_session_buffers(args.session_buffers, repair)
    paths = read_paths(args.paths, repair)
    margin = args.margin
    timed = {}
    for end in {end for buffer_ends in ends.values() for end in buffer_ends}:
        if end in paths:
            slack, delays, wire = paths[end][0]
            timed[end] = {"slack": slack, "delays": delays, "wire": wire, "without": slack - sum(d for b, d in delays),
                          "without_paths": min(s - sum(d for b, d in ds) for s, ds, w in paths[end])}
    untimed = sorted({end for buffer_ends in ends.values() for end in buffer_ends} - set(timed))

    # Fewest buffers of the end's own worst path, largest delay first, to reach the margin
    needed = set()
    short = []
    for end, entry in timed.items():
        if entry["without"] >= margin:
            continue
        level = entry["without"]
        for buffer, delay in sorted(entry["delays"], key=lambda item: (-item[1], item[0])):
            if level >= margin:
                break
            needed.add(buffer)
            level += delay
        if level < margin:
            short.append((entry["slack"], end))
    on_worst = {buffer for entry in timed.values() for buffer, delay in entry["delays"]}

    rows = [(step, path_class) for step in step_names for path_class in CLASSES]
    print("\nRepair hold buffers by step and class (area of the final cell, power at TT on the workload)", file=out)
    print(f"  {'step':6s} {'class':11s} {'count':>6s} {'area um2':>9s} {'internal mW':>12s} {'switching mW':>13s} "
          f"{'leakage mW':>11s} {'total mW':>9s}", file=out)

    def sums(buffers):
        return (len(buffers), sum(areas[components[b]] for b in buffers),
                *(sum(power[b][column] for b in buffers) for column in (1, 2, 3, 4)))

    def power_line(label_step, label_class, buffers):
        count, area, internal, switching, leakage, total = sums(buffers)
        print(f"  {label_step:6s} {label_class:11s} {count:6d} {area:9.2f} {internal:12.4f} {switching:13.4f} "
              f"{leakage:11.6f} {total:9.4f}", file=out)

    for step, path_class in rows:
        power_line(step, path_class, [b for b in repair if owner[b] == step and kind[b] == path_class])
    for step in step_names:
        power_line(step, "all", [b for b in repair if owner[b] == step])
    power_line("all", "all", list(repair))

    print(f"\nHold slack at {args.corner} of the ends these buffers serve, ps (min, median, count below {margin:+g})", file=out)
    print(f"  {'step':6s} {'class':11s} {'ends':>6s} {'untimed':>8s}   {'with the buffers':^25s}   "
          f"{'without, worst path':^25s}   {'without, ' + str(args.path_count) + ' worst paths':^25s}", file=out)

    def slack_line(label_step, label_class, buffers):
        served = {end for b in buffers for end in ends[b]}
        held = [timed[end] for end in served if end in timed]
        print(f"  {label_step:6s} {label_class:11s} {len(served):6d} {len(served) - len(held):8d}   "
              f"{figures([e['slack'] for e in held], margin)}   {figures([e['without'] for e in held], margin)}   "
              f"{figures([e['without_paths'] for e in held], margin)}", file=out)

    for step, path_class in rows:
        slack_line(step, path_class, [b for b in repair if owner[b] == step and kind[b] == path_class])
    slack_line("all", "all", list(repair))
    print("  Without: the slack less the arc delays (input pin to output pin) of every repair buffer on the path, of"
          " any step.", file=out)
    print("  The wires that the buffers split stay as routed, and each driver keeps the load of one buffer input. The"
          " detour wire that stays reads high, the heavier load left out reads low.", file=out)
    wires = [entry["wire"] for entry in timed.values() if entry["delays"]]
    if wires:
        print(f"  Wire delay into and out of the repair buffers on the worst paths: median {statistics.median(wires):.1f} ps,"
              f" max {max(wires):.1f} ps over {len(wires)} ends.", file=out)

    print(f"\nBuffers that hold at {margin:+g} ps at {args.corner} needs, by this estimate", file=out)
    print(f"  {'step':6s} {'class':11s} {'buffers':>8s} {'needed':>7s} {'on a worst path':>16s}", file=out)
    for step, path_class in rows + [(step, "all") for step in step_names] + [("all", "all")]:
        group = [b for b in repair if (step == "all" or owner[b] == step) and (path_class == "all" or kind[b] == path_class)]
        print(f"  {step:6s} {path_class:11s} {len(group):8d} {sum(b in needed for b in group):7d} "
              f"{sum(b in on_worst for b in group):16d}", file=out)
    below = sum(1 for entry in timed.values() if entry["without"] < margin)
    print(f"  {below} ends are below {margin:+g} ps without the buffers; {len(short)} still miss it with all of their"
          f" own buffers", file=out)
    for slack, end in sorted(short)[:20]:
        print(f"    {end} {slack:+.2f} ps", file=out)
    if untimed:
        print(f"  {len(untimed)} ends have no hold path in the session, such as {untimed[0]}", file=out)

    setup_counts(steps, out)

    with open(args.tsv, "w", newline="") as tsv:
        writer = csv.writer(tsv, delimiter="\t", lineterminator="\n")
        writer.writerow(["buffer", "cell", "class", "area_um2", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                         "step", "ends", "slack_ps", "slack_without_ps", "on_worst_path", "needed"])
        for buffer in sorted(repair):
            held = [timed[end] for end in ends[buffer] if end in timed]
            writer.writerow([buffer, components[buffer], kind[buffer], f"{areas[components[buffer]]:.4f}",
                             *(f"{power[buffer][column]:.6g}" for column in (1, 2, 3, 4)), owner[buffer],
                             len(ends[buffer]),
                             f"{min(e['slack'] for e in held):.2f}" if held else "-",
                             f"{min(e['without'] for e in held):.2f}" if held else "-",
                             "yes" if buffer in on_worst else "no", "yes" if buffer in needed else "no"])
    print("\ncts hold census: done", file=out)
    out.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("buffers", "report"))
    parser.add_argument("--level", required=True)
    parser.add_argument("--step", action="append", required=True, metavar="NAME=BEFORE,AFTER")
    parser.add_argument("--buffers", help="list of repair buffers to write")
    parser.add_argument("--build", default="")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spef", default="")
    parser.add_argument("--power")
    parser.add_argument("--session-buffers")
    parser.add_argument("--paths")
    parser.add_argument("--path-count", type=int, default=4)
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--report")
    parser.add_argument("--tsv")
    args = parser.parse_args()
    if args.action == "buffers":
        write_buffers(args)
        return
    for name in ("def_file", "power", "session_buffers", "paths", "report", "tsv"):
        if getattr(args, name) is None:
            raise CensusError(f"report needs --{name.replace('_file', '').replace('_', '-')}")
    for path in [args.def_file, args.power, args.session_buffers, args.paths] + args.lef:
        if not os.path.isfile(path):
            raise CensusError(f"{path} is missing")
    report(args)


if __name__ == "__main__":
    try:
        main()
    except (CensusError, hold_census.CensusError, OSError, KeyError, ValueError) as error:
        print(f"cts hold census: FAIL, {error}")
        sys.exit(1)
