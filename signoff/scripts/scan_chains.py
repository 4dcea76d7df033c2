#!/usr/bin/env python3
"""Scan chains of a stitched netlist, and the setup of the scan shift testbench."""

import argparse
import os
import random
import re
import sys
from collections import defaultdict

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
PIN = "<pin>"


class CheckError(Exception):
    pass


def function_of(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


# kit models

def read_cells(directory):
    """Ports of every kit cell, as {master: [(port, direction)]}."""
    cells = {}
    for name in KIT_FILES:
        path = os.path.join(directory, name)
        if not os.path.isfile(path):
            raise CheckError(f"cell model {path} is missing")
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            master, ports, body = match.group(1), match.group(3) or "", match.group(4)
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            order = [port.strip() for port in ports.split(",") if port.strip()]
            cells[master] = [(port, directions.get(port, "input")) for port in order]
    return cells


# netlists

class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = {}          # name -> [direction, msb, lsb] (msb None for a scalar)
        self.instances = {}      # name -> (master, {pin: net})
        self.assigns = []        # (left net, right net)

    def port_bits(self):
        for name, (direction, msb, lsb) in self.ports.items():
            if msb is None:
                yield name, direction
            else:
                step = 1 if lsb >= msb else -1
                for index in range(msb, lsb + step, step):
                    yield f"{name}[{index}]", direction


def unescape_def(name):
    return name.replace("\\", "")


def read_def(path, top):
    text = open(path).read()
    netlist = Netlist(top)

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
        if not match:
            raise CheckError(f"{path}: no {name} section")
        statements = match.group(1).split(";")
        return [statement.split() for statement in statements if statement.strip()]

    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) != top:
        raise CheckError(f"{path}: design is {design.group(1) if design else 'not named'}, not {top}")

    for words in section("COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component {' '.join(words[:6])}")
        netlist.instances[unescape_def(words[1])] = (words[2], {})

    bits = defaultdict(list)
    for words in section("PINS"):
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed pin {' '.join(words[:6])}")
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "input"
        bus = re.match(r"^(.+)\[(\d+)\]$", name)
        if bus:
            bits[bus.group(1)].append((int(bus.group(2)), direction))
        else:
            netlist.ports[name] = [direction, None, None]
    for name, members in bits.items():
        indices = [index for index, _ in members]
        netlist.ports[name] = [members[0][1], max(indices), min(indices)]
    directions = dict(netlist.port_bits())

    names = {}
    for words in section("NETS"):
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed net {' '.join(words[:6])}")
        name = words[1]
        end = words.index("+") if "+" in words else len(words)
        connections = words[2:end]
        pins = []
        position = 0
        while position < len(connections):
            if connections[position] != "(" or position + 3 >= len(connections) or connections[position + 3] != ")":
                raise CheckError(f"{path}: unparsed connection on net {name}")
            pins.append((connections[position + 1], connections[position + 2]))
            position += 4

        # A net on ports takes the name of its input port, or of its first output port.
        ports = [pin for owner, pin in pins if owner == "PIN"]
        inputs = [port for port in ports if directions.get(port) == "input"]
        if len(inputs) > 1:
            raise CheckError(f"{path}: net {name} joins input ports {', '.join(inputs)}")
        if ports:
            net = inputs[0] if inputs else ports[0]
            netlist.assigns.extend((port, net) for port in ports if port != net)
        else:
            net = unescape_def(name)
            if net in directions or names.setdefault(net, name) != name:
                raise CheckError(f"{path}: net {name} collides with another name")
        for owner, pin in pins:
            if owner == "PIN":
                continue
            instance = unescape_def(owner)
            if instance not in netlist.instances:
                raise CheckError(f"{path}: net {name} names unknown instance {owner}")
            netlist.instances[instance][1][pin] = net
    return netlist


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_verilog(path, top):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist(top)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}', found '{token}' near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def net_reference():
        name = take()
        if name == "{":
            raise CheckError(f"{path}: concatenation in a connection is not read")
        if re.match(r"^\d+'", name):
            return "1'b" + name[-1] if re.match(r"^1'[bB][01]$", name) else name
        if not name.startswith("\\") and peek() == "[":
            take("[")
            index = take()
            take("]")
            return f"{name}[{index}]"
        return name.rstrip() if name.startswith("\\") else name

    while position < len(tokens):
        if take() != "module":
            continue
        name = take()
        if name != top:
            raise CheckError(f"{path}: module {name} besides {top}; a flat netlist is needed")
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                while True:
                    item = take()
                    if word != "wire":
                        netlist.ports[item] = [word, msb, lsb]
                    if take() == ";":
                        break
            elif word == "assign":
                left = net_reference()
                take("=")
                right = net_reference()
                take(";")
                netlist.assigns.append((left, right))
            else:
                master = word
                instance = take()
                instance = instance[1:] if instance.startswith("\\") else instance
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    if peek() != ")":
                        pins[pin] = net_reference()
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                netlist.instances[instance] = (master, pins)
    if not netlist.instances:
        raise CheckError(f"{path}: no module {top}")
    return netlist


