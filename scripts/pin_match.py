#!/usr/bin/env python3
"""Pins of one abstract against another's

The 135 MHz level and the metal revision drop into the ECO revision's slot, so each abstract must have the
ECO revision's outline and every signal pin of it with the same direction, layer and shapes, and no other
signal pin. Supply pins are left out. Exit 1 with a line for each difference.
"""

import argparse
import re
import sys


def read_lef(path):
    """The macro's size and, for each signal pin, its direction and sorted (layer, rectangle) shapes."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"pin_match: FAIL cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"pin_match: FAIL {path} has no SIZE line")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match[1], match[2]
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"pin_match: FAIL {path}: pin {name} has a RECT before its LAYER")
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        if not shapes:
            sys.exit(f"pin_match: FAIL {path}: pin {name} has no shape")
        pins[name] = (direction[1] if direction else "", sorted(shapes))
    if not pins:
        sys.exit(f"pin_match: FAIL {path} has no signal pin")
    return (float(size[1]), float(size[2])), pins


def main():
    parser = argparse.ArgumentParser(description="Compare the signal pins of two abstracts.")
    parser.add_argument("reference", help="the abstract whose slot is taken")
    parser.add_argument("candidate", help="the abstract that takes it")
    args = parser.parse_args()
    reference_size, reference = read_lef(args.reference)
    candidate_size, candidate = read_lef(args.candidate)
    faults = []
    if reference_size != candidate_size:
        faults.append(f"outline {candidate_size[0]} x {candidate_size[1]} um, the reference's "
                      f"{reference_size[0]} x {reference_size[1]} um")
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            faults.append(f"{name}: missing")
        elif name not in reference:
            faults.append(f"{name}: not in the reference")
        elif reference[name] != candidate[name]:
            faults.append(f"{name}: {candidate[name][0]} {candidate[name][1]}, the reference's "
                          f"{reference[name][0]} {reference[name][1]}")
    for fault in faults:
        print(f"pin_match: FAIL {fault}")
    if faults:
        print(f"pin_match: FAIL {len(faults)} differences in {len(reference)} signal pins")
        sys.exit(1)
    print(f"pin_match: PASS {len(candidate)} signal pins and the outline equal the reference's")


if __name__ == "__main__":
    main()
