#!/usr/bin/env python3
"""Writes the pin map of the integration notes from the top's DEF and the tile's LEF."""

import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

# interface, port name patterns (bus names without the index)
INTERFACES = [
    ("Ray input", ["ray_in_*"]),
    ("Key port", ["key_*"]),
    ("AHB-Lite", ["ahb_*"]),
    ("Clocks, resets and ``scan_en``", ["clk", "rst_n", "hclk", "hresetn", "scan_en"]),
    ("Scan", ["scan_in", "scan_out"]),
    ("Result", ["result_*"]),
]
SUPPLY_USES = ("POWER", "GROUND")

# Pins of one interface further apart than this along an edge form separate rows.
RUN_GAP_UM = 20.0

SIDE_ORDER = ["north", "east", "south", "west"]


class PinMapError(Exception):
    pass


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def def_statements(path, text, section):
    match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        raise PinMapError(f"{path}: no {section} section")
    statements = [" ".join(part.split()) for part in match.group(2).split(";")]
    return int(match.group(1)), [statement for statement in statements if statement]


def transform(rect, origin, orient):
    x1, y1, x2, y2 = rect
    if orient == "N":
        corners = [(x1, y1), (x2, y2)]
    elif orient == "S":
        corners = [(-x1, -y1), (-x2, -y2)]
    elif orient == "FN":
        corners = [(-x1, y1), (-x2, y2)]
    elif orient == "FS":
        corners = [(x1, -y1), (x2, -y2)]
    else:
        raise PinMapError(f"pin orientation {orient} is not handled")
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise PinMapError(f"{path}: no UNITS or no rectangular DIEAREA")
    dbu = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())

    count, statements = def_statements(path, text, "PINS")
    if count != len(statements):
        raise PinMapError(f"{path}: PINS says {count} pins and holds {len(statements)}")

    pins = []
    for statement in statements:
        name_match = re.match(r"- (\S+) ", statement)
        use_match = re.search(r"\+ USE (\S+)", statement)
        if not name_match:
            raise PinMapError(f"{path}: unparsed pin statement: {statement[:80]}")
        name = name_match.group(1)
        use = use_match.group(1) if use_match else "SIGNAL"

        # Each PORT (or the pin itself, in DEF without PORT) carries shapes and one placement.
        ports = re.split(r"\+ PORT\b", statement)
        ports = ports[1:] if len(ports) > 1 else ports
        shapes = []
        for port in ports:
            if re.search(r"\+ (POLYGON|VIA)\b", port):
                raise PinMapError(f"{path}: pin {name} has a polygon or via shape, which is not handled")
            rects = re.findall(
                r"\+ LAYER (\S+) (?:MASK \d+ |SPACING \d+ |DESIGNRULEWIDTH \d+ )*"
                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not rects or not place:
                raise PinMapError(f"{path}: pin {name} has a port without a shape or a placement")
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *corners in rects:
                box = transform(tuple(int(value) for value in corners), origin, place.group(3))
                shapes.append((layer, box))
        pins.append({"name": name, "use": use, "shapes": shapes})
    return dbu, die_box, pins


def edge_side(box, die_box):
    sides = []
    if box[3] == die_box[3]:
        sides.append("north")
    if box[1] == die_box[1]:
        sides.append("south")
    if box[0] == die_box[0]:
        sides.append("west")
    if box[2] == die_box[2]:
        sides.append("east")
    if len(sides) != 1:
        raise PinMapError(f"pin shape {box} touches {len(sides)} die edges")
    return sides[0]


def interface_of(name):
    base, _ = split_name(name)
    for interface, patterns in INTERFACES:
        if any(fnmatch(base, pattern) for pattern in patterns):
            return interface
    raise PinMapError(f"pin {name} belongs to no interface")


def index_ranges(indices):
    ranges = []
    for index in sorted(indices, reverse=True):
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else str(high) for high, low in ranges)


def port_list(names):
    buses = {}
    for name in names:
        base, index = split_name(name)
        buses.setdefault(base, set())
        if index is not None:
            buses[base].add(index)
    return ", ".join(f"``{base}[{index_ranges(indices)}]``" if indices else f"``{base}``"
                     for base, indices in sorted(buses.items()))


def number(value):
    return f"{value:.3f}"


def trimmed(value):
    return number(value).rstrip("0").rstrip(".")


