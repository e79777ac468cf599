#!/usr/bin/env python3
"""Changed masks between two layouts"""
import argparse
import re
import sys
import time

import klayout.db as kdb


# Read the kit's layer names from its layer properties
def layer_names(path):
    text = open(path).read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]+)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


# Move one shape of a layer in a copy of a layout, to show that the comparison names it
def move_one(layout_path, layer_name, names, out_path):
    layout = kdb.Layout()
    layout.read(layout_path)
    numbers = [key for key, name in names.items() if name == f"{layer_name}.drawing"]
    if not numbers:
        sys.exit(f"mask_xor: FAIL no layer {layer_name}.drawing")
    index = layout.find_layer(*numbers[0])
    if index is None:
        sys.exit(f"mask_xor: FAIL {layer_name} is not in {layout_path}")
    for cell in layout.each_cell():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            shape = next(iter(shapes.each()))
            shape.transform(kdb.Trans(kdb.Vector(0, 100)))
            print(f"mask_xor: moved one {layer_name} shape in cell {cell.name} by 0.1 um")
            break
    layout.write(out_path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the layout whose masks are made")
    parser.add_argument("--final", required=True, help="the changed layout")
    parser.add_argument("--layers", required=True, help="the kit's layer properties")
    parser.add_argument("--allowed", required=True, help="comma-separated masks that may change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--move", help="LAYER,OUT: write a copy of --final with one LAYER shape moved, and stop")
    args = parser.parse_args()
    names = layer_names(args.layers)

    if args.move:
        layer_name, out_path = args.move.split(",")
        move_one(args.final, layer_name, names, out_path)
        return

    started = time.time()
    start = kdb.Layout()
    start.read(args.start)
    final = kdb.Layout()
    final.read(args.final)
    print(f"mask_xor: read both layouts in {time.time() - started:.0f} s")

    # Count the shapes that differ on each layer, cell by cell
    counts = {}
    current = {"layer": None}
    def layer_of(info):
        return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
    def begin_layer(info, index_a, index_b):
        current["layer"] = layer_of(info)
    def count(kind):
        def record(*_):
            layer, side = current["layer"], kind
            counts.setdefault(layer, [0, 0])[side] += 1
        return record
    structure = []
    errors = []
    diff = kdb.LayoutDiff()
    diff.on_begin_layer = begin_layer
    for event in ("polygon", "box", "path", "edge", "text", "edge_pair"):
        if hasattr(diff, f"on_{event}_in_a_only"):
            setattr(diff, f"on_{event}_in_a_only", count(0))
            setattr(diff, f"on_{event}_in_b_only", count(1))
    # A via is an instance of a via cell: count it on the via cell's masks, and any other instance as a cell change
    def cell_layers(layout, cell_index):
        cell = layout.cell(cell_index)
        found = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                found.add(layer_of(layout.get_info(index)))
        return cell.name, found
    def instance(layout, side):
        def record(inst, *_):
            try:
                name, layers = cell_layers(layout, inst.cell_index)
            except Exception as error:
                errors.append(str(error))
                return
            if not layers or any(layer.partition(".")[0] not in allowed for layer in layers):
                structure.append(f"instance of {name} ({' '.join(sorted(layers))}) {'removed' if side == 0 else 'added'}")
            for layer in layers:
                counts.setdefault(layer, [0, 0])[side] += 1
        return record
    allowed = set(args.allowed.split(","))
    diff.on_instance_in_a_only = instance(start, 0)
    diff.on_instance_in_b_only = instance(final, 1)
    diff.on_cell_in_a_only = lambda cell: structure.append(f"cell {cell.name} removed")
    diff.on_cell_in_b_only = lambda cell: structure.append(f"cell {cell.name} added")
    diff.on_layer_in_a_only = lambda info: structure.append(f"layer {layer_of(info)} removed")
    diff.on_layer_in_b_only = lambda info: structure.append(f"layer {layer_of(info)} added")
    diff.compare(start, final, kdb.LayoutDiff.SmartCellMapping | kdb.LayoutDiff.Verbose)
    print(f"mask_xor: compared in {time.time() - started:.0f} s")
    if errors:
        sys.exit(f"mask_xor: FAIL the comparison broke: {errors[0]}")

    # Report each changed mask and judge it
    failures = []
    lines = ["mask,purpose,shapes_removed,shapes_added"]
    for layer in sorted(counts):
        mask, _, purpose = layer.partition(".")
        removed, added = counts[layer]
        lines.append(f"{mask},{purpose},{removed},{added}")
        print(f"mask_xor: {layer}: {removed} shapes removed, {added} added")
        if mask not in allowed:
            failures.append(layer)
    for item in structure:
        print(f"mask_xor: {item}")
        failures.append(item)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    if failures:
        print(f"mask_xor: FAIL changed outside {','.join(sorted(allowed))}: {'; '.join(failures[:10])}")
        sys.exit(1)
    masks = sorted({layer.partition('.')[0] for layer in counts})
    print(f"mask_xor: PASS {len(masks)} masks changed: {' '.join(masks)}")


if __name__ == "__main__":
    main()
