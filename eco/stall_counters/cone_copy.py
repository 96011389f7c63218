#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cone_copy.py   Functional ECO edits from two synthesized netlists
# ----------------------------------------------------------------------------
"""Compares the frozen and the patched synthesized netlists register by
register and writes the edits that carry the patched logic into the routed
database: the cells to add, their connections and the registers to rewire.

Synthesis maps the flattened design at once, so a local RTL change moves
gates and gate names all over the netlist, and the two netlists are
compared by function, not by structure. Both are simulated, bit-parallel,
on the same random values of every register output, input port and macro
output. A register whose next state differs on some value has changed.
A net of a copied cone whose values equal those of a frozen net is taken
from the database at that net's driver, so that only logic without a
counterpart is copied; nets that are nearly constant on the values are
never matched, since few values tell them apart. The sign-off equivalence
check proves the result against the patched netlist.
"""

import argparse
import collections
import gzip
import random
import re
import sys

INSTANCE_START = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
PIN_LINE = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$")
PORT_DECL = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);\s*$")
CONSTANT = re.compile(r"^\d+'[bh]([01])$")

VECTOR_BITS = 16384
MASK = (1 << VECTOR_BITS) - 1
# A matched net must be 1 and 0 on at least this share of the values each
MATCH_FLOOR = 0.01


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def family(master):
    # Flavour and drive strength do not change a cell's function
    return re.sub(r"x\d+[a-z0-9]*_ASAP7_75t_(L|R|SL)$", "", master)


def is_register(master):
    return master.startswith("DFF") or master.startswith("SDF")


def is_macro(master):
    return master.startswith("fake")


def is_boundary_cell(master):
    return is_register(master) or is_macro(master) or master.startswith("ICG")


# ============================================================================
# Kit views
# ============================================================================

def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro is not None and pin is not None:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(liberty_files):
    """Output pin functions by cell family, as Python expressions."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = family(match.group(1))
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell is not None and pin is not None:
                    text = match.group(1).strip()
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    if expression in ("1", "0"):
                        expression = "MASK" if expression == "1" else "0"
                    elif not re.fullmatch(r"[A-Za-z0-9_~&|() ]+", expression):
                        sys.exit(f"cone_copy: {path}: function of {cell}/{pin} not understood: {text}")
                    functions.setdefault(cell, {})[pin] = compile(f"({expression}) & MASK", f"{cell}/{pin}", "eval")
    return functions


# ============================================================================
# Netlists
# ============================================================================

class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.directions = directions
        self.read(path)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f"cone_copy: {path}: no LEF view for cell type {master} of {name}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"cone_copy: {path}: {master} has no pin {pin} ({name})")
                if net is not None and direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"cone_copy: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        self.values = {}

    def read(self, path):
        with open(path) as source:
            lines = source.read().split("\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            index += 1
            declaration = PORT_DECL.match(line)
            if declaration:
                kind, high, low, name = declaration.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)
                continue
            start = INSTANCE_START.match(line)
            if not start or start.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            master, name = start.group(1), net_key(start.group(2))
            pins = {}
            while index < len(lines):
                line = lines[index]
                index += 1
                if line.strip() == ");":
                    break
                pin = PIN_LINE.match(line)
                if not pin:
                    sys.exit(f"cone_copy: {path}: unparsed line in {name}: {line!r}")
                text = pin.group(2).strip()
                if text.startswith("{") and text.endswith("}"):
                    bits = [bit.strip() for bit in text[1:-1].split(",")]
                    connections = [(f"{pin.group(1)}[{len(bits) - 1 - index_bit}]", bit) for index_bit, bit in enumerate(bits)]
                else:
                    connections = [(pin.group(1), text)]
                for pin_name, bit in connections:
                    if bit == "":
                        pins[pin_name] = None
                    elif CONSTANT.match(bit):
                        sys.exit(f"cone_copy: {path}: constant {bit} on {name}/{pin_name}; expected tie cells")
                    else:
                        pins[pin_name] = net_key(bit)
            else:
                sys.exit(f"cone_copy: {path}: instance {name} not closed")
            if name in self.cells:
                sys.exit(f"cone_copy: {path}: instance {name} twice")
            self.cells[name] = (master, pins)

    def source_name(self, net):
        """Name of the random variable behind a cone input, or None for logic."""
        source = self.driver.get(net)
        if source is None:
            sys.exit(f"cone_copy: {self.path}: net {net} has no driver")
        name, pin = source
        if name == "PORT":
            return f"PORT:{net}"
        if is_boundary_cell(self.cells[name][0]):
            return f"CELL:{name}:{pin}"
        return None

    def value(self, net, variables, functions):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            variable = self.source_name(current)
            if variable is not None:
                if variable not in variables:
                    variables[variable] = random_vector(variable)
                self.values[current] = variables[variable]
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = {p: n for p, n in pins.items() if n is not None and self.directions[master][p] != "OUTPUT"}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            cell_functions = functions.get(family(master))
            if cell_functions is None or pin not in cell_functions:
                sys.exit(f"cone_copy: no Liberty function for {master}/{pin}")
            scope = {p: self.values[n] for p, n in inputs.items()}
            scope["MASK"] = MASK
            self.values[current] = eval(cell_functions[pin], {"__builtins__": {}}, scope)
            stack.pop()
        return self.values[net]


    def support(self, net):
        """Register outputs, inputs and macro outputs that the net's cone reads."""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            variable = self.source_name(current)
            if variable is not None:
                self.supports[current] = frozenset([variable])
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = [n for p, n in pins.items() if n is not None and self.directions[master][p] != "OUTPUT"]
            waiting = [n for n in inputs if n not in self.supports]
            if waiting:
                stack.extend(waiting)
                continue
            self.supports[current] = frozenset().union(*[self.supports[n] for n in inputs])
            stack.pop()
        return self.supports[net]


