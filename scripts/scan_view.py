#!/usr/bin/env python3
"""Scan chain view of a routed netlist."""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains

AXI_GATE = "u_clock_reset.u_axi_clock_gate.u_cell"
RISING_FLOP = re.compile(r"sg13g2_sdf\w+$")
DEF_SPECIAL = re.compile(r"([\[\]/\\])")


class ViewError(Exception):
    pass


def def_name(name):
    if re.search(r"[\s;#]", name):
        raise ViewError(f"instance name '{name}' cannot be written in DEF")
    return DEF_SPECIAL.sub(r"\\\1", name)


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def trace(netlist, models):
    """Return the design name and each chain as traced through the netlist."""
    graph = scan_chains.Graph(scan_chains.Netlist(netlist), scan_chains.read_cell_outputs(models))
    scan_mode_nets = graph.scan_mode_nets()
    output_ports = graph.output_bits()
    scan_flops = [name for name in graph.netlist.instances if scan_chains.is_scan_flop(graph, name)]
    if AXI_GATE not in graph.netlist.instances:
        raise ViewError(f"no AXI clock gate {AXI_GATE}")

    # Trace every chain with what lies on each link
    on_chain = {}
    chains = []
    for chain in range(scan_chains.CHAINS):
        links = []
        flops, inverted = scan_chains.trace_chain(graph, chain, scan_mode_nets, output_ports, on_chain, links)
        if not flops:
            raise ViewError(f"chain {chain} holds no flop")
        clocks = set()
        gated = 0
        axi = 0
        elements = []
        for flop in flops:
            cell, pins = graph.netlist.instances[flop]
            root, clock_inverted, gates = scan_chains.clock_path(graph, graph.pin_net(flop, "CLK"))
            if not RISING_FLOP.match(cell) or clock_inverted:
                raise ViewError(f"chain {chain}: {flop} ({cell}) does not shift on a rising clock edge")
            clocks.add(root)
            if AXI_GATE in gates:
                axi += 1
            elif gates:
                gated += 1
            elements.append((flop, "SCD", "Q" if "Q" in pins else "Q_N"))
        if clocks != {scan_chains.CHAIN_CLOCK[chain]}:
            found = ", ".join(sorted(str(clock) for clock in clocks))
            raise ViewError(f"chain {chain} is clocked by {found}, not {scan_chains.CHAIN_CLOCK[chain]} alone")
        chains.append({
            "chain": chain,
            "scan_in": f"scan_in[{chain}]",
            "scan_out": f"scan_out[{chain}]",
            "clock": scan_chains.CHAIN_CLOCK[chain],
            "flops": elements,
            "inverted": inverted,
            "gated": gated,
            "axi": axi,
            "links": [(source, target, pin, [(name, graph.cell[name]) for name in path], parity)
                      for source, target, pin, path, parity in links],
        })

    # Check that every scan flop is on a chain
    left_off = [name for name in scan_flops if name not in on_chain]
    if left_off:
        raise ViewError(f"{len(left_off)} scan flops on no chain, first {left_off[0]}")
    return graph.netlist.name, chains


def link_text(instances, parity):
    """Describe the cells on one link and whether it inverts."""
    if not instances:
        return "a wire"
    names = ", ".join(f"{name} {cell}" for name, cell in instances)
    inverters = sum(1 for _, cell in instances if scan_chains.INVERTER.match(cell))
    if parity:
        return f"{names} (inverts)"
    if inverters:
        return f"{names} ({inverters} inverters, not inverted)"
    return names


def chain_notes(record):
    """Return the comment lines of one chain, and the note of each flop whose incoming link passes a cell."""
    chain = record["chain"]
    length = len(record["flops"])
    inversion = "inverted" if record["inverted"] else "not inverted"
    links = record["links"]
    notes = [
        f"chain {chain}: {record['scan_in']} to {record['scan_out']}, {length} flops on the rising edge of "
        f"{record['clock']}, {inversion}",
        f"chain {chain}: {record['gated']} flops behind data clock gates, {record['axi']} behind the AXI clock "
        f"gate, {length - record['gated'] - record['axi']} on the free clock",
        f"{record['scan_in']} to the first flop through {link_text(links[0][3], links[0][4])}",
        f"last flop to the scan_mode gate {links[-2][1]} (pin {links[-2][2]}) through "
        f"{link_text(links[-2][3], links[-2][4])}, gate to {record['scan_out']} through "
        f"{link_text(links[-1][3], links[-1][4])}",
    ]
    between = {}
    for source, target, pin, instances, parity in links[1:-2]:
        if instances:
            between[target] = f"link from the flop above through {link_text(instances, parity)}"
    return notes, between


