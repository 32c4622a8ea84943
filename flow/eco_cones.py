#!/usr/bin/env python3
"""Functional patch between two synthesized netlists, for an ECO on the routed database."""

import argparse
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 8192
CHUNK_BITS = 512


def leaf_pattern():
    """Random values in chunks of different densities of ones, so that wide decodes are hit too."""
    value = 0
    for chunk, (terms, ones) in enumerate([(1, 1), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1), (4, 0), (4, 1),
                                           (5, 0), (5, 1), (6, 0), (6, 1), (8, 0), (8, 1), (1, 1), (1, 1)]):
        word = random.getrandbits(CHUNK_BITS)
        for _ in range(terms - 1):
            word = (word | random.getrandbits(CHUNK_BITS)) if ones else (word & random.getrandbits(CHUNK_BITS))
        value |= word << (chunk * CHUNK_BITS)
    return value


# Liberty: pin directions and output functions of the standard cells

def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        body = text[start:position]
        pins = {}
        sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
            function = re.match(r"(?:(?!\n\s*pin\s*\().)*?function\s*:\s*\"([^\"]+)\"", pin_body, re.S)
            pins[pin.group(1)] = (direction, function.group(1) if function and direction == "output" else None)
        cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def liberty_expression(function):
    """Liberty function to a Python expression on integers (bit-parallel), inputs as names."""
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"(\w+)\s*'", r"(~\1)", expression)
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    expression = re.sub(r"(\w)\s+(?=[\w(~])(?![&|^])", r"\1 & ", expression)
    return expression


