#!/usr/bin/env python3
"""Fan-in cones of changed registers, as a patch for the layout."""

import argparse
import re
import sys

PREFIX = "eco_d8_"


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty: pin directions and which cells hold state

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins[pin.group(2)] = pin.group(3)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


# Structural netlist: ports, and each instance with its pin connections

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for name in declaration.group(5).split(","):
                name = net_name(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            fail(f"assign statements are not handled: {statement[:80]}")
        instance = re.match(r"([\w]+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            fail(f"unparsed statement: {statement[:80]}")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", instance.group(3)):
            connections[pin.group(1)] = net_name(pin.group(2)) if pin.group(2).strip() else None
        instances[net_name(instance.group(2))] = (instance.group(1), connections)
    return ports, instances


def register_base(name):
    return name.split("$")[0]


def matches(name, pattern):
    """Glob match in which only * is a wildcard, so that bit selects stay literal."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--start-netlist", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--start-def", required=True, help="DEF of the routed database, for its instance names")
    parser.add_argument("--out", required=True, help="Tcl file with the patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    ports, instances = read_netlist(args.netlist)
    _, start_instances = read_netlist(args.start_netlist)

    patterns = []
    for line in open(args.registers):
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
    if not patterns:
        fail("no register patterns")

    # Instances of the routed database
    start_def = open(args.start_def).read()
    components = start_def[start_def.index("\nCOMPONENTS"):start_def.index("\nEND COMPONENTS")]
    placed = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M):
        placed[match.group(1).replace("\\", "")] = match.group(2)
    placed_by_base = {}
    for name in placed:
        if "$" in name:
            placed_by_base.setdefault(register_base(name), []).append(name)

    def is_sequential(cell_type):
        if cell_type not in library:
            return True
        return library[cell_type]["sequential"]

    def outputs(cell_type):
        if cell_type not in library:
            fail(f"cell {cell_type} has no Liberty view")
        return [pin for pin, direction in library[cell_type]["pins"].items() if direction == "output"]

    # Registers of both netlists must be the same
    new_registers = {register_base(name) for name, (cell, _) in instances.items() if is_sequential(cell)}
    old_registers = {register_base(name) for name, (cell, _) in start_instances.items() if is_sequential(cell)}
    if new_registers != old_registers:
        added = sorted(new_registers - old_registers)[:10]
        removed = sorted(old_registers - new_registers)[:10]
        fail(f"the register sets differ: added {added}, removed {removed}")

    drivers = {}
    for name, (cell, connections) in instances.items():
        if cell not in library and not is_sequential(cell):
            continue
        pins = outputs(cell) if cell in library else []
        for pin in pins:
            net = connections.get(pin)
            if net is not None:
                drivers[net] = (name, pin)

    def database_register(name):
        if name in placed:
            return name
        matches = placed_by_base.get(register_base(name), [])
        if len(matches) != 1:
            fail(f"register {name} is not in the routed database (matches: {matches})")
        return matches[0]

    # Changed registers
    targets = sorted(name for name, (cell, _) in instances.items()
                     if is_sequential(cell) and any(matches(register_base(name), p) for p in patterns))
    unmatched = [p for p in patterns if not any(matches(register_base(t), p) for t in targets)]
    if unmatched:
        fail(f"patterns that match no register: {unmatched}")

    # Cones, from each data input back to registers, ports and constants
    cone = {}
    boundary = {}
    pending = []
    for target in targets:
        connections = instances[target][1]
        if "D" not in connections or connections["D"] is None:
            fail(f"register {target} has no D connection")
        pending.append(connections["D"])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            if ports[net] != "input":
                fail(f"net {net} is an output port inside a cone")
            boundary[net] = ("port", net)
            continue
        if net not in drivers:
            fail(f"net {net} has no driver in the netlist")
        name, pin = drivers[net]
        cell, connections = instances[name]
        if is_sequential(cell):
            boundary[net] = ("reg", database_register(name), pin)
            continue
        cone[name] = (cell, connections)
        for input_pin, input_net in connections.items():
            if input_pin in outputs(cell) or input_net is None:
                continue
            pending.append(input_net)

    def new_name(name):
        return PREFIX + re.sub(r"[^\w]", "_", name).strip("_")

    # Only register names match between the netlists and the database, so cone inputs are
    # written as register pins and ports for the database to resolve
    def reference(net):
        if net in boundary:
            kind = boundary[net]
            return "{port {%s}}" % kind[1] if kind[0] == "port" else "{reg {%s} %s}" % (kind[1], kind[2])
        return "{new {%s}}" % (PREFIX + "net_" + re.sub(r"[^\w]", "_", net).strip("_"))

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from %s: the fan-in cones of the changed registers\n" % args.netlist)
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            cell, connections = cone[name]
            pins = " ".join("%s %s" % (pin, reference(net)) for pin, net in sorted(connections.items()) if net is not None)
            out.write("  {%s %s {%s}}\n" % (new_name(name), cell, pins))
        out.write("}\n")
        out.write("set eco_targets {\n")
        for target in targets:
            out.write("  {{%s} D %s}\n" % (database_register(target), reference(instances[target][1]["D"])))
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write("changed registers: %d\n" % len(targets))
        for target in targets:
            report.write("  %s\n" % database_register(target))
        report.write("cone cells: %d\n" % len(cone))
        counts = {}
        for cell, _ in cone.values():
            counts[cell] = counts.get(cell, 0) + 1
        for cell in sorted(counts):
            report.write("  %-20s %d\n" % (cell, counts[cell]))
        report.write("cone inputs: %d registers, %d ports\n" % (
            sum(1 for kind in boundary.values() if kind[0] == "reg"),
            sum(1 for kind in boundary.values() if kind[0] == "port")))
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
