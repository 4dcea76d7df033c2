#!/usr/bin/env python3
"""Holds the placed tile and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

UTILIZATION_TARGET = 58.0
UTILIZATION_TOLERANCE = 2.0
SLVT_SHARE_LIMIT = 32.0
CHAIN_COUNT = 2
CHAIN_LENGTH_TOLERANCE = 0.01
PIN_LAYER = "M5"
TOP_ROUTING_LAYER = "M5"


class CheckError(Exception):
    pass


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                macro = None
    return sizes


def def_sections(text):
    """Returns {section: [statements]}, the statements of each section split at ';'."""
    sections = {"HEADER": []}
    current = "HEADER"
    pending = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == current:
            current = "HEADER"
            continue
        if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS") and current == "HEADER":
            current = words[0]
            sections[current] = []
            continue
        pending.append(line)
        if line.rstrip().endswith(";"):
            sections[current].append(" ".join(" ".join(pending).split()).rstrip(";").strip())
            pending = []
    return sections


def read_def(path):
    text = Path(path).read_text()
    sections = def_sections(text)
    design = {"rows": [], "components": {}, "pins": {}, "special": [], "nets": {}, "routed_layers": set()}
    for statement in sections.get("HEADER", []):
        words = statement.split()
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", statement)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            # ROW name site x y orient DO n BY 1 STEP sx sy
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
    if "dbu" not in design or "die" not in design or not design["rows"]:
        raise CheckError("DEF header lacks UNITS, DIEAREA or ROW")

    for statement in sections.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            design["components"][match.group(1)] = (match.group(2), match.group(3), int(match.group(4)), int(match.group(5)))
        elif statement.startswith("- "):
            name, master = statement.split()[1:3]
            design["components"][name] = (master, "UNPLACED", None, None)

    for statement in sections.get("PINS", []):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "rect": tuple(int(layer.group(i)) for i in range(2, 6)) if layer else None,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "net": net.group(1) if net else name,
        }

    for statement in sections.get("SPECIALNETS", []):
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
            design["special"].append((layer, int(width), int(x1), int(y1), x2, y2))
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+) \d+", statement):
            design["routed_layers"].add(layer)

    for statement in sections.get("NETS", []):
        name = statement.split()[1]
        head = statement.split("+")[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+) ", statement):
            design["routed_layers"].add(layer)
    return design


def core_box(rows, site_height):
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[0] + row[2] * row[3] for row in rows)
    top = max(row[1] for row in rows) + site_height
    return left, bottom, right, top


def check_utilization(design, sizes, dbu, site_height):
    left, bottom, right, top = core_box(design["rows"], site_height)
    core_area = (right - left) * (top - bottom) / dbu / dbu
    cell_area = 0.0
    for name, (master, _status, _x, _y) in design["components"].items():
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    ok = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    return ok, f"utilization {utilization:.1f}% of {core_area:.1f} um2 (target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f})"


def check_pins(design, settings, dbu, site_height):
    die_top = design["die"][3]
    columns = int(settings["TILE_COLUMNS"])
    site_width = round(0.054 * dbu)
    pitch = int(settings["TILE_COLUMN_SITES"]) * site_width
    left, _bottom, _right, _top = core_box(design["rows"], site_height)

    straps = []
    for layer, width, x1, _y1, x2, _y2 in design["special"]:
        if layer == PIN_LAYER and x2 in ("*", str(x1)):
            straps.append((x1 - width // 2, x1 + width // 2))

    widths = {}
    for name in design["pins"]:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)

    faults = []
    if not straps:
        faults.append(f"no {PIN_LAYER} straps to keep the pins clear of")
    signal_pins = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        if pin["place"] is None or pin["rect"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y, orient = pin["place"]
        if orient != "N":
            faults.append(f"{name} has orientation {orient}, expected N")
            continue
        low = x + pin["rect"][0]
        high = x + pin["rect"][2]
        if pin["layer"] != PIN_LAYER:
            faults.append(f"{name} is on {pin['layer']}")
        if y + pin["rect"][3] != die_top:
            faults.append(f"{name} is not on the north edge (top at {y + pin['rect'][3]}, die top {die_top})")
        for strap_low, strap_high in straps:
            if low < strap_high and high > strap_low:
                faults.append(f"{name} overlaps an {PIN_LAYER} strap")
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match and widths[match.group(1)] % columns == 0:
            column = int(match.group(2)) % columns
            column_left = left + column * pitch
            if low < column_left or high > column_left + pitch:
                faults.append(f"{name} lies outside bit column {column}")
    if signal_pins == 0:
        faults.append("no signal pins")
    message = f"pins: {signal_pins} signal pins, all on {PIN_LAYER} at the north edge in their bit columns, clear of {len(straps)} straps"
    return not faults, message if not faults else "pins: " + "; ".join(faults[:10]) + (f"; and {len(faults) - 10} more" if len(faults) > 10 else "")


def check_routing_layers(design, settings):
    lowest = settings.get("MIN_ROUTING_LAYER")
    highest = settings.get("MAX_ROUTING_LAYER")
    if lowest is None or highest is None:
        return False, "routing layers: MIN_ROUTING_LAYER or MAX_ROUTING_LAYER is not set"

    def level(layer):
        match = re.match(r"^[MV](\d+)$", layer)
        return int(match.group(1)) if match else None

    faults = []
    if highest != TOP_ROUTING_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is {highest}, expected {TOP_ROUTING_LAYER}")
    if level(lowest) is None or level(lowest) < 1 or level(lowest) > level(TOP_ROUTING_LAYER):
        faults.append(f"MIN_ROUTING_LAYER is {lowest}")
    for layer in sorted(design["routed_layers"]):
        if level(layer) is None or level(layer) > level(TOP_ROUTING_LAYER):
            faults.append(f"wires on {layer}")
    if faults:
        return False, "routing layers: " + "; ".join(faults)
    return True, f"routing layers {lowest} to {highest}, wires on {' '.join(sorted(design['routed_layers'])) or 'none'}"


def check_scan_chains(design):
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    masters = {name: component[0] for name, component in design["components"].items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}

    def next_flops(net):
        """Scan inputs reached from a net, through buffers and inverters."""
        found, outputs, seen, pending = [], [], set(), [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    outputs.append(pin)
                elif instance in scan_flops and pin == "SI":
                    found.append(instance)
                elif re.match(r"^(BUF|INV|HB)", masters.get(instance, "")) and pin == "A":
                    pending.append(net_of.get((instance, "Y")))
        return found, outputs

    faults = []
    lengths = []
    visited = set()
    for chain in range(CHAIN_COUNT):
        port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            faults.append(f"no port {port}")
            continue
        net = design["pins"][port]["net"]
        length = 0
        while True:
            found, outputs = next_flops(net)
            if f"scan_out[{chain}]" in outputs and not found:
                break
            if len(found) != 1:
                faults.append(f"chain {chain} breaks after {length} flops ({len(found)} scan inputs follow)")
                break
            flop = found[0]
            if flop in visited:
                faults.append(f"chain {chain} loops at {flop}")
                break
            visited.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        lengths.append(length)
    missing = len(scan_flops - visited)
    if missing:
        faults.append(f"{missing} scan flops are on no chain")
    if len(lengths) == CHAIN_COUNT and max(lengths) - min(lengths) > max(2, CHAIN_LENGTH_TOLERANCE * max(lengths)):
        faults.append(f"chain lengths {lengths} differ by more than {CHAIN_LENGTH_TOLERANCE:.0%}")
    if faults:
        return False, "scan chains: " + "; ".join(faults)
    return True, f"scan chains: {CHAIN_COUNT} chains of {' and '.join(str(length) for length in lengths)} flops, {len(scan_flops)} scan flops in all"


def check_slvt_share(design):
    cells = [master for master, _status, _x, _y in design["components"].values() if not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    return share <= SLVT_SHARE_LIMIT, f"SLVT share {share:.1f}% of {len(cells)} cells (limit {SLVT_SHARE_LIMIT:.0f}%)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed tile")
    parser.add_argument("--config", required=True, help="the tile's flow settings")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes")
    arguments = parser.parse_args()

    try:
        settings = read_config(arguments.config)
        sizes = read_macro_sizes(arguments.lef)
        design = read_def(arguments.def_file)
        dbu = design["dbu"]
        site_height = round(0.27 * dbu)
        results = [
            check_utilization(design, sizes, dbu, site_height),
            check_pins(design, settings, dbu, site_height),
            check_routing_layers(design, settings),
            check_scan_chains(design),
            check_slvt_share(design),
        ]
    except (OSError, KeyError, ValueError, CheckError) as error:
        print(f"check_floorplan: FAIL, could not run: {error}")
        return 1

    for ok, message in results:
        print(f"{'PASS' if ok else 'FAIL'}  {message}")
    failed = sum(1 for ok, _message in results if not ok)
    print(f"check_floorplan: {'PASS' if not failed else 'FAIL'}, {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
