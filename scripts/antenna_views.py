#!/usr/bin/env python3
"""Antenna figures of the abstract's pins, recounted from the routed DEF."""

import argparse
import re
import sys
import time

import klayout.db as kdb

TOLERANCE = 1.5e-6
FIGURES = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA")


class Failure(Exception):
    pass


def read_technology(path):
    # Take the layers in order, the routing widths and the fixed vias
    layers = []
    widths = {}
    vias = {}
    layer = via = via_layer = None
    for line in open(path):
        tokens = line.split("#")[0].replace(";", " ; ").split()
        if not tokens:
            continue
        if via is not None:
            if tokens[0] == "LAYER":
                via_layer = tokens[1]
            elif tokens[0] == "RECT":
                vias[via].append((via_layer, *(round(float(value) * 1000) for value in tokens[1:5])))
            elif tokens[0] == "POLYGON":
                raise Failure(f"via {via} has a polygon")
            elif tokens[:2] == ["END", via]:
                via = None
        elif tokens[0] == "LAYER" and len(tokens) == 2:
            layer = tokens[1]
        elif tokens[0].upper() == "VIA" and ";" not in tokens:
            via = tokens[1]
            vias[via] = []
        elif layer is not None:
            if tokens[0] == "TYPE":
                layers.append((layer, tokens[1]))
            elif tokens[0] == "WIDTH" and len(tokens) == 3 and layer not in widths:
                widths[layer] = round(float(tokens[1]) * 1000)
            elif tokens[:2] == ["END", layer]:
                layer = None
    return layers, widths, vias


def read_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
            cell = {
                "class": re.search(r"^\s*CLASS (\S+)", body, re.M).group(1),
                "size": (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)),
                "origin": (round(float(origin.group(1)) * 1000), round(float(origin.group(2)) * 1000)) if origin else (0, 0),
                "pins": {},
            }
            for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
                entry = {"gate": 0.0, "diffusion": 0.0, "shapes": []}
                for value in re.findall(r"ANTENNAGATEAREA (\S+)", pin.group(2)):
                    entry["gate"] = max(entry["gate"], float(value))
                for value in re.findall(r"ANTENNADIFFAREA (\S+)", pin.group(2)):
                    entry["diffusion"] = max(entry["diffusion"], float(value))
                for port in re.finditer(r"PORT(.*?)END", pin.group(2), re.S):
                    layer = None
                    for tokens in (line.split() for line in port.group(1).split(";")):
                        if tokens[:1] == ["LAYER"]:
                            layer = tokens[1]
                        elif tokens[:1] == ["RECT"]:
                            box = [round(float(value) * 1000) for value in tokens[1:5]]
                            entry["shapes"].append((layer, kdb.Polygon(kdb.Box(*box))))
                        elif tokens[:1] == ["POLYGON"]:
                            values = [round(float(value) * 1000) for value in tokens[1:]]
                            points = [kdb.Point(values[index], values[index + 1]) for index in range(0, len(values), 2)]
                            entry["shapes"].append((layer, kdb.Polygon(points)))
                        elif tokens:
                            raise Failure(f"cell {name} pin {pin.group(1)}: unread port line {' '.join(tokens)}")
                cell["pins"][pin.group(1)] = entry
            cells[name] = cell
    return cells


# Mirror at the x axis first, then rotate by quarter turns
ORIENTATIONS = {"N": (0, False), "S": (2, False), "FN": (2, True), "FS": (0, True)}


def placement(cell, x, y, orientation):
    # Place the cell's lower left corner at the DEF location
    if orientation not in ORIENTATIONS:
        raise Failure(f"orientation {orientation}")
    rotation, mirror = ORIENTATIONS[orientation]
    turn = kdb.Trans(rotation, mirror, 0, 0)
    width, height = cell["size"]
    box = turn * kdb.Box(0, 0, width, height)
    return kdb.Trans(x - box.left, y - box.bottom) * turn * kdb.Trans(*cell["origin"])


