#!/usr/bin/env python3
"""Census of the top's hold repair after routing: where each inserted buffer sits, and the
clock arrivals that call for it."""

import argparse
import collections
import csv
import re
import statistics
import sys

DATA_CLOCKS = {"clk", "hclk"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^BUF")
PORT_GROUPS = [
    ("key", re.compile(r"^key_(valid|addr|data)\b")),
    ("ray", re.compile(r"^ray_in_(valid|data)\b")),
    ("result_ready", re.compile(r"^result_ready$")),
    ("ahb", re.compile(r"^ahb_")),
    ("scan_en", re.compile(r"^scan_en$")),
    ("reset", re.compile(r"^(rst_n|hresetn)$")),
]


class CensusError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not directions:
        raise CensusError("no pin directions in the LEF files")
    return directions


def read_def(path, with_nets):
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None or (section == "NETS" and not with_nets):
                continue
            if words[0] == "-":
                statement = words
            else:
                statement += words
            if ";" not in words:
                continue
            if section == "COMPONENTS":
                components[unescape(statement[1])] = statement[2]
            elif section == "PINS":
                direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else None
                ports[unescape(statement[1])] = direction
            else:
                name = unescape(statement[1])
                pins = []
                at = 2
                while at < len(statement) and statement[at] == "(":
                    pins.append((unescape(statement[at + 1]), statement[at + 2]))
                    at += 4
                nets[name] = pins
            statement = []
    if not components:
        raise CensusError(f"{path} has no components")
    return components, ports, nets


class Netlist:
    def __init__(self, components, ports, nets, directions):
        self.masters = components
        self.ports = ports
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    direction = self.ports.get(pin)
                    if direction == "INPUT":
                        self.set_driver(net, ("port", pin))
                    elif direction == "OUTPUT":
                        self.loads[net].append(("port", pin))
                    else:
                        raise CensusError(f"port {pin} has direction {direction}")
                    continue
                master = self.masters.get(instance)
                if master is None:
                    raise CensusError(f"net {net} names {instance}, which is no component")
                direction = directions.get((master, pin))
                if direction == "OUTPUT":
                    self.set_driver(net, (instance, pin))
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))
                    self.net_of[(instance, pin)] = net
                else:
                    raise CensusError(f"pin {pin} of {master} has direction {direction}")

    def set_driver(self, net, pin):
        if net in self.driver:
            raise CensusError(f"net {net} has two drivers, {self.driver[net]} and {pin}")
        self.driver[net] = pin


def port_group(port):
    for group, pattern in PORT_GROUPS:
        if pattern.match(port):
            return group
    if port.startswith("scan_in"):
        return "scan_in"
    if port in DATA_CLOCKS:
        return "clock"
    raise CensusError(f"input port {port} is in no group")


class Census:
    def __init__(self, netlist, inserted):
        self.netlist = netlist
        self.inserted = inserted
        self.cell_inputs = collections.defaultdict(list)
        for (instance, pin), net in netlist.net_of.items():
            self.cell_inputs[instance].append((pin, net))
        self.cone_memo = {}

    def input_net(self, buffer):
        inputs = self.cell_inputs.get(buffer, [])
        if len(inputs) != 1:
            raise CensusError(f"inserted buffer {buffer} has {len(inputs)} connected inputs")
        return inputs[0][1]

    def source(self, buffer):
        net = self.input_net(buffer)
        chain = 0
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise CensusError(f"net {net} above inserted buffer {buffer} has no driver")
            if driver[0] != "port" and driver[0] in self.inserted:
                net = self.input_net(driver[0])
                chain += 1
                if chain > 1000:
                    raise CensusError(f"inserted buffers above {buffer} form a loop")
                continue
            return net, driver

    def final_loads(self, buffer, outputs):
        found = []
        waiting = [buffer]
        seen = set()
        while waiting:
            instance = waiting.pop()
            if instance in seen:
                raise CensusError(f"inserted buffers below {buffer} form a loop")
            seen.add(instance)
            driven = [net for net, pin in outputs.get(instance, [])]
            if len(driven) != 1:
                raise CensusError(f"inserted buffer {instance} drives {len(driven)} nets")
            for load in self.netlist.loads.get(driven[0], []):
                if load[0] != "port" and load[0] in self.inserted:
                    waiting.append(load[0])
                else:
                    found.append(load)
        if not found:
            raise CensusError(f"inserted buffer {buffer} reaches no load")
        return found

    def cone_ports(self, net):
        """Input ports that reach the net through combinational cells, by group."""
        if net in self.cone_memo:
            return self.cone_memo[net]
        order = []
        waiting = [net]
        visiting = set()
        while waiting:
            current = waiting[-1]
            if current in self.cone_memo:
                waiting.pop()
                continue
            driver = self.netlist.driver.get(current)
            above = []
            if driver is not None and driver[0] != "port":
                master = self.netlist.masters[driver[0]]
                if not SEQUENTIAL.match(master) and master not in self.blocks:
                    above = [n for pin, n in self.cell_inputs.get(driver[0], [])]
            pending = [n for n in above if n not in self.cone_memo]
            if current in visiting or not pending:
                groups = set()
                if driver is not None and driver[0] == "port":
                    groups.add(port_group(driver[1]))
                for n in above:
                    groups |= self.cone_memo.get(n, set())
                self.cone_memo[current] = frozenset(groups)
                waiting.pop()
                continue
            visiting.add(current)
            waiting.extend(pending)
        return self.cone_memo[net]


