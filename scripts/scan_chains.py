#!/usr/bin/env python3
"""Scan chain trace of a gate-level netlist."""

import argparse
import re
import sys

CHAINS = 8
CHAIN_CLOCK = ["clk_core"] * 7 + ["clk_video"]
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
AND2 = re.compile(r"sg13g2_and2_\w+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]")


class TraceError(Exception):
    pass


def read_cell_outputs(paths):
    """Return the output pins of every cell model, by cell name."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for name, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\[[^\]]*\]|\b(wire|reg)\b", "", declaration)
                pins.update(re.findall(r"\w+", declaration))
            outputs[name] = pins
    return outputs


class Netlist:
    """Single-bit connectivity of one flat module: instances, pins, nets and ports."""

    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise TraceError("netlist ends early")
        if expected is not None and token != expected:
            raise TraceError(f"netlist: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def bits(self):
        """Return one net name for each bit of an expression, most significant first."""
        token = self.take()
        if token == "{":
            names = self.bits()
            while self.peek() == ",":
                self.take()
                names += self.bits()
            self.take("}")
            return names
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] in "bB" and len(digits) == int(width):
                return [f"1'b{digit}" for digit in digits]
            return [f"1'b?"] * int(width)
        name = token[1:] if token.startswith("\\") else token
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in self.ports and self.ports[name][1] is not None:
            high, low = self.ports[name][1]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def parse(self):
        while self.peek() not in (None, "module"):
            self.take()
        self.take("module")
        self.name = self.take()
        self.skip_statement()
        while self.peek() not in (None, "endmodule"):
            keyword = self.take()
            if keyword in ("input", "output", "inout"):
                span = None
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    span = (high, low)
                while True:
                    self.ports[self.take()] = (keyword, span)
                    if self.take() == ";":
                        break
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                self.skip_statement()
            elif keyword == "assign":
                target = self.bits()
                self.take("=")
                source = self.bits()
                self.take(";")
                if len(target) != len(source):
                    raise TraceError(f"assign of {len(source)} bits to {len(target)}")
                for left, right in zip(target, source):
                    self.aliases[left] = right
            else:
                name = self.take()
                name = name[1:] if name.startswith("\\") else name
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    names = self.bits() if self.peek() != ")" else []
                    self.take(")")
                    if len(names) == 1:
                        pins[pin] = names[0]
                    else:
                        for index, net in enumerate(reversed(names)):
                            pins[f"{pin}[{index}]"] = net
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                self.instances[name] = (keyword, pins)


class Graph:
    """Drivers and loads of each net, with assigns folded into their source net."""

    def __init__(self, netlist, cell_outputs):
        self.netlist = netlist
        self.cell_outputs = cell_outputs
        self.loads = {}
        self.driver = {}
        self.cell = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in cell_outputs:
                raise TraceError(f"no model of cell {cell} (instance {name})")
            self.cell[name] = cell
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin.split("[")[0] in cell_outputs[cell]:
                    if net in self.driver:
                        raise TraceError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases:
            if net in seen:
                raise TraceError(f"assign loop at {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def pin_net(self, instance, pin):
        return self.resolve(self.netlist.instances[instance][1].get(pin, ""))

    def port_net(self, port):
        return self.resolve(port)

    def output_bits(self):
        """Return the output port bit of each net that drives one."""
        bits = {}
        for port, (direction, span) in self.netlist.ports.items():
            if direction == "output":
                names = [port] if span is None else [f"{port}[{index}]" for index in range(min(span), max(span) + 1)]
                for name in names:
                    bits[self.resolve(name)] = name
        return bits

    def scan_mode_nets(self):
        if "scan_mode" not in self.netlist.ports:
            raise TraceError("no port scan_mode")
        return {net for net, inverted in self.through_buffers(self.port_net("scan_mode")) if not inverted}

    def through_buffers(self, net):
        """Return every (net, inverted) reached from a net through buffers, delay cells and inverters."""
        return [(reached, inverted) for reached, inverted, _ in self.buffer_paths(net)]

    def buffer_paths(self, net):
        """Return every (net, inverted, instances passed) reached from a net through buffers and inverters."""
        reached = [(net, False, ())]
        index = 0
        while index < len(reached):
            current, inverted, path = reached[index]
            index += 1
            for instance, pin in self.loads.get(current, []):
                cell = self.cell[instance]
                if pin == "A" and BUFFER.match(cell):
                    reached.append((self.pin_net(instance, "X"), inverted, path + (instance,)))
                elif pin == "A" and INVERTER.match(cell):
                    reached.append((self.pin_net(instance, "Y"), not inverted, path + (instance,)))
        return reached


def clock_root(graph, net, roots):
    """Return the input port behind a clock net, through buffers, inverters and clock gates."""
    path = []
    while net not in roots:
        path.append(net)
        if net in graph.netlist.ports and graph.netlist.ports[net][0] == "input":
            roots[net] = net
            break
        if net not in graph.driver or len(path) > 1000:
            roots[net] = None
            break
        instance, pin = graph.driver[net]
        cell = graph.cell[instance]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = graph.pin_net(instance, "A")
        elif pin == "GCLK":
            net = graph.pin_net(instance, "CLK")
        else:
            roots[net] = None
            break
    for visited in path:
        roots[visited] = roots[net]
    return roots[net]


def clock_path(graph, net):
    """Return the input port behind a clock net, whether the path inverts, and the clock gates passed."""
    inverted = False
    gates = []
    for _ in range(1000):
        if net in graph.netlist.ports and graph.netlist.ports[net][0] == "input":
            return net, inverted, gates
        if net not in graph.driver:
            break
        instance, pin = graph.driver[net]
        cell = graph.cell[instance]
        if BUFFER.match(cell):
            net = graph.pin_net(instance, "A")
        elif INVERTER.match(cell):
            net = graph.pin_net(instance, "A")
            inverted = not inverted
        elif pin == "GCLK":
            gates.append(instance)
            net = graph.pin_net(instance, "CLK")
        else:
            break
    return None, inverted, gates


def is_scan_flop(graph, instance):
    pins = graph.netlist.instances[instance][1]
    return "SCD" in pins and "SCE" in pins and ("Q" in pins or "Q_N" in pins)


def trace_chain(graph, chain, scan_mode_nets, output_ports, on_chain, links=None):
    """Follow SCD connections from scan_in[chain] to its scan_out and return the flops and inversion.

    Where links is a list, each step is appended to it as (from, to, pin, instances passed, inverted):
    the scan input to the first flop, flop to flop, the last flop to the scan_mode gate, and the gate
    to the scan output."""
    start = f"scan_in[{chain}]"
    net = graph.port_net(start)
    inverted = False
    flops = []
    where = start
    while True:
        sinks = []
        for reached, parity, path in graph.buffer_paths(net):
            if output_ports.get(reached, "").startswith("scan_out["):
                sinks.append(("port", output_ports[reached], parity, None, path))
            for instance, pin in graph.loads.get(reached, []):
                cell = graph.cell[instance]
                if pin == "SCD" and is_scan_flop(graph, instance):
                    sinks.append(("flop", instance, parity, pin, path))
                elif pin in ("A", "B") and AND2.match(cell):
                    other = graph.pin_net(instance, "B" if pin == "A" else "A")
                    if other in scan_mode_nets:
                        sinks.append(("gate", instance, parity, pin, path))
        if not sinks:
            raise TraceError(f"chain {chain}: dead end after {where} ({len(flops)} flops)")
        if len(sinks) > 1:
            names = ", ".join(f"{kind} {name}" for kind, name, *_ in sinks)
            raise TraceError(f"chain {chain}: fork after {where} to {names}")
        kind, name, parity, sink_pin, path = sinks[0]
        if links is not None:
            links.append((where, name, sink_pin, path, parity))
        inverted ^= parity
        if kind == "port":
            raise TraceError(f"chain {chain}: {where} reaches {name} without the scan_mode gate")
        if kind == "gate":
            break
        if name in on_chain:
            raise TraceError(f"chain {chain}: loop at {name}, already on chain {on_chain[name]}")
        on_chain[name] = chain
        flops.append(name)
        where = name
        if "Q" in graph.netlist.instances[name][1]:
            net = graph.pin_net(name, "Q")
        else:
            net = graph.pin_net(name, "Q_N")
            inverted = not inverted

    # Follow the gate to its scan_out port
    gate_ports = []
    for reached, parity, path in graph.buffer_paths(graph.pin_net(name, "X")):
        if reached in output_ports:
            gate_ports.append((output_ports[reached], parity, path))
    expected = f"scan_out[{chain}]"
    if [port for port, *_ in gate_ports] != [expected]:
        found = ", ".join(port for port, *_ in gate_ports) or "no port"
        raise TraceError(f"chain {chain}: gate {name} drives {found}, not {expected}")
    if links is not None:
        links.append((name, expected, None, gate_ports[0][2], gate_ports[0][1]))
    inverted ^= gate_ports[0][1]
    return flops, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--arguments", help="write each chain's length and inversion as simulator plusargs")
    parser.add_argument("--order", help="write each chain's flops in shift order")
    options = parser.parse_args()

    # Read the netlist
    print(f"scan_chains: reading {options.netlist}", flush=True)
    try:
        graph = Graph(Netlist(options.netlist), read_cell_outputs(options.models))
    except (TraceError, OSError, ValueError) as error:
        print(f"scan_chains: FAIL cannot read the netlist: {error}")
        return 1
    scan_flops = sorted(name for name in graph.netlist.instances if is_scan_flop(graph, name))
    chained = set(scan_flops)
    spares = [name for name, (cell, pins) in graph.netlist.instances.items() if "SCD" in pins and name not in chained]
    print(f"scan_chains: {len(graph.netlist.instances)} instances, {len(scan_flops)} scan flops", flush=True)
    if spares:
        print(f"scan_chains: {len(spares)} scan flops with no output connected (spare cells) stay off the chains")

    # Find the scan_mode nets and the output ports
    try:
        scan_mode_nets = graph.scan_mode_nets()
    except TraceError as error:
        print(f"scan_chains: FAIL {error}")
        return 1
    output_ports = graph.output_bits()

    # Trace every chain
    on_chain = {}
    clock_roots = {}
    lengths = {}
    inversions = {}
    orders = {}
    failures = 0
    for chain in range(CHAINS):
        try:
            flops, inverted = trace_chain(graph, chain, scan_mode_nets, output_ports, on_chain)
        except TraceError as error:
            print(f"scan_chains: FAIL {error}")
            failures += 1
            continue

        # Check that one clock shifts the whole chain
        clocks = {}
        for flop in flops:
            root = clock_root(graph, graph.pin_net(flop, "CLK"), clock_roots)
            clocks.setdefault(root, flop)
        if list(clocks) != [CHAIN_CLOCK[chain]]:
            found = ", ".join(f"{root or 'no port'} at {flop}" for root, flop in clocks.items())
            print(f"scan_chains: FAIL chain {chain} is clocked by {found}, not {CHAIN_CLOCK[chain]} alone")
            failures += 1
            continue
        lengths[chain] = len(flops)
        inversions[chain] = int(inverted)
        orders[chain] = flops
        print(f"scan_chains: chain {chain} holds {len(flops)} flops on {CHAIN_CLOCK[chain]}"
              f"{', inverted' if inverted else ''}, {flops[0]} to {flops[-1]}", flush=True)

    # Check that every scan flop is on a chain
    left_off = [name for name in scan_flops if name not in on_chain]
    if left_off and failures == 0:
        print(f"scan_chains: FAIL {len(left_off)} scan flops on no chain, first {left_off[0]}")
        failures += 1
    elif left_off:
        print(f"scan_chains: {len(left_off)} scan flops not reached, behind the failed chains")

    # Write the plusargs and the order
    if options.arguments:
        with open(options.arguments, "w") as handle:
            for chain in sorted(lengths):
                handle.write(f"+chain_length_{chain}={lengths[chain]}\n")
                handle.write(f"+chain_inverted_{chain}={inversions[chain]}\n")
    if options.order:
        with open(options.order, "w") as handle:
            for chain in sorted(orders):
                for position, name in enumerate(orders[chain]):
                    handle.write(f"{chain} {position} {name}\n")

    total = sum(lengths.values())
    if failures:
        print(f"scan_chains: FAIL {failures} faults, {len(lengths)} of {CHAINS} chains and {total} of "
              f"{len(scan_flops)} flops traced")
        return 1
    print(f"scan_chains: PASS {CHAINS} chains, {total} of {len(scan_flops)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
