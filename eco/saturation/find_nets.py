#!/usr/bin/env python3
"""Nets of the released top that the SATURATED change connects to, found by their function.

The routed netlist names its registers as the RTL does but not its gates, so each net is found by
simulation: every register output and input port gets random values, every gate's output is
evaluated from the cell library's functions, and a net whose values equal a role's function on
every vector is a candidate for that role. The equivalence check of the changed layout against
the changed RTL's synthesis then proves the choice.

Usage: find_nets.py NETLIST LIBERTY OUT.tcl
"""

import random
import re
import sys
from collections import defaultdict

VECTORS = 8192
MASK = (1 << VECTORS) - 1
PSUM_W = 27


def cell_functions(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth = 1
        end = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[match.end():end]
        pins = {}
        pin_starts = [m for m in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)]
        for index, pin in enumerate(pin_starts):
            stop = pin_starts[index + 1].start() if index + 1 < len(pin_starts) else len(body)
            function = re.search(r'^\s*function\s*:\s*"([^"]*)"', body[pin.end():stop], re.M)
            if function:
                pins[pin.group(1)] = function.group(1)
        functions[match.group(1)] = pins
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expression)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|[\w\[\]\.\$]+)\s*\(\s*(\..*?)\);", body, re.S):
        kind, name, pin_list = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(?:,|$)", pin_list.strip(), re.S):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[name.lstrip("\\")] = (kind, pins)
    assigns = dict(re.findall(r"\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body))
    if len(cells) < 1000:
        sys.exit(f"find_nets: only {len(cells)} cells read from {path}")
    return cells, assigns


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.cells, self.assigns = read_netlist(path)
        self.driver = {}
        self.registers = {}
        for name, (kind, pins) in self.cells.items():
            outputs = set(functions.get(kind, {})) | {"Q", "Q_N", "GCLK"}
            for pin, net in pins.items():
                if net and pin in outputs:
                    self.driver[net] = (name, pin)
            if "Q" in pins:
                self.registers[name.split("$")[0]] = name
        self.values = {}
        self.random = random.Random(1)

    def register_output(self, register):
        if register not in self.registers:
            sys.exit(f"find_nets: no register {register}")
        return self.cells[self.registers[register]][1]["Q"]

    def register_input(self, register):
        return self.cells[self.registers[register]][1]["D"]

    def set(self, register, value):
        self.values[self.register_output(register)] = value & MASK

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.assigns:
            result = self.value(self.assigns[net])
        elif net not in self.driver:
            result = self.random.getrandbits(VECTORS)
        else:
            cell, pin = self.driver[net]
            kind, pins = self.cells[cell]
            function = self.functions.get(kind, {}).get(pin)
            if function is None or function.strip() in ("", "IQ", "IQN"):
                result = self.random.getrandbits(VECTORS)
            elif function.strip() in ("0", "1"):
                result = MASK if function.strip() == "1" else 0
            else:
                inputs = {name: self.value(pins[name]) for name in re.findall(r"\b([A-Za-z_]\w*)\b", function)}
                result = eval(python_expression(function), {"v": inputs}) & MASK
        self.values[net] = result
        return result


def bits_of(vector, index):
    return (vector >> index) & 1


def out_of_range(value, amount):
    """High and low saturation of the output stage's shift with rounding to even."""
    if value >= 1 << (PSUM_W - 1):
        value -= 1 << PSUM_W
    below_half = 0x7FFF >> (16 - amount)
    odd_kept = 1 if amount and (value >> amount) & 1 else 0
    scaled = (value + below_half + odd_kept) >> amount
    return scaled > 2047, scaled < -2048


def word(vectors, index):
    return sum(bits_of(vector, index) << position for position, vector in enumerate(vectors))


def main():
    netlist_path, liberty, out = sys.argv[1:4]
    design = Netlist(netlist_path, cell_functions(liberty))
    generator = random.Random(2)
    invert = lambda vector: ~vector & MASK

    # Output stage: pair sums spread over their range, so that both saturations and the values
    # just inside it occur
    valid = generator.getrandbits(VECTORS)
    design.set("u_output.word_valid[18]", valid)
    shift = [generator.getrandbits(VECTORS) for _ in range(4)]
    for index in range(4):
        design.set(f"u_output.shift[{index}]", shift[index])
    saturation = {}
    for component in "iq":
        sums = [0] * PSUM_W
        for vector in range(VECTORS):
            amount = word(shift, vector)
            magnitude = generator.choice([10, 11, 12]) + amount + generator.choice([0, 0, 1, 3, 8])
            value = generator.getrandbits(min(magnitude, PSUM_W)) - (1 << (min(magnitude, PSUM_W) - 1))
            value &= (1 << PSUM_W) - 1
            for index in range(PSUM_W):
                sums[index] |= ((value >> index) & 1) << vector
        for index in range(PSUM_W):
            design.set(f"u_output.sum_{component}[{index}]", sums[index])
        high = low = 0
        for vector in range(VECTORS):
            above, below = out_of_range(word(sums, vector), word(shift, vector))
            high |= above << vector
            low |= below << vector
        saturation[component] = (high, low)

    # Control port: addresses mostly on the registers, the rest anywhere
    address = [0] * 10
    for vector in range(VECTORS):
        pick = generator.random()
        if pick < 0.4:
            value = 3
        elif pick < 0.8:
            value = generator.choice([0, 1, 2, 4])
        else:
            value = generator.getrandbits(10)
        for index in range(10):
            address[index] |= ((value >> index) & 1) << vector
    for index in range(10):
        design.set(f"u_control.u_port.address[{index + 2}]", address[index])
    control = {}
    for register in ("u_control.u_port.state[0]", "u_control.u_port.state[1]", "u_control.u_port.access_write",
                     "u_control.u_port.events_request", "u_control.u_port.write_strobe[0]",
                     "u_control.u_events.clear_done", "u_control.u_events.core_ready"):
        control[register] = generator.getrandbits(VECTORS)
        design.set(register, control[register])
    is_events = invert(address[9])
    for index in range(9):
        is_events &= address[index] if (3 >> index) & 1 else invert(address[index])
    accept = control["u_control.u_port.state[0]"] & invert(control["u_control.u_port.state[1]"])

    # Roles: name, function, cones to search
    output_cones = [design.register_input(f"u_output.m_axis_tdata[{index}]") for index in range(24)]
    control_cones = [design.register_input(f"u_control.u_port.read_data[{index}]") for index in range(32)]
    control_cones += [design.register_input(name) for name in design.registers if name.startswith("u_control.u_events.")]
    roles = [
        ("high_i_n", invert(saturation["i"][0] & valid), output_cones),
        ("high_q_n", invert(saturation["q"][0] & valid), output_cones),
        ("low_i_n", saturation["i"][1] | invert(valid), output_cones),
        ("low_q_n", saturation["q"][1] | invert(valid), output_cones),
        ("valid", valid, output_cones),
        ("valid_n", invert(valid), output_cones),
        ("accept", accept, control_cones),
        ("is_events", is_events, control_cones),
        ("clear_now", control["u_control.u_port.events_request"] & invert(control["u_control.u_events.clear_done"])
            & control["u_control.u_port.write_strobe[0]"], control_cones),
    ]

    # Signatures of every net in the searched cones
    for cone in output_cones + control_cones:
        design.value(cone)
    signatures = defaultdict(list)
    for net, vector in design.values.items():
        signatures[vector].append(net)

    lines = ["# Written by eco/saturation/find_nets.py from " + netlist_path, "set eco_found [dict create]"]
    failed = False
    for name, function, _ in roles:
        ones = bin(function).count("1")
        if ones < VECTORS // 50 or ones > VECTORS - VECTORS // 50:
            print(f"find_nets: role {name} is constant on {VECTORS - ones} of {VECTORS} vectors, too few to judge")
            failed = True
            continue
        nets = sorted(signatures.get(function, []))
        if not nets:
            print(f"find_nets: no net has the function of {name}")
            failed = True
            continue
        print(f"find_nets: {name}: {' '.join(nets)}")
        lines.append(f"dict set eco_found {name} {{{' '.join(nets)}}}")
    # The ungated saturation terms, which a flag set at E20 from the held pair sum would need.
    # Synthesis folds word_valid[18] into the comparators, so none is expected (run record).
    for component in "iq":
        for side, function in zip(("above", "below"), saturation[component]):
            nets = sorted(signatures.get(function, []) + signatures.get(invert(function), []))
            print(f"find_nets: ungated {side}_{component} or its inverse: {' '.join(nets) if nets else 'no net'}")
    if failed:
        sys.exit(1)
    with open(out, "w") as channel:
        channel.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