def read_def(path):
    units = None
    section = None
    components = {}
    pins = {}
    nets = {}
    vias = {}
    pending = ""
    for line in open(path):
        stripped = line.strip()
        if not section:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
            if match:
                units = int(match.group(1))
            for name in ("VIAS", "COMPONENTS", "PINS", "NETS"):
                if re.match(rf"{name} \d+ ;", stripped):
                    section = name
            continue
        if stripped == f"END {section}":
            section = None
            continue
        pending += " " + stripped
        if not stripped.endswith(";"):
            continue
        tokens = pending.split()[:-1]
        pending = ""
        if section == "COMPONENTS":
            if "(" not in tokens:
                continue
            place = tokens.index("(")
            components[tokens[1]] = (tokens[2], int(tokens[place + 1]), int(tokens[place + 2]), tokens[place + 4])
        elif section == "VIAS":
            vias[tokens[1]] = tokens[2:]
        elif section == "PINS":
            pins[tokens[1]] = tokens
        elif section == "NETS" and "PIN" in tokens:
            nets[tokens[1]] = tokens
    if units != 1000:
        raise Failure(f"{path}: {units} database units per micron, 1000 expected")
    return components, pins, nets, vias


def generated_via(name, words):
    # Draw a via of the DEF's VIAS section from its rule's parameters
    values = {}
    index = 0
    while index < len(words):
        key = words[index + 1]
        if key not in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
            raise Failure(f"via {name}: unread parameter {key}")
        count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2}[key]
        values[key] = words[index + 2:index + 2 + count]
        index += 2 + count
    cut_x, cut_y = map(int, values["CUTSIZE"])
    space_x, space_y = map(int, values["CUTSPACING"])
    rows, columns = map(int, values["ROWCOL"])
    bottom_x, bottom_y, top_x, top_y = map(int, values["ENCLOSURE"])
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    bottom, cut, top = values["LAYERS"]
    shapes = [(bottom, -width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y),
              (top, -width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y)]
    for row in range(rows):
        for column in range(columns):
            x = -width // 2 + column * (cut_x + space_x)
            y = -height // 2 + row * (cut_y + space_y)
            shapes.append((cut, x, y, x + cut_x, y + cut_y))
    return shapes


