#!/usr/bin/env python3
"""Net toggles of a simulation's SAIF, turned into pin activities of one level's netlist."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]+)?\s*\)")
PIN_START = re.compile(r"(?:^|[\s(,])\.\w+\(")
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ]+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\\\S+\s|\S+?)\s*;")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?(?: \(IG \d+\))?\)$")


class EstimateError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def pattern(name):
    """A name as a Tcl word that the timing engine's name patterns match exactly."""
    return "{" + re.sub(r"([][*?])", r"\\\1", name) + "}"


def connect(nets, pin, net):
    net = net.strip()
    if not net or CONSTANT.match(net):
        return
    nets.setdefault(plain(net), []).append(pin)


def read_netlist(path, top):
    """Pins of every net and the ports of module TOP, in the router's write_verilog layout."""
    text = open(path).read()
    body = re.search(r"^module %s \(.*?^endmodule" % re.escape(top), text, re.S | re.M)
    if not body:
        raise EstimateError(f"{path}: no module {top}")
    ports = {}
    nets = {}
    statement = ""
    header_end = body.group(0).index(";") + 1
    for line in body.group(0)[header_end:].splitlines():
        statement += line + "\n"
        if not line.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if text.startswith("wire "):
            continue
        port = PORT.match(text)
        if port:
            direction, width, name = port.group(1), port.group(2), plain(port.group(3))
            if width:
                high, low = map(int, width.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
            continue
        instance = INSTANCE.match(text)
        if not instance:
            raise EstimateError(f"{path}: statement not understood: {text[:120]}")
        name = plain(instance.group(2))
        rest = text[instance.end():]
        connections = CONNECTION.findall(rest)
        if len(connections) != len(PIN_START.findall(rest)):
            raise EstimateError(f"{path}: connections of {name} not understood")
        for pin, net in connections:
            if net.startswith("{"):
                # a bus pin, most significant bit first
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connect(nets, f"{name}/{pin}[{len(bits) - 1 - index}]", bit)
            else:
                connect(nets, f"{name}/{pin}", net)
    for name in ports:
        nets.setdefault(name, [])
    return ports, nets


def read_saif(path, scope):
    """Toggle count and duty of each net directly under SCOPE (dotted), with the run's length in ns."""
    wanted = scope.split(".")
    path_now = []
    duration = None
    divisor = None
    entries = {}
    in_net = False
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            line = line.strip()
            if not line or line in ("(SAIFILE", "(NET", "(DESIGN )") or line.startswith(("(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER", "(VERSION", "(DATE", "(VENDOR")):
                in_net = in_net or line == "(NET"
                continue
            if line.startswith("(TIMESCALE"):
                unit = re.match(r"\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$", line)
                if not unit:
                    raise EstimateError(f"{path}:{number}: timescale not understood: {line}")
                divisor = {"fs": 1e6, "ps": 1e3, "ns": 1.0, "us": 1e-3}[unit.group(2)] / int(unit.group(1))
                continue
            if line.startswith("(DURATION"):
                duration = int(line[len("(DURATION"):-1])
                continue
            if line.startswith("(INSTANCE "):
                path_now.append(line[len("(INSTANCE "):].replace("\\", ""))
                in_net = False
                continue
            if line == ")":
                if in_net:
                    in_net = False
                elif path_now:
                    path_now.pop()
                continue
            net = SAIF_NET.match(line)
            if not net or not in_net:
                raise EstimateError(f"{path}:{number}: line not understood: {line[:120]}")
            if path_now == wanted:
                name = net.group(1).replace("\\", "")
                high = int(net.group(3))
                toggles = int(net.group(5) or 0)
                entries[name] = (toggles, high)
    if duration is None or divisor is None:
        raise EstimateError(f"{path}: no DURATION or TIMESCALE")
    if not entries:
        raise EstimateError(f"{path}: no nets under {scope}")
    return entries, duration / divisor, duration


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance of the level, dotted from the bench's top")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-unmatched", type=float, required=True, help="largest share of nets without toggles, percent")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    try:
        ports, nets = read_netlist(arguments.netlist, arguments.top)
        entries, length_ns, duration = read_saif(arguments.saif, arguments.scope)
    except (EstimateError, OSError) as error:
        print(f"activity: FAIL: {error}")
        return 1

    matched = [net for net in nets if net in entries]
    unmatched = sorted(net for net in nets if net not in entries)
    share = 100.0 * len(unmatched) / len(nets)
    toggles = sum(entries[net][0] for net in matched)

    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# generated by flow/estimate/activity.py from {arguments.saif}, scope {arguments.scope}\n")
        for net in matched:
            count, high = entries[net]
            density = count / length_ns
            duty = high / duration
            if ports.get(net) == "input":
                tcl.write(f"port_activity {pattern(net)} {density:.6g} {duty:.6g}\n")
            if nets[net]:
                tcl.write(f"pin_activity {density:.6g} {duty:.6g} {' '.join(pattern(pin) for pin in nets[net])}\n")

    with open(arguments.summary, "w") as summary:
        summary.write(f"saif\t{arguments.saif}\nscope\t{arguments.scope}\nrun_ns\t{length_ns:.1f}\n")
        summary.write(f"nets\t{len(nets)}\nmatched\t{len(matched)}\nunmatched\t{len(unmatched)}\n")
        summary.write(f"unmatched_percent\t{share:.3f}\ntoggles\t{toggles}\n")
        for net in unmatched:
            summary.write(f"unmatched_net\t{net}\n")

    print(f"activity: {len(matched)} of {len(nets)} nets with toggles, {toggles} toggles in {length_ns:.1f} ns, "
          f"{share:.2f}% unmatched (bound {arguments.max_unmatched}%)")
    if share > arguments.max_unmatched:
        print(f"activity: FAIL: {share:.2f}% of the nets have no toggle count, above {arguments.max_unmatched}%, "
              f"first {unmatched[:5]}")
        return 1
    if toggles == 0:
        print("activity: FAIL: no net toggled")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
