#!/usr/bin/env python3
"""Edges and layers of the pins in an abstract LEF."""

import argparse
import sys

SUPPLY_USES = ("POWER", "GROUND")


class CheckError(Exception):
    pass


def read_macro(path, macro):
    size = None
    pins = {}
    pin = None
    layer = None
    inside = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "rects": []}
                pins[words[1]] = pin
            elif pin is None:
                continue
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["rects"].append((layer, *(float(word) for word in words[1:5])))
            elif words[0] == "POLYGON":
                raise CheckError(f"{path}:{number}: polygon pin shapes are not read")
            elif words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
    if size is None:
        raise CheckError(f"{path} has no MACRO {macro} with a SIZE")
    if not pins:
        raise CheckError(f"{path}: MACRO {macro} has no pins")
    return size, pins


def edges(rect, size):
    _layer, left, bottom, right, top = rect
    found = set()
    if abs(top - size[1]) < 1e-6:
        found.add("north")
    if abs(bottom) < 1e-6:
        found.add("south")
    if abs(left) < 1e-6:
        found.add("west")
    if abs(right - size[0]) < 1e-6:
        found.add("east")
    return found


def check_signals(size, pins, sides):
    faults = []
    by_side = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in SUPPLY_USES:
            continue
        if not pin["rects"]:
            faults.append(f"{name} has no shape")
            continue
        touched = set().union(*(edges(rect, size) for rect in pin["rects"]))
        if not touched or not touched <= set(sides):
            faults.append(f"{name} on {', '.join(sorted(touched)) or 'no edge'}")
            continue
        for rect in pin["rects"]:
            for side in edges(rect, size):
                entry = by_side.setdefault(side, {"pins": set(), "layers": set(), "x": []})
                entry["pins"].add(name)
                entry["layers"].add(rect[0])
                entry["x"].append((rect[1] + rect[3]) / 2)
    middle = size[0] / 2
    parts = []
    for side in sides:
        entry = by_side.get(side)
        if not entry:
            faults.append(f"no signal pin on the {side} edge")
            continue
        parts.append(f"{side} {len(entry['pins'])} on {'/'.join(sorted(entry['layers']))}, "
                     f"x {min(entry['x']):.3f} to {max(entry['x']):.3f} um "
                     f"({min(entry['x']) - middle:+.3f} to {max(entry['x']) - middle:+.3f} from the middle)")
    count = sum(1 for pin in pins.values() if pin["use"] not in SUPPLY_USES)
    message = f"signal pins: {count}, " + "; ".join(parts) + f"; die middle x {middle:.3f} um"
    if faults:
        message = "signal pins: " + "; ".join(faults[:10]) + (f" and {len(faults) - 10} more" if len(faults) > 10 else "")
    return not faults, message


def check_supplies(pins, layers):
    faults = []
    parts = []
    supplies = {name: pin for name, pin in sorted(pins.items()) if pin["use"] in SUPPLY_USES}
    for use in SUPPLY_USES:
        if use not in (pin["use"] for pin in supplies.values()):
            faults.append(f"no {use.lower()} pin")
    for name, pin in supplies.items():
        found = sorted({rect[0] for rect in pin["rects"]})
        if not found:
            faults.append(f"{name} has no shape")
        elif not set(found) <= set(layers):
            faults.append(f"{name} on {'/'.join(found)}")
        else:
            parts.append(f"{name} ({pin['use'].lower()}) {len(pin['rects'])} shapes on {'/'.join(found)}")
    if faults:
        return False, "supply pins: " + "; ".join(faults)
    return True, "supply pins: " + "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--signal-sides", nargs="+", required=True, choices=["north", "south", "east", "west"])
    parser.add_argument("--supply-layers", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        size, pins = read_macro(arguments.lef, arguments.macro)
    except (OSError, ValueError, IndexError, CheckError) as error:
        print(f"lef pins: FAIL, could not run: {error}")
        return 1

    results = [check_signals(size, pins, arguments.signal_sides), check_supplies(pins, arguments.supply_layers)]
    print(f"{arguments.macro}: {size[0]} x {size[1]} um, {len(pins)} pins")
    for ok, message in results:
        print(f"{'PASS' if ok else 'FAIL'}  {message}")
    failed = sum(1 for ok, _message in results if not ok)
    print(f"lef pins: {'PASS' if not failed else 'FAIL'}, {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
