#!/usr/bin/env python3
"""The clock plan's SPEF: the placement's estimate, with the clock nets' blocks from the global routes'."""
import argparse
import re
import sys

MAPPED = re.compile(r"\*(\d+)")


def plain(name):
    return name.replace("\\", "")


def read_map(lines):
    names = {}
    start = lines.index("*NAME_MAP") if "*NAME_MAP" in lines else None
    if start is None:
        return names, 0
    index = start + 1
    while index < len(lines):
        match = re.match(r"^\*(\d+) (\S+)$", lines[index])
        if match:
            names[match.group(1)] = match.group(2)
        elif lines[index].strip():
            break
        index += 1
    return names, index


def net_name(reference, names):
    if reference.startswith("*") and reference[1:].isdigit():
        return names[reference[1:]]
    return reference


def blocks(lines, start, names):
    """Each net's block as (plain name, first line, last line)."""
    found = []
    index = start
    while index < len(lines):
        if lines[index].startswith("*D_NET "):
            name = plain(net_name(lines[index].split()[1], names))
            end = index
            while lines[end].strip() != "*END":
                end += 1
                if end == len(lines):
                    sys.exit(f"plan spef: the block of {name} has no end")
            found.append((name, index, end))
            index = end
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placement", required=True)
    parser.add_argument("--routes", required=True)
    parser.add_argument("--clock-nets", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.clock_nets) as file:
        clock = {plain(line.strip()) for line in file if line.strip()}
    if not clock:
        sys.exit("plan spef: the list of clock nets is empty")

    with open(arguments.routes) as file:
        routes = file.read().split("\n")
    route_names, route_start = read_map(routes)
    taken = {}
    for name, first, last in blocks(routes, route_start, route_names):
        if name in clock:
            # The two files number their names differently, so a taken block gets the names.
            text = "\n".join(routes[first:last + 1])
            taken[name] = MAPPED.sub(lambda match: route_names[match.group(1)], text)
    missing = sorted(clock - set(taken))
    if missing:
        sys.exit(f"plan spef: {len(missing)} clock nets have no block in the global routes' SPEF, "
                 f"such as {', '.join(missing[:5])}")

    with open(arguments.placement) as file:
        placement = file.read().split("\n")
    names, start = read_map(placement)
    output = placement[:start]
    replaced = set()
    index = start
    while index < len(placement):
        line = placement[index]
        if line.startswith("*D_NET "):
            name = plain(net_name(line.split()[1], names))
            if name in taken:
                while placement[index].strip() != "*END":
                    index += 1
                output.append(taken[name])
                replaced.add(name)
                index += 1
                continue
        output.append(line)
        index += 1
    for name in sorted(set(taken) - replaced):
        output.append("")
        output.append(taken[name])

    with open(arguments.output, "w") as file:
        file.write("\n".join(output))
        if not output[-1] == "":
            file.write("\n")
    print(f"clock plan: {len(taken)} clock nets from the global routes "
          f"({len(taken) - len(replaced)} of them not in the placement's estimate), "
          f"the other nets from the placement's estimate")


if __name__ == "__main__":
    main()
