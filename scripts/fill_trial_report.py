#!/usr/bin/env python3
"""Fill trial report"""

import argparse
import collections
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
NEAR_UM = 1.5
BIN_UM = 20.0
SAMPLE_NETS = 8


def fail(message):
    print(f"fill_trial_report: FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    return path


# DEF fill shapes and signal wires
def read_def(path):
    fills = collections.defaultdict(list)
    segments = collections.defaultdict(list)
    units = None
    section = None
    net = None
    layer = None
    last = None
    with open(need(path)) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("FILLS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "FILLS" and words[0] == "-":
                if words[1] != "LAYER" or words[3] != "RECT":
                    fail(f"{path}: unparsed fill line: {line.strip()}")
                box = [float(words[index]) for index in (5, 6, 9, 10)]
                fills[words[2]].append(box)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                if words[0] in ("+", "NEW") and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "NOSHIELD"):
                    words = words[2:]
                elif words[0] == "NEW":
                    words = words[1:]
                else:
                    continue
                layer = words[0]
                last = None
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", " ".join(words[1:]))
                if "RECT" in words:
                    continue
                for x_text, y_text in points:
                    x = last[0] if x_text == "*" else float(x_text)
                    y = last[1] if y_text == "*" else float(y_text)
                    if last is not None and (x, y) != last:
                        segments[layer].append((net, last[0], last[1], x, y))
                    last = (x, y)
    if units is None:
        fail(f"{path}: no UNITS line")
    if not fills:
        fail(f"{path}: no fill shapes")
    return units, fills, segments


# Wire length of each net within NEAR_UM of a fill shape on its own layer
def nets_near_fill(units, fills, segments):
    near = NEAR_UM * units
    size = BIN_UM * units
    lengths = collections.Counter()
    for layer, boxes in fills.items():
        bins = collections.defaultdict(list)
        for box in boxes:
            for column in range(int((box[0] - near) // size), int((box[2] + near) // size) + 1):
                for row in range(int((box[1] - near) // size), int((box[3] + near) // size) + 1):
                    bins[(column, row)].append(box)
        for net, x1, y1, x2, y2 in segments.get(layer, ()):
            low_x, high_x = min(x1, x2), max(x1, x2)
            low_y, high_y = min(y1, y2), max(y1, y2)
            seen = set()
            for column in range(int(low_x // size), int(high_x // size) + 1):
                for row in range(int(low_y // size), int(high_y // size) + 1):
                    for box in bins.get((column, row), ()):
                        if id(box) in seen:
                            continue
                        seen.add(id(box))
                        if x1 == x2:
                            if box[0] - near <= x1 <= box[2] + near:
                                overlap = min(high_y, box[3]) - max(low_y, box[1])
                                if overlap > 0:
                                    lengths[net] += overlap / units
                        elif box[1] - near <= y1 <= box[3] + near:
                            overlap = min(high_x, box[2]) - max(low_x, box[0])
                            if overlap > 0:
                                lengths[net] += overlap / units
    return lengths


# Total capacitance of each net in pF
def read_spef(path):
    names = {}
    totals = {}
    scale = None
    section = None
    with open(need(path)) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = None
                words = line.split()
                if len(words) < 3:
                    fail(f"{path}: unparsed line: {line.strip()}")
                key = names.get(words[1], words[1])
                totals[key.replace("\\", "")] = float(words[2])
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if scale is None or not totals:
        fail(f"{path}: no *C_UNIT or no *D_NET")
    return {name: value * scale for name, value in totals.items()}


def compare_parasitics(label, before, after):
    missing = sorted(set(before) ^ set(after))
    if missing:
        fail(f"{label}: {len(missing)} nets are in one parasitics file only, such as {missing[0]}")
    changed = [name for name in before if abs(after[name] - before[name]) > 1e-9]
    return changed, sum(before.values()), sum(after.values())


# Density rules from the trial's density run
def density_rules(run):
    checked = []
    with open(need(os.path.join(run, "drc", "density.log"))) as log:
        for line in log:
            match = re.search(r"Executing rule (\S+)", line)
            if match and match.group(1) not in checked:
                checked.append(match.group(1))
    if not checked:
        fail(f"{run}/drc/density.log names no rule, so density did not run")
    markers = collections.defaultdict(list)
    with open(need(os.path.join(run, "drc", "density.lyrdb"))) as database:
        text = database.read()
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']+)'?</category>", item)
        if category is None or category.group(1) not in checked:
            fail(f"{run}/drc/density.lyrdb: a marker of no rule that ran")
        ratio = re.search(r"ratio_percent\s*:\s*([0-9.]+)", item)
        limit = re.search(r"limit_percent\s*:\s*([0-9.]+ \(\w+\))", item)
        markers[category.group(1)].append((float(ratio.group(1)) if ratio else None, limit.group(1) if limit else ""))
    return checked, markers


def slack_figures(report):
    figures = report.get("figures", {})
    values = {}
    for mode in MODES:
        for corner, name in CORNERS.items():
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{name}_ns"
                if key not in figures:
                    fail(f"{key} is not among the run's figures")
                values[(mode, corner, kind)] = figures[key]
    return values


# Worst slack of the paths that start or end at a port, by port group
def port_slacks(run):
    worst = {}
    for mode in MODES:
        for corner, name in CORNERS.items():
            path = need(os.path.join(run, "timing", mode, name, "sta.tsv"))
            count = 0
            with open(path) as table:
                for line in table:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack":
                        continue
                    if len(fields) != 7:
                        fail(f"{path}: unparsed line: {line.strip()}")
                    kind = "setup" if fields[1] == "max" else "hold"
                    for point in (fields[5], fields[6]):
                        if "/" not in point:
                            group = re.split(r"[_\[]", point)[0]
                            key = (mode, corner, kind, group)
                            worst[key] = min(worst.get(key, float("inf")), float(fields[4]))
                            count += 1
            if count == 0:
                fail(f"{path}: no port path")
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=5, action="append", required=True,
                    metavar=("REVISION", "TRIAL", "UNFILLED", "FILLED_DEF", "PROBE"))
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = ["Fill trial", "==========", ""]
counted = True
timing = {}
for revision, trial_run, unfilled_run, filled_def, probe in arguments.run:
    trial_report = json.load(open(need(os.path.join(trial_run, "report.json"))))
    unfilled_report = json.load(open(need(os.path.join(unfilled_run, "report.json"))))
    print(f"fill_trial_report: {revision}: trial verdict {trial_report['verdict']}")

    # Fill shapes
    units, fills, segments = read_def(filled_def)
    lengths = nets_near_fill(units, fills, segments)
    print(f"fill_trial_report: {revision}: {sum(len(boxes) for boxes in fills.values())} fill shapes, "
          f"{len(lengths)} nets with wires within {NEAR_UM} um of fill")
    text += [f"{revision}: fill", "-" * (len(revision) + 6), "",
             ".. list-table::", "   :header-rows: 1", "", "   * - Layer", "     - Shapes", "     - Area (um2)"]
    for layer in sorted(fills):
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in fills[layer]) / units / units
        text += [f"   * - {layer}", f"     - {len(fills[layer])}", f"     - {area:.0f}"]
    text.append("")

    # Density by rule
    checked, markers = density_rules(trial_run)
    text += [f"{revision}: density", "-" * (len(revision) + 9), "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Rule", "     - Result", "     - Markers", "     - Density (%)", "     - Limit (%)"]
    for rule in checked:
        ratios = [ratio for ratio, _ in markers.get(rule, []) if ratio is not None]
        limits = sorted(set(limit for _, limit in markers.get(rule, [])))
        figure = ""
        if ratios:
            figure = f"{min(ratios):.2f}" if len(ratios) == 1 else f"{min(ratios):.2f} to {max(ratios):.2f}"
        result = "fail" if markers.get(rule) else "pass"
        text += [f"   * - {rule}", f"     - {result}", f"     - {len(markers.get(rule, []))}", f"     - {figure}",
                 f"     - {', '.join(limits)}"]
        print(f"fill_trial_report: {revision}: density {rule} {result} markers={len(markers.get(rule, []))} "
              f"{figure} {', '.join(limits)}")
    text.append("")

    # Parasitics of sign-off, unfilled and filled
    signoff_slow = {}
    for corner, name in CORNERS.items():
        trial = read_spef(os.path.join(trial_run, "parasitics", f"{name}.spef"))
        unfilled = read_spef(os.path.join(unfilled_run, "parasitics", f"{name}.spef"))
        changed, before, after = compare_parasitics(revision, unfilled, trial)
        print(f"fill_trial_report: {revision}: {corner}: {len(changed)} of {len(unfilled)} nets changed capacitance, "
              f"total {before:.3f} pF unfilled, {after:.3f} pF filled")
        text.append(f"Sign-off's extraction at the {corner} corner: {len(changed)} of {len(unfilled)} nets change "
                    f"capacitance with the fill (total {before:.3f} pF unfilled, {after:.3f} pF filled).")
        counted = counted and bool(changed)
        if corner == "slow":
            signoff_slow = (unfilled, trial)

    # Parasitics of the probe, with the fill tied to ground
    reference = read_spef(os.path.join(unfilled_run, "parasitics", "typ_1p20V_25C.spef"))
    plain = read_spef(os.path.join(probe, "unfilled.spef"))
    grounded = read_spef(os.path.join(probe, "grounded.spef"))
    _, reference_total, plain_total = compare_parasitics(f"{revision} probe", reference, plain)
    if abs(plain_total - reference_total) > 1e-3 * reference_total:
        fail(f"{revision}: the probe reads {plain_total:.3f} pF without fill, sign-off {reference_total:.3f} pF")
    changed, before, after = compare_parasitics(f"{revision} probe", plain, grounded)
    rise = 100.0 * (after / before - 1.0)
    print(f"fill_trial_report: {revision}: probe: {len(changed)} of {len(plain)} nets changed capacitance with "
          f"grounded fill, total {before:.3f} pF to {after:.3f} pF ({rise:+.2f}%)")
    text.append(f"With every fill shape tied to VSS, the same extraction at nominal capacitance changes "
                f"{len(changed)} of {len(plain)} nets, and the total from {before:.3f} pF to {after:.3f} pF "
                f"({rise:+.2f}%).")

    # Nets with the most wire next to fill
    samples = [net.replace("\\", "") for net, _ in lengths.most_common()]
    samples = [name for name in samples if name in plain][:SAMPLE_NETS]
    if len(samples) < SAMPLE_NETS:
        fail(f"{revision}: only {len(samples)} nets with wires next to fill are in the parasitics")
    text += ["", ".. list-table::", "   :header-rows: 1", "",
             "   * - Net", "     - Wire next to fill (um)", "     - Sign-off, unfilled, slow (fF)",
             "     - Sign-off, filled, slow (fF)", "     - Nominal, unfilled (fF)", "     - Nominal, grounded fill (fF)"]
    for name in samples:
        length = max(value for net, value in lengths.items() if net.replace("\\", "") == name)
        text += [f"   * - ``{name}``", f"     - {length:.0f}", f"     - {signoff_slow[0][name] * 1e3:.2f}",
                 f"     - {signoff_slow[1][name] * 1e3:.2f}", f"     - {plain[name] * 1e3:.2f}",
                 f"     - {grounded[name] * 1e3:.2f}"]
    text.append("")

    timing[revision] = (slack_figures(unfilled_report), slack_figures(trial_report),
                        port_slacks(unfilled_run), port_slacks(trial_run))

# Timing only where the extraction sees the fill
if not counted:
    same = all(before == after for unfilled_slacks, trial_slacks, _, _ in timing.values()
               for before, after in [(unfilled_slacks[key], trial_slacks[key]) for key in unfilled_slacks])
    line = ("The extraction does not count the fill, so the trial gives no timing figure. "
            f"Its slack figures {'equal' if same else 'differ from'} the unfilled run's.")
    print(f"fill_trial_report: {line}")
    text += ["Timing", "------", "", line, ""]
else:
    text += ["Timing", "------", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Revision", "     - Mode", "     - Corner", "     - Check", "     - Paths",
             "     - Unfilled (ns)", "     - Filled (ns)"]
    for revision, (unfilled_slacks, trial_slacks, unfilled_ports, trial_ports) in timing.items():
        for key in unfilled_slacks:
            text += [f"   * - {revision}", f"     - {key[0]}", f"     - {key[1]}", f"     - {key[2]}", "     - all",
                     f"     - {unfilled_slacks[key]:.3f}", f"     - {trial_slacks[key]:.3f}"]
        for key in sorted(unfilled_ports):
            if key not in trial_ports:
                fail(f"{revision}: port group {key} has no path in the trial")
            text += [f"   * - {revision}", f"     - {key[0]}", f"     - {key[1]}", f"     - {key[2]}",
                     f"     - ``{key[3]}_*``", f"     - {unfilled_ports[key]:.3f}", f"     - {trial_ports[key]:.3f}"]
    text.append("")
    print("fill_trial_report: the extraction counts the fill; timing compared")

with open(arguments.out, "w") as output:
    output.write("\n".join(text) + "\n")
print(f"fill_trial_report: wrote {arguments.out}")
