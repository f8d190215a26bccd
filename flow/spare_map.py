#!/usr/bin/env python3
# ============================================================================
# spare_map.py    ECO cones mapped onto the spare cells' types
# ============================================================================
"""Map the new cells of an ECO's edit list onto the spare cells' types.

Where a mapping uses more of a type than the base has spares of it, that
type is barred and the cone is mapped again."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

from eco_cones import read_liberty, read_verilog, bits_of


# types that synthesis cannot do without
BASIC = r"^(INV|BUF|NAND2|NOR2)x"


def fail(text):
    print(f"spare_map.py: {text}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Edit lists
# ----------------------------------------------------------------------------

def read_edits(path):
    nets, cells, connects, registers = [], [], [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "net":
                nets.append(fields[1])
            elif fields[0] == "cell":
                pins = dict(field.split("=", 1) for field in fields[3:])
                cells.append({"name": fields[1], "master": fields[2], "pins": pins})
            elif fields[0] == "connect":
                connects.append((fields[1], fields[2], fields[3]))
            elif fields[0] == "register":
                registers.append((fields[1], fields[2]))
            else:
                fail(f"unknown edit: {line.strip()}")
    return nets, cells, connects, registers


def write_edits(path, header, nets, cells, connects, registers):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        for net in nets:
            handle.write(f"net {net}\n")
        for cell in cells:
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(cell["pins"].items()))
            handle.write(f"cell {cell['name']} {cell['master']} {pins}\n")
        for instance, pin, net in connects:
            handle.write(f"connect {instance} {pin} {net}\n")
        for cell, source in registers:
            handle.write(f"register {cell} {source}\n")


# ----------------------------------------------------------------------------
# Liberty functions as Verilog
# ----------------------------------------------------------------------------

def verilog_expression(text, operand):
    """A Liberty function with each pin replaced by operand(pin)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!*+^()&|']|[01]", text)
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
            return f"~{primary()}"
        if token == "(":
            result = f"({either()})"
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        else:
            result = operand(token)
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    result = either()
    if position != len(tokens):
        fail(f"function not read to its end: {text}")
    return result


# ----------------------------------------------------------------------------
# Spare types of the base
# ----------------------------------------------------------------------------

def spare_types(def_path, prefix):
    """Masters of the spare cells, with their counts; the groups' tie cells
    are no spares."""
    counts = defaultdict(int)
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[1].startswith(prefix) \
                        and not words[2].startswith("TIE"):
                    counts[words[2]] += 1
    return counts


# ----------------------------------------------------------------------------
# Cone as a module
# ----------------------------------------------------------------------------

def write_cone(cells, targets, library, module_name, source, out, ports_path):
    """The new logic as a module, whose outputs are the target nets that it
    drives; returns its ports by name."""
    driven = {}
    for cell in cells:
        for pin in library[cell["master"]].outputs:
            if pin in cell["pins"]:
                driven[cell["pins"][pin]] = cell

    ports = {}
    counts = defaultdict(int)

    def port(net, direction):
        if net not in ports:
            ports[net] = (f"{direction}_{counts[direction]}", direction)
            counts[direction] += 1
        return ports[net][0]

    wires = {net: f"w_{index}" for index, net in enumerate(sorted(driven, key=natural))}
    for net in targets:
        if net in driven:
            port(net, "out")

    def operand(net):
        if net in ("1'b0", "1'b1"):
            return net
        return wires[net] if net in driven else port(net, "in")

    body = []
    for cell in cells:
        lib_cell = library[cell["master"]]
        for pin, function in lib_cell.outputs.items():
            if pin not in cell["pins"]:
                continue
            expression = verilog_expression(function, lambda name: operand(cell["pins"][name]))
            body.append(f"    assign {wires[cell['pins'][pin]]} = {expression};  // {cell['name']}")
    for net, (name, direction) in sorted(ports.items(), key=lambda item: natural(item[1][0])):
        if direction == "out":
            body.append(f"    assign {name} = {wires[net]};")

    names = sorted((name for name, direction in ports.values()), key=natural)
    with open(out, "w") as handle:
        handle.write(f"// Written by flow/spare_map.py from {source}.\n")
        handle.write(f"module {module_name} (\n")
        handle.write(",\n".join(f"    {'input ' if name.startswith('in_') else 'output'} {name}"
                                for name in names) + "\n);\n")
        handle.write("".join(f"    wire {name};\n" for name in sorted(wires.values(), key=natural)))
        handle.write("\n".join(body) + "\n")
        handle.write("endmodule\n")
    with open(ports_path, "w") as handle:
        for net, (name, direction) in sorted(ports.items(), key=lambda item: natural(item[1][0])):
            handle.write(f"{name} {direction} {net}\n")
    return {name: net for net, (name, direction) in ports.items()}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ----------------------------------------------------------------------------
