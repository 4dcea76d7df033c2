#!/usr/bin/env python3
"""Source list of a design file, with edited copies standing in for files of the same name."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file (design.json)")
    parser.add_argument("--replace", nargs="*", default=[], help="copies that replace the RTL file of the same name")
    args = parser.parse_args()

    files = json.load(open(args.design))["files"]
    names = [os.path.basename(path) for path in files]
    replacements = {}
    for path in args.replace:
        name = os.path.basename(path)
        if name not in names:
            sys.exit(f"rtl_files: {path} replaces no file of {args.design}")
        if not os.path.isfile(path):
            sys.exit(f"rtl_files: {path} does not exist")
        replacements[name] = path

    for path, name in zip(files, names):
        print(replacements.get(name, path))
    for name, path in replacements.items():
        print(f"rtl_files: {path} in place of {files[names.index(name)]}", file=sys.stderr)


if __name__ == "__main__":
    main()
