#!/usr/bin/env python3
"""Compares two GDS files layer by layer and tells which masks a revision changes.

A metal-only revision may change M1 to M9 and V1 to V8 alone. A new base (--new-base) may
change every layer, so there a changed base layer is listed and not a failure. In both, a
layer in one file only, a file that can't be read and a comparison that stops fail.

Every layer is first compared through the hierarchy: cells are matched by name, and a layer
counts as the same when every cell that draws on it has the same shapes there and the same
placements of its children. Only a layer that fails this is flattened, by a deep XOR for
shapes and a flat list for texts, so a layer can still come out unchanged when only its
arrangement in cells differs. Cells with no geometry (abstract macros) are compared by their
placements, since no layer would show them move.
"""

import argparse
import collections
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

REVISION_LAYERS = {f"M{number}" for number in range(1, 10)} | {f"V{number}" for number in range(1, 9)}

PASS = 0
BASE_CHANGED = 1
ONE_FILE_ONLY = 2
UNREADABLE = 4
STOPPED = 8

# Past this many boxes on one layer, the whole layer is XORed instead.
BOX_LIMIT = 100000


def layer_names(platform):
    """Name of each (layer, datatype) after the kit's layer properties and LEF/DEF map."""
    names = {}
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        # Names repeat their numbers in front ("19 / 0   M1 drawing").
        names[(int(layer), int(datatype))] = re.sub(r"^\d+\s*/\s*\d+\s+", "", " ".join(name.split()))

    # 235/0 has no entry in the properties, only in the technology's LEF/DEF map.
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    mapping = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for item in mapping.replace("layer_map(", "").rstrip(")").split(";"):
        item = item.strip().strip("'")
        if " : " not in item:
            continue
        name, source = item.split(" : ")
        layer, datatype = source.split("/")
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError(f"no layer names in {properties} or {technology}")
    return names


def is_revision_layer(name):
    return name.split()[0].split(".")[0] in REVISION_LAYERS


def shape_key(shape):
    if shape.is_box():
        return ("box", shape.box)
    if shape.is_path():
        return ("path", shape.path)
    if shape.is_text():
        return ("text", shape.text)
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", shape.polygon)
    return ("other", str(shape))


def instance_key(layout, instance):
    transform = instance.cplx_trans if instance.is_complex() else instance.trans
    array = (instance.a, instance.b, instance.na, instance.nb) if instance.is_regular_array() else None
    return (layout.cell(instance.cell_index).name, transform, array)


class Side:
    """One GDS file, read once, with what the comparison needs of each cell."""

    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} top cells in {path}, one expected")
        self.top = tops[0]
        self.keys = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.keys[(info.layer, info.datatype)] = index

        self.cells = {}
        self.local_counts = {}
        self.children = {}
        self.text_keys = set()
        self.polygon_keys = set()
        for cell in self.layout.each_cell():
            self.cells[cell.name] = cell
            counts = {}
            for key, index in self.keys.items():
                size = cell.shapes(index).size()
                if size:
                    counts[key] = size
                    texts = sum(1 for _ in cell.shapes(index).each(db.Shapes.STexts))
                    if texts:
                        self.text_keys.add(key)
                    if texts < size:
                        self.polygon_keys.add(key)
            self.local_counts[cell.name] = counts
            multiplicity = collections.Counter()
            for instance in cell.each_inst():
                multiplicity[self.layout.cell(instance.cell_index).name] += instance.size()
            self.children[cell.name] = multiplicity

        # Layers drawn in a cell and below it; a cell with none is abstract and stands for itself.
        self.content = {}
        self.flat_counts = {}
        for cell_index in self.layout.each_cell_bottom_up():
            name = self.layout.cell(cell_index).name
            content = set(self.local_counts[name])
            flat = collections.Counter(self.local_counts[name])
            for child, times in self.children[name].items():
                content |= self.content[child]
                for key, count in self.flat_counts[child].items():
                    flat[key] += times * count
            if not content:
                content = {("abstract", name)}
                flat[("abstract", name)] = 1
            self.content[name] = content
            self.flat_counts[name] = flat

    def local_shapes(self, name, key):
        if key not in self.local_counts[name]:
            return collections.Counter()
        return collections.Counter(shape_key(shape) for shape in self.cells[name].shapes(self.keys[key]).each())

    def instances(self, name):
        return collections.Counter(instance_key(self.layout, instance) for instance in self.cells[name].each_inst())


def shape_box(item):
    kind, shape = item
    if kind == "text":
        return db.Box(shape.x - 1, shape.y - 1, shape.x + 1, shape.y + 1)
    if kind == "other":
        return None
    return shape.bbox().enlarged(1, 1)


def placements(transform, array):
    if array is None:
        return [transform]
    a, b, count_a, count_b = array
    shift = db.ICplxTrans if isinstance(transform, db.ICplxTrans) else db.Trans
    return [shift(db.Trans(a * i + b * j)) * transform for i in range(count_a) for j in range(count_b)]