def render_view(design, revision, chains):
    """Return the text of the view."""
    inner = [link for record in chains for link in record["links"][1:-2]]
    passing = sum(1 for link in inner if link[3])
    inverting = sum(1 for link in inner if any(scan_chains.INVERTER.match(cell) for _, cell in link[3]))
    inverted = sum(1 for link in inner if link[4])
    lines = [
        f"# Scan chains of {design}, {revision} revision",
        "# Generated by scripts/scan_view.py from the routed netlist. Each chain lists its flops in shift",
        "# order, from scan_in to scan_out, with the scan data pin and the output that feeds the next flop.",
        "# PARTITION names the clock port and MAXBITS the chain length. A comment inside a chain names the",
        "# cells on the link into the flop below it, wherever that link passes any.",
        f"# Of {len(inner)} links between flops, {passing} pass buffers, delay cells or inverters. {inverting} of",
        f"# these pass inverters, and {inverted} invert. No chain has a lockup latch.",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {design} ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "",
        f"SCANCHAINS {len(chains)} ;",
    ]
    for record in chains:
        notes, between = chain_notes(record)
        lines.append(f"- chain_{record['chain']}")
        lines += [f"  # {note}" for note in notes]
        lines.append(f"  + PARTITION {record['clock']} MAXBITS {len(record['flops'])}")
        lines.append(f"  + START PIN {record['scan_in']}")
        lines.append("  + ORDERED")
        for name, in_pin, out_pin in record["flops"]:
            if name in between:
                lines.append(f"    # {between[name]}")
            lines.append(f"    {def_name(name)} ( IN {in_pin} ) ( OUT {out_pin} )")
        lines.append(f"  + STOP PIN {record['scan_out']} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    return "\n".join(lines) + "\n"


def read_view(path):
    """Return the design, the chains and the comment lines of a scan view, or raise on any line it cannot parse."""
    tokens = []
    comments = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            for index, word in enumerate(words):
                if word.startswith("#"):
                    comments.append(" ".join(words[index:]))
                    words = words[:index]
                    break
            tokens += [(word, number) for word in words]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"view ends early, expected {expected or 'more'}")
        word, number = tokens[position]
        if expected is not None and word != expected:
            raise ViewError(f"line {number}: expected '{expected}', found '{word}'")
        position += 1
        return word

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    # Header
    design = None
    while peek() != "SCANCHAINS":
        keyword = take()
        if keyword == "VERSION":
            take("5.8")
        elif keyword == "DIVIDERCHAR":
            take('"/"')
        elif keyword == "BUSBITCHARS":
            take('"[]"')
        elif keyword == "DESIGN":
            design = take()
        elif keyword == "UNITS":
            take("DISTANCE")
            take("MICRONS")
            take()
        else:
            raise ViewError(f"line {tokens[position - 1][1]}: unexpected '{keyword}' in the header")
        take(";")
    if design is None:
        raise ViewError("no DESIGN statement")

    # Chains
    take("SCANCHAINS")
    count = int(take())
    take(";")
    chains = []
    while peek() == "-":
        take("-")
        record = {"name": take(), "flops": []}
        while True:
            word = take()
            if word == ";":
                break
            if word != "+":
                raise ViewError(f"line {tokens[position - 1][1]}: expected '+' or ';', found '{word}'")
            keyword = take()
            if keyword == "PARTITION":
                record["clock"] = take()
                if peek() == "MAXBITS":
                    take()
                    record["maxbits"] = int(take())
            elif keyword in ("START", "STOP"):
                take("PIN")
                record[keyword] = take()
            elif keyword == "ORDERED":
                while peek() not in ("+", ";", None):
                    name = plain_name(take())
                    pins = {}
                    while peek() == "(":
                        take("(")
                        direction = take()
                        if direction not in ("IN", "OUT"):
                            raise ViewError(f"line {tokens[position - 1][1]}: unexpected '{direction}'")
                        pins[direction] = take()
                        take(")")
                    record["flops"].append((name, pins.get("IN"), pins.get("OUT")))
            else:
                raise ViewError(f"line {tokens[position - 1][1]}: unexpected '+ {keyword}'")
        chains.append(record)
    take("END")
    take("SCANCHAINS")
    take("END")
    take("DESIGN")
    if position != len(tokens):
        raise ViewError(f"line {tokens[position][1]}: text after END DESIGN")
    if count != len(chains):
        raise ViewError(f"SCANCHAINS {count}, but {len(chains)} chains follow")
    return design, chains, comments


