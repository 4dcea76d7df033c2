#!/usr/bin/env python3
"""Logic patch of a functional ECO, from the released netlist and the new one.

Both netlists are flat, with the same register, macro and port names. Every register,
clock-gate pin, macro input and output port is compared by the function of its fan-in cone,
simulated over the same random patterns in both netlists. The cones of the registers that
differ, and of the registers that are new, are copied from the new netlist down to register
outputs, ports and macro outputs, and written as a Tcl file for eco.tcl.
"""

import argparse
import collections
import gzip
import hashlib
import random
import re
import sys

SCAN_MASTER = re.compile(r"^DFFHQNx([123])_ASAP7_75t_R$")
FIRST_STAGE = re.compile(r"\.first_stage(\[\d+\])?$")
CELL_FUNCTION = re.compile(r"^(.*?)(x\d+(p\d+)?f?)?_ASAP7_75t_(R|L|SL)$")


def register_key(name):
    """Register name without the suffix that synthesis gives its flop (such as $_DFFE_PP_)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", ""))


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
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    """One flat module: ports, and instances with the nets on each pin bit."""

    def __init__(self, path, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:]
        for kind, bits, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if bits:
                    high, low = (int(value) for value in bits[1:-1].split(":"))
                    expanded = [f"{name}[{index}]" for index in range(low, high + 1)]
                else:
                    expanded = [name]
                (self.inputs if kind == "input" else self.outputs).extend(expanded)
        instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
        for match in instance.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
                expression = expression.strip()
                if not expression:
                    continue
                if expression.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in expression[1:-1].split(",")]
                    width = len(bits)
                    for position, bit in enumerate(bits):
                        connections[f"{pin}[{width - 1 - position}]"] = bit
                else:
                    connections[pin] = expression.lstrip("\\")
            if master not in directions:
                sys.exit(f"eco patch: no LEF for {master} ({name} in {path})")
            self.cells[name] = (master, connections)
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco patch: {net} has two drivers in {path}")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, connections) in self.cells.items():
            if self.is_flop(master):
                key = register_key(name)
                if key in self.registers:
                    sys.exit(f"eco patch: two registers named {key} in {path}")
                self.registers[key] = name

    def direction(self, master, pin):
        return self.directions[master].get(re.sub(r"\[\d+\]$", "", pin), "INPUT")

    @staticmethod
    def is_flop(master):
        return master.startswith("DFF") or master.startswith("SDF")

    @staticmethod
    def is_gate(master):
        return master.startswith("ICG")

    def is_macro(self, master):
        return CELL_FUNCTION.match(master) is None

    def is_boundary(self, master):
        return self.is_flop(master) or self.is_gate(master) or self.is_macro(master)

    def source(self, net):
        """The boundary that drives a net, as a tuple, or None for a gate of logic."""
        driver = self.driver.get(net)
        if driver is None:
            sys.exit(f"eco patch: {net} has no driver in {self.path}")
        if driver[0] == "port":
            return ("port", driver[1])
        _, name, pin = driver
        master = self.cells[name][0]
        if self.is_flop(master):
            return ("register", register_key(name), pin)
        if self.is_boundary(master):
            return ("instance", name, pin)
        return None


def read_liberty_functions(paths):
    """Boolean function of each cell's output pins, as a Python expression over its input pins."""
    functions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "MASK", expression)
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def boundary_value(boundary, width):
    """Pseudo-random patterns for a boundary source, the same in both netlists. A quarter of them
    are mostly ones and a quarter mostly zeros, so that wide AND and OR terms also switch."""
    seed = hashlib.sha256(repr(boundary).encode()).digest()
    generator = random.Random(seed)
    quarter = width // 4
    even = generator.getrandbits(2 * quarter)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return even | low << (2 * quarter) | high << (3 * quarter)


def cone_values(netlist, functions, width):
    """Simulated value of each net over random patterns of the boundary sources: equal values
    mark equal cones, with the proof left to the equivalence check of sign-off."""
    mask = (1 << width) - 1
    memo = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            boundary = netlist.source(current)
            if boundary is not None:
                memo[current] = boundary_value(boundary, width)
                stack.pop()
                continue
            _, name, out_pin = netlist.driver[current]
            master, connections = netlist.cells[name]
            inputs = {pin: input_net for pin, input_net in connections.items()
                      if netlist.direction(master, pin) != "OUTPUT"}
            missing = [input_net for input_net in inputs.values() if input_net not in memo]
            if missing:
                if len(stack) > 200000:
                    sys.exit(f"eco patch: combinational loop through {name} in {netlist.path}")
                stack.extend(missing)
                continue
            function = functions.get(master, {}).get(out_pin)
            if function is None:
                sys.exit(f"eco patch: no function for {master}/{out_pin}")
            scope = {pin: memo[input_net] for pin, input_net in inputs.items()}
            scope["MASK"] = mask
            memo[current] = eval(function, {"__builtins__": {}}, scope) & mask
            stack.pop()
        return memo[net]

    return value