def route_shapes(net, tokens, widths, rule_widths, vias):
    # Draw the net's routed wires, patches and vias
    if "ROUTED" not in tokens:
        return []
    rule = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None
    words = ["NEW"] + tokens[tokens.index("ROUTED") + 1:]
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "NEW":
            layer = words[index + 1]
            index += 2
            taper = words[index] == "TAPER"
            if taper:
                index += 1
            point = None
        elif word == "(":
            values = words[index + 1:words.index(")", index)]
            if len(values) != 2:
                raise Failure(f"net {net}: point {' '.join(values)}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and (x, y) != point:
                half = (widths[layer] if taper or rule is None else rule_widths[rule][layer]) // 2
                shapes.append((layer, min(x, point[0]) - half, min(y, point[1]) - half,
                               max(x, point[0]) + half, max(y, point[1]) + half))
            point = (x, y)
            index += 4
        elif word == "RECT":
            x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
            shapes.append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            index += 7
        elif word in vias:
            landed = [shape[0] for shape in vias[word] if shape[0] in widths]
            if layer not in landed:
                raise Failure(f"net {net}: via {word} does not land on {layer}")
            for via_layer, x1, y1, x2, y2 in vias[word]:
                shapes.append((via_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            layer = [name for name in landed if name != layer][0]
            index += 1
        else:
            raise Failure(f"net {net}: unread route word {word}")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="routed", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--cell", action="append", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("abstract")
    arguments = parser.parse_args()
    began = time.time()

    # Read the technology, the cells, the DEF and the abstract
    layers, widths, vias = read_technology(arguments.tech)
    order = [name for name, kind in layers if kind in ("ROUTING", "CUT")]
    kinds = dict(layers)
    cells = read_cells(arguments.cell)
    components, pins, nets, def_vias = read_def(arguments.routed)
    for name, words in def_vias.items():
        vias[name] = generated_via(name, words)
    rule_widths = read_rules(arguments.routed)
    abstract = read_abstract(arguments.abstract)
    print(f"antenna_views: {arguments.label}: read {len(cells)} cells, {len(components)} components, "
          f"{len(nets)} nets to pins, {len(abstract)} pins in the abstract")

    failures = []
    counted = {}
    for pin, tokens in sorted(pins.items()):
        if "POWER" in tokens or "GROUND" in tokens:
            continue
        net = tokens[tokens.index("NET") + 1]
        expected = count_pin(pin, tokens, nets.get(net), order, kinds, widths, rule_widths, vias, cells, components)
        counted[pin] = expected
        found = abstract.get(pin)
        if found is None:
            failures.append(f"{pin}: not in the abstract")
            continue
        for key in sorted(set(expected) | set(found)):
            figure, layer = key
            if key not in found:
                failures.append(f"{pin}: {figure} {layer} missing, {expected[key]:.6f} in the routed database")
            elif key not in expected:
                failures.append(f"{pin}: {figure} {layer} {found[key]:.6f} in the abstract, none in the routed database")
            elif abs(found[key] - expected[key]) > TOLERANCE:
                failures.append(f"{pin}: {figure} {layer} {found[key]:.6f} in the abstract, "
                                f"{expected[key]:.6f} in the routed database")
    for pin in sorted(set(abstract) - set(counted)):
        failures.append(f"{pin}: in the abstract, not a signal pin of the routed database")

    # Report the largest figures
    for figure in FIGURES:
        for layer in order:
            values = [(found[(figure, layer)], pin) for pin, found in counted.items() if (figure, layer) in found]
            if values:
                value, pin = max(values)
                print(f"antenna_views: {arguments.label}: {figure} {layer}: {len(values)} pins, largest {value:.6f} on {pin}")
    for failure in failures:
        print(f"antenna_views: FAIL {arguments.label}: {failure}")
    seconds = time.time() - began
    if failures:
        print(f"antenna_views: FAIL {arguments.label}: {len(failures)} figures differ, {seconds:.1f} s")
        return 1
    print(f"antenna_views: {arguments.label}: all figures of {len(counted)} signal pins agree within "
          f"{TOLERANCE} um2, {seconds:.1f} s")
    return 0


def read_rules(path):
    rules = {}
    section = False
    rule = None
    for line in open(path):
        stripped = line.strip()
        if re.match(r"NONDEFAULTRULES \d+ ;", stripped):
            section = True
        elif stripped == "END NONDEFAULTRULES":
            break
        elif section:
            match = re.match(r"- (\S+)", stripped)
            if match:
                rule = match.group(1)
                rules[rule] = {}
            match = re.match(r"\+ LAYER (\S+) WIDTH (\d+)", stripped)
            if match:
                rules[rule][match.group(1)] = int(match.group(2))
    return rules


def read_abstract(path):
    figures = {}
    pin = None
    for line in open(path):
        match = re.match(r"^  PIN (\S+)$", line)
        if match:
            pin = match.group(1)
            figures[pin] = {}
            continue
        if re.match(r"^  END ", line):
            pin = None
            continue
        if pin is None or "ANTENNA" not in line:
            continue
        match = re.match(r"^\s+(ANTENNA\w+) (\S+)(?: LAYER (\S+))? ;$", line)
        if not match:
            raise Failure(f"{path}: pin {pin}: unread line {line.strip()}")
        figure, value, layer = match.groups()
        if figure == "ANTENNAMODEL":
            if value != "OXIDE1":
                raise Failure(f"{path}: pin {pin}: model {value}")
            continue
        figures[pin][(figure, layer or "-")] = float(value)
    return {pin: found for pin, found in figures.items() if pin not in ("VDD", "VSS")}


def count_pin(pin, tokens, net_tokens, order, kinds, widths, rule_widths, vias, cells, components):
    # Gather the pin's own shapes
    shapes = []
    place = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
    x, y = int(tokens[place + 2]), int(tokens[place + 3])
    if tokens[place + 5] != "N":
        raise Failure(f"pin {pin}: orientation {tokens[place + 5]}")
    for index, word in enumerate(tokens):
        if word == "LAYER":
            values = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
            shapes.append((tokens[index + 1], "pin", kdb.Polygon(kdb.Box(x + values[0], y + values[1], x + values[2], y + values[3]))))
    if tokens.count("PORT") > 1:
        raise Failure(f"pin {pin}: several ports")

    # Draw the routed net and the pins of its cells
    terminals = []
    if net_tokens is not None:
        for layer, *box in route_shapes(pin, net_tokens, widths, rule_widths, vias):
            shapes.append((layer, "wire", kdb.Polygon(kdb.Box(*box))))
        connections = net_tokens[:net_tokens.index("+")] if "+" in net_tokens else net_tokens
        for index, word in enumerate(connections):
            if word == "(" and connections[index + 1] != "PIN":
                instance, terminal = connections[index + 1], connections[index + 2]
                master, cx, cy, orientation = components[instance]
                cell = cells[master]
                if cell["class"] == "BLOCK":
                    raise Failure(f"pin {pin} reaches the macro pin {instance}/{terminal}")
                entry = cell["pins"][terminal]
                transform = placement(cell, cx, cy, orientation)
                for layer, polygon in entry["shapes"]:
                    shapes.append((layer, len(terminals), polygon.transformed(transform)))
                terminals.append(entry)

    # Merge each layer
    expected = {}
    merged = {}
    for layer in order:
        region = kdb.Region([polygon for shape_layer, _, polygon in shapes if shape_layer == layer])
        if region.is_empty():
            continue
        merged[layer] = region.merged()
        figure = "ANTENNAPARTIALMETALAREA" if kinds[layer] == "ROUTING" else "ANTENNAPARTIALCUTAREA"
        expected[(figure, layer)] = round(merged[layer].area() / 1e6, 6)
    unknown = {shape_layer for shape_layer, _, _ in shapes} - set(order)
    if unknown:
        raise Failure(f"pin {pin}: shapes on {sorted(unknown)}")

    # Flood from the pin, with the layers up to each routing layer
    pin_layers = [order.index(layer) for layer, owner, _ in shapes if owner == "pin"]
    last_gate = last_diffusion = 0.0
    for top, layer in enumerate(order):
        if kinds[layer] != "ROUTING" or top < min(pin_layers):
            continue
        reached = {name: kdb.Region() for name in order[:top + 1]}
        for name, owner, polygon in shapes:
            if owner == "pin":
                reached[name] = reached[name] + merged[name].interacting(kdb.Region(polygon))
        while True:
            before = sum(region.count() for region in reached.values())
            for position, name in enumerate(order[:top + 1]):
                if name not in merged:
                    continue
                neighbours = reached[name].dup()
                for other in (position - 1, position + 1):
                    if 0 <= other <= top:
                        neighbours = neighbours + reached[order[other]]
                reached[name] = merged[name].interacting(neighbours)
            if sum(region.count() for region in reached.values()) == before:
                break
        gate = diffusion = 0.0
        for number, entry in enumerate(terminals):
            if any(owner == number and reached[name].interacting(kdb.Region(polygon)).count()
                   for name, owner, polygon in shapes if name in reached):
                gate += entry["gate"]
                diffusion += entry["diffusion"]
        if gate > last_gate + 1e-9:
            expected[("ANTENNAGATEAREA", layer)] = round(gate, 6)
            last_gate = gate
        if diffusion > last_diffusion + 1e-9:
            expected[("ANTENNADIFFAREA", layer)] = round(diffusion, 6)
            last_diffusion = diffusion
    if abs(last_gate - sum(entry["gate"] for entry in terminals)) > 1e-9:
        raise Failure(f"pin {pin}: the routed net joins only {last_gate:.6f} of its gate area")
    return expected


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, KeyError, ValueError, IndexError) as error:
        print(f"antenna_views: FAIL {error.__class__.__name__}: {error}")
        sys.exit(1)
