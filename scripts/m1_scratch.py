#!/usr/bin/env python3
"""Scratch layout for routing the patched nets alone"""
import argparse
import re
import sys

WINDOW_MARGIN = 40000
HELD_LAYER = 4
PIN_HALF = 100


# Split a DEF into its sections and the NETS entries
def read_def(path):
    head, nets, tail = [], [], []
    part = head
    entry = None
    with open(path) as layout:
        for line in layout:
            if part is head and line.startswith("NETS "):
                part = nets
                head.append(line)
                continue
            if part is nets and line.startswith("END NETS"):
                part = tail
            if part is nets:
                if line.lstrip().startswith("- "):
                    entry = [line]
                    nets.append(entry)
                else:
                    entry.append(line)
                continue
            part.append(line)
    return head, nets, tail


# Parse one NETS entry into name, connections, attributes and routing statements
def parse_entry(entry):
    text = "".join(entry)
    name = text.split()[1]
    body = text.strip().rstrip(";")
    routed = re.search(r"\+ ROUTED (.*)", body, re.S)
    head = body[: routed.start()] if routed else body
    connections = re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])
    attributes = "+" + "+".join(head.split("+")[1:]) if "+" in head else ""
    statements = []
    if routed:
        statements = [s.strip() for s in re.split(r"\bNEW\b", routed.group(1)) if s.strip()]
    return name, connections, attributes.strip(), statements


def layer_index(name):
    match = re.match(r"Metal(\d)$", name)
    if match:
        return int(match.group(1))
    if name == "TopMetal1":
        return 6
    if name == "TopMetal2":
        return 7
    raise ValueError(f"unknown layer {name}")