def random_vector(variable):
    # Seeded by the variable's name, so the same input gets the same values
    # in both netlists and in every run
    generator = random.Random(variable)
    return generator.getrandbits(VECTOR_BITS)


def db_name(name):
    # OpenDB keeps the brackets of an escaped Verilog name escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        sys.exit(f"cone_copy: name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def balanced(vector):
    ones = bin(vector).count("1")
    return MATCH_FLOOR * VECTOR_BITS <= ones <= (1 - MATCH_FLOOR) * VECTOR_BITS


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--base", required=True, help="frozen synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--db-cells", required=True, help="instance and master names of the start database")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell type")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty views with the cell functions")
    parser.add_argument("--prefix", default="stall_eco_", help="prefix of new gate and net names")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--report", required=True, help="text report of the difference")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)
    variables = {}

    db_cells = {}
    with open(args.db_cells) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) == 2:
                db_cells[fields[0]] = fields[1]
    if not db_cells:
        sys.exit(f"cone_copy: {args.db_cells} lists no instance")

    base_registers = {n for n, (m, _) in base.cells.items() if is_register(m)}
    patched_registers = {n for n, (m, _) in patched.cells.items() if is_register(m)}
    removed = sorted(base_registers - patched_registers)
    added = sorted(patched_registers - base_registers)
    if removed:
        sys.exit(f"cone_copy: the patch removes {len(removed)} registers, which this ECO does not handle: {removed[:5]}")
    missing = [n for n in base_registers if db_name(n) not in db_cells]
    if missing:
        sys.exit(f"cone_copy: {len(missing)} frozen registers are not in the database, such as {missing[0]}")

    # Registers whose next state differs on the random values
    changed = []
    for name in sorted(base_registers & patched_registers):
        old_pins = base.cells[name][1]
        new_pins = patched.cells[name][1]
        if base.value(old_pins["D"], variables, functions) != patched.value(new_pins["D"], variables, functions):
            changed.append(name)
        elif base.source_name(old_pins["CLK"]) != patched.source_name(new_pins["CLK"]):
            sys.exit(f"cone_copy: register {name} changes clock, which this ECO does not handle")

    # Outputs and macro inputs must keep their logic
    for port in sorted(patched.outputs):
        if base.value(port, variables, functions) != patched.value(port, variables, functions):
            sys.exit(f"cone_copy: output {port} changes logic, which this ECO does not handle")
    for name, (master, pins) in sorted(patched.cells.items()):
        if not is_macro(master) and not master.startswith("ICG"):
            continue
        for pin, net in sorted(pins.items()):
            if net is None or directions[master][pin] == "OUTPUT":
                continue
            old_net = base.cells[name][1].get(pin)
            if old_net is None or base.value(old_net, variables, functions) != patched.value(net, variables, functions):
                sys.exit(f"cone_copy: input {name}/{pin} changes logic, which this ECO does not handle")

    # Frozen nets by value, where the database still has their driver; a
    # gate's own output comes before a buffer's
    anchors = {}
    for net, (name, pin) in sorted(base.driver.items(), key=lambda item: (item[1][0] != "PORT" and base.cells[item[1][0]][0].startswith("BUF"), item[0])):
        if name != "PORT":
            master = base.cells[name][0]
            if master.startswith("TIE") or db_name(name) not in db_cells:
                continue
        vector = base.value(net, variables, functions)
        if not balanced(vector):
            continue
        anchors.setdefault(vector, []).append((("port", net) if name == "PORT" else ("db", db_name(name), pin), net))

    # Cones to copy, from the D pins of new and changed registers back to
    # nets that the database already carries
    new_cells = {}
    net_refs = {}
    pending = []
    for name in added:
        new_cells[name] = patched.cells[name]
        pending.append(patched.cells[name][1]["D"])
    for name in changed:
        pending.append(patched.cells[name][1]["D"])

    reused = collections.Counter()
    rejected = 0
    while pending:
        net = pending.pop()
        if net in net_refs:
            continue
        source = patched.driver[net]
        if source[0] != "PORT" and source[0] in added:
            net_refs[net] = ("new", net)
            continue
        # Equal values alone can hide a difference under a rare condition, so
        # a match must also read exactly the same cone inputs
        vector = patched.value(net, variables, functions)
        match = None
        for candidate, base_net in anchors.get(vector, []):
            if base.support(base_net) == patched.support(net):
                match = candidate
                break
        if match is None and vector in anchors:
            rejected += 1
        if match is not None:
            net_refs[net] = match
            reused[match[0]] += 1
            continue
        if source[0] == "PORT":
            sys.exit(f"cone_copy: port {net} has no net in the database")
        name, pin = source
        master, pins = patched.cells[name]
        if is_boundary_cell(master):
            if name in base.cells:
                net_refs[net] = ("db", db_name(name), pin)
                reused["db"] += 1
                continue
            sys.exit(f"cone_copy: {name} ({master}) ends a cone but is missing from the frozen netlist")
        net_refs[net] = ("new", net)
        if name not in new_cells:
            new_cells[name] = (master, pins)
            for other_pin, other_net in pins.items():
                if other_net is not None and directions[master][other_pin] != "OUTPUT":
                    pending.append(other_net)

    # New nets: every output of a new cell, named after the patched net
    new_nets = {}
    for name, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            if net is not None and directions[master][pin] == "OUTPUT":
                new_nets[net] = args.prefix + "n" + re.sub(r"[^A-Za-z0-9_]", "_", net)
    if len(set(new_nets.values())) != len(new_nets):
        sys.exit("cone_copy: two new nets map to one name")

    def reference(net):
        kind = net_refs.get(net)
        if kind is None or kind[0] == "new":
            return "net " + tcl_word(new_nets[net])
        if kind[0] == "port":
            return "port " + tcl_word(kind[1])
        return "pin " + tcl_word(kind[1]) + " " + kind[2]

    def instance_name(name):
        return db_name(name) if name in added else args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)

    # ========================================================================
    # Edits file and report
    # ========================================================================

    with open(args.out, "w") as out:
        out.write("# Generated by eco/stall_counters/cone_copy.py from\n")
        out.write(f"#   {args.base}\n#   {args.patched}\n# Do not edit.\n\n")
        out.write("# New cells: instance, master, register flag\n")
        out.write("set eco_cells {\n")
        for name in sorted(new_cells):
            out.write(f"  {{{tcl_word(instance_name(name))} {new_cells[name][0]} {1 if name in added else 0}}}\n")
        out.write("}\n\n")
        out.write("# Pins of new cells: instance, pin, then a new net, a port, or the\n")
        out.write("# net at a database instance's pin. Clock, scan enable and scan\n")
        out.write("# input of new registers are left to the clock and scan steps.\n")
        out.write("set eco_connections {\n")
        for name in sorted(new_cells):
            master, pins = new_cells[name]
            for pin in sorted(pins):
                net = pins[pin]
                if net is None or (name in added and pin == "CLK"):
                    continue
                if directions[master][pin] == "OUTPUT":
                    out.write(f"  {{{tcl_word(instance_name(name))} {pin} net {tcl_word(new_nets[net])}}}\n")
                else:
                    out.write(f"  {{{tcl_word(instance_name(name))} {pin} {reference(net)}}}\n")
        out.write("}\n\n")
        out.write("# Registers of the frozen design whose D input takes a new cone\n")
        out.write("set eco_rewired_registers {\n")
        for name in changed:
            out.write(f"  {{{tcl_word(db_name(name))} D {reference(patched.cells[name][1]['D'])}}}\n")
        out.write("}\n\n")
        out.write("# Clock net of each new register in the patched netlist\n")
        out.write("set eco_register_clocks {\n")
        for name in added:
            clock = patched.cells[name][1].get("CLK")
            origin = patched.driver.get(clock, ("?", "?"))[0]
            out.write(f"  {{{tcl_word(db_name(name))} {tcl_word(clock)} {tcl_word(origin)}}}\n")
        out.write("}\n")

    types = collections.Counter(new_cells[n][0] for n in new_cells)
    with open(args.report, "w") as report:
        report.write(f"frozen netlist    {args.base}: {len(base.cells)} cells, {len(base_registers)} registers\n")
        report.write(f"patched netlist   {args.patched}: {len(patched.cells)} cells, {len(patched_registers)} registers\n")
        report.write(f"random values     {VECTOR_BITS} for each of {len(variables)} register outputs, inputs and macro outputs\n")
        report.write(f"registers added   {len(added)}\n")
        report.write(f"registers changed {len(changed)}\n")
        report.write(f"cells added       {len(new_cells)} ({len(added)} registers, {len(new_cells) - len(added)} gates)\n")
        report.write(f"cone inputs taken from the database: {reused['db']} nets, {reused['port']} ports\n")
        report.write(f"equal values with other cone inputs, not taken: {rejected}\n\n")
        report.write("added registers\n")
        for name in added:
            report.write(f"  {name}\n")
        report.write("changed registers\n")
        for name in changed:
            report.write(f"  {name}\n")
        report.write("cell types added\n")
        for master, count in sorted(types.items()):
            report.write(f"  {master:32s} {count:6d}\n")
    print(open(args.report).read().split("\nadded registers")[0])


if __name__ == "__main__":
    main()