def endpoints(netlist):
    """Every pin bit whose fan-in must match: register and clock-gate inputs, macro inputs and
    output ports, keyed by names that both netlists share."""
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if netlist.is_flop(master):
            key = ("register", register_key(name))
            for pin in ("D", "CLK"):
                points[key + (pin,)] = connections.get(pin)
        elif netlist.is_gate(master) or netlist.is_macro(master):
            for pin, net in connections.items():
                if netlist.direction(master, pin) != "OUTPUT":
                    points[("instance", name, pin)] = net
    for port in netlist.outputs:
        points[("output", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist the layout was made from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' pin directions")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty with the cells' functions")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns for comparing cones")
    parser.add_argument("--prefix", default="eco_", help="start of the names of new cells and nets")
    parser.add_argument("--output", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True, help="text report of the changes")
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    functions = read_liberty_functions(arguments.liberty)
    old_signature = cone_values(old, functions, arguments.patterns)
    new_signature = cone_values(new, functions, arguments.patterns)
    old_points = endpoints(old)
    new_points = endpoints(new)

    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        sys.exit(f"eco patch: registers gone from the new netlist, which the patch does not remove: {removed[:10]}")
    for key in new_points:
        if key[0] == "instance" and key not in old_points and key[1] in old.cells:
            sys.exit(f"eco patch: new pin {key} on an existing instance")
    for name, (master, _) in new.cells.items():
        if (new.is_gate(master) or new.is_macro(master)) and name not in old.cells:
            sys.exit(f"eco patch: new clock gate or macro {name}, which the patch cannot place")

    # endpoints whose cone changed
    added_registers = sorted(set(new.registers) - set(old.registers))
    changed = []
    for key, net in sorted(new_points.items()):
        old_net = old_points.get(key)
        if key[0] == "register" and key[1] in added_registers:
            continue
        if net is None and old_net is None:
            continue
        if net is None or old_net is None or new_signature(net) != old_signature(old_net):
            changed.append(key)
    for key in changed:
        if key[0] != "register" or key[2] != "D":
            sys.exit(f"eco patch: the cone of {' '.join(key)} changed, which only a new layout can take")

    # gates of the changed and added cones
    roots = [new_points[key] for key in changed]
    for key in added_registers:
        roots.append(new.cells[new.registers[key]][1]["D"])
    gates = set()
    boundaries = {}
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        boundary = new.source(net)
        if boundary is not None:
            boundaries[net] = boundary
            continue
        _, name, _ = new.driver[net]
        gates.add(name)
        master, connections = new.cells[name]
        for pin, input_net in connections.items():
            if new.direction(master, pin) != "OUTPUT":
                stack.append(input_net)

    # clock of each added register: a port or a clock gate's output
    clocks = {}
    for key in added_registers:
        name = new.registers[key]
        net = new.cells[name][1]["CLK"]
        boundary = new.source(net)
        if boundary is None or boundary[0] == "register":
            sys.exit(f"eco patch: the clock of {name} comes through logic")
        clocks[key] = boundary

    prefix = arguments.prefix
    net_names = {}

    # Nets and cells get names apart, since a netlist reader and a parasitics reader both take
    # a net named like an instance for that instance.
    def patch_net(net):
        if net not in net_names:
            net_names[net] = prefix + "net_" + re.sub(r"[^\w]+", "_", net).strip("_")
        return net_names[net]

    def brace(value):
        return "{" + str(value) + "}"

    lines = [f"# Generated by flow/wallaroo/eco_patch.py from {arguments.old} and {arguments.new}", ""]
    lines.append("# new cells: name, master, pins and nets")
    lines.append("set eco_cells {")
    for name in sorted(gates):
        master, connections = new.cells[name]
        pins = " ".join(f"{brace(pin)} {brace(patch_net(net))}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{{brace(prefix + name.strip('_'))} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# registers added: name, master, scan (1 or 0), data net, output net, clock source")
    lines.append("set eco_registers {")
    for key in added_registers:
        name = new.registers[key]
        master, connections = new.cells[name]
        scan = 0 if FIRST_STAGE.search(key) else 1
        match = SCAN_MASTER.match(master)
        if match is None:
            sys.exit(f"eco patch: register {name} is a {master}, which has no scan twin here")
        placed_master = f"SDFHx{match.group(1)}_ASAP7_75t_R" if scan else master
        clock = " ".join(brace(part) for part in clocks[key])
        lines.append(f"  {{{brace(name)} {placed_master} {scan} {brace(patch_net(connections['D']))} "
                     f"{brace(patch_net(connections['QN']))} {{{clock}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# nets of the patch that an existing source drives: net, kind, name, pin")
    lines.append("set eco_sources {")
    added_outputs = {new.cells[new.registers[key]][1]["QN"] for key in added_registers}
    for net, boundary in sorted(boundaries.items()):
        if net in added_outputs:
            continue
        lines.append("  {" + " ".join(brace(part) for part in (patch_net(net),) + boundary) + "}")
    lines.append("}")
    lines.append("")
    lines.append("# changed registers: name and the patch net for their data pin")
    lines.append("set eco_endpoints {")
    for key in changed:
        lines.append(f"  {{{brace(key[1])} {brace(key[2])} {brace(patch_net(new_points[key]))}}}")
    lines.append("}")
    open(arguments.output, "w").write("\n".join(lines) + "\n")

    by_module = collections.Counter(key[1].split(".")[0] for key in changed)
    report = [
        f"old netlist {arguments.old}: {len(old.cells)} instances, {len(old.registers)} registers",
        f"new netlist {arguments.new}: {len(new.cells)} instances, {len(new.registers)} registers",
        f"changed registers {len(changed)} ({', '.join(f'{module} {count}' for module, count in sorted(by_module.items()))})",
        f"added registers {len(added_registers)}: {' '.join(added_registers)}",
        f"patch gates {len(gates)}, nets {len(net_names)}, sources {len(boundaries)}",
    ]
    report += [f"changed {' '.join(key[1:])}" for key in changed]
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:5]))


if __name__ == "__main__":
    main()
