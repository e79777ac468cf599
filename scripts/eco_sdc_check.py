#!/usr/bin/env python3
"""ECO constraints against the base's."""

import argparse
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]$")


def read(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]


def core_period(lines):
    for line in lines:
        match = re.match(r"create_clock -name clk_core -period (\S+)", line)
        if match:
            return float(match.group(1))
    raise SystemExit("eco_sdc_check: FAIL no clk_core in the base constraints")


def expected_share(port, direction, shares):
    if port.startswith("vm_"):
        return shares["vm"]
    if direction == "output" and (port.startswith("flt_") or port.startswith("sts_")):
        return shares["fault"]
    return None


def compare(mode, base, eco, shares):
    failures = []
    period = core_period(base)
    if len(base) != len(eco):
        failures.append(f"{mode}: {len(base)} constraints in the base, {len(eco)} in the ECO")
        return failures, 0
    changed = 0
    for base_line, eco_line in zip(base, eco):
        eco_match = DELAY.match(eco_line)
        share = None
        if eco_match and "-max" in eco_match.group(4):
            share = expected_share(eco_match.group(5), eco_match.group(1), shares) if mode == "func" else None
        if share is None:
            if base_line != eco_line:
                failures.append(f"{mode}: differs from the base: {eco_line}")
            continue
        base_match = DELAY.match(base_line)
        if not base_match or base_match.group(5) != eco_match.group(5) or base_match.group(3) != eco_match.group(3):
            failures.append(f"{mode}: no base constraint beside {eco_line}")
            continue
        value = float(eco_match.group(2))
        want = share * period
        if abs(value - want) > 0.0005:
            failures.append(f"{mode}: {eco_match.group(5)} {eco_match.group(1)} delay {value:.4f} ns, not {want:.4f} ns "
                            f"({100 * share:.0f}% of {period} ns)")
        changed += 1
    return failures, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", nargs=2, metavar=("BASE", "ECO"), required=True)
    parser.add_argument("--shift", nargs=2, metavar=("BASE", "ECO"), required=True)
    parser.add_argument("--vm-share", type=float, default=0.55)
    parser.add_argument("--fault-share", type=float, default=0.50)
    args = parser.parse_args()
    shares = {"vm": args.vm_share, "fault": args.fault_share}

    failures = []
    for mode, (base_path, eco_path) in (("func", args.func), ("shift", args.shift)):
        mode_failures, changed = compare(mode, read(base_path), read(eco_path), shares)
        failures += mode_failures
        print(f"eco_sdc_check: {mode}: {changed} port delays at the ECO's budgets, "
              f"{len(mode_failures)} faults")
        if mode == "func" and changed == 0:
            failures.append("func: no vehicle-motion, fault or status port delay found")
    for failure in failures[:20]:
        print(f"eco_sdc_check: {failure}")
    if failures:
        print(f"eco_sdc_check: FAIL {len(failures)} faults")
        return 1
    print("eco_sdc_check: PASS the ECO's constraints equal the base's but for its port budgets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