# Nodes and edges of a statement: a segment, a via or a patch
def statement_edges(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = layer_index(tokens[0])
    points = []
    via = None
    rect = False
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if rect:
                index = close + 1
                continue
            x = values[0] if values[0] != "*" else points[-1][0]
            y = values[1] if values[1] != "*" else points[-1][1]
            points.append((int(x), int(y)))
            index = close + 1
        elif token == "RECT":
            rect = True
            index += 1
        else:
            via = token
            index += 1
    # The router writes a via after its bottom layer
    if via:
        return [((layer, *points[0]), (layer + 1, *points[0]))], points
    if len(points) == 1:
        return [((layer, *points[0]), (layer, *points[0]))], points
    return [((layer, *points[i]), (layer, *points[i + 1])) for i in range(len(points) - 1)], points


def on_segment(node, edge):
    (layer_a, xa, ya), (layer_b, xb, yb) = edge
    layer, x, y = node
    if layer != layer_a or layer_a != layer_b:
        return False
    return min(xa, xb) <= x <= max(xa, xb) and min(ya, yb) <= y <= max(ya, yb)


# Remove the stub from a pin that left the net: walk from the wire's end nearest the pin
# while the wire is a single chain below the held layers
def cut_stub(statements, near):
    edges = []
    patches = {}
    for index, statement in enumerate(statements):
        if " RECT " in statement:
            patches[index] = statement_edges(statement)[0][0][0]
            continue
        for edge in statement_edges(statement)[0]:
            edges.append((index, edge))
    nodes = {node for _, edge in edges for node in edge}
    def neighbours(node):
        found = []
        for index, edge in edges:
            if node in edge:
                found.append((index, edge[1] if edge[0] == node else edge[0]))
            elif on_segment(node, edge):
                found.append((index, edge[0]))
                found.append((index, edge[1]))
        return found
    ends = [node for node in nodes if len({i for i, _ in neighbours(node)}) == 1 and node[0] <= 2]
    if not ends:
        sys.exit("m1_scratch: FAIL no wire end near a removed pin")
    start = min(ends, key=lambda node: abs(node[1] - near[0]) + abs(node[2] - near[1]))
    removed = set()
    node = start
    while True:
        steps = [(i, other) for i, other in neighbours(node) if i not in removed]
        indices = {i for i, _ in steps}
        if len(indices) != 1:
            break
        index, other = steps[0]
        edge_layers = [n[0] for n in statement_edges(statements[index])[0][0]]
        if max(edge_layers) >= HELD_LAYER:
            break
        # Keep the wire under a held via, which alone would leave the via's enclosure below the minimum area
        if any(max(n[0] for n in edge) >= HELD_LAYER for i, edge in edges if i != index and other in edge):
            break
        removed.add(index)
        node = other
    # Drop the patches that no kept wire touches
    kept_nodes = {n for i, edge in edges if i not in removed for n in edge}
    for index, patch in patches.items():
        if patch not in kept_nodes and not any(on_segment(patch, edge) for i, edge in edges if i not in removed):
            removed.add(index)
    distance = abs(start[1] - near[0]) + abs(start[2] - near[1])
    return removed, node, distance


# The nets of the plan: new, extended and tie nets
def read_plan(path):
    plan = open(path).read()
    def names(variable):
        return set(re.findall(r"\{([^{}]+)\}", re.search(r"set " + variable + r" \{(.*?)\}\n", plan).group(1)))
    new_nets = set(re.search(r"set m1_new_nets \{(.*?)\}\n", plan).group(1).split())
    return new_nets, names("m1_held_nets"), names("m1_tie_nets")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start layout's DEF")
    parser.add_argument("--patched", required=True, help="the patched layout's DEF")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--scratch", required=True, help="DEF to write for the router")
    parser.add_argument("--held", required=True, help="held wiring of the extended nets, for the splice")
    args = parser.parse_args()

    new_nets, held_nets, tie_nets = read_plan(args.plan)
    changed = {def_name(n) for n in new_nets | held_nets | tie_nets}
    held_def = {def_name(n) for n in held_nets}

    start_head, start_nets, _ = read_def(args.start)
    start_connections = {}
    for entry in start_nets:
        name, connections, _, _ = parse_entry(entry)
        start_connections[name] = connections
    head, nets, tail = read_def(args.patched)

    # Place of each component
    places = {}
    in_components = False
    for line in head:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    # Pins of the changed nets and the window around them
    parsed = {}
    for entry in nets:
        name, connections, attributes, statements = parse_entry(entry)
        parsed[name] = (connections, attributes, statements, entry)
    missing = changed - set(parsed)
    if missing:
        sys.exit(f"m1_scratch: FAIL nets not in the patched DEF: {sorted(missing)}")
    points = []
    for name in changed:
        for instance, pin in parsed[name][0]:
            if instance != "PIN" and name not in held_def or (instance, pin) not in start_connections.get(name, []):
                points.append(places[instance])
    window = (min(p[0] for p in points) - WINDOW_MARGIN, min(p[1] for p in points) - WINDOW_MARGIN,
              max(p[0] for p in points) + WINDOW_MARGIN, max(p[1] for p in points) + WINDOW_MARGIN)
    print(f"m1_scratch: window {window[0] / 1000:.1f} {window[1] / 1000:.1f} {window[2] / 1000:.1f} {window[3] / 1000:.1f} um")

    # Write the scratch NETS: changed nets to route, held wiring, nets inside the window as obstacles
    scratch_nets = []
    fake_pins = []
    held_lines = []
    obstacles = 0
    for name, (connections, attributes, statements, entry) in parsed.items():
        if name in changed:
            keep = []
            pins = connections
            if name in held_def:
                before = start_connections[name]
                added = [c for c in connections if c not in before]
                removed = [c for c in before if c not in connections]
                keep = list(statements)
                ends = []
                for instance, pin in removed:
                    cut, end, distance = cut_stub(keep, places[instance])
                    keep = [s for i, s in enumerate(keep) if i not in cut]
                    ends.append(end)
                    print(f"m1_scratch: {name}: {len(cut)} statements cut from {instance}/{pin}, wire end {distance / 1000:.2f} um from its cell")
                if not ends:
                    targets = [places[i] for i, _ in added]
                    centre = (sum(t[0] for t in targets) // len(targets), sum(t[1] for t in targets) // len(targets))
                    candidates = set()
                    for statement in keep:
                        for edge in statement_edges(statement)[0]:
                            for node in edge:
                                if 2 <= node[0] < HELD_LAYER:
                                    candidates.add(node)
                    ends.append(min(candidates, key=lambda n: (abs(n[1] - centre[0]) + abs(n[2] - centre[1]), n)))
                pins = added
                for end in ends:
                    pin_name = f"m1_hold_{len(fake_pins)}"
                    fake_pins.append((pin_name, name, end))
                    pins = pins + [("PIN", pin_name)]
                    print(f"m1_scratch: {name}: routed from held wire at Metal{end[0]} {end[1] / 1000:.3f} {end[2] / 1000:.3f} um")
                held_lines.append(f"{name} {len(keep)}\n" + "".join(f"  {s}\n" for s in keep))
            text = f"    - {name} " + " ".join(f"( {i} {p} )" for i, p in pins)
            if attributes:
                text += f" {attributes}"
            if keep:
                text += "\n      + ROUTED " + "\n      NEW ".join(keep)
            scratch_nets.append(text + " ;\n")
            continue
        inside = False
        for statement in statements:
            for (_, xa, ya), (_, xb, yb) in statement_edges(statement)[0]:
                if max(xa, xb) >= window[0] and min(xa, xb) <= window[2] and max(ya, yb) >= window[1] and min(ya, yb) <= window[3]:
                    inside = True
                    break
            if inside:
                break
        if inside:
            scratch_nets.append("".join(entry))
            obstacles += 1
    print(f"m1_scratch: {len(changed)} nets to route, {obstacles} nets in the window held as obstacles, {len(fake_pins)} wire ends")

    # Add the held wire ends as pins
    output = []
    for line in head:
        if line.startswith("NETS "):
            output.append(f"NETS {len(scratch_nets)} ;\n")
            continue
        match = re.match(r"PINS (\d+) ;", line)
        if match:
            output.append(f"PINS {int(match.group(1)) + len(fake_pins)} ;\n")
            for pin_name, net, (layer, x, y) in fake_pins:
                output.append(f"    - {pin_name} + NET {net} + DIRECTION INPUT + USE SIGNAL\n"
                              f"      + PORT\n        + LAYER Metal{layer} ( -{PIN_HALF} -{PIN_HALF} ) ( {PIN_HALF} {PIN_HALF} )\n"
                              f"        + FIXED ( {x} {y} ) N ;\n")
            continue
        output.append(line)
    with open(args.scratch, "w") as scratch:
        scratch.writelines(output + scratch_nets + tail)
    with open(args.held, "w") as held:
        held.writelines(held_lines)


if __name__ == "__main__":
    main()