def compare(view_design, view_chains, design, chains):
    """Return a message for each difference between the view and the traced chains."""
    faults = []
    if view_design != design:
        faults.append(f"design {view_design} in the view, {design} in the netlist")
    if len(view_chains) != len(chains):
        faults.append(f"{len(view_chains)} chains in the view, {len(chains)} in the netlist")
    for seen, record in zip(view_chains, chains):
        chain = record["chain"]
        expected = {"name": f"chain_{chain}", "START": record["scan_in"], "STOP": record["scan_out"],
                    "clock": record["clock"], "maxbits": len(record["flops"])}
        labels = {"name": "name", "START": "scan input", "STOP": "scan output", "clock": "clock",
                  "maxbits": "length"}
        for key, value in expected.items():
            if seen.get(key) != value:
                faults.append(f"chain {chain}: {labels[key]} {seen.get(key)} in the view, {value} in the netlist")
        if len(seen["flops"]) != len(record["flops"]):
            faults.append(f"chain {chain}: {len(seen['flops'])} flops listed in the view, "
                          f"{len(record['flops'])} in the netlist")
        for index, (listed, traced) in enumerate(zip(seen["flops"], record["flops"])):
            if listed[0] != traced[0]:
                faults.append(f"chain {chain}: flop {index} is {listed[0]} in the view, {traced[0]} in the netlist")
                break
            if listed[1:] != traced[1:]:
                faults.append(f"chain {chain}: flop {index} {traced[0]} has pins IN {listed[1]} OUT {listed[2]} "
                              f"in the view, IN {traced[1]} OUT {traced[2]} in the netlist")
                break
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("netlist")
    parser.add_argument("--view", required=True, help="the view to write or check")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--revision", required=True)
    options = parser.parse_args()
    start = time.monotonic()
    tag = f"scan_view: {options.revision}"

    # Trace the chains in the netlist
    print(f"{tag}: tracing {options.netlist}", flush=True)
    try:
        design, chains = trace(options.netlist, options.models)
    except (scan_chains.TraceError, ViewError, OSError, ValueError) as error:
        print(f"{tag}: FAIL cannot trace the netlist: {error}")
        return 1
    for record in chains:
        print(f"{tag}: chain {record['chain']} {record['scan_in']} to {record['scan_out']}, {record['clock']}, "
              f"{len(record['flops'])} flops", flush=True)

    # Write the view
    if options.action == "write":
        try:
            view_text = render_view(design, options.revision, chains)
            with open(options.view, "w") as handle:
                handle.write(view_text)
        except (ViewError, OSError) as error:
            print(f"{tag}: FAIL cannot write {options.view}: {error}")
            return 1
        print(f"{tag}: wrote {options.view} in {time.monotonic() - start:.1f} s")
        return 0

    # Read the view and compare it with the trace
    print(f"{tag}: reading {options.view}", flush=True)
    try:
        view_design, view_chains, comments = read_view(options.view)
    except (ViewError, OSError, ValueError) as error:
        print(f"{tag}: FAIL cannot read the view: {error}")
        return 1
    faults = compare(view_design, view_chains, design, chains)

    # Compare the comments, which carry the edge, inversion and links
    expected = render_view(design, options.revision, chains)
    expected_comments = [line.strip() for line in expected.splitlines() if line.strip().startswith("#")]
    if not faults and comments != expected_comments:
        for index, (seen, wanted) in enumerate(zip(comments + [""] * len(expected_comments), expected_comments)):
            if seen != wanted:
                faults.append(f"comment {index}: '{seen}' in the view, '{wanted}' from the netlist")
                break
        else:
            faults.append(f"{len(comments)} comments in the view, {len(expected_comments)} from the netlist")
    for fault in faults:
        print(f"{tag}: FAIL {fault}")
    elapsed = time.monotonic() - start
    if faults:
        print(f"{tag}: FAIL {len(faults)} differences between the view and the netlist, in {elapsed:.1f} s")
        return 1
    total = sum(len(record["flops"]) for record in chains)
    print(f"{tag}: PASS {len(chains)} chains, {total} flops, ports, clocks, lengths, order and pins as traced, "
          f"in {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