def signal_rows(dbu, die_box, pins):
    entries = {}
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            raise PinMapError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, box = pin["shapes"][0]
        side = edge_side(box, die_box)
        along = (box[0] + box[2]) / 2 if side in ("north", "south") else (box[1] + box[3]) / 2
        start = die_box[0] if side in ("north", "south") else die_box[1]
        entries.setdefault((interface_of(pin["name"]), side), []).append(
            ((along - start) / dbu, layer, pin["name"]))

    rows = []
    for (interface, side), members in entries.items():
        members.sort()
        runs = [[members[0]]]
        for member in members[1:]:
            if member[0] - runs[-1][-1][0] > RUN_GAP_UM:
                runs.append([member])
            else:
                runs[-1].append(member)
        for run in runs:
            positions = [position for position, _, _ in run]
            spacings = [b - a for a, b in zip(positions, positions[1:])]
            rows.append({
                "interface": interface,
                "ports": "all" if len(runs) == 1 else port_list(name for _, _, name in run),
                "side": side,
                "layer": ", ".join(sorted({layer for _, layer, _ in run})),
                "from": positions[0],
                "to": positions[-1],
                "pins": len(run),
                "pitch": number(min(spacings)) if spacings else "-",
            })
    rows.sort(key=lambda row: (SIDE_ORDER.index(row["side"]), row["from"]))
    return rows


def read_lef_pins(path, macro):
    text = Path(path).read_text()
    macro_match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not macro_match:
        raise PinMapError(f"{path}: no MACRO {macro}")
    body = macro_match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise PinMapError(f"{path}: {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        name, pin_body = match.groups()
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise PinMapError(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            raise PinMapError(f"{path}: pin {name} has no shape")
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    declared = len(re.findall(r"^  PIN ", body, re.M))
    if declared != len(pins):
        raise PinMapError(f"{path}: read {len(pins)} of the {declared} pins of {macro}")
    return width, height, pins


def tile_rows(path):
    width, height, pins = read_lef_pins(path, "tile")
    die_box = (0.0, 0.0, width, height)
    signals = {}
    supplies = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            layers = sorted({layer for layer, _ in pin["shapes"]})
            centres = sorted((box[0] + box[2]) / 2 for _, box in pin["shapes"])
            upright = all(box[3] - box[1] > box[2] - box[0] for _, box in pin["shapes"])
            supplies.append([f"``{pin['name']}``", "straps across the tile" if upright else "shapes",
                             ", ".join(layers), str(len(pin["shapes"])),
                             f"{number(centres[0])} to {number(centres[-1])}"])
            continue
        if len(pin["shapes"]) != 1:
            raise PinMapError(f"{path}: signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, box = pin["shapes"][0]
        side = edge_side(box, die_box)
        along = (box[0] + box[2]) / 2 if side in ("north", "south") else (box[1] + box[3]) / 2
        signals.setdefault((side, layer), []).append(along)
    rows = []
    for (side, layer), positions in sorted(signals.items(), key=lambda item: SIDE_ORDER.index(item[0][0])):
        rows.append(["Signal", side, layer, str(len(positions)),
                     f"{number(min(positions))} to {number(max(positions))}"])
    return width, height, rows + sorted(supplies)


def list_table(caption, widths, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def render(def_path, lef_path):
    dbu, die_box, pins = read_def(def_path)
    rows = signal_rows(dbu, die_box, pins)
    die_width = (die_box[2] - die_box[0]) / dbu
    die_height = (die_box[3] - die_box[1]) / dbu

    sources = f"{def_path} and {lef_path}" if lef_path else def_path
    lines = [f".. Generated by scripts/pin_map.py from {sources}. Do not edit.", ""]
    lines += list_table(
        f"Signal pins of the {trimmed(die_width)} x {trimmed(die_height)} um block, x from the west edge",
        [20, 30, 9, 8, 9, 9, 7, 8],
        ["Interface", "Ports", "Side", "Layer", "From (um)", "To (um)", "Pins", "Pitch (um)"],
        [[row["interface"], row["ports"], row["side"], row["layer"], number(row["from"]), number(row["to"]),
          str(row["pins"]), row["pitch"]] for row in rows])

    sizes = set()
    for pin in pins:
        if pin["use"] not in SUPPLY_USES:
            _, box = pin["shapes"][0]
            sizes.add((number((box[2] - box[0]) / dbu), number((box[3] - box[1]) / dbu)))
    if len(sizes) == 1:
        (shape_width, shape_height), = sizes
        lines += [f"Every signal pin is a {shape_width} x {shape_height} um shape at the die edge.", ""]
    else:
        shapes = ", ".join(f"{w} x {h} um" for w, h in sorted(sizes))
        lines += [f"The signal pins are shapes of {shapes} at the die edge.", ""]

    if lef_path:
        width, height, tile = tile_rows(lef_path)
        lines += list_table(
            f"Pins of ``tile`` ({trimmed(width)} x {trimmed(height)} um), x from its west edge",
            [14, 26, 10, 10, 22],
            ["Pins", "Side", "Layer", "Count", "x (um)"],
            tile)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", help="abstract LEF of the tile")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    try:
        text = render(args.def_path, args.lef)
    except (PinMapError, OSError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1
    Path(args.output).write_text(text)
    print(f"pin_map: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
