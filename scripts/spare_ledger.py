#!/usr/bin/env python3
"""Writes the spare ledger: each level's spare cells, free or used, through its revisions.

A level is read from its base layout and then from each revision's final layout, in order.
A later base, laid out again from the RTL, starts a new column with every spare free, and
the revisions after it are read against it. A spare is used in a revision once an input
that the base had on the group's tie net has left it, or an output drives a pin that it did
not drive in the base. The ledger stops on a layout it cannot read, a base with a spare in
use, a spare that is missing or moved or changed cell within a base's revisions, and a spare
that is free again after it was used, unless that release is named with --release.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_g(\d+)_(c\d+|tie)$")
TIE_NET = re.compile(r"^spare_g\d+_(low|high)$")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
FLOP_WIRED_INPUTS = {"CLK", "SE", "SI"}


class LedgerError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_pin_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise LedgerError(f"cannot read LEF {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].rstrip(";")
            elif macro and len(words) == 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return directions


class Layout:
    """Cells of a DEF, and the connections of every net that reaches a spare."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.cells = {}
        self.nets = {}
        self.pins_of = {}
        self.read()

    def read(self):
        try:
            handle = open(self.path, "rb")
        except OSError as error:
            raise LedgerError(f"cannot read {self.path}: {error.strerror}")
        digest = hashlib.sha256()
        section = None
        declared = {}
        found = {"COMPONENTS": 0, "NETS": 0}
        ended = set()
        statement = []
        net_name = None
        net_links = None
        in_links = False
        with handle:
            for number, raw in enumerate(handle, 1):
                digest.update(raw)
                line = raw.decode("utf-8", "replace")
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if words[0] == "DESIGN" and len(words) >= 2:
                        self.design = words[1]
                    elif words[0] == "UNITS" and len(words) >= 4 and words[1] == "DISTANCE":
                        self.dbu = int(words[3])
                    elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words[0] in ("SPECIALNETS", "PINS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES"):
                        section = "skip:" + words[0]
                    continue
                if words[0] == "END" and len(words) == 2 and section.split(":")[-1] == words[1]:
                    if statement or in_links:
                        raise LedgerError(f"{self.path}:{number}: {words[1]} ends inside a statement")
                    ended.add(words[1])
                    section = None
                    continue
                if section.startswith("skip:"):
                    continue

                if section == "COMPONENTS":
                    statement.extend(words)
                    if statement[-1] != ";":
                        continue
                    if statement[0] != "-" or len(statement) < 4:
                        raise LedgerError(f"{self.path}:{number}: cannot read component {' '.join(statement)}")
                    self.add_cell(statement, number)
                    found["COMPONENTS"] += 1
                    statement = []
                    continue

                # Nets: the connections come before the first '+', then the routes until ';'.
                if words[0] == "-" and not in_links and net_name is None:
                    if len(words) < 2:
                        raise LedgerError(f"{self.path}:{number}: net without a name")
                    net_name = words[1]
                    net_links = []
                    in_links = True
                    words = words[2:]
                    found["NETS"] += 1
                if net_name is None:
                    raise LedgerError(f"{self.path}:{number}: cannot read net line {line.strip()}")
                if in_links:
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word == "(":
                            if index + 3 >= len(words) or words[index + 3] != ")":
                                raise LedgerError(f"{self.path}:{number}: cannot read a connection of {net_name}")
                            net_links.append((words[index + 1], words[index + 2]))
                            index += 4
                        elif word in ("+", ";"):
                            in_links = False
                            break
                        else:
                            raise LedgerError(f"{self.path}:{number}: cannot read a connection of {net_name}")
                    if not in_links:
                        self.add_net(net_name, net_links)
                if words and words[-1] == ";":
                    if in_links:
                        self.add_net(net_name, net_links)
                        in_links = False
                    net_name = None
                    net_links = None
        self.checksum = digest.hexdigest()

        for name in ("COMPONENTS", "NETS"):
            if name not in declared:
                raise LedgerError(f"cannot read {self.path}: no {name} section")
            if name not in ended:
                raise LedgerError(f"cannot read {self.path}: {name} has no END, the file may be cut short")
            if found[name] != declared[name]:
                raise LedgerError(f"cannot read {self.path}: {name} declares {declared[name]} and holds {found[name]}")
        if self.design is None or self.dbu is None:
            raise LedgerError(f"cannot read {self.path}: no DESIGN or UNITS line")

    def add_cell(self, words, number):
        name, master = words[1], words[2]
        status = place = orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED") and index > 0 and words[index - 1] == "+":
                status = word
                if word != "UNPLACED":
                    try:
                        place = (int(words[index + 2]), int(words[index + 3]))
                        orient = words[index + 5]
                    except (IndexError, ValueError):
                        raise LedgerError(f"{self.path}:{number}: cannot read the place of {name}")
        if name in self.cells:
            raise LedgerError(f"{self.path}:{number}: component {name} twice")
        self.cells[name] = (master, status, place, orient)

    def add_net(self, name, links):
        if not any(inst.startswith("spare_") for inst, _ in links):
            return
        self.nets[name] = links
        for inst, pin in links:
            if inst.startswith("spare_"):
                self.pins_of[(inst, pin)] = name

    def spares(self):
        return sorted(name for name in self.cells if SPARE.match(name))

    def loads(self, inst, pin):
        net = self.pins_of.get((inst, pin))
        if net is None:
            return net, []
        return net, [link for link in self.nets[net] if link != (inst, pin)]


