#!/usr/bin/env python3
"""List the GDS layers on which two layouts differ, for a mask list.

The top cells' own shapes are compared layer by layer. Instances are compared
as (cell, transformation) pairs, and an instance found in only one layout
counts against every layer that its cell holds, hierarchy included. A cell
defined in both layouts must hold the same shapes in both. With --allowed the
run fails when a layer outside the list differs, or when nothing can be read.
"""
import argparse
import collections
import hashlib
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"gds_layers: {message}", file=sys.stderr)
    sys.exit(2)


def layer_names(path):
    """(layer, datatype) to the mask name, from a KLayout layer properties file."""
    names = {}
    with open(path) as handle:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)\s*</name>", handle.read()):
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    if not names:
        fail(f"{path} names no layer")
    return names


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def shape_digest(cell, index):
    digest = hashlib.sha256()
    count = 0
    for text in sorted(str(shape) for shape in cell.shapes(index).each()):
        digest.update(text.encode())
        count += 1
    return digest.hexdigest(), count


def cell_layers(layout, cell, cache):
    """Layers with shapes in a cell or below it."""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= cell_layers(layout, layout.cell(child), cache)
    cache[cell.cell_index()] = found
    return found


def top_shapes(layout, top):
    table = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        table[(info.layer, info.datatype)] = shape_digest(top, index)
    return table


def instances(layout, top):
    counter = collections.Counter()
    for instance in top.each_inst():
        array = instance.cell_inst
        place = str(array.cplx_trans)
        if array.is_regular_array():
            place += f" {array.a} {array.b} {array.na} {array.nb}"
        counter[(layout.cell(array.cell_index).name, place)] += 1
    return counter


def stack_order(name):
    """Masks bottom up: M1, V1, M2 and so on, other layers first."""
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        return (0, name)
    return (1, 2 * int(match.group(2)) + (1 if match.group(1) == "V" else 0), name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", required=True, help="KLayout layer properties file (.lyp)")
    parser.add_argument("--allowed", default=None, help="mask names that may differ, comma separated")
    args = parser.parse_args()

    names = layer_names(args.names)
    layouts = [read(args.before), read(args.after)]
    differ = collections.defaultdict(lambda: [0, 0])   # layer: shapes, instances

    # TOP-LEVEL SHAPES
    tables = [top_shapes(layout, top) for layout, top in layouts]
    for layer in sorted(set(tables[0]) | set(tables[1])):
        before = tables[0].get(layer, ("", 0))
        after = tables[1].get(layer, ("", 0))
        if before[0] != after[0]:
            differ[layer][0] += abs(after[1] - before[1]) or 1

    # INSTANCES
    caches = [{}, {}]
    counts = [instances(layout, top) for layout, top in layouts]
    for side, other in ((0, 1), (1, 0)):
        layout = layouts[side][0]
        for (cell_name, _), number in (counts[side] - counts[other]).items():
            for layer in cell_layers(layout, layout.cell(cell_name), caches[side]):
                differ[layer][1] += number

    # CELL DEFINITIONS
    for cell in layouts[0][0].each_cell():
        twin = layouts[1][0].cell(cell.name)
        if twin is None or cell.cell_index() == layouts[0][1].cell_index():
            continue
        for index in layouts[0][0].layer_indexes():
            info = layouts[0][0].get_info(index)
            twin_index = layouts[1][0].find_layer(info.layer, info.datatype)
            mine = shape_digest(cell, index)
            theirs = shape_digest(twin, twin_index) if twin_index is not None else ("", 0)
            if mine[0] != theirs[0]:
                differ[(info.layer, info.datatype)][1] += 1

    print(f"{'layer':>8}  {'mask':<8}  {'top shapes':>10}  {'instances':>9}")
    masks = set()
    for layer in sorted(differ):
        mask = names.get(layer, f"{layer[0]}/{layer[1]}")
        masks.add(mask)
        shapes, placed = differ[layer]
        print(f"{layer[0]:>4}/{layer[1]:<3}  {mask:<8}  {shapes:>10}  {placed:>9}")
    listed = sorted(masks, key=stack_order)
    print(f"masks that differ: {' '.join(listed) if listed else 'none'}")

    if args.allowed is not None:
        allowed = set(name.strip() for name in args.allowed.split(",") if name.strip())
        outside = [name for name in listed if name not in allowed]
        if outside:
            print(f"gds_layers: FAIL, masks outside the plan differ: {' '.join(outside)}")
            sys.exit(1)
        print(f"gds_layers: PASS, only planned masks differ ({len(listed)} of {len(allowed)} planned)")


if __name__ == "__main__":
    main()
