#!/usr/bin/env python3
"""Writes the cell and pin edits that carry changed registers' fan-in cones from a new netlist into the routed database."""
import argparse
import re
import sys

from netlist_reader import NetlistError, read_module


SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF)")


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def tcl_word(text):
    if any(character in text for character in "{}") or text.endswith("\\"):
        sys.exit(f"cannot quote '{text}'")
    return "{" + text + "}"


# The database keeps the brackets of an escaped instance name behind backslashes.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="regular expressions of base registers whose next state changed")
    parser.add_argument("--prefix", required=True, help="name prefix of copied gates and nets")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        new = read_module(arguments.new, arguments.top)
        base = read_module(arguments.base, arguments.top)
    except NetlistError as error:
        sys.exit(str(error))
    if new.aliases:
        sys.exit(f"{arguments.new}: assign statements are not handled")
    directions = read_directions(arguments.lef)

    with open(arguments.changed) as listing:
        patterns = [line.split("#")[0].strip() for line in listing]
    patterns = [pattern for pattern in patterns if pattern]

    # DRIVERS AND LOADS OF THE NEW NETLIST
    drivers = {}
    for name, (cell, pins) in new.instances.items():
        if cell not in directions:
            sys.exit(f"cell {cell} of {name} is not in the LEF files")
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                sys.exit(f"pin {pin} of {cell} is not in the LEF files")
            if direction == "OUTPUT" and net is not None:
                if net in drivers:
                    sys.exit(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    inputs = {net for net, direction in port_bits_of(new).items() if direction == "input"}

    # SHARED LOGIC
    # A net of the new netlist whose logic is built exactly as a net of the
    # routed database, back to the same registers, macros and ports, is taken
    # from the database, so shared logic such as the core reset is not copied.
    # Sizes and Vt are ignored and buffers are seen through, since repair added
    # and resized them; logic that repair rewrote does not match.
    numbers = {}
    new_signature = Signatures(new, directions, inputs, numbers)
    base_inputs = {net for net, direction in port_bits_of(base).items() if direction == "input"}
    base_signature = Signatures(base, directions, base_inputs, numbers)
    base_by_signature = {}
    for net in sorted(base_signature.drivers):
        if SIMPLE_NAME.match(net) and not SEQUENTIAL.match(base.instances[base_signature.drivers[net][0]][0]):
            base_by_signature.setdefault(base_signature.of(net), net)

    def shared(net):
        return base_by_signature.get(new_signature.of(net))

    reused = {}

    # REGISTERS
    new_flops = {name for name, (cell, _) in new.instances.items() if FLOP.match(cell)}
    base_flops = {name for name, (cell, _) in base.instances.items() if FLOP.match(cell)}
    added = sorted(new_flops - base_flops)
    lost = sorted(base_flops - new_flops)
    if lost:
        sys.exit(f"{len(lost)} registers of the base are missing from the new netlist, such as {lost[:3]}")
    changed = sorted(name for name in new_flops & base_flops
                     if any(re.fullmatch(pattern, name) for pattern in patterns))
    unmatched = [pattern for pattern in patterns
                 if not any(re.fullmatch(pattern, name) for name in new_flops & base_flops)]
    if unmatched:
        sys.exit(f"patterns that match no register: {unmatched}")
    if not added:
        sys.exit("the new netlist adds no register")

    # CONES
    # Each cone runs from a register's data pin back to register outputs, ports
    # and macro outputs. A clock gate of a new register is copied with its enable cone.
    copied = set()
    gates = set()
    work = []
    for name in added:
        copied.add(name)
        work.append(name)
    for name in changed:
        work.append(name)
    seen_nets = set()
    while work:
        name = work.pop()
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if directions[cell][pin] != "INPUT" or net is None or net in seen_nets:
                continue
            if FLOP.match(cell) and pin not in ("D", "CLK") and name in changed:
                continue
            if name in changed and pin == "CLK":
                continue
            seen_nets.add(net)
            if net in inputs or net.startswith(("1'b", "1'h")):
                continue
            if net not in drivers:
                sys.exit(f"net {net} at {name}/{pin} has no driver")
            driver, _ = drivers[net]
            driver_cell = new.instances[driver][0]
            if not SEQUENTIAL.match(driver_cell) and shared(net) is not None:
                reused[net] = shared(net)
                continue
            if SEQUENTIAL.match(driver_cell):
                if driver not in base.instances:
                    if CLOCK_GATE.match(driver_cell) and driver not in copied:
                        copied.add(driver)
                        gates.add(driver)
                        work.append(driver)
                    elif driver not in copied:
                        sys.exit(f"{driver} ({driver_cell}) is new but is not an added register or gate")
                continue
            if driver not in copied:
                copied.add(driver)
                work.append(driver)

    # EDITS
    new_nets = {}

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"{arguments.prefix}net_{len(new_nets)}"
        return new_nets[net]

    def reference(net):
        if net in reused:
            return f"net {tcl_word(reused[net])}"
        if net in inputs:
            return f"port {tcl_word(net)}"
        if net.startswith(("1'b", "1'h")):
            sys.exit(f"constant {net} in a copied cone is not handled")
        driver, pin = drivers[net]
        driver_cell = new.instances[driver][0]
        if driver in copied:
            return f"new {tcl_word(new_net(net))}"
        if CLOCK_GATE.match(driver_cell) or driver_cell.startswith("fakeram") or FLOP.match(driver_cell):
            return f"pin {tcl_word(database_name(driver))} {tcl_word(pin)}"
        sys.exit(f"cone boundary at {driver} ({driver_cell}) is not a register, gate, macro or port")

    copied_names = {}
    for name in sorted(copied):
        if name in added or name in gates:
            copied_names[name] = database_name(name)
        else:
            copied_names[name] = arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)
    if len(set(copied_names.values())) != len(copied_names):
        sys.exit("two copied cells map to one name")

    def instance_name(name):
        return copied_names[name]

    lines = [f"# written by scripts/eco_cone.py from {arguments.new}"]
    for name in sorted(copied):
        cell, _ = new.instances[name]
        kind = "flop" if name in added else "gate" if name in gates else "cell"
        lines.append(f"eco_cell {kind} {tcl_word(instance_name(name))} {cell}")
    for name in sorted(copied):
        cell, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if directions[cell][pin] == "OUTPUT":
                lines.append(f"eco_pin {tcl_word(instance_name(name))} {pin} new {tcl_word(new_net(net))}")
            elif pin == "CLK" and name in gates:
                source = drivers.get(net)
                root = f"port {tcl_word(net)}" if net in inputs else \
                    f"pin {tcl_word(database_name(source[0]))} {tcl_word(source[1])}"
                lines.append(f"eco_clock {tcl_word(instance_name(name))} {pin} {root}")
            else:
                lines.append(f"eco_pin {tcl_word(instance_name(name))} {pin} {reference(net)}")
    for name in changed:
        cell, pins = new.instances[name]
        lines.append(f"eco_data {tcl_word(database_name(name))} D {reference(pins['D'])}")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"eco_registers_added {len(added)}")
    print(f"eco_registers_changed {len(changed)}")
    print(f"eco_clock_gates_added {len(gates)}")
    print(f"eco_cells_copied {len(copied) - len(added) - len(gates)}")
    print(f"eco_nets_shared {len(set(reused.values()))}")


