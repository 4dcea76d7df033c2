#!/usr/bin/env python3
"""Scan chains of a stitched netlist, the scan shift testbench's setup, and the check's verdict."""

import argparse
import json
import os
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
FIRST_STAGE = re.compile(r"^(?P<sync>(.*[./])?u_\w*_sync(\.u_sync)?)\.first_stage(?P<bit>\[\d+\])?\$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
PIN = "<pin>"
BITS = ("0", "1")
ASSIGN = "<assign>"

SHIFT_MHZ = 100
SEQUENCE_BITS = 16
SEQUENCE_TAPS = (16, 14, 13, 11)


class CheckError(Exception):
    pass


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def function_of(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


# kit models

def read_kit(directory):
    """Ports of every kit cell as {master: [(port, direction)]}, and the cells that only buffer
    or invert one input, as {master: (input, output, inverts)}."""
    cells = {}
    repeaters = {}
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

            # A repeater is one buf or not primitive from its only input to its only output.
            inputs = [port for port in order if directions.get(port) == "input"]
            outputs = [port for port in order if directions.get(port) == "output"]
            function = body.split("specify")[0]
            gates = re.findall(r"\b(buf|not|and|or|nand|nor|xor|xnor|assign|altos_\w+)\b\s*\(?([^;]*);", function)
            if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
                kind, connections = gates[0]
                if kind in ("buf", "not") and [item.strip() for item in connections.strip("() ").split(",")] == \
                        [outputs[0], inputs[0]]:
                    repeaters[master] = (inputs[0], outputs[0], kind == "not")
    return cells, repeaters


def read_cells(directory):
    return read_kit(directory)[0]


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


def read_netlist(path, top):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    if path.endswith(".def"):
        return read_def(path, top)
    if path.endswith(".v"):
        return read_verilog(path, top)
    raise CheckError(f"{path}: only structural Verilog (.v) or DEF (.def) is read")


# tracing

class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []          # from scan_in to scan_out
        self.inversion_in = []   # scan_in bit to the flop's state
        self.inversion_out = []  # the flop's state to scan_out
        self.clock = None
        self.inverters = 0
        self.buffers = 0

    @property
    def inverted(self):
        return self.inversion_in[0] ^ self.inversion_out[0] if self.flops else 0


class Tracer:
    def __init__(self, netlist, cells, repeaters):
        self.netlist = netlist
        self.cells = cells
        self.repeaters = repeaters
        self.driver = {}
        self.loads = None
        self.problems = []
        self.clock_cache = {}
        self.build_drivers()

    def ports_of(self, master):
        if master in self.cells:
            return self.cells[master]
        twin = self.twin(master)
        if twin in self.cells:
            return self.cells[twin]
        raise CheckError(f"cell {master} has no model")

    @staticmethod
    def twin(master):
        match = CELL_NAME.match(master)
        return f"{match.group(1)}_ASAP7_75t_R" if match else master

    def repeater(self, instance):
        return self.repeaters.get(self.twin(self.netlist.instances[instance][0]))

    def function(self, instance):
        return function_of(self.netlist.instances[instance][0])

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
            drive(left, (ASSIGN, right))

    def build_loads(self):
        self.loads = defaultdict(list)
        for instance, (master, pins) in self.netlist.instances.items():
            inputs = {port for port, direction in self.ports_of(master) if direction == "input"}
            for pin, net in pins.items():
                if pin in inputs:
                    self.loads[net].append((instance, pin))
        for left, right in self.netlist.assigns:
            self.loads[right].append((ASSIGN, left))

    def source(self, net):
        """The first cell or port behind net that is not a buffer or inverter, the inversion on the
        way, and the numbers of buffers and inverters passed."""
        inversion = buffers = inverters = 0
        seen = set()
        while True:
            if net is None:
                return None, inversion, buffers, inverters
            if net in seen:
                raise CheckError(f"loop of buffers and inverters through net {net}")
            seen.add(net)
            if net.startswith("1'b"):
                return ("<constant>", net), inversion, buffers, inverters
            if net not in self.driver:
                return ("<undriven>", net), inversion, buffers, inverters
            owner, pin = self.driver[net]
            if owner == ASSIGN:
                net = pin
                continue
            if owner == PIN:
                return (owner, pin), inversion, buffers, inverters
            repeater = self.repeater(owner)
            if repeater is None or pin != repeater[1]:
                return (owner, pin), inversion, buffers, inverters
            inversion ^= repeater[2]
            inverters += repeater[2]
            buffers += not repeater[2]
            net = self.netlist.instances[owner][1].get(repeater[0])

    def describe(self, source):
        owner, pin = source
        if owner in (PIN, "<constant>", "<undriven>"):
            return {PIN: f"port {pin}", "<constant>": f"constant {pin}", "<undriven>": f"undriven net {pin}"}[owner]
        return f"{owner} ({self.function(owner)}, pin {pin})"

    def trace(self, index, scan_in, scan_out):
        chain = Chain(index, f"{scan_in}[{index}]", f"{scan_out}[{index}]")
        net = chain.scan_out
        inversion = 0
        out_inversions = []
        seen = set()
        while True:
            source, parity, buffers, inverters = self.source(net)
            inversion ^= parity
            chain.buffers += buffers
            chain.inverters += inverters
            if source is None:
                raise CheckError(f"chain {index}: SI of {chain.flops[-1]} is unconnected")
            owner, pin = source
            if owner == PIN:
                if pin != chain.scan_in:
                    raise CheckError(f"chain {index}: starts at port {pin}, not {chain.scan_in}")
                break
            if owner in ("<constant>", "<undriven>") or not (SCAN_FLOP.match(self.function(owner)) and pin == "QN"):
                after = f" before {chain.flops[-1]}" if chain.flops else ""
                raise CheckError(f"chain {index}: reaches {self.describe(source)}{after}, "
                                 "which is neither a scan flop nor a buffer or inverter")
            if owner in seen:
                raise CheckError(f"chain {index}: loop through {owner}")
            seen.add(owner)
            inversion ^= 1
            chain.flops.append(owner)
            out_inversions.append(inversion)
            net = self.netlist.instances[owner][1].get("SI")
        chain.flops.reverse()
        chain.inversion_out = list(reversed(out_inversions))
        chain.inversion_in = [inversion ^ out for out in chain.inversion_out]
        return chain

    def clock_of(self, instance):
        """The clock port and edge that reach a flop, through buffers, inverters and clock gates."""
        net = self.netlist.instances[instance][1].get("CLK")
        edge = 1 if self.function(instance).startswith(("SDFL", "DFFL", "DLL")) else 0
        start = net
        inversion = 0
        path = []
        while True:
            if net in self.clock_cache:
                port, cached = self.clock_cache[net]
                inversion ^= cached
                break
            path.append((net, inversion))
            source, parity, _buffers, _inverters = self.source(net)
            inversion ^= parity
            if source is None:
                raise CheckError(f"clock pin of {instance} is unconnected")
            owner, pin = source
            if owner == PIN:
                port = pin
                break
            if owner in ("<constant>", "<undriven>") or not (CLOCK_GATE.match(self.function(owner)) and pin == "GCLK"):
                raise CheckError(f"clock of {instance} from {start} reaches {self.describe(source)}")
            net = self.netlist.instances[owner][1].get("CLK")
        for net_on_path, inversion_there in path:
            self.clock_cache[net_on_path] = (port, inversion ^ inversion_there)
        return port, "falling" if inversion ^ edge else "rising"

    def fanout_ends(self, net):
        """Pins reached from net through buffers and inverters."""
        if self.loads is None:
            self.build_loads()
        ends = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads.get(net, []):
                if owner == ASSIGN:
                    pending.append(pin)
                    continue
                repeater = self.repeater(owner)
                if repeater is not None and pin == repeater[0]:
                    pending.append(self.netlist.instances[owner][1].get(repeater[1]))
                else:
                    ends.append((owner, pin))
        return ends

    def cone_sources(self, net, limit=500):
        """Ports and registers (with their clocks) in the input cone of net, up to limit cells."""
        sources = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if len(seen) > limit:
                raise CheckError(f"input cone of {net} is larger than {limit} nets")
            driver = self.driver.get(net)
            if driver is None:
                continue
            owner, pin = driver
            if owner == ASSIGN:
                pending.append(pin)
            elif owner == PIN:
                sources.add(f"the port {pin}")
            elif SCAN_FLOP.match(self.function(owner)) or PLAIN_SEQUENTIAL.match(self.function(owner)):
                sources.add(f"the {self.clock_of(owner)[0]} domain")
            else:
                master = self.netlist.instances[owner][0]
                inputs = [port for port, direction in self.ports_of(master) if direction == "input"]
                pending.extend(self.netlist.instances[owner][1].get(port) for port in inputs)
        return sources

    def exclusion(self, flop):
        """The reason a plain flop stays out of the chains, or None if it has none."""
        match = FIRST_STAGE.match(flop)
        if not match:
            return None
        second = f"{match.group('sync')}.second_stage{match.group('bit') or ''}$"
        pins = self.netlist.instances[flop][1]
        ends = self.fanout_ends(pins.get("QN"))
        if not ends or any(not (owner.startswith(second) and pin == "D") for owner, pin in ends):
            self.problems.append(f"{flop} is named a synchronizer first stage but feeds "
                                 f"{', '.join(f'{owner}/{pin}' for owner, pin in ends[:3]) or 'nothing'}")
            return None
        clock, _edge = self.clock_of(flop)
        sources = self.cone_sources(pins.get("D"))
        if f"the {clock} domain" in sources or not sources:
            self.problems.append(f"{flop} is named a synchronizer first stage but its D comes from "
                                 f"{', '.join(sorted(sources)) or 'nothing'} and it runs on {clock}")
            return None
        kind = "reset synchronizer" if "reset" in match.group("sync") else "synchronizer"
        return (f"first stage of the {kind} {match.group('sync')} on {clock}, samples "
                f"{' and '.join(sorted(sources))}, may go metastable and feeds only its second stage")


# chain description

def write_description(path, level, source, clocks, scan_enable, chains, excluded, total):
    lines = [
        f"# Scan chains of {level}, traced from {source}",
        "# Generated by signoff/scripts/scan_chains.py",
        "#",
        "# Shift mode: every clock port below runs at the shift frequency and scan_enable is held at the",
        "# value given. One bit enters scan_in and one leaves scan_out at each rising clock edge.",
        "# Each flop line gives its position (0 next to scan_in), the inversion from the bit applied at",
        "# scan_in to the state the flop holds, the inversion from that state to scan_out, and the",
        "# instance. The state is the register's own value (the flops put out its complement on QN).",
        "",
        f"design {level}",
        f"shift_frequency_mhz {SHIFT_MHZ}",
        f"scan_enable {scan_enable} 1",
    ]
    lines += [f"clock {clock}" for clock in clocks]
    lines += [f"chains {len(chains)}", f"flops_in_chains {sum(len(chain.flops) for chain in chains)}",
              f"flops {total}", f"excluded {len(excluded)}", ""]
    for flop, reason in excluded:
        lines.append(f"exclude {flop} {reason}")
    if excluded:
        lines.append("")
    for chain in chains:
        lines.append(f"chain {chain.index} scan_in {chain.scan_in} scan_out {chain.scan_out} length {len(chain.flops)} "
                     f"clock {chain.clock[0]} {chain.clock[1]} inverted {chain.inverted}")
        for position, flop in enumerate(chain.flops):
            lines.append(f"{position} {chain.inversion_in[position]} {chain.inversion_out[position]} {flop}")
        lines.append(f"end chain {chain.index}")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_description(path):
    chains = []
    chain = None
    header = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if chain is not None:
            if words[:2] == ["end", "chain"]:
                if len(chain.flops) != chain.length or not chain.flops:
                    raise CheckError(f"{path}:{number}: chain {chain.index} has {len(chain.flops)} flops, "
                                     f"not {chain.length}")
                if any(first ^ second != chain.stated_inversion
                       for first, second in zip(chain.inversion_in, chain.inversion_out)):
                    raise CheckError(f"{path}:{number}: inversions of chain {chain.index} do not add up to "
                                     f"{chain.stated_inversion}")
                chains.append(chain)
                chain = None
            elif len(words) == 4 and words[0] == str(len(chain.flops)) and words[1] in BITS and words[2] in BITS:
                chain.flops.append(words[3])
                chain.inversion_in.append(int(words[1]))
                chain.inversion_out.append(int(words[2]))
            else:
                raise CheckError(f"{path}:{number}: unparsed line in chain {chain.index}")
        elif words[0] == "chain" and len(words) == 13 and words[2] == "scan_in" and words[4] == "scan_out" \
                and words[6] == "length" and words[8] == "clock" and words[11] == "inverted" and words[12] in BITS:
            chain = Chain(int(words[1]), words[3], words[5])
            chain.length = int(words[7])
            chain.clock = (words[9], words[10])
            chain.stated_inversion = int(words[12])
        elif words[0] == "exclude" and len(words) > 2:
            header.setdefault("exclude", []).append((words[1], " ".join(words[2:])))
        elif words[0] in ("design", "shift_frequency_mhz", "scan_enable", "clock", "chains", "flops_in_chains",
                          "flops", "excluded"):
            header.setdefault(words[0], []).append(" ".join(words[1:]))
        else:
            raise CheckError(f"{path}:{number}: unparsed line")
    if chain is not None:
        raise CheckError(f"{path}: chain {chain.index} has no end")
    if [chain.index for chain in chains] != list(range(len(chains))) or \
            header.get("chains") != [str(len(chains))]:
        raise CheckError(f"{path}: chains are not numbered 0 to {len(chains) - 1} as its header says")
    return chains


def compare_chains(traced, reference):
    differences = []
    if len(traced) != len(reference):
        differences.append(f"{plural(len(traced), 'chain')} traced, {len(reference)} in the reference")
    for chain in traced:
        if chain.index >= len(reference):
            continue
        expected = reference[chain.index]
        if len(chain.flops) != len(expected.flops):
            differences.append(f"chain {chain.index}: {len(chain.flops)} flops, {len(expected.flops)} in the reference")
        for position, (flop, other) in enumerate(zip(chain.flops, expected.flops)):
            if flop != other or chain.inversion_in[position] != expected.inversion_in[position]:
                differences.append(f"chain {chain.index}: position {position} holds {flop}, "
                                   f"the reference {other}")
                break
    return differences


# testbench setup

def sequence(length):
    """A maximal-length sequence of SEQUENCE_BITS, so any SEQUENCE_BITS bits in a row occur once a period."""
    state = 1
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = 0
        for tap in SEQUENCE_TAPS:
            feedback ^= (state >> (SEQUENCE_BITS - tap)) & 1
        state = (state >> 1) | (feedback << (SEQUENCE_BITS - 1))
    return bits


def streams(chains):
    """Bits applied at each scan_in, one per shift edge, and the segments they fall in.

    A sequence segment leaves every flop of the longest chain a different run of bits in
    SEQUENCE_BITS edges in a row, which are the snapshots the testbench compares flop by flop.
    The chains get parts of the sequence that do not overlap, so no two flops anywhere share a
    run. Then come 1100, a walking one and a walking zero, each long enough to cross the longest
    chain."""
    longest = max(len(chain.flops) for chain in chains)
    period = 2 ** SEQUENCE_BITS - 1
    part = longest + SEQUENCE_BITS
    if part * len(chains) > period:
        raise CheckError(f"{len(chains)} chains of up to {longest} flops do not fit one sequence period")
    full = sequence(period)
    segments = [("sequence", part), ("1100", 4 * ((longest + 3) // 4)), ("walking one", 2 * longest + 1),
                ("walking zero", 2 * longest + 1)]
    result = []
    for chain in chains:
        bits = full[chain.index * part:(chain.index + 1) * part]
        bits += [1, 1, 0, 0] * ((longest + 3) // 4)
        bits += [0] * longest + [1] + [0] * longest
        bits += [1] * longest + [0] + [1] * longest
        result.append(bits)
    return result, segments, longest


def hex_literal(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return f"{len(bits)}'h{value:0{(len(bits) + 3) // 4}x}"


def write_setup(netlist, chains, clocks, args, folder, source):
    bits, segments, longest = streams(chains)
    cycles = len(bits[0])
    starts = []
    position = 0
    for _name, length in segments:
        starts.append(position)
        position += length
    names = ", ".join(f'"{name}"' for name, _ in segments)
    flops = sum(len(chain.flops) for chain in chains)
    offsets = []
    inversions = []
    for chain in chains:
        offsets.append(len(inversions))
        inversions += chain.inversion_in

    lines = [
        f"// Generated by signoff/scripts/scan_chains.py from {source}",
        "",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CYCLES = {cycles};",
        f"localparam int LONGEST = {longest};",
        f"localparam int FLOPS = {flops};",
        f"localparam int SNAPSHOTS = {SEQUENCE_BITS};",
        f"localparam int SNAPSHOT_FIRST = {longest};",
        f"localparam int SEGMENTS = {len(segments)};",
        f"localparam int SEGMENT_START [SEGMENTS] = '{{{', '.join(str(start) for start in starts)}}};",
        f"localparam string SEGMENT_NAME [SEGMENTS] = '{{{names}}};",
        f"localparam int WALKING_ONE = {starts[2] + longest};",
        f"localparam int WALKING_ZERO = {starts[3] + longest};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(chain.flops)) for chain in chains)}}};",
        f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(chain.inverted) for chain in chains)}}};",
        f"localparam int OFFSET [CHAINS] = '{{{', '.join(str(offset) for offset in offsets)}}};",
        "localparam logic [CYCLES-1:0] STREAM [CHAINS] = '{",
        ",\n".join(f"  {hex_literal(chain_bits)}" for chain_bits in bits),
        "};",
        f"localparam logic [FLOPS-1:0] STATE_INVERSION = {hex_literal(inversions)};",
    ]
    with open(os.path.join(folder, "scan_shift_chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = [f"// Generated by signoff/scripts/scan_chains.py from {source}", ""]
    index = 0
    for chain in chains:
        for flop in chain.flops:
            lines.append(f"assign state_qn[{index}] = dut.{verilog_name(flop)}.QN;")
            index += 1
    with open(os.path.join(folder, "scan_shift_probes.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = [f"// Generated by signoff/scripts/scan_chains.py from {source}", ""]
    connections = []
    for name, (direction, msb, lsb) in netlist.ports.items():
        width = 1 if msb is None else abs(msb - lsb) + 1
        if name in clocks:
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


# trace

def trace(args):
    """Trace every chain, write the chain description and the testbench's setup, and record the
    figures in trace.json. Returns 0 when clean, 1 with problems, 2 if the inputs could not be read."""
    os.makedirs(args.output, exist_ok=True)
    output = os.path.abspath(args.output)
    for stale in ("trace.json", "chains.txt", "files.f", "scan_shift_chains.svh", "scan_shift_probes.svh",
                  "scan_shift_dut.svh"):
        if os.path.exists(os.path.join(output, stale)):
            os.remove(os.path.join(output, stale))
    record = {"level": args.top, "netlist": args.netlist, "source": args.source or args.netlist,
              "clocks": args.clock, "scan_enable": args.scan_enable, "reference": args.reference}

    def finish(status, verdict):
        print(f"scan_chains: {verdict}")
        record["verdict"] = verdict
        record["status"] = status
        with open(os.path.join(output, "trace.json"), "w") as handle:
            json.dump(record, handle, indent=1)
        return status

    try:
        cells, repeaters = read_kit(args.cells)
        netlist = read_netlist(args.netlist, args.top)
        reference = read_description(args.reference) if args.reference else None
        for port in args.clock + [args.scan_enable, args.scan_in, args.scan_out]:
            if port not in netlist.ports:
                raise CheckError(f"{args.netlist}: no port {port}")
        ranges = {tuple(sorted(netlist.ports[port][1:])) if netlist.ports[port][1] is not None else None
                  for port in (args.scan_in, args.scan_out)}
        if len(ranges) != 1 or None in ranges or min(next(iter(ranges))) != 0:
            raise CheckError(f"{args.scan_in} and {args.scan_out} must be vectors of one width from bit 0")
        count = max(next(iter(ranges))) + 1
        tracer = Tracer(netlist, cells, repeaters)
    except (OSError, CheckError) as error:
        record["error"] = str(error)
        print(f"scan_chains: could not run: {error}")
        return finish(2, "FAIL, could not run")

    source = os.path.abspath(args.netlist)
    problems = tracer.problems
    print(f"scan_chains: {args.top} from {args.netlist}, {len(netlist.instances)} instances, "
          f"{len(repeaters)} kit cells taken as buffers or inverters")

    # chains
    chains = []
    on_chain = {}
    for index in range(count):
        try:
            chain = tracer.trace(index, args.scan_in, args.scan_out)
            clocks = set()
            for flop in chain.flops:
                clocks.add(tracer.clock_of(flop))
            if len(clocks) != 1:
                raise CheckError(f"chain {index}: flops on {', '.join(' '.join(clock) for clock in sorted(clocks))}")
            chain.clock = clocks.pop()
            if chain.clock[0] not in args.clock:
                raise CheckError(f"chain {index}: clocked from {chain.clock[0]}, which the testbench does not drive")
        except CheckError as error:
            problems.append(str(error))
            print(f"scan_chains: chain {index}: not traced")
            continue
        for flop in chain.flops:
            if flop in on_chain:
                problems.append(f"{flop} is on chains {on_chain[flop]} and {index}")
            on_chain[flop] = index
        chains.append(chain)
        print(f"scan_chains: chain {index}: {chain.scan_in} -> {chain.scan_out}, {len(chain.flops)} flops on "
              f"{chain.clock[0]} ({chain.clock[1]}), {chain.inverters} inverters and {chain.buffers} buffers "
              f"between them, output {'inverted' if chain.inverted else 'plain'}")
        if not chain.flops:
            problems.append(f"chain {index} has no flop")
    record["chains"] = [{"index": chain.index, "scan_in": chain.scan_in, "scan_out": chain.scan_out,
                         "length": len(chain.flops), "clock": " ".join(chain.clock), "inverted": chain.inverted,
                         "inverters": chain.inverters, "buffers": chain.buffers} for chain in chains]
    record["chains_expected"] = count

    # flops off the chains
    flops = [name for name, (master, _) in netlist.instances.items()
             if SCAN_FLOP.match(function_of(master)) or PLAIN_SEQUENTIAL.match(function_of(master))]
    gates = [name for name, (master, _) in netlist.instances.items() if CLOCK_GATE.match(function_of(master))]
    excluded = []
    unexplained = []
    for flop in flops:
        if flop in on_chain:
            continue
        try:
            reason = tracer.exclusion(flop) if PLAIN_SEQUENTIAL.match(tracer.function(flop)) else None
        except CheckError as error:
            problems.append(f"{flop}: {error}")
            reason = None
        if reason:
            excluded.append((flop, reason))
        else:
            unexplained.append(flop)
    print(f"scan_chains: {len(on_chain)} of {len(flops)} flops in {len(chains)} chains, {len(excluded)} excluded, "
          f"{len(unexplained)} on no chain without a reason; {len(gates)} clock gates")
    for flop, reason in excluded:
        print(f"scan_chains: excluded {flop}: {reason}")
    if unexplained:
        problems.append(f"{plural(len(unexplained), 'flop')} on no chain and not excluded: {', '.join(unexplained[:6])}"
                        + (", ..." if len(unexplained) > 6 else ""))
    record.update(flops=len(flops), flops_in_chains=len(on_chain), excluded=excluded, unexplained=len(unexplained),
                  clock_gates=len(gates))

    # scan enable
    wrong = []
    longest = 0
    enabled = [flop for flop in flops if SCAN_FLOP.match(tracer.function(flop))] + gates
    for name in enabled:
        found, inversion, buffers, inverters = tracer.source(tracer.netlist.instances[name][1].get("SE"))
        if found != (PIN, args.scan_enable) or inversion:
            wrong.append(f"{name} ({'unconnected' if found is None else tracer.describe(found)}"
                         f"{', inverted' if inversion else ''})")
        longest = max(longest, buffers + inverters)
    print(f"scan_chains: {len(enabled) - len(wrong)} of {len(enabled)} SE pins of scan flops and clock gates "
          f"follow {args.scan_enable}, through up to {longest} buffers and inverters")
    if wrong:
        problems.append(f"{plural(len(wrong), 'SE pin')} not driven from {args.scan_enable} at its own polarity: "
                        f"{', '.join(wrong[:4])}" + (", ..." if len(wrong) > 4 else ""))
    record.update(enable_pins=len(enabled), enable_pins_following=len(enabled) - len(wrong), enable_depth=longest)

    # reference
    if reference is not None:
        differences = compare_chains(chains, reference)
        for difference in differences:
            problems.append(f"against the reference: {difference}")
        print(f"scan_chains: reference {args.reference}, {len(reference)} chains, "
              f"{plural(len(differences), 'difference')}")

    # outputs
    try:
        if not problems:
            write_description(os.path.join(output, "chains.txt"), args.top, args.source or args.netlist, args.clock,
                              args.scan_enable, chains, excluded, len(flops))
        expected = reference if reference is not None else chains if len(chains) == count else None
        if expected is not None:
            if args.netlist.endswith(".def"):
                netlist_path = os.path.join(output, "netlist.v")
                write_verilog(netlist, cells, netlist_path, source)
            else:
                netlist_path = source
            write_threshold_twins(netlist, cells, os.path.join(output, "threshold_twins.v"))
            write_setup(netlist, expected, args.clock, args, output, source)
            files = [os.path.join(os.path.abspath(args.cells), name) for name in KIT_FILES]
            files += [os.path.join(output, "threshold_twins.v"), netlist_path,
                      os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")]
            with open(os.path.join(output, "files.f"), "w") as handle:
                handle.write("\n".join(files) + "\n")
            record["testbench"] = "reference" if reference is not None else "traced chains"
            print(f"scan_chains: testbench set up from the {record['testbench']}")
        else:
            print("scan_chains: no testbench, since not every chain could be traced")
    except (OSError, CheckError) as error:
        record["error"] = str(error)
        print(f"scan_chains: could not run: {error}")
        return finish(2, "FAIL, could not run")

    record["problems"] = problems
    for problem in problems:
        print(f"scan_chains: problem: {problem}")
    if problems:
        return finish(1, f"FAIL, {plural(len(problems), 'problem')}")
    return finish(0, "PASS")


# verdict

def verdict(args):
    """Join the tracer's record and the simulation's log into summary.txt, and give the last line."""
    folder = args.folder
    reasons = []
    could_not_run = []

    record = {}
    record_path = os.path.join(folder, "trace.json")
    try:
        record = json.load(open(record_path))
        if record.get("status") != args.trace_status:
            could_not_run.append(f"the tracer's exit {args.trace_status} does not match its record")
        elif args.trace_status == 2:
            could_not_run.append(record.get("error", "the tracer could not read its inputs"))
        elif args.trace_status == 1:
            reasons.append(f"tracer {plural(len(record['problems']), 'problem')}")
    except (OSError, ValueError, KeyError):
        could_not_run.append(f"the tracer ended without its record (exit {args.trace_status})")

    simulation = []
    chain_results = {}
    if args.sim_status is None:
        if not could_not_run:
            (reasons if reasons else could_not_run).append("no simulation")
    else:
        log_path = os.path.join(folder, "sim.log")
        log = open(log_path, errors="replace").read().splitlines() if os.path.isfile(log_path) else []
        simulation = [line for line in log if line.startswith("scan_shift: ")]
        results = [line for line in simulation if line.startswith(("scan_shift: PASS", "scan_shift: FAIL"))]
        for line in simulation:
            match = re.match(r"^scan_shift: chain (\d+) (PASS|FAIL): ", line)
            if match:
                index = int(match.group(1))
                chain_results[index] = "FAIL" if "FAIL" in (chain_results.get(index), match.group(2)) else "pass"
        if len(results) != 1:
            could_not_run.append(f"the simulation ended without its result (exit {args.sim_status})")
        elif results[0].startswith("scan_shift: PASS") != (args.sim_status == 0):
            could_not_run.append(f"the simulation's exit {args.sim_status} does not match its result")
        elif args.sim_status:
            reasons.append("simulation " + results[0][len("scan_shift: FAIL, "):])

    lines = [f"Scan shift of {args.level}", ""]
    if record:
        clocks = " and ".join(record["clocks"])
        made = f", from {record['source']}" if record["source"] != record["netlist"] else ""
        lines += [f"Netlist {record['netlist']}{made}",
                  f"Shift at {SHIFT_MHZ} MHz on {clocks}, {record['scan_enable']} held at 1"
                  + (f", testbench expecting the {record['testbench']}" if record.get("testbench") else ""), ""]
    if record.get("chains") is not None:
        lines.append(f"{'chain':>5}  {'scan_in':<12}  {'scan_out':<13}  {'flops':>5}  {'clock':<12}  {'output':<8}  simulation")
        for chain in record["chains"]:
            lines.append(f"{chain['index']:>5}  {chain['scan_in']:<12}  {chain['scan_out']:<13}  {chain['length']:>5}  "
                         f"{chain['clock']:<12}  {'inverted' if chain['inverted'] else 'plain':<8}  "
                         f"{chain_results.get(chain['index'], '-')}")
        traced = {chain["index"] for chain in record["chains"]}
        for index in range(record["chains_expected"]):
            if index not in traced:
                lines.append(f"{index:>5}  not traced{'':<54}{chain_results.get(index, '-')}")
        lines.append("")
    if "flops" in record:
        lines.append(f"Flops in chains: {record['flops_in_chains']} of {record['flops']}, "
                     f"{record['clock_gates']} clock gates")
        lines.append(f"Excluded registers: {len(record['excluded'])}, flops on no chain without a reason: "
                     f"{record['unexplained']}")
        lines += [f"  {flop}: {reason}" for flop, reason in record["excluded"]]
    if "enable_pins" in record:
        lines.append(f"SE pins following {record['scan_enable']}: {record['enable_pins_following']} of "
                     f"{record['enable_pins']}, through up to {record['enable_depth']} buffers and inverters")
    lines.append("")
    lines.append(f"Tracer: {record.get('verdict', 'no record')}")
    lines += [f"scan_chains: problem: {problem}" for problem in record.get("problems", [])]
    lines.append("Simulation: " + ("not run" if args.sim_status is None else f"exit {args.sim_status}"))
    lines += simulation
    lines.append("")
    if could_not_run:
        final = f"SCAN SHIFT FAIL, could not run: {'; '.join(could_not_run)}"
    elif reasons:
        final = f"SCAN SHIFT FAIL: {', '.join(reasons)}"
    else:
        final = "SCAN SHIFT PASS"
    lines.append(final)
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_chains: summary in {os.path.join(folder, 'summary.txt')}")
    print(final)
    return 0 if final == "SCAN SHIFT PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    tracing = commands.add_parser("trace", help="trace the chains and set up the testbench")
    tracing.add_argument("--netlist", required=True, help="stitched netlist, .v or .def")
    tracing.add_argument("--cells", required=True, help="folder of the kit's cell models")
    tracing.add_argument("--output", required=True, help="folder for the generated files")
    tracing.add_argument("--top", default="tile")
    tracing.add_argument("--clock", action="append", help="clock port, driven by the testbench's shift clock")
    tracing.add_argument("--scan-enable", default="scan_en")
    tracing.add_argument("--scan-in", default="scan_in")
    tracing.add_argument("--scan-out", default="scan_out")
    tracing.add_argument("--reference", help="chain description that the testbench expects instead of the traced one")
    tracing.add_argument("--source", help="what the netlist was made from, for the chain description's header")

    judging = commands.add_parser("verdict", help="join the tracer's report and the simulation's log")
    judging.add_argument("--folder", required=True)
    judging.add_argument("--level", required=True)
    judging.add_argument("--trace-status", type=int, required=True)
    judging.add_argument("--sim-status", type=int)

    args = parser.parse_args()
    if args.command == "trace":
        args.clock = args.clock or ["clk"]
        return trace(args)
    return verdict(args)


if __name__ == "__main__":
    sys.exit(main())
