#!/usr/bin/env python3
# ============================================================================
# eco_cones.py    Changed register cones between two netlists
# ============================================================================
"""Find the registers whose next state differs between the routed netlist
and a netlist synthesized from changed RTL, and list the gates that carry
the new cones into the routed one.

Both netlists are simulated on the same random register states, port values
and macro outputs. A net of the new netlist whose values equal those of a
routed net is taken from the routed design, so only logic that the routed
design lacks is copied."""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

# Blocks of patterns in which each source is 1 with a chance of 1/2, 1/8,
# 7/8, 1/32 and 31/32, so that wide gates see both values.
BLOCK = 1024
BIASES = [(0, 1), (3, 0), (3, 1), (5, 0), (5, 1)]
PATTERNS = BLOCK * len(BIASES)
MASK = (1 << PATTERNS) - 1

# a net is taken from the routed design only where both values occur this
# often, so that sparse values can't match by chance
LEAST_COUNT = 64


def fail(text):
    print(f"eco_cones.py: {text}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.sequential = False
        self.direction = {}

    def source(self):
        """Outputs that no function gives: registers, clock gates, macros."""
        return self.sequential or all(function is None for function in self.outputs.values())

    def pin_direction(self, pin):
        return self.direction.get(pin, self.direction.get(pin.split("[")[0]))


def boolean_expression(text):
    """Liberty function to a Python expression over a dict 'v'."""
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
            return f"(M ^ {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"unbalanced function {text}")
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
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
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    expression = either()
    if position != len(tokens):
        fail(f"function not read to its end: {text}")
    return expression


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = Cell(match.group(1))
            state = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            if state:
                cell.state = (state.group(1), state.group(2))
            if state or re.search(r"\b(latch|statetable)\s*\(", body) \
                    or "clock_gating_integrated_cell" in body:
                cell.sequential = True
            groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for group_index, group in enumerate(groups):
                group_end = groups[group_index + 1].start() if group_index + 1 < len(groups) else len(body)
                group_body = body[group.end():group_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", group_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group_body)
                if not direction:
                    continue
                name = group.group(2)
                cell.direction[name] = direction.group(1)
                if group.group(1) == "bus":
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(name)
                elif direction.group(1) == "output":
                    cell.outputs[name] = function.group(1) if function else None
            # tie cells carry no function
            if cell.name.startswith("TIEHI"):
                cell.outputs = {pin: "1" for pin in cell.outputs}
            elif cell.name.startswith("TIELO"):
                cell.outputs = {pin: "0" for pin in cell.outputs}
            cells[cell.name] = cell
    return cells


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(identifier(tokens[position + 1]))
            modules[module.name] = module
            position += 2
            if tokens[position] == "(":
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        module.ports.append(identifier(tokens[position]))
                    position += 1
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = 1
            low = 0
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                low = int(tokens[position + 3])
                width = (high, low)
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = identifier(tokens[position])
                    if token != "wire":
                        module.direction[name] = token
                    module.width[name] = width
                position += 1
            position += 1
        elif token == "assign":
            fail(f"{path}: assign statements are not read")
        else:
            master = identifier(token)
            name = identifier(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                fail(f"{path}: unexpected {tokens[position]} after {master} {name}")
            position += 1
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    fail(f"{path}: positional connection in {name}")
                pin = identifier(tokens[position + 1])
                position += 3
                expression = []
                depth = 1
                while depth > 0:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(tokens[position])
                    position += 1
                position += 1
                connections[pin] = expression
            position += 1
            if tokens[position] != ";":
                fail(f"{path}: no semicolon after {name}")
            position += 1
            module.instances.append((master, name, connections))
    return modules


def bits_of(module, expression):
    """Bit nets of a connection, most significant first."""
    result = []
    position = 0
    items = [token for token in expression if token not in ("{", "}")]
    while position < len(items):
        token = items[position]
        if token == ",":
            position += 1
            continue
        if re.match(r"\d+'b", token):
            result.extend("1'b" + bit for bit in token.split("'b")[1].replace("_", ""))
            position += 1
            continue
        name = identifier(token)
        if position + 1 < len(items) and items[position + 1] == "[":
            high = int(items[position + 2])
            if items[position + 3] == ":":
                low = int(items[position + 4])
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                position += 6
            else:
                result.append(f"{name}[{high}]")
                position += 4
            continue
        width = module.width.get(name, 1)
        if width == 1 or name.endswith("]"):
            result.append(name)
        else:
            high, low = width
            step = -1 if high >= low else 1
            result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        position += 1
    return result


class Netlist:
    """A flat netlist: leaf instances with bit nets on their pins."""

    def __init__(self, modules, top, cells):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        root = modules[top]
        for port in root.ports:
            names = bits_of(root, [port])
            if root.direction.get(port) == "input":
                self.inputs.extend(names)
            else:
                self.outputs.extend(names)
        self.flatten(modules, root, "", {}, cells)

    def flatten(self, modules, module, prefix, ports, cells):
        def net(name):
            if name.startswith("1'b"):
                return name
            return ports.get(name, prefix + name)

        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                mapping = {}
                for pin, expression in connections.items():
                    outer = [net(bit) for bit in bits_of(module, expression)]
                    inner = bits_of(child, [pin])
                    if len(outer) != len(inner):
                        fail(f"width of {prefix}{name}.{pin}: {len(outer)} for {len(inner)}")
                    mapping.update(zip(inner, outer))
                self.flatten(modules, child, prefix + name + "/", mapping, cells)
            else:
                pins = {}
                for pin, expression in connections.items():
                    bits = bits_of(module, expression)
                    if len(bits) == 1:
                        pins[pin] = net(bits[0])
                    elif len(bits) > 1:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = net(bit)
                self.instances[prefix + name] = (master, pins)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(netlist, cells, source_value):
    """Values of every net; sources come from source_value(key)."""
    values = {"1'b0": 0, "1'b1": MASK}
    for port in netlist.inputs:
        values[port] = source_value("port:" + port)
    driver = {}
    waiting = {}
    readers = defaultdict(list)
    compiled = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            fail(f"no Liberty view of {master} ({name})")
        if cell.source():
            for pin, net in pins.items():
                if cell.pin_direction(pin) != "output":
                    continue
                if cell.state and pin in cell.outputs:
                    state = source_value("reg:" + name)
                    values[net] = state if cell.outputs[pin] == cell.state[0] else MASK ^ state
                else:
                    values[net] = source_value(f"pin:{name}/{pin}")
            continue
        inputs = [pin for pin in cell.inputs if pin in pins]
        for pin, net in pins.items():
            if pin in cell.outputs:
                driver[net] = (name, pin)
        waiting[name] = len(inputs)
        for pin in inputs:
            readers[pins[pin]].append(name)
        for pin, function in cell.outputs.items():
            if function is None:
                fail(f"{master}.{pin} has no function")
            key = (master, pin)
            if key not in compiled:
                compiled[key] = eval("lambda v, M: " + boolean_expression(function))
    ready = [name for name, count in waiting.items() if count == 0]
    for net in list(values):
        for name in readers.get(net, ()):
            waiting[name] -= 1
            if waiting[name] == 0:
                ready.append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        master, pins = netlist.instances[name]
        cell = cells[master]
        inputs = {pin: values[pins[pin]] for pin in cell.inputs if pin in pins}
        for pin in cell.outputs:
            if pin in pins:
                net = pins[pin]
                values[net] = compiled[(master, pin)](inputs, MASK)
                for reader in readers.get(net, ()):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
    if done != len(waiting):
        stuck = [name for name, count in waiting.items() if count > 0][:5]
        fail(f"{len(waiting) - done} gates not evaluated (loop or undriven input), such as {stuck}")
    return values, driver


# ----------------------------------------------------------------------------
# Placement of the routed design
# ----------------------------------------------------------------------------

def read_locations(path):
    locations = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


# ----------------------------------------------------------------------------
# Chains of AND and OR gates
# ----------------------------------------------------------------------------

# Synthesis maps wide ANDs and ORs for area, as chains in which each gate
# takes the one before, so the first inputs pass three or more gates. A
# chain whose inner outputs feed nothing else is built again as a tree of
# gates of up to four inputs.
WIDEST = {"AND": 4, "OR": 4}
GATE = {("AND", 2): "AND2x2_ASAP7_75t_R", ("AND", 3): "AND3x1_ASAP7_75t_R", ("AND", 4): "AND4x1_ASAP7_75t_R",
        ("OR", 2): "OR2x2_ASAP7_75t_R", ("OR", 3): "OR3x1_ASAP7_75t_R", ("OR", 4): "OR4x1_ASAP7_75t_R"}
INPUTS = "ABCDE"


def gate_kind(master):
    match = re.match(r"^(AND|OR)([2-5])x", master)
    return match.group(1) if match else None


def balance_chains(new_cells, new_nets, reconnect, prefix):
    driver = {}
    readers = defaultdict(int)
    for entry in new_cells:
        for pin, net in entry["pins"].items():
            if pin == "Y":
                driver[net] = entry
            else:
                readers[net] += 1
    for instance, pin, net in reconnect:
        readers[net] += 1

    def inner(net, kind):
        entry = driver.get(net)
        return entry is not None and gate_kind(entry["master"]) == kind and readers[net] == 1

    removed = set()
    added = []
    serial = 0
    for entry in new_cells:
        kind = gate_kind(entry["master"])
        if kind is None or entry["name"] in removed:
            continue
        output = entry["pins"]["Y"]
        reader_kinds = [gate_kind(other["master"]) for other in new_cells
                        if output in [net for pin, net in other["pins"].items() if pin != "Y"]]
        if readers[output] == 1 and reader_kinds == [kind]:
            continue
        leaves = []
        chain = []

        def collect(cell):
            chain.append(cell)
            for pin, net in sorted(cell["pins"].items()):
                if pin == "Y":
                    continue
                if inner(net, kind):
                    collect(driver[net])
                else:
                    leaves.append(net)

        collect(entry)
        depth = 0
        width = len(leaves)
        while width > 1:
            width = -(-width // WIDEST[kind])
            depth += 1
        if len(chain) < 2 or len(chain) <= depth:
            continue
        for cell in chain:
            removed.add(cell["name"])
        level = leaves
        while len(level) > 1:
            groups = [level[index:index + WIDEST[kind]] for index in range(0, len(level), WIDEST[kind])]
            if len(groups[-1]) == 1 and len(groups) > 1:
                groups[-2].append(groups[-1].pop())
                groups.pop()
            next_level = []
            for group in groups:
                if len(group) == 1:
                    next_level.append(group[0])
                    continue
                last = len(groups) == 1
                net = output if last else f"{prefix}tree_net_{serial}"
                cell = {"name": f"{prefix}tree_{serial}", "master": GATE[(kind, len(group))],
                        "pins": {INPUTS[index]: leaf for index, leaf in enumerate(group)}}
                cell["pins"]["Y"] = net
                serial += 1
                added.append(cell)
                if not last:
                    new_nets.append(net)
                next_level.append(net)
            level = next_level
        print(f"chain of {len(chain)} {kind} gates to {entry['name']} built again as a tree of depth {depth}")

    kept_nets = set()
    cells = [entry for entry in new_cells if entry["name"] not in removed] + added
    for entry in cells:
        kept_nets.update(entry["pins"].values())
    return cells, [net for net in new_nets if net in kept_nets]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for places")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--buffers", default="BUF|HB|DLY", help="masters that only delay a net")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="edit list for the layout stage")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0, such as scan_en")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="endpoints that only the routed netlist drives (glob), such as scan outputs")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    routed = Netlist(read_verilog(options.routed), options.top, cells)
    changed = Netlist(read_verilog(options.changed), options.top, cells)
    print(f"routed:  {len(routed.instances)} instances")
    print(f"changed: {len(changed.instances)} instances")

    sources = {}
    generator = random.Random(options.seed)

    for port in options.hold:
        sources["port:" + port] = 0

    def biased(draws, towards_one):
        value = generator.getrandbits(BLOCK)
        for _ in range(draws - 1):
            other = generator.getrandbits(BLOCK)
            value = value | other if towards_one else value & other
        return value

    def source_value(key):
        if key not in sources:
            value = 0
            for draws, towards_one in BIASES:
                value = (value << BLOCK) | (biased(draws, towards_one) if draws else generator.getrandbits(BLOCK))
            sources[key] = value
        return sources[key]

    routed_values, routed_driver = simulate(routed, cells, source_value)
    changed_values, changed_driver = simulate(changed, cells, source_value)

    # registers, macro inputs and outputs whose values differ
    def endpoints(netlist):
        result = {}
        gates = defaultdict(int)
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            if cell.state:
                if "D" in pins:
                    result[f"{name}/D"] = pins["D"]
            elif cell.sequential:
                for pin in cell.inputs:
                    if pin in pins and pin != "CLK":
                        gates[netlist_value(netlist, pins[pin])] += 1
            elif cell.source():
                for pin, net in pins.items():
                    if cell.pin_direction(pin) == "input":
                        result.setdefault(f"{name}/{pin}", net)
        for port in netlist.outputs:
            result["port:" + port] = port
        return result, gates

    def netlist_value(netlist, net):
        values = routed_values if netlist is routed else changed_values
        return values.get(net)

    routed_ends, routed_gates = endpoints(routed)
    changed_ends, changed_gates = endpoints(changed)

    # clock gates may be numbered otherwise, so their enables are compared
    # as a set of values
    new_enables = [value for value in changed_gates if isinstance(value, int) and value not in routed_gates]
    if new_enables:
        fail(f"{len(new_enables)} clock gate inputs of the changed netlist have no equal in the routed one")
    missing = sorted(set(changed_ends) - set(routed_ends))
    registers_missing = [end for end in missing if not end.startswith("port:")]
    if registers_missing:
        fail(f"{len(registers_missing)} endpoints of the changed netlist are not in the routed one, "
             f"such as {registers_missing[:5]}; new registers need scan cells and are not handled")
    differing = []
    for end, net in sorted(changed_ends.items()):
        if any(fnmatch.fnmatchcase(end, pattern) for pattern in options.inserted):
            continue
        if changed_values.get(net) != routed_values.get(routed_ends[end]):
            differing.append(end)
    print(f"endpoints compared: {len(changed_ends)}, differing: {len(differing)}")
    for end in differing:
        print(f"  changed: {end}")
    unused = sorted(set(routed_ends) - set(changed_ends))
    print(f"routed endpoints that the changed netlist has not: {len(unused)}")
    for end in unused:
        print(f"  not in the changed netlist: {end}")
    if not differing:
        fail("no endpoint differs")
    if any(end.startswith("port:") for end in differing):
        fail("an output port differs; outputs leave from registers, so the change is not read")

    # routed nets by their values
    locations = read_locations(options.def_file)
    buffer_pattern = re.compile(r"^(" + options.buffers + r")")
    def telling(value):
        ones = bin(value).count("1")
        return min(ones, PATTERNS - ones) >= LEAST_COUNT

    by_value = defaultdict(list)
    for net, value in routed_values.items():
        if net.startswith("1'b") or not telling(value):
            continue
        by_value[value].append(net)

    def place_of(net, netlist, driver):
        if net in driver:
            return locations.get(driver[net][0])
        return None

    def distance(first, second):
        if first is None or second is None:
            return 1 << 40
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    # the cones, copied gate by gate until a net of the routed design matches
    new_cells = []
    new_nets = []
    mapping = {}
    reused = {}

    def routed_net(net, near):
        value = changed_values[net]
        if net.startswith("1'b"):
            return net
        if not telling(value):
            return None
        candidates = by_value.get(value)
        if not candidates:
            return None

        def rank(candidate):
            master = routed.instances[routed_driver[candidate][0]][0] if candidate in routed_driver else ""
            delaying = 1 if buffer_pattern.match(master) else 0
            return (delaying, distance(place_of(candidate, routed, routed_driver), near), candidate)

        return min(candidates, key=rank)

    def copy(net, near):
        if net in mapping:
            return mapping[net]
        found = routed_net(net, near)
        if found is not None:
            mapping[net] = found
            reused[net] = found
            return found
        if net not in changed_driver:
            fail(f"net {net} of the changed netlist has no gate and no match")
        name, pin = changed_driver[net]
        master, pins = changed.instances[name]
        cell = cells[master]
        index = len(new_cells)
        instance = f"{options.prefix}{index}"
        output = f"{options.prefix}net_{index}"
        mapping[net] = output
        entry = {"name": instance, "master": master, "pins": {}, "source": name}
        new_cells.append(entry)
        new_nets.append(output)
        for other, other_net in pins.items():
            if other in cell.outputs and other != pin:
                fail(f"{name} drives two outputs; cells with several outputs are not copied")
        entry["pins"][pin] = output
        for input_pin in cell.inputs:
            if input_pin in pins:
                entry["pins"][input_pin] = copy(pins[input_pin], near)
        return output

    reconnect = []
    for end in differing:
        instance, pin = end.rsplit("/", 1)
        near = locations.get(instance)
        net = changed_ends[end]
        reconnect.append((instance, pin, copy(net, near)))

    new_cells, new_nets = balance_chains(new_cells, new_nets, reconnect, options.prefix)

    with open(options.out, "w") as handle:
        handle.write("# Written by flow/eco_cones.py from the routed and the changed netlist.\n")
        handle.write(f"# routed {options.routed}\n# changed {options.changed}\n")
        for net in new_nets:
            handle.write(f"net {net}\n")
        for entry in new_cells:
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(entry["pins"].items()))
            handle.write(f"cell {entry['name']} {entry['master']} {pins}\n")
        for instance, pin, net in reconnect:
            handle.write(f"connect {instance} {pin} {net}\n")
    print(f"cells to add: {len(new_cells)}, routed nets reused: {len(set(reused.values()))}, "
          f"pins to connect again: {len(reconnect)}")
    by_master = defaultdict(int)
    for entry in new_cells:
        by_master[entry["master"]] += 1
    for master, count in sorted(by_master.items()):
        print(f"  {count:4d} {master}")


if __name__ == "__main__":
    main()
