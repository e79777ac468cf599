#!/usr/bin/env python3
"""Pin order"""

import argparse
import csv
import re
import sys

EDGES = ("south", "east", "north", "west")


def transform(rect, orientation):
    """Corners of a pin shape, placed at the origin, in the pin's orientation."""
    (x1, y1), (x2, y2) = rect
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    corners = [turns(x1, y1), turns(x2, y2)]
    xs = sorted(point[0] for point in corners)
    ys = sorted(point[1] for point in corners)
    return xs[0], ys[0], xs[1], ys[1]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin_order: ERROR {path} has no PINS section")
    pins = []
    for entry in re.split(r"\n(?=\s*- )", section[1]):
        head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", entry, re.S)
        if not head:
            continue
        name, body = head[1], head[2]
        if re.search(r"\+ USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", body)[1].lower()
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
        if not shape or not place:
            sys.exit(f"pin_order: ERROR pin {name} has no placed shape")
        x1, y1, x2, y2 = transform(((int(shape[2]), int(shape[3])), (int(shape[4]), int(shape[5]))), place[3])
        x, y = int(place[1]), int(place[2])
        pins.append((name, direction, shape[1], x + x1, y + y1, x + x2, y + y2))
    return units, die, pins


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of a DEF in order around the die.")
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    args = parser.parse_args()
    units, (die_x1, die_y1, die_x2, die_y2), pins = read_def(args.def_file)

    # Find each pin's edge and its place along it
    rows = []
    for name, direction, layer, x1, y1, x2, y2 in pins:
        if y1 == die_y1:
            edge, position, width = "south", (x1 + x2) / 2, x2 - x1
        elif x2 == die_x2:
            edge, position, width = "east", (y1 + y2) / 2, y2 - y1
        elif y2 == die_y2:
            edge, position, width = "north", (x1 + x2) / 2, x2 - x1
        elif x1 == die_x1:
            edge, position, width = "west", (y1 + y2) / 2, y2 - y1
        else:
            sys.exit(f"pin_order: ERROR pin {name} does not touch the die's edge")
        rows.append((EDGES.index(edge), position, name, direction, edge, layer, position / units, width / units))

    # Go round the die anticlockwise from the southwest corner
    rows.sort(key=lambda row: (row[0], row[1] if row[0] < 2 else -row[1], row[2]))
    with open(args.csv_file, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["name", "direction", "edge", "layer", "position_um", "width_um"])
        for row in rows:
            writer.writerow([row[2], row[3], row[4], row[5], f"{row[6]:.3f}", f"{row[7]:.3f}"])
    counts = {edge: sum(1 for row in rows if row[4] == edge) for edge in EDGES}
    print(f"pin_order: {len(rows)} signal pins written to {args.csv_file} "
          + ", ".join(f"{count} {edge}" for edge, count in counts.items()))


if __name__ == "__main__":
    main()
