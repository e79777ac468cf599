#!/usr/bin/env python3
"""Splice the routed patch nets into the patched layout"""
import argparse
import re
import sys

from m1_scratch import def_name, parse_entry, read_def, read_plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--held", required=True)
    parser.add_argument("--routed", required=True, help="the scratch layout after routing")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the held wiring of the extended nets
    held = {}
    name = None
    for line in open(args.held):
        if not line.startswith(" "):
            name, count = line.split()
            held[name] = []
        else:
            held[name].append(line.strip())

    # Read the new wiring of every routed net
    _, routed_nets, _ = read_def(args.routed)
    new_nets, held_nets, tie_nets = read_plan(args.plan)
    changed = {def_name(n) for n in new_nets | held_nets | tie_nets}
    routed = {}
    for entry in routed_nets:
        net, connections, _, statements = parse_entry(entry)
        if net in changed:
            routed[net] = statements
    if set(routed) != changed:
        sys.exit(f"m1_splice: FAIL nets missing from the routed layout: {sorted(changed - set(routed))}")

    # Replace the patched nets' wiring
    head, nets, tail = read_def(args.patched)
    output = list(head)
    replaced = 0
    for entry in nets:
        net, connections, attributes, statements = parse_entry(entry)
        if net not in routed:
            output.extend(entry)
            continue
        wiring = held.get(net, []) + routed[net]
        text = f"    - {net} " + " ".join(f"( {i} {p} )" for i, p in connections)
        if attributes:
            text += f" {attributes}"
        if wiring:
            text += "\n      + ROUTED " + "\n      NEW ".join(wiring)
        output.append(text + " ;\n")
        replaced += 1
    output.extend(tail)
    if replaced != len(routed):
        sys.exit(f"m1_splice: FAIL {len(routed)} routed nets, {replaced} found in the patched layout")
    with open(args.out, "w") as spliced:
        spliced.writelines(output)
    print(f"m1_splice: {replaced} nets rewired, {len(held)} of them on their held wiring")


if __name__ == "__main__":
    main()