def show_link(link):
    inst, pin = link
    return f"port {unescape(pin)}" if inst == "PIN" else f"{unescape(inst)}/{unescape(pin)}"


def spare_pins(master, directions):
    pins = directions.get(master)
    if pins is None:
        raise LedgerError(f"no LEF gives the pins of {master}")
    inputs = sorted(pin for pin, way in pins.items() if way == "INPUT")
    outputs = sorted(pin for pin, way in pins.items() if way == "OUTPUT")
    return inputs, outputs


def base_state(layout, name, directions):
    """The base's wiring of one spare: {input: tie net}, {output: set of loads}."""
    master = layout.cells[name][0]
    inputs, outputs = spare_pins(master, directions)
    tied = {}
    for pin in inputs:
        net = layout.pins_of.get((name, pin))
        if net is not None and TIE_NET.match(net):
            tied[pin] = net
        elif not (master.startswith("SDF") and pin in FLOP_WIRED_INPUTS):
            raise LedgerError(f"base {layout.path}: {name}/{pin} is on {net or 'no net'}, not on a tie net")
    driven = {}
    for pin in outputs:
        net, loads = layout.loads(name, pin)
        if loads and not master.startswith(("SDF", "TIELO")):
            raise LedgerError(f"base {layout.path}: {name}/{pin} drives {show_link(loads[0])}, so it is not free")
        driven[pin] = set(loads)
    return tied, driven


def revision_use(layout, name, base, directions):
    """What a spare drives in a revision beyond the base, and from which nets, or None."""
    tied, driven = base
    master = layout.cells[name][0]
    inputs, outputs = spare_pins(master, directions)
    sources = []
    for pin, tie in tied.items():
        net = layout.pins_of.get((name, pin))
        if net != tie:
            sources.append((pin, net))
    loads = []
    for pin in outputs:
        net, now = layout.loads(name, pin)
        loads.extend(link for link in now if link not in driven.get(pin, set()))
    if not sources and not loads:
        return None
    return sources, loads


def start_base(level, release, layout, directions, ledger, previous):
    """Takes a base layout of a level, whose spares must all be free, and opens its column."""
    problems = []
    spares = layout.spares()
    if not spares:
        raise LedgerError(f"base {layout.path} of {level} has no spare cells")
    states = {name: base_state(layout, name, directions) for name in spares}
    if previous is not None:
        earlier, earlier_release = previous
        if layout.design != earlier.design:
            problems.append(f"{level} {release}: {layout.path} holds design {layout.design}, base {earlier_release}"
                            f" {earlier.design}")
        missing = sorted(name for name in ledger if name not in states)
        if missing:
            problems.append(f"{level} {release}: {len(missing)} spares of base {earlier_release} are missing from the"
                            f" new base {layout.path}: {', '.join(missing[:4])}")
        extra = sorted(name for name in states if name not in ledger)
        if extra:
            problems.append(f"{level} {release}: {len(extra)} spares that base {earlier_release} lacks,"
                            f" {', '.join(extra[:4])}")
    for name in spares:
        master, status, place, orient = layout.cells[name]
        entry = ledger.setdefault(name, {"by": {}, "earlier": []})
        if "cell" in entry:
            if entry["cell"] != master:
                problems.append(f"{level} {release}: spare {name} was {entry['cell']} in base {entry['base']}"
                                f" and is {master} in {layout.path}")
            elif (entry["place"], entry["orient"]) != (place, orient):
                entry["earlier"].append((entry["base"], entry["place"], entry["orient"]))
        entry.update(cell=master, place=place, orient=orient, status=status, base=release,
                     use=None, since=None, dbu=layout.dbu)
        entry.pop("released", None)
        entry["by"][release] = None
    return states, problems


