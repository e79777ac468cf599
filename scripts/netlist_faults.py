#!/usr/bin/env python3
"""Broken copies of a gate-level netlist, for seeing the scan and reset checks fail."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains

DROP_CHAIN = 2
SKIP_CHAIN = 3
ENABLE_CHAIN = 5
TIED_CHAIN = 6
VIDEO_CHAIN = 7


class FaultError(Exception):
    pass


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return f"\\{name} "


def instance_span(text, instance):
    """Return the start and end of an instance statement in the netlist text."""
    match = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(instance).rstrip()) + r"\s*\(", text, re.M)
    if match is None:
        raise FaultError(f"no instance {instance} in the text")
    return match.start(), text.index(";", match.end()) + 1


def pin_text(text, instance, pin):
    start, end = instance_span(text, instance)
    match = re.search(r"\." + pin + r"\s*\(([^()]*)\)", text[start:end])
    if match is None:
        raise FaultError(f"{instance} has no pin {pin}")
    net = match.group(1).strip()
    return f"{net} " if net.startswith("\\") else net


def connect(text, instance, pin, net):
    """Return the text with one pin of an instance connected to another net."""
    start, end = instance_span(text, instance)
    statement, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", lambda match: f".{pin}({net})", text[start:end])
    if count != 1:
        raise FaultError(f"{instance} has {count} pins {pin}")
    return text[:start] + statement + text[end:]


def trace(graph):
    """Return each chain's flops in shift order."""
    output_ports = graph.output_bits()
    scan_mode_nets = graph.scan_mode_nets()
    on_chain = {}
    return {chain: scan_chains.trace_chain(graph, chain, scan_mode_nets, output_ports, on_chain)[0]
            for chain in range(scan_chains.CHAINS)}


def output_register(graph, port):
    """Return the flop behind an output port, through buffers."""
    net = graph.port_net(port)
    while net in graph.driver:
        instance, pin = graph.driver[net]
        cell = graph.cell[instance]
        if pin in ("Q", "Q_N"):
            return instance
        if not scan_chains.BUFFER.match(cell):
            raise FaultError(f"{port} is driven by {cell} {instance}, not a register")
        net = graph.pin_net(instance, "A")
    raise FaultError(f"{port} has no driver")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("folder", help="where the broken copies are written")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    options = parser.parse_args()

    print(f"netlist_faults: reading {options.netlist}", flush=True)
    with open(options.netlist) as handle:
        text = handle.read()
    try:
        graph = scan_chains.Graph(scan_chains.Netlist(options.netlist), scan_chains.read_cell_outputs(options.models))
        chains = trace(graph)
        faults = {}

        # Skip one flop of a chain
        flops = chains[SKIP_CHAIN]
        skipped = flops[len(flops) // 2]
        following = flops[len(flops) // 2 + 1]
        source = pin_text(text, skipped, "SCD")
        faults["scan_skip"] = (connect(text, following, "SCD", source),
                               f"chain {SKIP_CHAIN}: {following} takes SCD from {source}, skipping {skipped}")

        # Take one flop off a chain cleanly
        flops = chains[DROP_CHAIN]
        dropped = flops[len(flops) // 4]
        following = flops[len(flops) // 4 + 1]
        source = pin_text(text, dropped, "SCD")
        broken = connect(connect(text, following, "SCD", source), dropped, "SCD", "1'b0")
        faults["scan_drop"] = (broken, f"chain {DROP_CHAIN}: {following} takes SCD from {source}, {dropped} has SCD "
                                       f"tied low")

        # Hold one flop out of shift
        flop = chains[ENABLE_CHAIN][len(chains[ENABLE_CHAIN]) // 3]
        faults["scan_enable"] = (connect(text, flop, "SCE", "1'b0"), f"chain {ENABLE_CHAIN}: {flop} has SCE tied low")

        # Tie off a chain input
        port = f"scan_in[{TIED_CHAIN}]"
        broken = text
        loads = graph.loads.get(graph.port_net(port), [])
        if not loads:
            raise FaultError(f"{port} drives nothing")
        for instance, pin in loads:
            broken = connect(broken, instance, pin, "1'b0")
        faults["scan_tied"] = (broken, f"chain {TIED_CHAIN}: {', '.join(name for name, _ in loads)} tied low in "
                                       f"place of {port}")

        # Move one video flop to the core clock
        flop = chains[VIDEO_CHAIN][len(chains[VIDEO_CHAIN]) // 2]
        faults["scan_clock"] = (connect(text, flop, "CLK", "clk_core"),
                                f"chain {VIDEO_CHAIN}: {flop} clocked by clk_core")

        # Keep an output register out of reset
        register = output_register(graph, "flt_frozen")
        faults["reset_tied"] = (connect(text, register, "RESET_B", "1'b1"),
                                f"flt_frozen: register {register} has RESET_B tied high")
    except (scan_chains.TraceError, FaultError) as error:
        print(f"netlist_faults: FAIL {error}")
        return 1

    # Write the copies
    os.makedirs(options.folder, exist_ok=True)
    for name, (broken, change) in faults.items():
        path = os.path.join(options.folder, f"{name}.v")
        with open(path, "w") as handle:
            handle.write(broken)
        print(f"netlist_faults: {path}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
