#!/usr/bin/env python3
"""One flat netlist of the top with every tile copy inlined, for the scan shift through the top's chains."""

import argparse
import os
import sys

from scan_chains import CheckError, Netlist, read_cells, read_def, write_verilog


def inline(top, block, block_name, cells):
    flat = Netlist(top.top)
    flat.ports = dict(top.ports)
    flat.assigns = list(top.assigns)
    block_ports = {bit for bit, _direction in block.port_bits()}
    dropped = set()
    copies = 0
    for instance, (master, pins) in top.instances.items():
        if master != block_name:
            if master in cells or master.rsplit("_", 1)[0] + "_R" in cells:
                flat.instances[instance] = (master, pins)
            else:
                dropped.add(master)
            continue

        # A net of the block on one of its ports becomes the top's net at that pin; a port that
        # the top leaves open gets a net of its own.
        copies += 1
        outside = {port: pins.get(port, f"{instance}/{port}") for port in block_ports}
        for inner, (inner_master, inner_pins) in block.instances.items():
            flat.instances[f"{instance}/{inner}"] = (inner_master, {
                pin: outside[net] if net in block_ports else net if net.startswith("1'b") else f"{instance}/{net}"
                for pin, net in inner_pins.items()})
        for left, right in block.assigns:
            flat.assigns.append((outside.get(left, f"{instance}/{left}"), outside.get(right, f"{instance}/{right}")))
    if not copies:
        raise CheckError(f"no instance of {block_name} in the top")
    return flat, copies, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--block-def", required=True, help="the routed block's DEF")
    parser.add_argument("--block", default="tile")
    parser.add_argument("--top", default="wallaroo")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--output", required=True, help="flat Verilog netlist to write")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.cells)
        top = read_def(arguments.def_file, arguments.top)
        block = read_def(arguments.block_def, arguments.block)
        flat, copies, dropped = inline(top, block, arguments.block, cells)
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        write_verilog(flat, cells, arguments.output, f"{arguments.def_file} and {arguments.block_def}")
    except (OSError, CheckError) as error:
        print(f"flat netlist: FAIL {error}", file=sys.stderr)
        return 1

    # Macros without a cell model, the SRAMs, are left out: no chain runs through them.
    print(f"flat netlist: {len(flat.instances)} instances, {copies} copies of {arguments.block} inlined, "
          f"left out: {', '.join(sorted(dropped)) or 'nothing'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