def build_level(level, stages, directions, released):
    """Reads a level's layouts in order: each base opens a column, and its revisions follow it."""
    problems = []
    columns = []
    ledger = {}
    base = states = others_base = None
    base_release = None
    for kind, release, path in stages:
        layout = Layout(path)
        if kind == "base":
            previous = (base, base_release) if base is not None else None
            states, found = start_base(level, release, layout, directions, ledger, previous)
            problems += found
            base, base_release = layout, release
            others_base = {name: value for name, value in layout.cells.items() if not SPARE.match(name)}
            columns.append((release, "base", None, layout))
            continue
        if base is None:
            raise LedgerError(f"revision {release} of {level} comes before any base")
        columns.append((release, "revision", base_release, layout))
        if layout.design != base.design:
            problems.append(f"{level} {release}: {path} holds design {layout.design}, the base {base.design}")
            continue
        for name in states:
            entry = ledger[name]
            cell = layout.cells.get(name)
            if cell is None:
                problems.append(f"{level} {release}: spare {name} of the base is missing from {path}")
                continue
            if (cell[0], cell[2], cell[3]) != (entry["cell"], entry["place"], entry["orient"]):
                problems.append(f"{level} {release}: spare {name} was {entry['cell']} at {entry['place']} {entry['orient']}"
                                f" and is {cell[0]} at {cell[2]} {cell[3]} in {path}")
                continue
            if cell[1] != entry["status"]:
                problems.append(f"{level} {release}: spare {name} is {cell[1]}, the base has it {entry['status']}")
            use = revision_use(layout, name, states[name], directions)
            if use is None and entry["use"] is not None:
                if (level, release, name) in released:
                    entry["use"] = None
                    entry["since"] = None
                    entry["released"] = release
                else:
                    problems.append(f"{level} {release}: spare {name}, used since {entry['since']}, is free again"
                                    f" in {path} (name it with --release if that is meant)")
                continue
            if use is not None:
                if entry["use"] is None:
                    entry["since"] = release
                entry["use"] = use
        extra = sorted(name for name in layout.cells if SPARE.match(name) and name not in states)
        if extra:
            problems.append(f"{level} {release}: {len(extra)} spares that the base lacks, {', '.join(extra[:4])}")

        # Other cells: a metal-only revision keeps them all, so each difference is listed.
        others = {name: value for name, value in layout.cells.items() if not SPARE.match(name)}
        missing = sorted(set(others_base) - set(others))
        added = sorted(set(others) - set(others_base))
        changed = sorted(name for name in set(others) & set(others_base)
                         if (others[name][0], others[name][2], others[name][3])
                         != (others_base[name][0], others_base[name][2], others_base[name][3]))
        for what, names in (("missing", missing), ("added", added), ("moved or changed", changed)):
            if names:
                shown = ", ".join(unescape(name) for name in names[:5])
                problems.append(f"{level} {release}: {len(names)} other cells {what} against the base, so it is not"
                                f" a metal-only revision of it: {shown}{' ...' if len(names) > 5 else ''}")
        for name in states:
            ledger[name]["by"][release] = ledger[name]["use"]
    return columns, ledger, problems


def group_key(name):
    number, cell = SPARE.match(name).groups()
    return int(number), (99 if cell == "tie" else int(cell[1:]))


def place_text(place, dbu):
    x, y = place
    return f"{x / dbu:.3f}, {y / dbu:.3f}"


