#!/usr/bin/env python3
"""SLVT share of the logic cells at each level, from the final layouts."""

import argparse
import sys
from collections import Counter

from def_layout import CheckError, Layout

SLVT_SHARE_LIMIT = 32.0


def flavours(layout):
    counts = Counter(master.rsplit("_", 1)[1] for master in layout.logic_cells().values())
    if not counts:
        raise CheckError(f"{layout.path}: no kit cells besides taps, fill and decap")
    return counts


def share(counts):
    return 100.0 * counts["SL"] / sum(counts.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--block-def", required=True, help="the routed block's DEF")
    parser.add_argument("--block", default="tile")
    arguments = parser.parse_args()

    try:
        top = Layout(arguments.def_file)
        block = Layout(arguments.block_def)
        levels = [(top.design, flavours(top)), (arguments.block, flavours(block))]
        copies = sum(1 for component in top.components.values() if component[0] == arguments.block)
        if not copies:
            raise CheckError(f"{arguments.def_file}: no copy of {arguments.block}")
    except (OSError, ValueError, CheckError) as error:
        print(f"slvt share: FAIL, could not run: {error}")
        return 1

    failed = 0
    for name, counts in levels:
        ok = share(counts) <= SLVT_SHARE_LIMIT
        failed += not ok
        mix = ", ".join(f"{flavour} {counts[flavour]}" for flavour in ("R", "L", "SL"))
        print(f"{'PASS' if ok else 'FAIL'}  {name}: SLVT {share(counts):.1f}% of {sum(counts.values())} cells "
              f"({mix}), limit {SLVT_SHARE_LIMIT:.0f}%")

    # whole chip, for the record only, since the limit holds at each level
    whole = levels[0][1] + Counter({flavour: copies * count for flavour, count in levels[1][1].items()})
    print(f"      both levels with {copies} copies of {arguments.block}: SLVT {share(whole):.1f}% of {sum(whole.values())} cells")
    print(f"slvt share: {'PASS' if not failed else 'FAIL'}, {len(levels) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
