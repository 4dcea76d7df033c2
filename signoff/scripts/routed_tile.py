#!/usr/bin/env python3
"""Utilization of the routed tile, and its scripted registers in their bit columns."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from def_layout import CheckError, Layout, macro_sizes

# The floorplan sizes the tile at 58% after placement. The clock tree, hold buffers and
# resizing only add cells after that, about 5 to 10% of the cell area, so the routed tile may
# end up to 6 points above the target. Below 56% the tile would be larger than it needs.
UTILIZATION_BAND = (56.0, 64.0)
SITE_WIDTH_UM = 0.054
SITE_HEIGHT_UM = 0.27


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def column_groups(path):
    """The groups of the column script, as [(name, pattern)], read from its 'set groups' block."""
    text = Path(path).read_text()
    block = re.search(r"^set groups \{\n(.*?)^\}", text, re.S | re.M)
    if not block:
        raise CheckError(f"{path}: no 'set groups' block")
    groups = []
    for line in block.group(1).splitlines():
        match = re.match(r"^\s*\{(\w+) \d+ \{(.+)\}\}\s*$", line)
        if not match:
            raise CheckError(f"{path}: unparsed group line '{line.strip()}'")
        groups.append((match.group(1), re.compile(match.group(2))))
    if not groups:
        raise CheckError(f"{path}: no groups")
    return groups


def check_utilization(layout, sizes):
    dbu = layout.dbu
    if not layout.rows:
        raise CheckError(f"{layout.path}: no ROW statements")
    core_area = sum(count * step for _x, _y, count, step in layout.rows) * SITE_HEIGHT_UM / dbu
    cell_area = 0.0
    for name, (master, *_rest) in layout.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    low, high = UTILIZATION_BAND
    message = (f"utilization {utilization:.2f}% ({cell_area:.1f} um2 of {core_area:.1f} um2 of rows, taps included, "
               f"fill and decap left out), band {low:.0f} to {high:.0f}%")
    return low <= utilization <= high, message


def check_columns(layout, sizes, settings, groups):
    dbu = layout.dbu
    columns = int(settings["TILE_COLUMNS"])
    pitch = int(settings["TILE_COLUMN_SITES"]) * round(SITE_WIDTH_UM * dbu)
    left = layout.core(round(SITE_HEIGHT_UM * dbu))[0]

    counts = Counter()
    faults = []
    largest_offset = 0
    for name, (master, status, x, _y, _orient) in sorted(layout.components.items()):
        if not master.startswith("SDFH"):
            continue
        register = re.sub(r"\$_[A-Z0-9_]+$", "", name)
        bit = re.search(r"\[(\d+)\]$", register)
        if not bit:
            continue
        group = next((group for group, pattern in groups if pattern.search(register)), None)
        if group is None:
            continue
        counts[group] += 1
        column = int(bit.group(1)) % columns
        column_left = left + column * pitch
        if x is None:
            faults.append(f"{register} is {status}")
            continue
        width = round(sizes[master][0] * dbu)
        largest_offset = max(largest_offset, abs(2 * x + width - 2 * column_left - pitch) / 2)
        if x < column_left or x + width > column_left + pitch:
            faults.append(f"{register} ({group}) at x {x / dbu:.3f} um, outside column {column} "
                          f"({column_left / dbu:.3f} to {(column_left + pitch) / dbu:.3f} um)")
    empty = [group for group, _pattern in groups if not counts[group]]
    if empty:
        faults.append(f"no registers found for {', '.join(empty)}")
    total = sum(counts.values())
    summary = ", ".join(f"{group} {counts[group]}" for group, _pattern in groups)
    if faults:
        shown = "; ".join(faults[:10]) + (f"; and {len(faults) - 10} more" if len(faults) > 10 else "")
        return False, f"bit columns: {len(faults)} faults among {total} registers ({summary}): {shown}", total
    return True, (f"bit columns: {total} registers in their columns of {pitch / dbu:.3f} um ({summary}), "
                  f"centres at most {largest_offset / dbu:.3f} um from their column's centre"), total


def placed_count(log):
    match = re.search(r"^columns: (\d+) registers placed", Path(log).read_text(), re.M)
    if not match:
        raise CheckError(f"{log}: no 'columns: N registers placed' line")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed tile")
    parser.add_argument("--config", required=True, help="the tile's flow settings")
    parser.add_argument("--columns", required=True, help="the column script")
    parser.add_argument("--floorplan-log", help="log of the floorplan step, whose register count must match")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes")
    arguments = parser.parse_args()

    try:
        settings = read_config(arguments.config)
        sizes = macro_sizes(arguments.lef)
        groups = column_groups(arguments.columns)
        layout = Layout(arguments.def_file)
        results = [check_utilization(layout, sizes)]
        ok, message, total = check_columns(layout, sizes, settings, groups)
        results.append((ok, message))
        if arguments.floorplan_log:
            placed = placed_count(arguments.floorplan_log)
            results.append((placed == total, f"register count: {total} in the routed tile, {placed} placed by the column script"))
    except (OSError, KeyError, ValueError, re.error, CheckError) as error:
        print(f"routed tile: FAIL, could not run: {error}")
        return 1

    for ok, message in results:
        print(f"{'PASS' if ok else 'FAIL'}  {message}")
    failed = sum(1 for ok, _message in results if not ok)
    print(f"routed tile: {'PASS' if not failed else 'FAIL'}, {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