def classify(census, buffer, outputs, lef_blocks):
    source_net, driver = census.source(buffer)
    loads = census.final_loads(buffer, outputs)
    load_kinds = set()
    for instance, pin in loads:
        if instance == "port":
            load_kinds.add("output port")
            continue
        master = census.netlist.masters[instance]
        if master in lef_blocks:
            load_kinds.add(f"{master} scan_in" if pin.startswith("scan_in") else f"{master} pin")
        elif SEQUENTIAL.match(master):
            load_kinds.add({"SI": "SI", "D": "D", "SE": "SE"}.get(pin, f"{pin} of a register"))
        else:
            load_kinds.add("logic")
    groups = census.cone_ports(source_net)
    scan_loads = {kind for kind in load_kinds if kind == "SI" or kind.endswith("scan_in")}
    if scan_loads or "scan_in" in groups:
        path_class = "scan hop"
    elif groups - {"clock"}:
        path_class = "port input"
    else:
        path_class = "other"
    return path_class, driver, loads, load_kinds, groups


def hold_class(endpoint, startpoint, from_port):
    if endpoint.endswith("/SI") or re.search(r"/scan_in\[\d+\]$", endpoint) or (from_port and startpoint.startswith("scan_in")):
        return "scan hop"
    if from_port:
        return "port input"
    return "other"


def read_hold(path):
    """Worst path of each endpoint from a full min-delay report."""
    rows = []
    start = end = pin = None
    previous = ""
    with open(path) as report:
        text = report.read()
    if "No paths found." in text:
        return rows
    for line in text.splitlines():
        if line.startswith("Startpoint: "):
            start = line.split()[1]
            from_port = "(input port" in line
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
        elif line.strip().endswith("data arrival time") and pin is None:
            words = previous.split()
            pin = words[-2] if len(words) >= 2 and words[-1].startswith("(") else words[-1] if words else None
        elif re.search(r"slack \((MET|VIOLATED)\)$", line):
            if start is None or end is None or pin is None:
                raise CensusError(f"{path}: a path ends with no startpoint, endpoint or end pin")
            rows.append({"startpoint": start, "from_port": from_port, "endpoint": pin, "slack_ps": line.split()[0]})
            start = end = pin = None
        if line.strip():
            previous = line
    if not rows:
        raise CensusError(f"{path} holds no path and does not say that none was found")
    return rows


