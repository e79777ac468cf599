#!/usr/bin/env python3
"""Stricter antenna deck."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# Changes to the kit's antenna deck
# The kit's deck lets any diode in a net excuse every gate on it, even one that only a higher metal joins
# to the diode. The stricter copy counts a net's ratio only where the net holds no diode at that level.
CHANGES = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)


def fail(message):
    print(f"antenna_strict: FAIL {message}")
    sys.exit(1)


def write_deck(kit_deck, out):
    """Write the stricter copy of the kit's deck."""
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new in CHANGES:
        count = text.count(old)
        if count != 1:
            fail(f"{kit_deck}: '{old}' found {count} times, not once")
        text = text.replace(old, new)
    text, count = SCRIPT_DIR.subn(f"script_dir = '{os.path.dirname(os.path.abspath(kit_deck))}'", text)
    if count != 1:
        fail(f"{kit_deck}: script_dir set {count} times, not once")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"antenna_strict: {out} written from {kit_deck}, {len(CHANGES) + 1} changes")


def write_fault(out):
    """Write a test layout with one inverter input on a large Metal1 plate."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    top = layout.create_cell("antenna_fault")
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        fail("the kit's cell library has no sg13g2_inv_1")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))

    # Join a 100 um2 plate to input A
    metal1 = layout.layer(8, 0)
    scale = 1 / layout.dbu
    for box in [(-8, 1.55, 0.5, 1.8), (-18, -4, -8, 6)]:
        top.shapes(metal1).insert(db.Box(*[round(value * scale) for value in box]))
    layout.write(out)
    print(f"antenna_strict: {out} written, sg13g2_inv_1 input A on 102 um2 of Metal1")


def read_report(path, name):
    """Return the rule names and the markers of a report."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{name}: report {path} unreadable: {error}")
    rules = [element.text for element in root.findall("./categories/category/name")]
    if not any(rule.startswith("Ant.b_") for rule in rules):
        fail(f"{name}: report {path} lists no cumulative metal rule")
    markers = []
    for item in root.findall("./items/item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.findall("./values/value")]
        shape = next((value for value in values if value.startswith("polygon:") or value.startswith("box:")), "")
        ratios = []
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                ratios.append((float(match.group(2)), match.group(1)))
        ratio, layer = max(ratios) if ratios else (float("nan"), "none")
        markers.append((category, ratio, layer, shape))
    return rules, markers


def report(path, name, expect_markers):
    """List a report's markers and judge them."""
    rules, markers = read_report(path, name)
    for category, ratio, layer, shape in markers:
        print(f"antenna_strict: {name}: {category} ratio {ratio:.1f} ({layer}) at {shape}")
    print(f"antenna_strict: {name}: {len(markers)} markers over {len(rules)} rules")
    if expect_markers and not markers:
        fail(f"{name}: no marker on a layout that breaks the rule")
    if not expect_markers and markers:
        fail(f"{name}: {len(markers)} markers")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck")
    deck.add_argument("kit_deck")
    deck.add_argument("out")
    fault = commands.add_parser("fault")
    fault.add_argument("out")
    judge = commands.add_parser("report")
    judge.add_argument("name")
    judge.add_argument("report")
    judge.add_argument("--expect-markers", action="store_true")
    arguments = parser.parse_args()

    if arguments.command == "deck":
        write_deck(arguments.kit_deck, arguments.out)
    elif arguments.command == "fault":
        write_fault(arguments.out)
    else:
        report(arguments.report, arguments.name, arguments.expect_markers)


if __name__ == "__main__":
    main()