SIMPLE_NAME = re.compile(r"^[A-Za-z0-9_]+$")
# Cells whose inputs may be swapped freely.
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d")


def net_drivers(module, directions):
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            if net is not None and directions.get(cell, {}).get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
    return drivers


# The logic function of a cell: its name without drive strength and Vt.
def cell_function(cell):
    name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
    name = re.sub(r"x(\d+p\d+|\d+|p\d+)(f|DC)?$", "", name)
    return "BUF" if re.match(r"^HB\d$", name) else name


class Signatures:
    """Numbers each net by how its logic is built, back to registers, macros and ports."""

    def __init__(self, module, directions, inputs, numbers):
        self.module = module
        self.directions = directions
        self.inputs = inputs
        self.drivers = net_drivers(module, directions)
        self.numbers = numbers
        self.known = {}

    def number(self, key):
        if key not in self.numbers:
            self.numbers[key] = len(self.numbers)
        return self.numbers[key]

    def leaf(self, net):
        if net in self.inputs or net not in self.drivers:
            return ("port", net)
        driver, pin = self.drivers[net]
        cell = self.module.instances[driver][0]
        if SEQUENTIAL.match(cell):
            return ("register", driver, pin)
        return None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.known:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.known[current] = self.number(leaf)
                stack.pop()
                continue
            driver, out_pin = self.drivers[current]
            cell, pins = self.module.instances[driver]
            inputs = sorted((pin, input_net) for pin, input_net in pins.items()
                            if self.directions[cell][pin] == "INPUT" and input_net is not None)
            function = cell_function(cell)
            if function == "BUF":
                source = pins["A"]
                if source not in self.known:
                    stack.append(source)
                    continue
                self.known[current] = self.known[source]
                stack.pop()
                continue
            pending = [input_net for _, input_net in inputs if input_net not in self.known]
            if pending:
                stack.extend(pending)
                continue
            numbered = [(pin, self.known[input_net]) for pin, input_net in inputs]
            if SYMMETRIC.match(function):
                numbered = sorted(number for _, number in numbered)
            self.known[current] = self.number((function, out_pin, tuple(numbered)))
            stack.pop()
        return self.known[net]


def port_bits_of(module):
    bits = {}
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        if msb is None:
            bits[name] = direction
        else:
            step = 1 if lsb >= msb else -1
            for bit in range(msb, lsb + step, step):
                bits[f"{name}[{bit}]"] = direction
    return bits


if __name__ == "__main__":
    main()