def read_ends(path):
    """Slack of each endpoint from an endpoint-format report."""
    slacks = {}
    pattern = re.compile(r"^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
    with open(path) as report:
        for line in report:
            match = pattern.match(line.strip())
            if match:
                slacks[unescape(match.group(1))] = float(match.group(2))
    if not slacks:
        raise CensusError(f"{path} holds no endpoint")
    return slacks


def read_clocks(path):
    pins = {}
    with open(path) as tsv:
        for row in csv.DictReader(tsv, delimiter="\t"):
            pins[row["pin"]] = row
    if not pins:
        raise CensusError(f"{path} lists no register")
    return pins


def read_paths(path):
    info = {"paths": []}
    with open(path) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("reference", "mean"):
                info[fields[0]] = fields[1]
            elif fields[0] == "path":
                info["paths"].append({"label": fields[1], "pin": fields[2], "stages": []})
            elif fields[0] == "stage":
                info["paths"][-1]["stages"].append(fields[1:])
            else:
                raise CensusError(f"{path}: unparsed line {line.strip()}")
    if "reference" not in info or not info["paths"]:
        raise CensusError(f"{path} has no reference pin or clock path")
    return info


def midway(row):
    return (float(row["early_ps"]) + float(row["late_ps"])) / 2


def arrival_table(corners, out):
    """Key registers, their gates and the reference pin, at each corner."""
    entry = re.compile(r"^u_ingress\.g_entry\[(\d+)\]\.key_q")
    print("\nClock arrivals, rise, early / late (ps)", file=out)
    print(f"{'object':58s}" + "".join(f"{corner:>28s}" for corner in corners), file=out)
    lines = collections.OrderedDict()
    for corner, (clocks, paths) in corners.items():
        mean = statistics.fmean(midway(row) for row in clocks.values())
        lines.setdefault("mean of the clk registers (midway)", {})[corner] = f"{mean:.1f}"
        for path in paths["paths"]:
            last = path["stages"][-1]
            lines.setdefault(f"{path['label']} {path['pin']}", {})[corner] = f"{float(last[2]):.1f} / {float(last[3]):.1f}"
        groups = collections.defaultdict(list)
        for pin, row in clocks.items():
            match = entry.match(pin)
            if match:
                groups[f"key_q of entry {match.group(1)} ({row['gate']})"].append(row)
        if not groups:
            raise CensusError(f"no key_q register at {corner}")
        for label, rows in sorted(groups.items()):
            early = [float(row["early_ps"]) for row in rows]
            late = [float(row["late_ps"]) for row in rows]
            lines.setdefault(f"{label}, {len(rows)} registers", {})[corner] = \
                f"{min(early):.1f}-{max(early):.1f} / {min(late):.1f}-{max(late):.1f}"
    for label, values in lines.items():
        print(f"{label[:58]:58s}" + "".join(f"{values.get(corner, '-'):>28s}" for corner in corners), file=out)


def reference_of_both(corners):
    """The pin that the constraints pick with both corners in one session."""
    names = set.intersection(*(set(clocks) for clocks, paths in corners.values()))
    means = {corner: statistics.fmean(midway(clocks[name]) for name in names) for corner, (clocks, paths) in corners.items()}
    ranked = sorted((max(abs(midway(corners[corner][0][name]) - means[corner]) for corner in corners), name) for name in names)
    return ranked[0][1], means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clocks", action="append", default=[], metavar="CORNER=STEM",
                        help="a timing session's output stem, at one corner")
    parser.add_argument("--before-hold", action="append", default=[], metavar="CORNER=REPORT")
    parser.add_argument("--before-slacks", action="append", default=[], metavar="CORNER=TSV",
                        help="slack at every register data pin before the repair")
    parser.add_argument("--after-slacks", action="append", default=[], metavar="CORNER=TSV",
                        help="slack at every register data pin of the final layout")
    parser.add_argument("--margin", default="4", help="the repair's hold margin, ps")
    parser.add_argument("--repair-view", metavar="REPORT",
                        help="the repair's own hold slack at the buffered pins before it, at FF")
    parser.add_argument("--buffers", required=True, help="TSV of every inserted buffer")
    args = parser.parse_args()

    out = sys.stdout
    directions = read_lef_directions(args.lef)
    blocks = {macro for macro, pin in directions if macro in ("tile", "fakeram_256x128")}

    before, _, _ = read_def(args.before_def, with_nets=False)
    components, ports, nets = read_def(args.after_def, with_nets=True)
    inserted = {name for name, master in components.items() if name not in before and not FILL.match(master)}
    removed = [name for name, master in before.items() if name not in components and not FILL.match(master)]
    if not inserted:
        print("hold census: the database after the repair has no cell that the one before lacks", file=out)
    odd = sorted(name for name in inserted if not BUFFER.match(components[name]))
    if odd:
        raise CensusError(f"{len(odd)} inserted cells are no buffers, such as {odd[0]} ({components[odd[0]]})")
    netlist = Netlist(components, ports, nets, directions)
    census = Census(netlist, inserted)
    census.blocks = blocks

    outputs = collections.defaultdict(list)
    for net, driver in netlist.driver.items():
        if driver[0] != "port":
            outputs[driver[0]].append((net, driver[1]))

    counts = collections.Counter()
    by_group = collections.Counter()
    by_load = collections.Counter()
    by_master = collections.Counter()
    end_pins = set()
    with open(args.buffers, "w", newline="") as tsv:
        writer = csv.writer(tsv, delimiter="\t", lineterminator="\n")
        writer.writerow(["buffer", "cell", "class", "source", "port_groups", "load_kinds", "loads"])
        for buffer in sorted(inserted):
            path_class, driver, loads, load_kinds, groups = classify(census, buffer, outputs, blocks)
            counts[path_class] += 1
            by_master[components[buffer]] += 1
            for kind in load_kinds:
                by_load[(path_class, kind)] += 1
            for group in groups - {"clock"}:
                by_group[(path_class, group)] += 1
            for instance, pin in loads:
                if instance != "port" and SEQUENTIAL.match(components[instance]):
                    end_pins.add((f"{instance}/{pin}", path_class))
            writer.writerow([buffer, components[buffer], path_class, "/".join(driver), ",".join(sorted(groups)),
                             ",".join(sorted(load_kinds)), " ".join(sorted("/".join(load) for load in loads))])

    print(f"hold census: {len(inserted)} inserted buffers, {len(removed)} cells of the database before are gone", file=out)
    print("\nInserted buffers by class of path", file=out)
    for path_class in ("port input", "scan hop", "other"):
        print(f"  {path_class:12s} {counts[path_class]:6d}", file=out)
    print(f"  {'all':12s} {sum(counts.values()):6d}", file=out)
    if sum(counts.values()) != len(inserted):
        raise CensusError("the classes do not add up to the inserted buffers")
    print("\nPort groups in the fan-in of the inserted buffers (a buffer may count in several)", file=out)
    for (path_class, group), count in sorted(by_group.items()):
        print(f"  {path_class:12s} {group:14s} {count:6d}", file=out)
    print("\nKinds of final load (a buffer may count in several)", file=out)
    for (path_class, kind), count in sorted(by_load.items()):
        print(f"  {path_class:12s} {kind:22s} {count:6d}", file=out)
    print("\nCells", file=out)
    for master, count in sorted(by_master.items()):
        print(f"  {master:22s} {count:6d}", file=out)

    def read_slacks(path):
        slacks = {}
        with open(path) as tsv:
            for row in csv.DictReader(tsv, delimiter="\t"):
                slacks[row["pin"]] = (float(row["hold_ps"]), float(row["setup_ps"]))
        if not slacks:
            raise CensusError(f"{path} lists no slack")
        return slacks

    finals = dict(item.split("=", 1) for item in args.after_slacks)
    for item in args.before_slacks:
        corner, path = item.split("=", 1)
        both = read_slacks(path)
        slacks = {pin: hold for pin, (hold, setup) in both.items()}
        bands = [(-1e9, 0, "below 0"), (0, 4, "0 to 4"), (4, 10, "4 to 10"), (10, 20, "10 to 20"), (20, 1e9, "20 and more")]
        print(f"\nBuffered register pins by their hold slack at {corner} before the repair, sign-off's way", file=out)
        print(f"  {'class':12s}" + "".join(f"{label:>13s}" for low, high, label in bands) + f"{'pins':>8s}", file=out)
        for path_class in ("port input", "scan hop", "other"):
            pins = set()
            for load_path, load_class in end_pins:
                if load_class == path_class:
                    pins.add(load_path)
            tally = collections.Counter()
            for pin in pins:
                if pin not in slacks:
                    raise CensusError(f"buffered pin {pin} has no slack in {path}")
                for low, high, label in bands:
                    if low <= slacks[pin] < high:
                        tally[label] += 1
            print(f"  {path_class:12s}" + "".join(f"{tally[label]:13d}" for low, high, label in bands) + f"{len(pins):8d}", file=out)
        if corner in finals:
            final = read_slacks(finals[corner])
            print(f"  Median slack of the same pins at {corner}, before the repair and in the final layout (ps)", file=out)
            for path_class in ("port input", "scan hop", "other"):
                pins = [pin for pin, pin_class in end_pins if pin_class == path_class]
                if not pins:
                    continue
                missing = [pin for pin in pins if pin not in final]
                if missing:
                    raise CensusError(f"buffered pin {missing[0]} has no slack in {finals[corner]}")
                print(f"  {path_class:12s} hold {statistics.median(both[pin][0] for pin in pins):6.1f} to "
                      f"{statistics.median(final[pin][0] for pin in pins):6.1f}, setup {statistics.median(both[pin][1] for pin in pins):6.1f} to "
                      f"{statistics.median(final[pin][1] for pin in pins):6.1f}", file=out)

    if args.repair_view:
        view = read_ends(args.repair_view)
        print("\nBuffered register pins in the repair's own view before it, at FF", file=out)
        for path_class in ("port input", "scan hop", "other"):
            pins = sorted(pin for pin, pin_class in end_pins if pin_class == path_class)
            missing = [pin for pin in pins if pin not in view]
            if missing:
                raise CensusError(f"{len(missing)} buffered pins are not in {args.repair_view}, such as {missing[0]}")
            below = sum(view[pin] < float(args.margin) for pin in pins)
            print(f"  {path_class:12s} {len(pins):5d} pins, {below:5d} below the margin, median slack "
                  f"{statistics.median(view[pin] for pin in pins):.1f} ps" if pins else f"  {path_class:12s}     0 pins", file=out)

    for item in args.before_hold:
        corner, path = item.split("=", 1)
        rows = read_hold(path)
        print(f"\nHold endpoints of the database before the repair at {corner}, sign-off's way", file=out)
        tally = collections.Counter()
        for row in rows:
            slack = float(row["slack_ps"])
            band = "below 0" if slack < 0 else "0 to margin"
            tally[(hold_class(row["endpoint"], row["startpoint"], row["from_port"]), band)] += 1
        for path_class in ("port input", "scan hop", "other"):
            print(f"  {path_class:12s} below 0 {tally[(path_class, 'below 0')]:6d}   0 to margin {tally[(path_class, '0 to margin')]:6d}", file=out)
        if rows:
            worst = min(rows, key=lambda row: float(row["slack_ps"]))
            print(f"  worst {float(worst['slack_ps']):+.2f} ps, {worst['startpoint']} to {worst['endpoint']}", file=out)

    sessions = {}
    for item in args.clocks:
        corner, stem = item.split("=", 1)
        sessions[corner] = (read_clocks(stem + ".clocks.tsv"), read_paths(stem + ".paths.tsv"))
    if sessions:
        arrival_table(sessions, out)
        if len(sessions) > 1:
            both, means = reference_of_both(sessions)
            print(f"\nReference pin with all corners in one session: {both}", file=out)
            for corner, (clocks, paths) in sessions.items():
                own = clocks[paths["reference"]]
                shared = clocks[both]
                print(f"  {corner}: mean {means[corner]:.1f} ps; shared pin {midway(shared) - means[corner]:+.1f} ps from it "
                      f"(early {float(shared['early_ps']):.1f}); this corner's own pin {paths['reference']} "
                      f"{midway(own) - means[corner]:+.1f} ps (early {float(own['early_ps']):.1f})", file=out)
        for corner, (clocks, paths) in sessions.items():
            print(f"\nClock paths at {corner}, late arrivals (driver, cell, fanout, arrival, wire before it, cell)", file=out)
            for path in paths["paths"]:
                print(f"  {path['label']} {path['pin']}", file=out)
                previous = None
                wires = cells = 0.0
                for name, master, early, late, fanout, input_early, input_late in path["stages"]:
                    if previous is None:
                        parts = ""
                    else:
                        wire = float(input_late) - previous
                        cell = float(late) - float(input_late)
                        wires += wire
                        cells += cell
                        parts = f"  wire {wire:5.1f}  cell {cell:5.1f}"
                    print(f"    {name[:60]:60s} {master:22s} {fanout:>4s} {float(late):7.1f}{parts}", file=out)
                    previous = float(late)
                print(f"    stages {len(path['stages']) - 1}, wire {wires:.1f} ps, cells {cells:.1f} ps", file=out)
    print("\nhold census: done", file=out)


if __name__ == "__main__":
    try:
        main()
    except (CensusError, OSError, KeyError, ValueError) as error:
        print(f"hold census: FAIL, {error}")
        sys.exit(1)
