#!/usr/bin/env python3
"""Workload power by group, from sign-off's per-instance power and the routed DEF."""

import argparse
import json
import re
import sys

GROUPS = ("clock network", "registers", "combinational logic", "macros", "fill, taps and antenna cells")
DRIVER_PINS = {"X", "Y", "GCLK"}


class PowerError(Exception):
    pass


def clock_drivers(def_path):
    """Return the instances that drive a clock net of the DEF, and every clock gate."""
    drivers = set()
    in_nets = False
    statement = ""
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if "+ USE CLOCK" in statement:
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                    if pin in DRIVER_PINS and instance != "PIN":
                        drivers.add(instance.replace("\\", ""))
            statement = ""
    if not drivers:
        raise PowerError(f"{def_path}: no clock net found")
    return drivers


def group_of(instance, cell, drivers):
    """Return the group of one instance."""
    if cell.startswith("RM_IHPSG13_"):
        return "macros"
    if re.match(r"sg13g2_(fill|decap|antenna|tap)", cell) or cell.startswith("sg13g2_sighold"):
        return "fill, taps and antenna cells"
    if cell.startswith("sg13g2_slgcp") or instance in drivers:
        return "clock network"
    if re.match(r"sg13g2_s?df|sg13g2_dl", cell):
        return "registers"
    return "combinational logic"


def read_power(run, drivers):
    """Return the totals by group of a sign-off run folder, and sign-off's own total in mW."""
    totals = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    count = 0
    with open(f"{run}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise PowerError(f"{run}/power/instances.tsv: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                raise PowerError(f"{run}/power/instances.tsv line {number}: unparsed")
            instance, cell = fields[0].replace("\\", ""), fields[1]
            values = [float(value) for value in fields[2:5]]
            group = totals[group_of(instance, cell, drivers)]
            for index in range(3):
                group[index] += values[index] * 1e3
            count += 1
    if count == 0:
        raise PowerError(f"{run}/power/instances.tsv: no instance")
    report = json.load(open(f"{run}/report.json"))
    figure = report.get("figures", {}).get("power_mw")
    if figure is None:
        raise PowerError(f"{run}/report.json: no power_mw figure")
    return totals, float(figure), count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "FOLDER", "DEF"),
                        help="a name, a sign-off run folder with its power check, and the DEF it judged")
    parser.add_argument("--out", required=True, help="table to write (tab-separated)")
    arguments = parser.parse_args()

    rows = []
    try:
        for name, folder, def_path in arguments.run:
            print(f"power_groups: reading {folder} against {def_path}")
            totals, figure, count = read_power(folder, clock_drivers(def_path))
            total = sum(sum(values) for values in totals.values())
            # The groups must add up to sign-off's own total
            if abs(total - figure) > 0.001 * figure:
                raise PowerError(f"{name}: the groups add up to {total:.3f} mW, sign-off gives {figure:.3f} mW")
            print(f"power_groups: {name}: {count} instances, {total:.3f} mW")
            for group in GROUPS:
                internal, switching, leakage = totals[group]
                rows.append([name, group, internal, switching, leakage, internal + switching + leakage])
                print(f"power_groups: {name:8s} {group:30s} internal {internal:8.3f} switching {switching:8.3f}"
                      f" leakage {leakage:7.4f} total {internal + switching + leakage:8.3f} mW")
    except (OSError, ValueError, PowerError) as error:
        print(f"power_groups: FAIL {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("run\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for row in rows:
            handle.write("\t".join([row[0], row[1]] + [f"{value:.4f}" for value in row[2:]]) + "\n")
    print(f"power_groups: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