def wiring_text(entry, columns):
    """Each base's last use of a spare, where it moved between bases, and a release."""
    notes = []
    last = {}
    for release, kind, base_release, _ in columns:
        if kind == "revision" and entry["by"].get(release) is not None:
            last[base_release] = release
    for release in last.values():
        notes.append(f"in {release} {use_text(entry['by'][release])}")
    for release, place, orient in entry["earlier"]:
        notes.append(f"at {place_text(place, entry['dbu'])} {orient} in {release}")
    if entry.get("released"):
        notes.append(f"freed in {entry['released']}")
    return "; ".join(notes)


def use_text(use):
    sources, loads = use
    driven = ", ".join(literal(show_link(link)) for link in loads) or "nothing"
    nets = sorted({net for _, net in sources if net is not None})
    text = f"drives {driven}"
    if nets:
        text += " from " + ", ".join(literal(unescape(net)) for net in nets)
    if any(net is None for _, net in sources):
        text += ", " + ", ".join(pin for pin, net in sources if net is None) + " open"
    return text


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def literal(text):
    return f"``{text}``" if text else ""


def write_rst(levels):
    lines = [
        "Spare ledger",
        "============",
        "",
        ".. This file is generated by scripts/spare_ledger.py (make spare-ledger-doc). Do not edit it.",
        "",
        "The ledger lists every spare cell of each level and tells, for each layout of the level,",
        "whether the spare is free or used. It is generated by ``scripts/spare_ledger.py`` from",
        "each base layout and the final layouts of its metal-only revisions, whose DEFs are named",
        "below by their checksums, and ``make spare-ledger`` fails when this copy no longer",
        "matches them.",
        "A spare counts as used once an input that the base had on its group's tie net has left",
        "it, or an output drives a pin that the base did not give it. A new base is laid out",
        "again from the RTL, so every spare is free in it. The place is the cell's origin in um",
        "in the newest base, and the wiring column gives where an older base had it.",
        "",
    ]
    for level, columns, ledger in levels:
        lines += [level, "-" * len(level), ""]
        names = [f"{release} (base)" if kind == "base" else f"{release} (revision of {base_release})"
                 for release, kind, base_release, _ in columns]
        lines += table(["Layout", "Design", "SHA-256 of the DEF"],
                       [[name, layout.design, literal(layout.checksum)]
                        for name, (_, _, _, layout) in zip(names, columns)])
        lines.append("")

        releases = [release for release, _, _, _ in columns]
        cells = sorted({entry["cell"] for entry in ledger.values()})
        rows = []
        for cell in cells:
            spares = [entry for entry in ledger.values() if entry["cell"] == cell]
            rows.append([cell, len(spares)] + [sum(1 for entry in spares if release in entry["by"]
                                                   and entry["by"][release] is None) for release in releases])
        total = ["All", len(ledger)] + [sum(row[2 + index] for row in rows) for index in range(len(releases))]
        lines += table(["Cell", "Spares"] + [f"Free in {release}" for release in releases], rows + [total])
        lines.append("")

        for release, kind, base_release, _ in columns:
            free = total[2 + releases.index(release)]
            if kind == "base":
                lines.append(f"Base {release} has {free} of its {len(ledger)} spares free.")
            else:
                lines.append(f"Revision {release} of base {base_release} leaves {free} spares free.")
        lines.append("")

        rows = []
        for name in sorted(ledger, key=group_key):
            entry = ledger[name]
            states = []
            for release in releases:
                if release not in entry["by"]:
                    states.append("none")
                else:
                    states.append("free" if entry["by"][release] is None else "used")
            rows.append([literal(name), entry["cell"], place_text(entry["place"], entry["dbu"]), entry["orient"]]
                        + states + [wiring_text(entry, columns)])
        lines += table(["Spare", "Cell", "Place", "Orient"] + releases + ["Wiring"], rows)
        lines.append("")
    return "\n".join(lines)


