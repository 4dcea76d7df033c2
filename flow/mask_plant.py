#!/usr/bin/env python3
"""Writes a copy of a GDS file with one planted change, for the mask comparison's own test."""

import argparse
import struct
import sys
import time

import klayout.db as db

BGNLIB, BGNSTR, ENDSTR, ENDLIB = 0x0102, 0x0502, 0x0700, 0x0400


def parse_layer(text):
    layer, datatype = text.split("/")
    return int(layer), int(datatype)


def reorder(source, output):
    """Writes the structures of a stream in reverse order, with new dates, and no other change."""
    with open(source, "rb") as stream:
        data = stream.read()
    now = time.gmtime()
    stamp = struct.pack(">6H", now.tm_year, now.tm_mon, now.tm_mday, now.tm_hour, now.tm_min, now.tm_sec) * 2
    head, structures, tail = [], [], []
    current = None
    position = 0
    while position < len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise SystemExit(f"mask plant: bad record at byte {position} of {source}")
        record = data[position:position + length]
        position += length
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + stamp + record[28:]
        if kind == BGNSTR:
            current = [record]
        elif current is not None:
            current.append(record)
            if kind == ENDSTR:
                structures.append(b"".join(current))
                current = None
        elif structures or kind == ENDLIB:
            tail.append(record)
            if kind == ENDLIB:
                break
        else:
            head.append(record)
    with open(output, "wb") as stream:
        stream.write(b"".join(head) + b"".join(reversed(structures)) + b"".join(tail))
    print(f"mask plant: {len(structures)} structures written in reverse order, dated {time.strftime('%Y-%m-%d %H:%M:%S', now)}")


def first_instance(top, master):
    for instance in top.each_inst():
        if instance.cell.name == master:
            return instance
    raise SystemExit(f"mask plant: no instance of {master} in {top.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--reorder", action="store_true", help="reverse the order of the cells and renew the dates")
    change.add_argument("--rewrite", action="store_true", help="read and write the layout again")
    change.add_argument("--add-box", metavar="LAYER/DATATYPE", type=parse_layer,
                        help="add one box to the top cell over the first instance of --master, or to --cell")
    change.add_argument("--move", action="store_true", help="move the first top-level instance of --master")
    parser.add_argument("--master", default="DECAPx10_ASAP7_75t_R")
    parser.add_argument("--cell", help="cell to draw the box in, at the middle of its outline")
    parser.add_argument("--dx", type=float, default=0.054, help="move in um")
    parser.add_argument("--size", type=float, default=0.1, help="box side in um")
    arguments = parser.parse_args()

    if arguments.reorder:
        reorder(arguments.source, arguments.output)
        return 0

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.top_cell()

    if arguments.rewrite:
        print(f"mask plant: {arguments.source} read and written again")
    elif arguments.add_box:
        if arguments.cell:
            cell = layout.cell(arguments.cell)
            if cell is None:
                raise SystemExit(f"mask plant: no cell {arguments.cell}")
            centre = cell.bbox().center()
            place = f"in {arguments.cell}, {cell.parent_cells()} parent cells"
        else:
            cell = top
            instance = first_instance(top, arguments.master)
            centre = instance.bbox().center()
            place = f"over {arguments.master} at {instance.trans}"
        half = int(round(arguments.size / layout.dbu / 2))
        box = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        cell.shapes(layout.layer(*arguments.add_box)).insert(box)
        print(f"mask plant: box {box.to_dtype(layout.dbu)} um on {arguments.add_box[0]}/{arguments.add_box[1]} {place}")
    else:
        instance = first_instance(top, arguments.master)
        before = instance.trans
        instance.transform(db.Trans(int(round(arguments.dx / layout.dbu)), 0))
        print(f"mask plant: {arguments.master} moved by {arguments.dx} um from {before} to {instance.trans}")

    layout.write(arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
