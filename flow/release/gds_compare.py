#!/usr/bin/env python3
"""Compares the geometry of two GDS files, cell by cell and layer by layer."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("built")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.reference, arguments.built):
        layout = db.Layout()
        try:
            layout.read(path)
        except Exception as error:
            print(f"gds compare: FAIL, could not read {path}: {error}")
            return 1
        layouts.append(layout)

    # The stream's dates differ between two writes of the same layout, so bytes are not compared.
    if db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.Silent):
        print(f"gds compare: PASS, {arguments.built} has the geometry of {arguments.reference}")
        return 0
    print(f"gds compare: FAIL, {arguments.built} differs from {arguments.reference}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
