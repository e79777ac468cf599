#!/usr/bin/env python3
"""Clock gate and register load shares of a simulation run."""

import argparse
import re
import statistics
import sys

WINDOW = re.compile(
    r"^GATE_ACTIVITY window (\S+) core=(\d+) video=(\d+) axi=(\d+) start_ns=([\d.]+) end_ns=([\d.]+) "
    r"resets_inside=(\d+)$")
GATE = re.compile(
    r"^GATE_ACTIVITY gate (\S+) enabled=(\d+) clocks=(\d+) pulses=(\d+) unknown=(\d+) test_enable=(\d+)$")
REGISTER = re.compile(r"^GATE_ACTIVITY register (\S+) ([\w:|]+) enabled=(\d+) clocks=(\d+) unknown=(\d+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CELL_LINE = re.compile(r"^\s*sg13g2_\w+\s", re.MULTILINE)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
FLOP = re.compile(r"sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp)_\d+$")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
GATE_CELL = "sg13g2_slgcp_1"
AXI_CLOCK_GATE = "u_clock_reset.u_axi_clock_gate"
ROOTS = {"clk_core": "core", "clk_video": "video"}


class ActivityError(Exception):
    pass


def read_log(path):
    """Return the window, the gates and the register groups that the run printed."""
    window = None
    gates = {}
    registers = {}
    passed = False
    failed = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("BENCH PASS"):
                passed = True
            if "BENCH FAIL" in line:
                failed = True
            if not line.startswith("GATE_ACTIVITY"):
                continue
            match = WINDOW.match(line)
            if match:
                if window:
                    raise ActivityError(f"line {number}: a second window line")
                window = {
                    "scope": match.group(1),
                    "core": int(match.group(2)),
                    "video": int(match.group(3)),
                    "axi": int(match.group(4)),
                    "start_ns": float(match.group(5)),
                    "end_ns": float(match.group(6)),
                    "resets_inside": int(match.group(7)),
                }
                continue
            match = GATE.match(line)
            if match:
                name = match.group(1)
                if name in gates:
                    raise ActivityError(f"line {number}: gate {name} reported twice")
                gates[name] = {
                    "enabled": int(match.group(2)),
                    "clocks": int(match.group(3)),
                    "pulses": int(match.group(4)),
                    "unknown": int(match.group(5)),
                    "test_enable": int(match.group(6)),
                }
                continue
            match = REGISTER.match(line)
            if match:
                name = match.group(1)
                if name in registers:
                    raise ActivityError(f"line {number}: register probe {name} reported twice")
                registers[name] = {
                    "register": match.group(2),
                    "enabled": int(match.group(3)),
                    "clocks": int(match.group(4)),
                    "unknown": int(match.group(5)),
                }
                continue
            raise ActivityError(f"line {number}: unparsed activity line: {line}")
    if not passed or failed:
        raise ActivityError("the simulation did not print BENCH PASS, or printed BENCH FAIL")
    if not gates and not registers:
        raise ActivityError("the log holds no gate or register lines")
    if not gates:
        raise ActivityError("the log holds no gate lines")
    if not window:
        raise ActivityError("the log holds no window line")
    return window, gates, registers


def check_counts(window, gates, registers):
    """Give each gate and register group its clock, and fail on counts that can't be trusted."""
    if window["resets_inside"]:
        raise ActivityError(f"{window['resets_inside']} reset pin edges fell inside the counting window")
    if window["core"] == 0:
        raise ActivityError("the window counted no core clock cycle")
    domains = {name: window[name] for name in ("core", "video", "axi")}
    for kind, table in (("gate", gates), ("register", registers)):
        for name, counts in table.items():
            if counts["clocks"] == 0:
                raise ActivityError(f"{kind} {name} reports zero clock cycles")
            if counts["enabled"] > counts["clocks"]:
                raise ActivityError(f"{kind} {name} has more enabled cycles than clock cycles")
            if counts["unknown"]:
                raise ActivityError(f"{kind} {name} saw an unknown enable on {counts['unknown']} edges")
            if kind == "gate" and counts["test_enable"]:
                raise ActivityError(f"gate {name} saw test_enable other than low on {counts['test_enable']} edges")
            if kind == "gate" and counts["pulses"] != counts["enabled"]:
                raise ActivityError(f"gate {name} passed {counts['pulses']} pulses for {counts['enabled']} "
                                    "enabled cycles")
            matches = [domain for domain, cycles in domains.items() if cycles == counts["clocks"]]
            if len(matches) != 1:
                raise ActivityError(f"{kind} {name}: {counts['clocks']} clock cycles match no single clock "
                                    f"of the window {domains}")
            counts["clock"] = matches[0]


def local_name(path, prefix, suffix=""):
    """Return a hierarchical name below the block."""
    if not path.startswith(prefix):
        raise ActivityError(f"{path} lies outside the block {prefix.rstrip('.')}")
    name = path[len(prefix):]
    if suffix:
        if not name.endswith(suffix):
            raise ActivityError(f"{path} does not end in {suffix}")
        name = name[:-len(suffix)]
    return name


def read_netlist(path):
    """Return each clock gate's flip-flop count, the flops on each root clock and every flop's name."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        raise ActivityError(f"{path}: no cell instance read")
    listed = len(CELL_LINE.findall(text))
    parsed = sum(1 for cell, _ in cells.values() if cell.startswith("sg13g2_"))
    if listed != parsed:
        raise ActivityError(f"{path}: {listed} standard cell lines but {parsed} instances parsed")

    # Drivers of clock nets
    drivers = {}
    gate_names = set()
    for name, (cell, pins) in cells.items():
        if cell == GATE_CELL:
            if not name.endswith(".u_cell"):
                raise ActivityError(f"{path}: clock gate cell {name} is not a wrapper's u_cell")
            gate = name[:-len(".u_cell")]
            gate_names.add(gate)
            drivers[pins["GCLK"]] = ("gate", gate)
        elif BUFFER.match(cell):
            drivers[pins["X"]] = ("buffer", pins["A"])

    # Trace each flop's clock to its nearest gate or root
    gate_flops = {gate: 0 for gate in gate_names}
    root_flops = {}
    flop_names = []
    for name, (cell, pins) in cells.items():
        if not FLOP.match(cell):
            continue
        flop_names.append(name)
        net = pins.get("CLK")
        seen = set()
        while net in drivers and drivers[net][0] == "buffer" and net not in seen:
            seen.add(net)
            net = drivers[net][1]
        if net in drivers and drivers[net][0] == "gate":
            gate_flops[drivers[net][1]] += 1
        else:
            root_flops[net] = root_flops.get(net, 0) + 1
    if not flop_names:
        raise ActivityError(f"{path}: no flip-flop found")
    return gate_flops, root_flops, flop_names


def family(name):
    """Return the generate family of a hierarchical name."""
    return re.sub(r"\[\d+\]", "[*]", name)


def share(value):
    """Return a share as a percentage with three significant figures."""
    if value == 0:
        return "0"
    return f"{100.0 * value:.3g} %"


def build_rows(window, gates, registers, prefix, netlist):
    """Return the table's rows, one per family."""
    gate_flops, root_flops, flop_names = netlist if netlist else (None, None, None)
    if gate_flops is not None:
        logged = {local_name(name, prefix, ".u_activity") for name in gates}
        missing = sorted(set(gate_flops) - logged)
        extra = sorted(logged - set(gate_flops))
        if missing or extra:
            raise ActivityError(f"gates in the netlist but not the log: {missing[:5]}; "
                                f"in the log but not the netlist: {extra[:5]}")

    families = {}
    for name, counts in gates.items():
        local = local_name(name, prefix, ".u_activity")
        kind = "AXI clock divider" if local == AXI_CLOCK_GATE else "clock gate"
        flops = gate_flops[local] if gate_flops is not None else None
        if flops == 0:
            raise ActivityError(f"gate {local} clocks no flip-flop in the netlist")
        families.setdefault((kind, family(local)), []).append((counts, flops))
    for name, counts in registers.items():
        # A probe names one register, or a label and the registers that share its load condition
        label, _, listed = counts["register"].partition(":")
        scope = local_name(name.rsplit(".", 1)[0], prefix)
        local = scope + "." + label
        flops = None
        if flop_names is not None:
            flops = 0
            for register in (listed or label).split("|"):
                flops += sum(1 for flop in flop_names
                             if flop.startswith(f"{scope}.{register}[") or flop.startswith(f"{scope}.{register}$"))
            if flops == 0:
                raise ActivityError(f"register group {local} has no flip-flop in the netlist")
        families.setdefault(("ungated register", family(local)), []).append((counts, flops))

    rows = []
    for (kind, group), members in sorted(families.items(), key=lambda item: (item[0][0] != "clock gate",
                                                                              item[0][0], item[0][1])):
        clocks = {counts["clock"] for counts, _ in members}
        if len(clocks) != 1:
            raise ActivityError(f"family {group} spans the clocks {sorted(clocks)}")
        own = [counts["enabled"] / counts["clocks"] for counts, _ in members]
        core = [counts["enabled"] / window["core"] for counts, _ in members]
        flops = [count for _, count in members]
        if None in flops:
            register_text = "not read"
        elif len(set(flops)) == 1 and len(flops) > 1:
            register_text = f"{sum(flops)} ({flops[0]} each)"
        else:
            register_text = str(sum(flops))
        rows.append([group, kind, "clk_" + clocks.pop(), str(len(members)), register_text,
                     share(min(own)), share(statistics.mean(own)), share(max(own)),
                     share(min(core)), share(statistics.mean(core)), share(max(core))])
    return rows


def write_table(path, rows, window, log_path, netlist_path, root_flops):
    """Write the rows as a reStructuredText list table."""
    header = ["Group", "Kind", "Clock", "Instances", "Registers",
              "Own clock min", "Own clock mean", "Own clock max", "Core min", "Core mean", "Core max"]
    lines = [
        f"Load shares from {log_path}: {window['core']} clk_core, {window['video']} clk_video and "
        f"{window['axi']} clk_axi cycles from {window['start_ns']:.3f} ns to {window['end_ns']:.3f} ns.",
        "",
    ]
    if root_flops is not None:
        roots = ", ".join(f"{count} on {net}" for net, count in sorted(root_flops.items()))
        lines += [f"Flip-flops of {netlist_path} outside the clock gates: {roots}.", ""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulation log with the activity lines")
    parser.add_argument("table", help="reStructuredText table to write")
    parser.add_argument("--netlist", help="synthesized netlist for the register counts")
    arguments = parser.parse_args()

    try:
        # Read the run
        window, gates, registers = read_log(arguments.log)
        print(f"gate_activity: {len(gates)} gates, {len(registers)} register groups, {window['core']} core cycles")
        check_counts(window, gates, registers)
        prefix = window["scope"].rsplit(".", 1)[0] + "."

        # Read the netlist
        netlist = None
        if arguments.netlist:
            netlist = read_netlist(arguments.netlist)
            print(f"gate_activity: {sum(netlist[0].values())} flip-flops behind {len(netlist[0])} gates in "
                  f"{arguments.netlist}")

        # Write the table
        rows = build_rows(window, gates, registers, prefix, netlist)
        write_table(arguments.table, rows, window, arguments.log, arguments.netlist,
                    netlist[1] if netlist else None)
    except (ActivityError, OSError, KeyError) as error:
        print(f"gate_activity: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    print(f"gate_activity: {len(rows)} groups written to {arguments.table}")


if __name__ == "__main__":
    main()