# tracing

class Chains:
    def __init__(self, netlist, cells, scan_in, scan_out, scan_enable):
        self.netlist = netlist
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.driver = {}
        self.problems = []
        self.build_drivers()

    def ports_of(self, master):
        if master in self.cells:
            return self.cells[master]
        match = CELL_NAME.match(master)
        twin = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if twin in self.cells:
            return self.cells[twin]
        raise CheckError(f"cell {master} has no model")

    def build_drivers(self):
        def drive(net, source):
            if net in self.driver:
                self.problems.append(f"net {net} has two drivers, {self.driver[net]} and {source}")
            self.driver[net] = source

        for bit, direction in self.netlist.port_bits():
            if direction == "input":
                drive(bit, (PIN, bit))
        for instance, (master, pins) in self.netlist.instances.items():
            outputs = {port for port, direction in self.ports_of(master) if direction == "output"}
            for pin, net in pins.items():
                if pin in outputs:
                    drive(net, (instance, pin))
        for left, right in self.netlist.assigns:
            drive(left, ("<assign>", right))

    def master_of(self, instance):
        return function_of(self.netlist.instances[instance][0])

    def trace(self, index):
        """Flops from scan input to scan output of one chain, and the cells between them."""
        net = f"{self.scan_out}[{index}]"
        flops = []
        inverters = 0
        buffers = 0
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"chain {index}: loop through net {net}")
            seen.add(net)
            if net not in self.driver:
                raise CheckError(f"chain {index}: net {net} has no driver")
            owner, pin = self.driver[net]
            if owner == PIN:
                if pin != f"{self.scan_in}[{index}]":
                    self.problems.append(f"chain {index}: starts at port {pin}, not {self.scan_in}[{index}]")
                break
            if owner == "<assign>":
                net = pin
                continue
            function = self.master_of(owner)
            pins = self.netlist.instances[owner][1]
            if SCAN_FLOP.match(function) and pin == "QN":
                flops.append(owner)
                net = pins.get("SI")
            elif BUFFER.match(function) and pin == "Y":
                buffers += 1
                net = pins.get("A")
            elif INVERTER.match(function) and pin == "Y":
                inverters += 1
                net = pins.get("A")
            else:
                raise CheckError(f"chain {index}: reaches {owner} ({function}, pin {pin}), "
                                 "which is neither a scan flop nor a buffer or inverter")
            if net is None:
                raise CheckError(f"chain {index}: input of {owner} is unconnected")
        flops.reverse()
        return flops, inverters, buffers

    def enable_reaches(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return False
            owner, pin = source
            if owner == PIN:
                return pin == self.scan_enable
            if owner == "<assign>":
                net = pin
                continue
            if not (BUFFER.match(self.master_of(owner)) and pin == "Y"):
                return False
            net = self.netlist.instances[owner][1].get("A")
        return False


# outputs

def verilog_name(name, port_bits=()):
    if SIMPLE_NAME.match(name) or name in port_bits:
        return name
    return "\\" + name + " "


def write_verilog(netlist, cells, path, source):
    bus_bits = {bit for bit, _ in netlist.port_bits()}
    nets = set()
    lines = [f"// Generated by signoff/scripts/scan_chains.py from {source}", ""]
    port_names = list(netlist.ports)
    lines.append(f"module {netlist.top} ({', '.join(port_names)});")
    for name, (direction, msb, lsb) in netlist.ports.items():
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{width} {name};")
    instance_lines = []
    for instance, (master, pins) in sorted(netlist.instances.items()):
        model = cells.get(master) or cells.get(f"{function_of(master)}_ASAP7_75t_R")
        if model is not None and not model:
            continue
        connections = []
        for pin, net in sorted(pins.items()):
            if net not in bus_bits and net not in netlist.ports:
                nets.add(net)
            connections.append(f".{pin}({verilog_name(net, bus_bits)})")
        instance_lines.append(f"  {master} {verilog_name(instance)} ({', '.join(connections)});")
    for net in sorted(nets):
        lines.append(f"  wire {verilog_name(net)};")
    lines.extend(instance_lines)
    for left, right in netlist.assigns:
        lines.append(f"  assign {verilog_name(left, bus_bits)} = {verilog_name(right, bus_bits)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_threshold_twins(netlist, cells, path):
    """Cells of other threshold voltages, as wrappers around the RVT model of the same function."""
    lines = ["// Generated by signoff/scripts/scan_chains.py: LVT and SLVT cells on the RVT models", ""]
    for master in sorted({master for master, _ in netlist.instances.values()}):
        if master in cells:
            continue
        twin = f"{function_of(master)}_ASAP7_75t_R"
        if twin not in cells:
            raise CheckError(f"cell {master} has no model")
        ports = cells[twin]
        names = ", ".join(port for port, _ in ports)
        lines.append(f"module {master} ({names});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {twin} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_setup(netlist, chains, args, folder, source):
    count = len(chains)
    longest = max(length for length, _ in chains)
    pattern_bits = longest + args.extra
    generator = random.Random(args.seed)
    lines = [
        f"// Generated by signoff/scripts/scan_chains.py from {source}",
        "",
        f"localparam int CHAINS = {count};",
        f"localparam int EXTRA = {args.extra};",
        f"localparam int PATTERN_BITS = {pattern_bits};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length, _ in chains)}}};",
        f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(inverted)) for _, inverted in chains)}}};",
        "localparam logic [PATTERN_BITS-1:0] PATTERN [CHAINS] = '{",
    ]
    patterns = [f"  {pattern_bits}'h{generator.getrandbits(pattern_bits):0{(pattern_bits + 3) // 4}x}"
                for _ in range(count)]
    lines.append(",\n".join(patterns))
    lines.append("};")
    with open(os.path.join(folder, "scan_shift_chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = [f"// Generated by signoff/scripts/scan_chains.py from {source}", ""]
    connections = []
    for name, (direction, msb, lsb) in netlist.ports.items():
        width = 1 if msb is None else abs(msb - lsb) + 1
        if name == args.clock:
            connections.append(f".{name}(clk)")
        elif name == args.scan_enable:
            connections.append(f".{name}(scan_en)")
        elif name == args.scan_in:
            connections.append(f".{name}(scan_in)")
        elif name == args.scan_out:
            connections.append(f".{name}(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"{netlist.top} dut (")
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines.append(");")
    with open(os.path.join(folder, "scan_shift_dut.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist, .v or .def")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--output", required=True, help="folder for the generated files")
    parser.add_argument("--top", default="tile")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        cells = read_cells(args.cells)
        if args.netlist.endswith(".def"):
            netlist = read_def(args.netlist, args.top)
        elif args.netlist.endswith(".v"):
            netlist = read_verilog(args.netlist, args.top)
        else:
            raise CheckError(f"{args.netlist}: only structural Verilog (.v) or DEF (.def) is read")
        for port in (args.clock, args.scan_enable, args.scan_in, args.scan_out):
            if port not in netlist.ports:
                raise CheckError(f"{args.netlist}: no port {port}")
        ranges = {tuple(sorted(netlist.ports[port][1:])) if netlist.ports[port][1] is not None else None
                  for port in (args.scan_in, args.scan_out)}
        if len(ranges) != 1 or None in ranges or min(next(iter(ranges))) != 0:
            raise CheckError(f"{args.scan_in} and {args.scan_out} must be vectors of one width from bit 0")
        count = max(next(iter(ranges))) + 1

        tracer = Chains(netlist, cells, args.scan_in, args.scan_out, args.scan_enable)
        problems = tracer.problems
        chains = []
        on_chain = defaultdict(list)
        for index in range(count):
            try:
                flops, inverters, buffers = tracer.trace(index)
            except CheckError as error:
                problems.append(str(error))
                continue
            for flop in flops:
                on_chain[flop].append(index)
            inverted = (len(flops) + inverters) % 2 == 1
            chains.append((len(flops), inverted))
            print(f"scan_chains: chain {index}: {len(flops)} flops, {inverters} inverters and {buffers} "
                  f"buffers between them, output {'inverted' if inverted else 'plain'}")
            if not flops:
                problems.append(f"chain {index} has no flop")

        scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(function_of(master))]
        plain = [name for name, (master, _) in netlist.instances.items()
                 if PLAIN_SEQUENTIAL.match(function_of(master))]
        gates = [name for name, (master, _) in netlist.instances.items() if CLOCK_GATE.match(function_of(master))]
        missing = [name for name in scan_flops if name not in on_chain]
        shared = [name for name, indices in on_chain.items() if len(indices) > 1]
        print(f"scan_chains: {len(scan_flops)} scan flops, {len(gates)} clock gates, {len(plain)} plain flops or latches")
        if missing:
            problems.append(f"{len(missing)} scan flops on no chain, first {', '.join(missing[:4])}")
        if shared:
            problems.append(f"{len(shared)} scan flops on two chains, first {', '.join(shared[:4])}")
        if plain:
            problems.append(f"{len(plain)} flops or latches without scan, first {', '.join(plain[:4])}")
        cut = [name for name in scan_flops + gates
               if not tracer.enable_reaches(netlist.instances[name][1].get("SE"))]
        if cut:
            problems.append(f"{len(cut)} SE pins not driven from {args.scan_enable} through buffers, "
                            f"first {', '.join(cut[:4])}")
        if problems:
            for problem in problems:
                print(f"scan_chains: FAIL {problem}", file=sys.stderr)
            sys.exit(1)

        os.makedirs(args.output, exist_ok=True)
        output = os.path.abspath(args.output)
        source = os.path.abspath(args.netlist)
        if args.netlist.endswith(".def"):
            netlist_path = os.path.join(output, "netlist.v")
            write_verilog(netlist, cells, netlist_path, source)
        else:
            netlist_path = source
        write_threshold_twins(netlist, cells, os.path.join(output, "threshold_twins.v"))
        write_setup(netlist, chains, args, output, source)
        files = [os.path.join(os.path.abspath(args.cells), name) for name in KIT_FILES]
        files += [os.path.join(output, "threshold_twins.v"), netlist_path,
                  os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")]
        with open(os.path.join(output, "files.f"), "w") as handle:
            handle.write("\n".join(files) + "\n")
    except CheckError as error:
        print(f"scan_chains: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