def changed_areas(before, after, limit):
    """Where each layer, or abstract cell, may differ under the top cell.

    The answer is a list of boxes in the top's coordinates for each such layer, or None
    where the boxes would be too many and the whole layer is compared instead.
    """
    areas = {}

    def add(found, key, boxes):
        if key in found and found[key] is None:
            return
        if boxes is None or any(box is None for box in boxes) or len(found.get(key, [])) + len(boxes) > limit:
            found[key] = None
            return
        found.setdefault(key, []).extend(boxes)

    def instance_boxes(side, instance, key):
        child, transform, array = instance
        if key[0] == "abstract" or key not in side.keys:
            return []
        # A layer of texts alone has a bounding box of no area, which a region drops.
        box = side.cells[child].bbox(side.keys[key])
        if box.empty():
            return []
        box = box.enlarged(1, 1)
        return [box.transformed(placement) for placement in placements(transform, array)]

    def visit(name):
        if name in areas:
            return areas[name]
        found = {}
        for key in set(before.local_counts[name]) | set(after.local_counts[name]):
            shapes_before = before.local_shapes(name, key)
            shapes_after = after.local_shapes(name, key)
            if shapes_before != shapes_after:
                differing = (shapes_before - shapes_after) + (shapes_after - shapes_before)
                add(found, key, [shape_box(item) for item in differing])

        instances_before = before.instances(name)
        instances_after = after.instances(name)
        for side, differing in ((before, instances_before - instances_after), (after, instances_after - instances_before)):
            for instance in differing:
                for key in side.content[instance[0]]:
                    add(found, key, instance_boxes(side, instance, key))

        for instance in instances_before & instances_after:
            child, transform, array = instance
            for key, boxes in visit(child).items():
                if boxes is None:
                    add(found, key, None)
                else:
                    add(found, key, [box.transformed(placement) for placement in placements(transform, array)
                                     for box in boxes])
        areas[name] = found
        return found

    return visit(before.top.name)


def selection(side, key, boxes):
    if boxes is None:
        return side.top.begin_shapes_rec(side.keys[key])
    return db.RecursiveShapeIterator(side.layout, side.top, side.keys[key], boxes, False)


def polygon_difference(before, after, key, boxes, threads):
    """XOR of a layer, over the boxes where it may differ or over the whole layout.

    A shape that touches no box is the same in both files, and every shape that overlaps a
    differing one touches its box, so the XOR over the boxes is the XOR of the layer.
    """
    if boxes is None:
        store = db.DeepShapeStore()
        store.threads = threads
        region_before = db.Region(selection(before, key, None), store)
        region_after = db.Region(selection(after, key, None), store)
    else:
        region_before = db.Region(selection(before, key, boxes))
        region_after = db.Region(selection(after, key, boxes))
        region_before.threads = region_after.threads = threads
    difference = region_before ^ region_after
    difference.flatten()
    difference.merge()
    return difference.count(), difference.area() * before.layout.dbu ** 2


def text_difference(before, after, key, boxes):
    def flat(side):
        texts = db.Texts(selection(side, key, boxes))
        return collections.Counter((text.string, text.x, text.y) for text in texts.each())

    texts_before = flat(before)
    texts_after = flat(after)
    return sum(((texts_before - texts_after) + (texts_after - texts_before)).values())


def abstract_placements(side, name):
    """Placements of an abstract cell in top coordinates, as strings."""
    found = collections.Counter()
    iterator = db.RecursiveInstanceIterator(side.layout, side.top)
    iterator.targets = [side.cells[name].cell_index()]
    for item in iterator.each():
        found[str(item.trans() * item.current_inst_element().specific_cplx_trans())] += 1
    return found


def compare(before, after, names, threads, limit):
    rows = []
    dirty = changed_areas(before, after, limit)
    flat_before = before.flat_counts[before.top.name]
    flat_after = after.flat_counts[after.top.name]

    layer_keys = sorted(key for key in set(flat_before) | set(flat_after) if key[0] != "abstract")
    for key in layer_keys:
        name = names.get(key, "unnamed")
        row = {
            "name": name,
            "gds": f"{key[0]}/{key[1]}",
            "class": "metal" if is_revision_layer(name) else "base",
            "shapes_before": flat_before.get(key, 0),
            "shapes_after": flat_after.get(key, 0),
        }
        if key not in before.keys or key not in after.keys:
            row["result"] = "only in " + ("after" if key not in before.keys else "before")
        elif key not in dirty:
            row["result"] = "unchanged"
        else:
            shapes = texts = 0
            area = 0.0
            boxes = dirty[key]
            if boxes is not None:
                boxes = db.Region(boxes)
                boxes.merge()
            row["compared_over"] = "whole layer" if boxes is None else f"{boxes.count()} boxes"
            if key in before.polygon_keys | after.polygon_keys:
                shapes, area = polygon_difference(before, after, key, boxes, threads)
            if key in before.text_keys | after.text_keys:
                texts = text_difference(before, after, key, boxes)
            row["xor_polygons"] = shapes
            row["xor_area_um2"] = round(area, 6)
            row["texts_differing"] = texts
            row["result"] = "changed" if shapes or texts else "unchanged"
        rows.append(row)

    abstract_names = sorted(key[1] for key in set(flat_before) | set(flat_after) if key[0] == "abstract")
    for name in abstract_names:
        key = ("abstract", name)
        row = {
            "name": f"{name} (no geometry)",
            "gds": "placements",
            "class": "base",
            "shapes_before": flat_before.get(key, 0),
            "shapes_after": flat_after.get(key, 0),
        }
        if key not in dirty:
            row["result"] = "unchanged"
        else:
            placements_before = abstract_placements(before, name)
            placements_after = abstract_placements(after, name)
            moved = sum(((placements_before - placements_after) + (placements_after - placements_before)).values())
            row["placements_differing"] = moved
            row["result"] = "changed" if moved else "unchanged"
        rows.append(row)
    return rows