# Mapped cone
# ----------------------------------------------------------------------------

def read_mapped(path, module_name, ports, types, prefix):
    """Cells of the mapped cone with the design's nets, and the net that
    each output port became."""
    with open(path) as handle:
        text = handle.read()
    # plain joins between ports and nets of the mapped module
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, flags=re.M):
        aliases[left.lstrip("\\")] = right.lstrip("\\")
    with open(path + ".cells", "w") as handle:
        handle.write(re.sub(r"^\s*assign\s+[^;]*;", "", text, flags=re.M))
    modules = read_verilog(path + ".cells")
    os.remove(path + ".cells")
    if module_name not in modules:
        fail(f"no module {module_name} in {path}")
    module = modules[module_name]

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    new_nets = {}

    def design_net(net):
        net = resolve(net)
        if net in ("1'b0", "1'b1"):
            return net
        if net.startswith("in_") and net in ports:
            return ports[net]
        if net not in new_nets:
            new_nets[net] = f"{prefix}net_{len(new_nets)}"
        return new_nets[net]

    cells = []
    usage = defaultdict(int)
    for index, (master, name, connections) in enumerate(module.instances):
        if master not in types:
            fail(f"{name} is a {master}, which is no spare type")
        usage[master] += 1
        pins = {}
        for pin, expression in connections.items():
            bits = bits_of(module, expression)
            if len(bits) != 1:
                fail(f"{name}.{pin} has {len(bits)} bits")
            pins[pin] = design_net(bits[0])
        cells.append({"name": f"{prefix}{index}", "master": master, "pins": pins})

    # each output port is the net of the mapped cell that drives it, or a
    # routed net where it only passes an input through
    output_nets = {net: design_net(name) for name, net in ports.items() if name.startswith("out_")}
    return sorted(set(new_nets.values()), key=natural), cells, output_nets, usage


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edits", required=True, help="edit list of the changed cones")
    parser.add_argument("--def", dest="def_file", required=True, help="base DEF with the spare cells")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--synthesize", required=True,
                        help="command that maps a cone: top, netlist, source and spare types follow")
    parser.add_argument("--work", required=True, help="folder for the cone and its mapped netlists")
    parser.add_argument("--prefix", default="spare_cell_", help="name prefix of the spare cells")
    parser.add_argument("--cell-prefix", default="eco_spare_", help="name prefix of the mapped cells and nets")
    parser.add_argument("--out", required=True, help="edit list in spare types")
    options = parser.parse_args()

    nets, cells, connects, sources = read_edits(options.edits)
    library = read_liberty(options.liberty)
    spares = spare_types(options.def_file, options.prefix)
    if not spares:
        fail(f"no spare cells named {options.prefix}* in {options.def_file}")
    print(f"spare types: {len(spares)}, {sum(spares.values())} cells")
    for master, count in sorted(spares.items()):
        print(f"  {count:4d} {master}")

    # New registers stay out of the cone: their outputs are its inputs and
    # their D its outputs, and each becomes the spare flip-flop type, which
    # like the netlist's flip-flops gives QN.
    for cell in cells:
        if cell["master"] not in library:
            fail(f"no Liberty view of {cell['master']}")
    registers = [cell for cell in cells if library[cell["master"]].sequential]
    logic = [cell for cell in cells if not library[cell["master"]].sequential]
    flops = [master for master in spares if master in library and library[master].sequential]
    for cell in registers:
        outputs = set(library[cell["master"]].outputs)
        fitting = [master for master in flops if set(library[master].outputs) == outputs]
        if not fitting:
            fail(f"new register {cell['name']} ({cell['master']}) has no spare flip-flop type with its outputs")
        cell["master"] = fitting[0]
        if sum(1 for other in registers if other["master"] == fitting[0]) > spares[fitting[0]]:
            fail(f"more new registers than spare {fitting[0]}")
    targets = [net for instance, pin, net in connects] + [cell["pins"]["D"] for cell in registers]

    os.makedirs(options.work, exist_ok=True)
    module_name = "eco_cone"
    source = os.path.join(options.work, "cone.v")
    ports = write_cone(logic, targets, library, module_name, options.edits, source,
                       os.path.join(options.work, "cone_ports.txt"))
    print(f"cone: {len(logic)} cells, {sum(1 for name in ports if name.startswith('in_'))} inputs, "
          f"{sum(1 for name in ports if name.startswith('out_'))} outputs, {len(registers)} new registers")

    # Flip-flops stay out of the cone's mapping. Synthesis needs an inverter,
    # a buffer and a two-input NAND or NOR, so only the other types are
    # barred where a mapping uses more of a type than the base has.
    allowed = {master: count for master, count in spares.items()
               if master in library and not library[master].sequential}
    best = None
    for attempt in range(1, len(allowed) + 1):
        types_path = os.path.join(options.work, f"types_{attempt}.txt")
        netlist = os.path.join(options.work, f"mapped_{attempt}.v")
        with open(types_path, "w") as handle:
            for master, count in sorted(allowed.items()):
                handle.write(f"{master} {count}\n")
        command = shlex.split(options.synthesize) + [module_name, netlist, source, types_path]
        with open(os.path.join(options.work, f"mapped_{attempt}.log"), "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                fail(f"synthesis of the cone failed, see {log.name}")
        result = read_mapped(netlist, module_name, ports, allowed, options.cell_prefix)
        usage = result[3]
        print(f"mapping {attempt}: {len(result[1])} cells")
        for master, count in sorted(usage.items()):
            print(f"  {count:4d} of {spares[master]:4d} {master}")
        over = {master: count - spares[master] for master, count in usage.items() if count > spares[master]}
        if best is None or sum(over.values()) < best[0]:
            best = (sum(over.values()), netlist, result, over)
        barrable = [master for master in over if not re.match(BASIC, master)]
        if not over or not barrable:
            break
        worst = max(barrable, key=lambda master: (over[master], master))
        print(f"  {over[worst]} more {worst} than there are spares: barred, mapped again")
        del allowed[worst]

    excess, netlist, (new_nets, mapped, output_nets, usage), over = best
    if excess:
        for master, count in sorted(over.items()):
            print(f"FAIL  the best mapping ({netlist}) needs {count} more {master} than there are spares")
        sys.exit(1)

    # A target that the cone does not drive is a routed net or a new
    # register's output, and stays as it is.
    def target(net):
        return output_nets.get(net, net)

    register_nets = [net for cell in registers for pin, net in cell["pins"].items()
                     if pin in library[cell["master"]].outputs]
    for cell in registers:
        cell["pins"]["D"] = target(cell["pins"]["D"])
    mapped_connects = [(instance, pin, target(net)) for instance, pin, net in connects]
    new_nets = register_nets + new_nets
    mapped = mapped + registers

    header = [f"Written by flow/spare_map.py from {options.edits} and {netlist}.",
              "The new cells are spare types only; the layout binds each to a spare cell."]
    write_edits(options.out, header, new_nets, mapped, mapped_connects, sources)
    print(f"mapped: {len(logic)} cells of the cone became {len(mapped) - len(registers)} spare-type cells, "
          f"{len(registers)} new registers spare {' '.join(sorted(set(cell['master'] for cell in registers)))}")


if __name__ == "__main__":
    main()