def read_used(path, level, revision):
    """The spares that a committed ledger gives as used in one layout of a level."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise LedgerError(f"cannot read ledger {path}: {error.strerror}")
    try:
        start = next(index for index in range(len(lines) - 1)
                     if lines[index] == level and set(lines[index + 1]) == {"-"})
    except StopIteration:
        raise LedgerError(f"ledger {path} has no section {level}")
    index = start + 2
    while index < len(lines) - 2:
        if lines[index].startswith("==") and lines[index + 1].startswith("Spare "):
            break
        if lines[index] and lines[index + 1] and set(lines[index + 1]) == {"-"}:
            index = len(lines)
        index += 1
    if index >= len(lines) - 2:
        raise LedgerError(f"ledger {path} has no table of spares under {level}")
    rule = lines[index]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]
    header = [lines[index + 1][low:high].strip() for low, high in spans]
    if revision not in header:
        raise LedgerError(f"ledger {path} has no column for {level} {revision}, only {', '.join(header[4:-1])}")
    column = header.index(revision)
    used = []
    for line in lines[index + 3:]:
        if line == rule:
            return used
        cells = [line[low:high if number < len(spans) - 1 else None].strip() for number, (low, high) in enumerate(spans)]
        if not SPARE.match(cells[0].strip("`")) or cells[column] not in ("free", "used"):
            raise LedgerError(f"ledger {path}: cannot read the row {line.strip()}")
        if cells[column] == "used":
            used.append((cells[0].strip("`"), cells[1]))
    raise LedgerError(f"ledger {path}: the table of spares under {level} has no end")


class Layouts(argparse.Action):
    """Keeps --base and --revision in the order given, since a revision follows its base."""

    def __call__(self, parser, namespace, values, option_string=None):
        kind = "base" if option_string == "--base" else "revision"
        getattr(namespace, self.dest).append((kind, *values))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--used", nargs=3, metavar=("LEDGER", "LEVEL", "LAYOUT"),
                        help="write the spares that a committed ledger gives as used in a layout, and nothing else")
    parser.add_argument("--level", nargs=2, action="append", default=[], metavar=("LEVEL", "BASE_DEF"),
                        help="a level and its first base layout")
    parser.add_argument("--base", nargs=3, action=Layouts, dest="layouts", default=[],
                        metavar=("LEVEL", "RELEASE", "DEF"), help="a later base of a level, laid out again from the RTL")
    parser.add_argument("--revision", nargs=3, action=Layouts, dest="layouts", default=[],
                        metavar=("LEVEL", "REVISION", "DEF"), help="a revision's final layout, after its base")
    parser.add_argument("--release", nargs=3, action="append", default=[], metavar=("LEVEL", "REVISION", "SPARE"),
                        help="a used spare that the revision frees on purpose")
    parser.add_argument("--base-release", default="1.2", help="the release of the first base layouts")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF with the spares' pin directions")
    parser.add_argument("--output", required=True, help="the ledger (reStructuredText), or with --used the list")
    args = parser.parse_args()

    try:
        if args.used:
            ledger, level, revision = args.used
            used = read_used(ledger, level, revision)
            Path(args.output).parent.mkdir(parents=True, exist_ok=True)
            Path(args.output).write_text(f"# spares of {level} used in {revision}, from {ledger}\n"
                                         + "".join(f"{name} {cell}\n" for name, cell in used))
            print(f"spare ledger: {level} {revision}, {len(used)} spares used, {args.output}")
            return 0
        if not args.level:
            raise LedgerError("no --level given")
        directions = read_pin_directions(args.lef)
        known = [level for level, _ in args.level]
        for kind, level, release, _ in args.layouts:
            if level not in known:
                raise LedgerError(f"{kind} {release} names level {level}, which has no --level")
        released = {tuple(item) for item in args.release}
        levels = []
        problems = []
        for level, base_path in args.level:
            stages = [("base", args.base_release, base_path)]
            stages += [(kind, release, path) for kind, name, release, path in args.layouts if name == level]
            releases = [release for _, release, _ in stages]
            if len(set(releases)) != len(releases):
                raise LedgerError(f"{level} names a layout twice: {' '.join(releases)}")
            columns, ledger, found = build_level(level, stages, directions, released)
            problems += found
            levels.append((level, columns, ledger))
        if problems:
            for problem in problems:
                print(f"spare ledger: {problem}", file=sys.stderr)
            raise LedgerError(f"{len(problems)} problems, no ledger written")
    except LedgerError as error:
        print(f"spare ledger: FAIL, {error}", file=sys.stderr)
        return 1

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(write_rst(levels))
    for level, columns, ledger in levels:
        counts = []
        for release, _, _, _ in columns:
            free = sum(1 for entry in ledger.values() if release in entry["by"] and entry["by"][release] is None)
            counts.append(f"{release} {free}")
        print(f"spare ledger: {level}, {len(ledger)} spares, free in {', '.join(counts)}")
    print(f"spare ledger: PASS, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
