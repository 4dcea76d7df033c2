#!/usr/bin/env python3
"""Blocks and macros of a merged GDS against the instances that its DEF places."""

import argparse
import sys

import klayout.db as kdb


class CheckError(Exception):
    pass


def def_counts(path, cells):
    counts = dict.fromkeys(cells, 0)
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return counts
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) >= 3 and words[2] in counts:
                    counts[words[2]] += 1
    raise CheckError(f"{path} has no complete COMPONENTS section")


def gds_counts(top, layout, cells):
    counts = dict.fromkeys(cells, 0)
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in counts:
            counts[name] += instance.size()
    return counts


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes()) + \
        sum(shape_count(layout, layout.cell(child)) for child in cell.each_child_cell())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the same layout's DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", action="append", required=True, help="block or macro placed in the top")
    parser.add_argument("--no-layout", action="append", default=[],
                        help="macro whose kit has no layout, so that its cell may be empty")
    arguments = parser.parse_args()

    try:
        placed = def_counts(arguments.def_file, arguments.cell)
        layout = kdb.Layout()
        layout.read(arguments.gds)
    except (OSError, RuntimeError, CheckError) as error:
        print(f"merged gds: FAIL, could not run: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        shown = ", ".join(tops[:5]) + (f" and {len(tops) - 5} more" if len(tops) > 5 else "")
        print(f"FAIL  top cells: {shown}, not {arguments.top} alone")
        print("merged gds: FAIL, 0 passed, 1 failed")
        return 1
    streamed = gds_counts(layout.cell(arguments.top), layout, arguments.cell)

    results = [(True, f"top cell: {arguments.top} alone")]
    for name in arguments.cell:
        cell = layout.cell(name)
        shapes = shape_count(layout, cell) if cell else 0
        faults = []
        if placed[name] == 0:
            faults.append("none placed in the DEF")
        if streamed[name] != placed[name]:
            faults.append(f"{streamed[name]} instances in the GDS against {placed[name]} in the DEF")
        if shapes == 0 and name not in arguments.no_layout:
            faults.append("its cell has no shapes")
        if faults:
            results.append((False, f"{name}: " + "; ".join(faults)))
        elif shapes == 0:
            results.append((True, f"{name}: {placed[name]} instances, an empty cell (the kit has no layout for it)"))
        else:
            results.append((True, f"{name}: {placed[name]} instances, {shapes} shapes in its cell and below"))

    for ok, message in results:
        print(f"{'PASS' if ok else 'FAIL'}  {message}")
    failed = sum(1 for ok, _message in results if not ok)
    print(f"merged gds: {'PASS' if not failed else 'FAIL'}, {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
