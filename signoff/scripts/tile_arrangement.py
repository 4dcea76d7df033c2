#!/usr/bin/env python3
"""Outline, orientation and channels of the tile copies in the top's layout."""

import argparse
import sys

from def_layout import CheckError, Layout, macro_sizes

TILE_SIZE_UM = (54.648, 96.93)
MAX_CHANNEL_UM = 10.0
ORIENTATION = "N"
WEST = ["u_tile_w3", "u_tile_w2", "u_tile_w1", "u_tile_w0"]
EAST = ["u_tile_e0", "u_tile_e1", "u_tile_e2", "u_tile_e3"]


def check_outline(top, tile, lef_size, block):
    dbu = top.dbu
    expected = tuple(round(size * dbu) for size in TILE_SIZE_UM)
    faults = []
    if tuple(round(size * dbu) for size in lef_size) != expected:
        faults.append(f"abstract is {lef_size[0]} x {lef_size[1]} um")
    routed = (tile.die[2] - tile.die[0], tile.die[3] - tile.die[1])
    if tuple(round(size * dbu / tile.dbu) for size in routed) != expected:
        faults.append(f"routed {block} is {routed[0] / tile.dbu} x {routed[1] / tile.dbu} um")
    message = f"outline: abstract and routed {block} both {TILE_SIZE_UM[0]} x {TILE_SIZE_UM[1]} um"
    return not faults, message if not faults else "outline: " + "; ".join(faults)


def check_copies(top, block):
    copies = {name: component for name, component in top.components.items() if component[0] == block}
    faults = []
    if sorted(copies) != sorted(WEST + EAST):
        faults.append(f"copies are {', '.join(sorted(copies)) or 'none'}")
    for name, (_master, status, _x, _y, orient) in sorted(copies.items()):
        if status != "FIXED":
            faults.append(f"{name} is {status}")
        if orient != ORIENTATION:
            faults.append(f"{name} has orientation {orient}")
    message = f"copies: {len(copies)} of {block}, all FIXED with orientation {ORIENTATION}"
    return not faults, message if not faults else "copies: " + "; ".join(faults), copies


def check_row(top, copies):
    dbu = top.dbu
    width, height = (round(size * dbu) for size in TILE_SIZE_UM)
    faults = []
    missing = [name for name in WEST + EAST if name not in copies or copies[name][2] is None]
    if missing:
        return False, f"row: {', '.join(missing)} not placed"
    boxes = {name: (copies[name][2], copies[name][3], copies[name][2] + width, copies[name][3] + height)
             for name in WEST + EAST}

    left, bottom, right, top_edge = top.die
    for name, box in boxes.items():
        if box[0] < left or box[1] < bottom or box[2] > right or box[3] > top_edge:
            faults.append(f"{name} lies outside the die")
    if len({box[1] for box in boxes.values()}) != 1:
        faults.append("tiles are not in one row: y " + ", ".join(f"{name} {box[1] / dbu}" for name, box in boxes.items()))

    # channels between neighbours, west to east
    channels = []
    for side in (WEST, EAST):
        for first, second in zip(side, side[1:]):
            gap = (boxes[second][0] - boxes[first][2]) / dbu
            channels.append((first, second, gap))
            if gap < 0:
                faults.append(f"{first} and {second} overlap or are out of order ({gap:.3f} um)")
            elif gap > MAX_CHANNEL_UM:
                faults.append(f"channel {first} to {second} is {gap:.3f} um")
    center = (boxes["u_tile_e0"][0] - boxes["u_tile_w0"][2]) / dbu
    if center <= 0:
        faults.append("u_tile_w0 is not west of u_tile_e0")

    widest = max(gap for _first, _second, gap in channels)
    message = (f"row: eight tiles in one row inside the die at y {boxes['u_tile_w0'][1] / dbu} um, channels "
               f"{min(gap for *_, gap in channels):.3f} to {widest:.3f} um (at most {MAX_CHANNEL_UM}), "
               f"{center:.3f} um between w0 and e0")
    if faults:
        message = "row: " + "; ".join(faults)
    return not faults, message + "".join(f"\n      channel {first[7:]}-{second[7:]} {gap:.3f} um"
                                         for first, second, gap in channels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--block-def", required=True, help="the routed tile's DEF")
    parser.add_argument("--block-lef", required=True, help="the tile's abstract, as the top read it")
    parser.add_argument("--block", default="tile")
    arguments = parser.parse_args()

    try:
        top = Layout(arguments.def_file)
        tile = Layout(arguments.block_def)
        sizes = macro_sizes([arguments.block_lef])
        if arguments.block not in sizes:
            raise CheckError(f"{arguments.block_lef} has no MACRO {arguments.block}")
        results = [check_outline(top, tile, sizes[arguments.block], arguments.block)]
        ok, message, copies = check_copies(top, arguments.block)
        results.append((ok, message))
        results.append(check_row(top, copies))
    except (OSError, ValueError, CheckError) as error:
        print(f"tile arrangement: FAIL, could not run: {error}")
        return 1

    for ok, message in results:
        print(f"{'PASS' if ok else 'FAIL'}  {message}")
    failed = sum(1 for ok, _message in results if not ok)
    print(f"tile arrangement: {'PASS' if not failed else 'FAIL'}, {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