# Structural Verilog netlist as written by synthesis: one flat module

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    names = {}

    def unescape(match):
        key = "\x00%d\x00" % len(names)
        names[key] = match.group(1)
        return key

    text = re.sub(r"\\(\S+)\s", unescape, text)
    ports = {}
    bus = {}
    for direction, width, rest in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in rest.split(","):
            name = names.get(name.strip(), name.strip())
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bus[name] = (high, low)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    body = text.split(";")
    for statement in body:
        match = re.match(r"\s*(\w+)\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        cell, instance, connections = match.groups()
        instance = names.get(instance, instance)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if not net:
                continue
            net = re.sub("\x00\\d+\x00", lambda found: names[found.group(0)] + " ", net).strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            else:
                pins[pin] = net
        instances[instance] = (cell, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (cell, pins) in self.instances.items():
            library_pins = cells[cell]["pins"] if cell in cells else {}
            for pin, net in pins.items():
                direction = library_pins.get(pin, ("input", None))[0]
                if cell not in cells:
                    direction = "output" if pin.startswith(("A_DOUT", "Q")) else "input"
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_leaf_driver(self, instance):
        cell = self.instances[instance][0]
        return cell not in self.cells or self.cells[cell]["sequential"] or not self.cells[cell]["pins"]


class Simulator:
    """Bit-parallel values of the nets of one netlist, from shared random leaf values."""

    def __init__(self, netlist, leaf_values, mask):
        self.netlist = netlist
        self.leaf_values = leaf_values
        self.mask = mask
        self.values = {"1'b0": 0, "1'b1": mask}
        self.functions = {}

    def leaf_key(self, net):
        if net in self.netlist.ports:
            return "port:" + net
        instance, pin = self.netlist.driver[net]
        return "cell:%s/%s" % (instance, pin)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in self.netlist.ports or top not in self.netlist.driver or \
                    self.netlist.is_leaf_driver(self.netlist.driver[top][0]):
                key = self.leaf_key(top) if (top in self.netlist.ports or top in self.netlist.driver) else "open:" + top
                if key not in self.leaf_values:
                    self.leaf_values[key] = leaf_pattern()
                self.values[top] = self.leaf_values[key]
                stack.pop()
                continue
            instance, pin = self.netlist.driver[top]
            cell, pins = self.netlist.instances[instance]
            inputs = [pins[name] for name, (direction, _) in self.netlist.cells[cell]["pins"].items()
                      if direction == "input" and name in pins]
            missing = [item for item in inputs if item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.netlist.cells[cell]["pins"][pin][1]
            if function in ("0", "1"):
                self.values[top] = self.mask if function == "1" else 0
                stack.pop()
                continue
            if function is None:
                sys.exit("eco_cones: %s/%s of %s has no function" % (instance, pin, cell))
            scope = {name: self.values[pins[name]] for name in pins if pins[name] in self.values}
            self.values[top] = eval(liberty_expression(function), {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def cone(netlist, net):
    """Nets of the combinational fan-in cone of a net, the net itself included."""
    seen = set()
    stack = [net]
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        if top in netlist.ports or top not in netlist.driver:
            continue
        instance, _ = netlist.driver[top]
        if netlist.is_leaf_driver(instance):
            continue
        cell, pins = netlist.instances[instance]
        for name, (direction, _) in netlist.cells[cell]["pins"].items():
            if direction == "input" and name in pins:
                stack.append(pins[name])
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    mask = (1 << PATTERN_BITS) - 1

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    leaf_values = {}
    old_values = Simulator(old, leaf_values, mask)
    new_values = Simulator(new, leaf_values, mask)

    # Points: every input pin of a register or macro, and every output port
    points = []
    for instance, (cell, pins) in new.instances.items():
        if not new.is_leaf_driver(instance):
            continue
        if instance not in old.instances:
            sys.exit("eco_cones: %s is new; the patch handles changed logic, not new registers" % instance)
        old_cell, old_pins = old.instances[instance]
        library_pins = cells.get(cell, {"pins": {}})["pins"]
        for pin, net in sorted(pins.items()):
            if library_pins.get(pin, ("input",))[0] == "output" or pin.startswith(("A_DOUT",)):
                continue
            if cell in cells and not library_pins:
                continue
            points.append(("pin", instance, pin, net, old_pins.get(pin)))
    for port, direction in sorted(new.ports.items()):
        if direction == "output":
            points.append(("port", port, None, port, port))
    old_names = {instance for instance in old.instances if old.is_leaf_driver(instance)}
    gone = sorted(old_names - {instance for instance in new.instances if new.is_leaf_driver(instance)})
    if gone:
        sys.exit("eco_cones: registers or macros removed by the change: %s" % " ".join(gone[:10]))

    changed = [point for point in points if point[4] is None or new_values.value(point[3]) != old_values.value(point[4])]

    # Copy each changed point's cone down to nets that the old cone already has
    new_cells = {}
    new_nets = {}
    joins = []
    lines = []
    for kind, name, pin, net, old_net in changed:
        old_cone = cone(old, old_net) if old_net else set()
        by_value = defaultdict(list)
        for candidate in old_cone:
            by_value[old_values.value(candidate)].append(candidate)

        def old_reference(target_net):
            """Where an old net can be found in the routed database: its driver pin, or the port."""
            choices = by_value.get(new_values.value(target_net), [])
            references = []
            for candidate in sorted(choices, key=lambda item: (len(cone(old, item)), item)):
                if candidate in old.ports:
                    references.append(("port", candidate, ""))
                elif candidate in old.driver:
                    references.append(("pin",) + old.driver[candidate])
                elif candidate.startswith("1'b"):
                    references.append(("constant", candidate[-1], ""))
            return references

        def copy(target_net):
            if target_net in new_nets:
                return ("new", new_nets[target_net], "")
            references = old_reference(target_net)
            if references:
                return references
            if target_net in new.ports:
                return [("port", target_net, "")]
            instance, output = new.driver[target_net]
            if new.is_leaf_driver(instance):
                return [("pin", instance, output)]
            cell, pins = new.instances[instance]
            cell_name = "%s_%d" % (arguments.prefix, len(new_cells))
            net_name = "%s_net_%d" % (arguments.prefix, len(new_cells))
            new_nets[target_net] = net_name
            new_cells[cell_name] = None
            connections = []
            for input_pin, (direction, _) in cells[cell]["pins"].items():
                if direction == "input" and input_pin in pins:
                    connections.append((input_pin, copy(pins[input_pin])))
            new_cells[cell_name] = (cell, output, net_name, connections, instance)
            return ("new", net_name, "")

        source = copy(net)
        joins.append((kind, name, pin or "", source))
        lines.append("changed %s %s%s" % (kind, name, "/" + pin if pin else ""))

    # Old gates that feed only the changed points, which the ECO stage removes
    released = {(name, pin) for kind, name, pin, net, old_net in changed if kind == "pin"}
    dead = set()
    queue = [old_net for kind, name, pin, net, old_net in changed if old_net]
    while queue:
        net = queue.pop()
        if net not in old.driver or net in old.ports:
            continue
        instance, _ = old.driver[net]
        if instance in dead or old.is_leaf_driver(instance):
            continue
        if any(load not in released and load[0] not in dead for load in old.loads[net]):
            continue
        dead.add(instance)
        cell, pins = old.instances[instance]
        queue.extend(pins[name] for name, (direction, _) in cells[cell]["pins"].items()
                     if direction == "input" and name in pins)

    # Tcl for the ECO stage
    def reference_tcl(reference):
        if reference and reference[0] == "new":
            return "{new %s}" % reference[1]
        return "{%s}" % " ".join("{%s}" % " ".join("{%s}" % field for field in choice) for choice in reference)

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by flow/eco_cones.py from %s and %s; do not edit\n" % (arguments.old, arguments.new))
        out.write("set eco_cells {}\n")
        for cell_name, (cell, output, net_name, connections, origin) in sorted(
                new_cells.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
            inputs = " ".join("{%s %s}" % (pin, reference_tcl(reference)) for pin, reference in connections)
            out.write("lappend eco_cells [list %s %s %s %s {%s} {%s}]\n" % (cell_name, cell, output, net_name, inputs, origin))
        out.write("set eco_joins {}\n")
        for kind, name, pin, reference in joins:
            out.write("lappend eco_joins [list %s {%s} {%s} %s]\n" % (kind, name, pin, reference_tcl(reference)))

    with open(arguments.report, "w") as out:
        out.write("points compared %d, changed %d, cells to add %d, synthesized cells left without loads %d\n"
                  % (len(points), len(changed), len(new_cells), len(dead)))
        for line in lines:
            out.write(line + "\n")
        for cell_name, (cell, output, net_name, connections, origin) in sorted(new_cells.items()):
            out.write("cell %s %s (from %s)\n" % (cell_name, cell, origin))
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