def difference_text(row):
    if row["result"] == "unchanged" and "xor_polygons" in row:
        return "same geometry, in other shapes or cells"
    if row["result"] != "changed":
        return ""
    if "placements_differing" in row:
        return f"{row['placements_differing']} placements"
    parts = []
    if row["xor_polygons"]:
        parts.append(f"XOR {row['xor_area_um2']:.4f} um2 in {row['xor_polygons']} polygons")
    if row["texts_differing"]:
        parts.append(f"{row['texts_differing']} texts")
    return ", ".join(parts)


def write_rst(path, rows, before, after, summary):
    header = ("Layer", "GDS", "Class", "Shapes before", "Shapes after", "Result", "Difference")
    table = [header] + [
        (row["name"], row["gds"], row["class"], f"{row['shapes_before']:,}", f"{row['shapes_after']:,}",
         row["result"], difference_text(row))
        for row in rows
    ]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    with open(path, "w") as output:
        output.write(f"Layers of ``{after}`` against ``{before}``. {summary}\n\n")
        output.write("\n".join([rule, line(header), rule] + [line(cells) for cells in table[1:]] + [rule]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--rst")
    parser.add_argument("--json")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--whole", action="store_true", help="XOR every suspect layer whole, not only where it may differ")
    parser.add_argument("--new-base", action="store_true", help="the after file is a new base, so any layer may change")
    arguments = parser.parse_args()
    start = time.time()

    try:
        names = layer_names(arguments.platform)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"mask compare: FAIL, could not read the kit's layer map: {error}")
        return UNREADABLE

    sides = []
    for path in (arguments.before, arguments.after):
        try:
            sides.append(Side(path))
        except Exception as error:
            print(f"mask compare: FAIL, could not read {path}: {error}")
            return UNREADABLE
    before, after = sides
    read_seconds = time.time() - start
    if before.top.name != after.top.name:
        print(f"mask compare: FAIL, the top cells differ ({before.top.name} and {after.top.name})")
        return STOPPED

    try:
        rows = compare(before, after, names, arguments.threads, 0 if arguments.whole else BOX_LIMIT)
    except Exception as error:
        print(f"mask compare: FAIL, the comparison stopped: {type(error).__name__}: {error}")
        return STOPPED

    for row in rows:
        print(f"{row['name']:<32} {row['gds']:>10} {row['class']:<5} {row['shapes_before']:>11,} "
              f"{row['shapes_after']:>11,}  {row['result']:<14} {difference_text(row)}")

    status = PASS
    reasons = []
    for row in rows:
        if row["result"].startswith("only in"):
            status |= ONE_FILE_ONLY
            reasons.append(f"{row['name']} {row['gds']} is {row['result']}")
        elif row["result"] == "changed" and row["class"] == "base" and not arguments.new_base:
            status |= BASE_CHANGED
            reasons.append(f"base layer {row['name']} {row['gds']} changed")

    changed = [row for row in rows if row["result"] == "changed"]
    changed_base = sum(1 for row in changed if row["class"] == "base")
    if status == PASS and arguments.new_base:
        summary = (f"{len(changed)} of {len(rows)} layers changed, {changed_base} of them base layers,"
                   f" as a new base may change every layer.")
    elif status == PASS:
        summary = (f"{len(changed)} of {len(rows)} layers changed, "
                   f"{'all of them metal or via' if changed else 'none'}, and no base layer.")
    else:
        summary = f"{len(changed)} of {len(rows)} layers changed, and the comparison failed: " + "; ".join(reasons) + "."
    seconds = time.time() - start

    if arguments.rst:
        write_rst(arguments.rst, rows, arguments.before, arguments.after, summary)
    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump({"before": arguments.before, "after": arguments.after,
                       "mode": "new base" if arguments.new_base else "metal only",
                       "top": [before.top.name, after.top.name], "status": status, "reasons": reasons,
                       "changed": [f"{row['name']} {row['gds']}" for row in changed],
                       "read_seconds": round(read_seconds, 1), "seconds": round(seconds, 1), "layers": rows},
                      output, indent=1)
            output.write("\n")

    for reason in reasons:
        print(f"mask compare: FAIL, {reason}")
    print(f"mask compare: {'PASS' if status == PASS else 'FAIL'}, {summary} "
          f"({seconds:.0f} s, {read_seconds:.0f} s of it reading)")
    return status


if __name__ == "__main__":
    sys.exit(main())
