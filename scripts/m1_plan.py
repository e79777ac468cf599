#!/usr/bin/env python3
"""Metal-only patch plan for the confirmed fault flags"""
import argparse
import itertools
import re
import sys

FLOP_PINS = {"CLK", "D"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_LO", "L_HI", "GCLK"}


# Read the cell functions from Liberty
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
            if match and cell:
                functions[cell][pin] = match.group(1)
    return functions


# Evaluate a Liberty function: ! and ' invert, * & or a space AND, ^ XOR, + | OR
def evaluate(text, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!'()*&^+|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return result


# Read a gate-level netlist: instance -> (master, {pin: net})
def read_netlist(path):
    text = open(path).read()
    instances = {}
    for master, name, body in re.findall(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


class Netlist:
    def __init__(self, path, functions):
        self.instances = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, master, pin):
        if master in self.functions and pin in self.functions[master]:
            return True
        return pin in OUTPUT_PINS

    def is_register(self, name):
        master, pins = self.instances[name]
        return "CLK" in pins and "D" in pins

    def registers(self):
        return {name for name in self.instances if self.is_register(name)}

    def q_net(self, name):
        return self.instances[name][1]["Q"]

    # The combinational cone of a net, down to registers, macros and ports
    def cone(self, net):
        gates = []
        inputs = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in self.driver:
                inputs.append(("port", current))
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            if self.is_register(name) or master.startswith("RM_") or master not in self.functions:
                inputs.append((name, pin))
                continue
            gates.append(name)
            for input_pin, input_net in pins.items():
                if not self.is_output(master, input_pin):
                    stack.append(input_net)
        return gates, inputs

    # The value of a net for given values of the cone's inputs
    def value(self, net, inputs, memo):
        if net in memo:
            return memo[net]
        if net not in self.driver or (self.driver[net][0], self.driver[net][1]) in inputs:
            key = ("port", net) if net not in self.driver else self.driver[net]
            result = inputs[key]
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            values = {p: self.value(n, inputs, memo) for p, n in pins.items() if not self.is_output(master, p)}
            result = evaluate(self.functions[master][pin], values)
        memo[net] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--released", required=True, help="synthesized netlist without the option")
    parser.add_argument("--changed", required=True, help="synthesized netlist with the option")
    parser.add_argument("--layout", required=True, help="the start layout's Verilog netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the start layout's DEF")
    parser.add_argument("--out", required=True, help="Tcl plan of the netlist edits")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    released = Netlist(args.released, functions)
    changed = Netlist(args.changed, functions)
    layout = Netlist(args.layout, functions)
    print(f"m1_plan: {len(changed.instances)} cells in the changed netlist, {len(layout.instances)} in the layout")

    # Find the new registers and the registers whose next state reads them
    new_registers = sorted(changed.registers() - released.registers())
    missing = sorted(released.registers() - changed.registers())
    if missing:
        sys.exit(f"m1_plan: FAIL registers of the released netlist lost: {missing[:5]}")
    new_q = {changed.q_net(name): name for name in new_registers}
    changed_registers = []
    for name in sorted(changed.registers()):
        if name in new_registers:
            continue
        gates, inputs = changed.cone(changed.instances[name][1]["D"])
        read = sorted({new_q[changed.instances[i][1]["Q"]] for i, _ in inputs if i != "port" and changed.instances[i][1].get("Q") in new_q})
        if read:
            changed_registers.append((name, read))
    print(f"m1_plan: new registers {new_registers}")
    for name, read in changed_registers:
        print(f"m1_plan: changed register {name} reads {read}")
    if not new_registers or len(new_registers) != len(changed_registers):
        sys.exit("m1_plan: FAIL expected one new register for each changed register")

    # Tabulate the new next states against the released ones
    # The verdict reaches the pocket only as the D input of sts_verdict_valid's port register, and
    # each flag's released next state (verdict ? raised : flag) only as its port register's D input.
    # The spares rebuild each new next state from these two nets, the flag and its new register:
    #   raised next = verdict ? released next : raised              (mux2)
    #   flag next   = released next & (raised | !verdict)           (inv, o21ai, inv)
    # which equals the changed netlist's cones wherever the verdict is low or high.
    enable_register = "verdict_valid_q$_DFF_PP0_"
    if enable_register not in released.instances:
        sys.exit(f"m1_plan: FAIL no register {enable_register}")
    bits = []
    for (name, read), new in zip(changed_registers, new_registers):
        if read != [new]:
            sys.exit(f"m1_plan: FAIL {name} reads {read}, not {new} alone")
        keys = set()
        for netlist, register in ((changed, name), (changed, new), (released, name), (released, enable_register)):
            keys.update(netlist.cone(netlist.instances[register][1]["D"])[1])
        keys = sorted(keys)
        rows = 0
        for bits_in in itertools.product((False, True), repeat=len(keys)):
            inputs = dict(zip(keys, bits_in))
            flag_next = changed.value(changed.instances[name][1]["D"], inputs, {})
            raised_next = changed.value(changed.instances[new][1]["D"], inputs, {})
            old_next = released.value(released.instances[name][1]["D"], inputs, {})
            verdict = released.value(released.instances[enable_register][1]["D"], inputs, {})
            raised = inputs[(new, "Q")]
            if (old_next if verdict else raised) != raised_next or (old_next and (raised or not verdict)) != flag_next:
                sys.exit(f"m1_plan: FAIL the spares' logic differs from the changed netlist for {name} at {inputs}")
            rows += 1
        print(f"m1_plan: {name} and {new} match the spares' logic in {rows} rows of {len(keys)} inputs")
        bits.append((name, new))

    # Read the places of the cells
    places = {}
    in_components = False
    with open(args.def_path) as layout_def:
        for line in layout_def:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))

    # Take the nearest free spare of each kind
    free = {}
    for name, (master, pins) in layout.instances.items():
        if name.startswith("spare_") and not name.endswith("_tie"):
            free.setdefault(master, []).append(name)
    def take(master, near):
        if not free.get(master):
            sys.exit(f"m1_plan: FAIL no free spare {master}")
        spare = min(free[master], key=lambda s: (abs(places[s][0] - near[0]) + abs(places[s][1] - near[1]), s))
        free[master].remove(spare)
        return spare

    # Check that the spare flops tick with the port registers at every verdict
    def clock_path(net):
        path = [net]
        while net in layout.driver:
            driver, pin = layout.driver[net]
            master, pins = layout.instances[driver]
            function = functions.get(master, {}).get(pin, "").replace("(A)", "A")
            if function not in ("A", "!A"):
                sys.exit(f"m1_plan: FAIL clock net {path[0]} passes {driver} ({master}), not a buffer or inverter")
            net = pins["A"]
            path.append(net)
        return path
    def reset_source(net):
        while net in layout.driver:
            driver, pin = layout.driver[net]
            master, pins = layout.instances[driver]
            if functions.get(master, {}).get(pin, "").replace("(A)", "A") != "A":
                return net
            net = pins["A"]
        return net

    edits = []
    new_nets = []
    held_nets = set()
    tie_nets = set()
    enable_net = layout.instances[enable_register][1]["D"]
    centre = [sum(places[name][axis] for name, _ in bits) // len(bits) for axis in (0, 1)]
    enable_inverter = take("sg13g2_inv_1", centre)
    enable_low = "fault_verdict_n"
    new_nets.append(enable_low)
    held_nets.add(enable_net)
    edits += [(enable_inverter, "A", enable_net), (enable_inverter, "Y", enable_low)]
    register_clock = clock_path(layout.instances[bits[0][0]][1]["CLK"])
    register_reset = reset_source(layout.instances[bits[0][0]][1]["RESET_B"])
    print(f"m1_plan: port register clock {register_clock[0]} from {register_clock[-1]} through {len(register_clock) - 1} buffers and inverters")
    for index, (name, new) in enumerate(bits):
        near = places[name]
        flop = take("sg13g2_sdfrbpq_1", near)
        mux = take("sg13g2_mux2_1", near)
        gate = take("sg13g2_o21ai_1", near)
        inverter = take("sg13g2_inv_1", near)
        clock = clock_path(layout.instances[flop][1]["CLK"])
        if clock[-1] != register_clock[-1]:
            sys.exit(f"m1_plan: FAIL {flop} is clocked from {clock[-1]}, the port registers from {register_clock[-1]}")
        if reset_source(layout.instances[flop][1]["RESET_B"]) != register_reset:
            sys.exit(f"m1_plan: FAIL {flop} has another reset than {name}")
        print(f"m1_plan: {flop} on clock leaf {clock[0]}, ungated from {clock[-1]}, same reset as {name}")
        old_next = layout.instances[name][1]["D"]
        raised = f"fault_raised_{index}"
        raised_next = f"fault_raised_next_{index}"
        flag_low = f"fault_confirm_n_{index}"
        flag_next = f"fault_confirm_next_{index}"
        new_nets += [raised, raised_next, flag_low, flag_next]
        held_nets.add(old_next)
        edits += [(flop, "Q", raised), (flop, "D", raised_next),
                  (mux, "S", enable_net), (mux, "A0", raised), (mux, "A1", old_next), (mux, "X", raised_next),
                  (gate, "A1", raised), (gate, "A2", enable_low), (gate, "B1", old_next), (gate, "Y", flag_low),
                  (inverter, "A", flag_low), (inverter, "Y", flag_next), (name, "D", flag_next)]
        print(f"m1_plan: {new} -> {flop}; {name} next state by {mux}, {gate}, {inverter} and {enable_inverter}")
    # Stitch the new flops into the port registers' scan chain
    # They go behind the last changed register, ahead of the flop that its output shifts into, on that
    # register's scan enable. The chain grows by one flop for each, in the order of the bits.
    # The router may have put buffers between the register's output and the next scan input.
    last = bits[-1][0]
    last_q = layout.instances[last][1]["Q"]
    shifted = [last_q]
    for net in shifted:
        shifted += [pins["X"] for master, pins in layout.instances.values()
                    if master.startswith("sg13g2_buf_") and pins.get("A") == net]
    successors = [(name, pins) for name, (master, pins) in layout.instances.items() if pins.get("SCD") in shifted]
    if len(successors) != 1:
        sys.exit(f"m1_plan: FAIL {last} shifts into {len(successors)} flops, not one")
    successor = successors[0][0]
    scan_net = successors[0][1]["SCD"]
    if scan_net != last_q:
        print(f"m1_plan: {last} shifts into {successor} through buffers, on {scan_net}")
    scan_enable = layout.instances[last][1]["SCE"]
    held_nets.update({scan_net, scan_enable})
    previous = scan_net
    flops = [edit[0] for edit in edits if edit[1] == "Q" and edit[0].startswith("spare_flop")]
    for flop in flops:
        edits += [(flop, "SCD", previous), (flop, "SCE", scan_enable)]
        previous = [net for instance, pin, net in edits if instance == flop and pin == "Q"][0]
    edits.append((successor, "SCD", previous))
    print(f"m1_plan: {' '.join(flops)} stitched between {last} and {successor} on scan enable {scan_enable}")

    for instance, pin, net in edits:
        old = layout.instances[instance][1].get(pin)
        if old and old.endswith("_low") and instance.startswith("spare_"):
            tie_nets.add(old)

    # Write the plan
    with open(args.out, "w") as plan:
        plan.write("# Metal-only patch plan, generated by scripts/m1_plan.py\n")
        plan.write("set m1_new_nets {" + " ".join(new_nets) + "}\n")
        plan.write("set m1_edits {\n" + "".join(f"  {{{{{i}}} {p} {{{n}}}}}\n" for i, p, n in edits) + "}\n")
        plan.write("set m1_held_nets {" + " ".join(f"{{{n}}}" for n in sorted(held_nets)) + "}\n")
        plan.write("set m1_tie_nets {" + " ".join(f"{{{n}}}" for n in sorted(tie_nets)) + "}\n")
    used = len({i for i, _, _ in edits if i.startswith("spare_")})
    print(f"m1_plan: {used} spares used, {len(new_nets)} new nets, {len(held_nets)} nets extended, {len(tie_nets)} tie nets changed")


if __name__ == "__main__":
    main()
