#!/usr/bin/env python3
"""Pin tables of the integration notes against a revision's delivered abstract (LEF).

write: print the table of one revision from its LEF, as reStructuredText, for the integration notes.
plan: write the pin plan that the flow places a revision's pins from, as CSV, from the notes' table.
check: compare the notes' table of one revision with its LEF. Every signal pin of the abstract must stand in
the table once, with its direction, edge, layer, centre along the edge and width, and the table may name no
other pin. Any difference, an unparsed row or a missing table fails.
"""

import argparse
import re
import sys

TOLERANCE_UM = 0.0005
HEADER = ["Port", "Direction", "Edge", "Layer", "Centre (um)", "Width (um)"]


class TableError(Exception):
    pass


def read_lef(path):
    """Return the die size and the signal pins of the abstract: name -> (direction, edge, layer, centre, width)."""
    size = None
    pins = {}
    pin = None
    direction = use = layer = None
    in_port = False
    rects = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, use, layer, rects = words[1], None, None, None, []
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                direction = words[1].lower()
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                rects.append((layer, [float(value) for value in words[1:5]]))
            elif in_port and words[0] == "END":
                in_port = False
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use == "SIGNAL":
                    if len(rects) != 1:
                        raise TableError(f"{path}:{number}: pin {pin} has {len(rects)} shapes, one expected")
                    pins[pin] = describe(pin, direction, rects[0], size)
                pin = None
    if size is None or not pins:
        raise TableError(f"{path}: no block size or no signal pin found")
    return size, pins


def describe(pin, direction, rect, size):
    """Return the direction, edge, layer, centre along the edge and width of one pin shape."""
    layer, (x1, y1, x2, y2) = rect
    width, height = size
    if abs(x1) < TOLERANCE_UM:
        edge = "west"
    elif abs(x2 - width) < TOLERANCE_UM:
        edge = "east"
    elif abs(y1) < TOLERANCE_UM:
        edge = "south"
    elif abs(y2 - height) < TOLERANCE_UM:
        edge = "north"
    else:
        raise TableError(f"pin {pin} does not touch the block's edge")
    if edge in ("south", "north"):
        return (direction, edge, layer, (x1 + x2) / 2, x2 - x1)
    return (direction, edge, layer, (y1 + y2) / 2, y2 - y1)


def table_title(revision):
    return f"Pins of the {revision} revision"


def pin_key(name):
    """Sort by edge order in the table: name, then bus index."""
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def write_table(revision, pins, lef):
    order = {"south": 0, "east": 1, "north": 2, "west": 3}
    rows = sorted(pins.items(), key=lambda item: (order[item[1][1]], item[1][3], item[1][2], pin_key(item[0])))
    lines = [f".. csv-table:: {table_title(revision)}",
             "   :header: " + ", ".join(f'"{title}"' for title in HEADER),
             "   :widths: 30, 12, 10, 10, 14, 12",
             ""]
    for name, (direction, edge, layer, centre, width) in rows:
        lines.append(f"   {name}, {direction}, {edge}, {layer}, {centre:.3f}, {width:.3f}")
    print(f"pin_table: {len(rows)} pins of {lef}", file=sys.stderr)
    return "\n".join(lines) + "\n"


def read_notes(path, revision):
    """Return the rows of the revision's table in the notes: name -> (direction, edge, layer, centre, width)."""
    title = f".. csv-table:: {table_title(revision)}"
    with open(path) as handle:
        lines = handle.read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.strip() == title]
    if len(starts) != 1:
        raise TableError(f"{path}: {len(starts)} tables titled '{table_title(revision)}', one expected")
    rows = {}
    index = starts[0] + 1
    while index < len(lines) and lines[index].strip().startswith(":"):
        index += 1
    while index < len(lines) and not lines[index].strip():
        index += 1
    while index < len(lines) and lines[index].startswith("   ") and lines[index].strip():
        fields = [field.strip() for field in lines[index].split(",")]
        if len(fields) != 6:
            raise TableError(f"{path}:{index + 1}: unparsed row: {lines[index].strip()}")
        name, direction, edge, layer = fields[:4]
        try:
            centre, width = float(fields[4]), float(fields[5])
        except ValueError:
            raise TableError(f"{path}:{index + 1}: unparsed row: {lines[index].strip()}")
        if name in rows:
            raise TableError(f"{path}:{index + 1}: {name} stands twice in the table")
        rows[name] = (direction, edge, layer, centre, width)
        index += 1
    if not rows:
        raise TableError(f"{path}: the table '{table_title(revision)}' has no row")
    return rows


def write_plan(rows, path):
    """Write the rows as the flow's pin plan, round the die anticlockwise from the southwest corner."""
    edges = ["south", "east", "north", "west"]
    order = sorted(rows.items(), key=lambda item: (edges.index(item[1][1]),
                                                   item[1][3] if edges.index(item[1][1]) < 2 else -item[1][3],
                                                   item[0]))
    with open(path, "w") as plan:
        plan.write("name,direction,edge,layer,position_um,width_um\n")
        for name, (direction, edge, layer, centre, width) in order:
            plan.write(f"{name},{direction},{edge},{layer},{centre:.3f},{width:.3f}\n")
    print(f"pin_table: {len(order)} pins written to {path}")


def compare(revision, rows, pins):
    """Return a line for each difference between the notes' rows and the abstract's pins."""
    faults = []
    for name in sorted(set(pins) - set(rows), key=pin_key):
        faults.append(f"{name} is in the abstract and not in the notes")
    for name in sorted(set(rows) - set(pins), key=pin_key):
        faults.append(f"{name} is in the notes and not in the abstract")
    for name in sorted(set(rows) & set(pins), key=pin_key):
        noted, drawn = rows[name], pins[name]
        for index, field in enumerate(("direction", "edge", "layer")):
            if noted[index] != drawn[index]:
                faults.append(f"{name}: {field} {noted[index]} in the notes, {drawn[index]} in the abstract")
        for index, field in ((3, "centre"), (4, "width")):
            if abs(noted[index] - drawn[index]) > TOLERANCE_UM:
                faults.append(f"{name}: {field} {noted[index]:.3f} um in the notes, {drawn[index]:.3f} um in the abstract")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="print a revision's table from its LEF")
    write.add_argument("revision")
    write.add_argument("lef")
    check = commands.add_parser("check", help="compare the notes' table of a revision with its LEF")
    check.add_argument("revision")
    check.add_argument("notes")
    check.add_argument("lef")
    plan = commands.add_parser("plan", help="write the flow's pin plan of a revision from the notes' table")
    plan.add_argument("revision")
    plan.add_argument("notes")
    plan.add_argument("csv_file")
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            _, pins = read_lef(arguments.lef)
            sys.stdout.write(write_table(arguments.revision, pins, arguments.lef))
            return 0
        if arguments.command == "plan":
            write_plan(read_notes(arguments.notes, arguments.revision), arguments.csv_file)
            return 0
        _, pins = read_lef(arguments.lef)
        rows = read_notes(arguments.notes, arguments.revision)
        faults = compare(arguments.revision, rows, pins)
    except (OSError, ValueError, IndexError, TableError) as error:
        print(f"pin_table: FAIL {arguments.revision}: {error}")
        return 1
    for fault in faults:
        print(f"pin_table: FAIL {arguments.revision}: {fault}")
    if faults:
        return 1
    print(f"pin_table: PASS {arguments.revision}: {len(rows)} pins of the notes match {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
