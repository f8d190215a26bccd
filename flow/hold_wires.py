#!/usr/bin/env python3
# ============================================================================
# hold_wires.py    Held wiring for a metal-only route, in DEF
# ============================================================================
"""Route a few nets of a routed DEF with the wires of every other net held:
they are turned into special wiring, which the router neither moves nor
routes again, and the new wiring is spliced back into the DEF."""

import argparse
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"hold_wires.py: {text}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF: layers, vias and cell pins
# ----------------------------------------------------------------------------

class Library:
    """LEF views in the DEF's units."""

    def __init__(self, units):
        self.units = units
        self.routing = []
        self.width = {}
        self.vias = {}
        self.pins = {}
        self.sizes = {}

    def read(self, path):
        with open(path) as handle:
            lines = [line.split("#")[0] for line in handle.read().splitlines()]
        position = 0
        while position < len(lines):
            words = lines[position].split()
            position += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                position = self.read_layer(lines, position, words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                position = self.read_via(lines, position, words[1])
            elif words[0] == "MACRO":
                position = self.read_macro(lines, position, words[1])

    def dbu(self, text):
        return int(round(float(text) * self.units))

    def read_layer(self, lines, position, name):
        kind = None
        while position < len(lines):
            words = lines[position].split()
            position += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["TYPE"]:
                kind = words[1]
            elif words[:1] == ["WIDTH"] and len(words) == 3 and name not in self.width:
                self.width[name] = self.dbu(words[1])
        if kind == "ROUTING":
            self.routing.append(name)
        return position

    def read_via(self, lines, position, name):
        layers = []
        while position < len(lines):
            words = lines[position].split()
            position += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["LAYER"]:
                layers.append(words[1])
        self.vias[name] = layers
        return position

    def read_macro(self, lines, position, name):
        pins = defaultdict(list)
        pin = None
        layer = None
        while position < len(lines):
            words = lines[position].split()
            position += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["SIZE"]:
                self.sizes[name] = (self.dbu(words[1]), self.dbu(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["OBS"]:
                pin = None
            elif pin and words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"]:
                values = [self.dbu(value) for value in words[1:5]]
                pins[pin].append((layer, values[0], values[1], values[2], values[3]))
        self.pins[name] = pins
        return position

    def via_layers(self, name):
        """Bottom and top routing layers of a via."""
        metals = [layer for layer in self.vias.get(name, []) if layer in self.routing]
        if len(metals) != 2:
            fail(f"via {name} has no two routing layers")
        return sorted(metals, key=self.routing.index)


def read_def_vias(library, lines):
    """Vias that the DEF defines, by rule or by shapes."""
    inside = False
    text = []
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if inside:
            text.append(line)
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        if "LAYERS" in words:
            index = words.index("LAYERS")
            library.vias[name] = words[index + 1:index + 4]
        else:
            library.vias[name] = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]


# ----------------------------------------------------------------------------
# DEF sections and net entries
# ----------------------------------------------------------------------------

def section(lines, keyword, needed=True):
    """First and last line index of a section's entries."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(keyword + " "):
            start = index
        elif start is not None and line.startswith("END " + keyword):
            end = index
            break
    if start is None or end is None:
        if needed:
            fail(f"no {keyword} section")
        return None
    return start, end


def entries(lines, start, end):
    """Each entry of a section as (name, first line, last line + 1)."""
    result = []
    index = start + 1
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            fail(f"line {index + 1}: expected an entry, found {lines[index].strip()[:40]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"entry at line {first + 1} has no end")
        index += 1
        result.append((lines[first].split()[1], first, index))
    return result


def entry_tokens(lines, first, last):
    return " ".join(line.strip() for line in lines[first:last]).split()


class Net:
    """One entry of NETS: its pins, options and routed shapes."""

    def __init__(self, tokens):
        if tokens[0] != "-" or tokens[-1] != ";":
            fail(f"net entry {' '.join(tokens[:4])} not read")
        self.name = tokens[1]
        self.pins = []
        self.options = []
        self.rule = None
        self.wiring = []
        position = 2
        while tokens[position] == "(":
            close = tokens.index(")", position)
            self.pins.append(tuple(tokens[position + 1:close]))
            position = close + 1
        while position < len(tokens) - 1:
            if tokens[position] != "+":
                fail(f"net {self.name}: unexpected {tokens[position]}")
            keyword = tokens[position + 1]
            following = position + 2
            while following < len(tokens) - 1 and tokens[following] != "+":
                following += 1
            words = tokens[position + 1:following]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                self.wiring.append(words)
            else:
                if keyword == "NONDEFAULTRULE":
                    self.rule = words[1]
                self.options.append(words)
            position = following

    def use(self):
        for words in self.options:
            if words[0] == "USE":
                return words[1]
        return None


def point(tokens, position, last):
    """A routing point '( x y [ext] )' with '*' for the previous value."""
    close = tokens.index(")", position)
    values = tokens[position + 1:close]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) > 2 else None
    return (x, y, ext), close + 1


def shapes(net, library, rules):
    """The routed shapes of a net: ('wire', layer, x0, y0, x1, y1),
    ('via', name, x, y, orient) and ('rect', layer, x0, y0, x1, y1)."""
    result = []
    for words in net.wiring:
        statements = []
        current = []
        for word in words[1:]:
            if word == "NEW":
                statements.append(current)
                current = []
            else:
                current.append(word)
        statements.append(current)
        for statement in statements:
            result.extend(statement_shapes(net, statement, library, rules))
    return result


def statement_shapes(net, tokens, library, rules):
    layer = tokens[0]
    taper = False
    position = 1
    while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        if tokens[position] in ("TAPERRULE", "MASK"):
            fail(f"net {net.name}: {tokens[position]} is not read")
        taper = taper or tokens[position] == "TAPER"
        position += 1 if tokens[position] == "TAPER" else 2

    def width_of(name):
        if net.rule and not taper:
            rule_width = rules.get(net.rule, {}).get(name)
            if rule_width:
                return rule_width
        if name not in library.width:
            fail(f"no width for layer {name}")
        return library.width[name]

    result = []
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            here, position = point(tokens, position, last)
            if last is not None:
                result.append(wire(layer, width_of(layer), last, here))
            last = here
        elif token == "RECT":
            values = [int(value) for value in tokens[position + 2:position + 6]]
            result.append(("rect", layer, last[0] + values[0], last[1] + values[1],
                           last[0] + values[2], last[1] + values[3]))
            position += 7
        elif token == "VIRTUAL":
            here, position = point(tokens, position + 1, last)
            last = here
        elif token == "MASK":
            fail(f"net {net.name}: MASK is not read")
        else:
            orient = "N"
            position += 1
            if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = tokens[position]
                position += 1
            result.append(("via", token, last[0], last[1], orient))
            bottom, top = library.via_layers(token)
            layer = top if layer == bottom else bottom
            last = (last[0], last[1], None)
    return result


def wire(layer, width, start, end):
    """A path segment as its drawn rectangle: regular wires reach half their
    width past each end unless the point gives its own extension."""
    (x0, y0, e0), (x1, y1, e1) = start, end
    half = width // 2
    e0 = half if e0 is None else e0
    e1 = half if e1 is None else e1
    if y0 == y1:
        if x0 > x1:
            x0, x1, e0, e1 = x1, x0, e1, e0
        return ("wire", layer, x0 - e0, y0 - half, x1 + e1, y0 + width - half)
    if x0 != x1:
        fail(f"diagonal wire on {layer} at ({x0} {y0})")
    if y0 > y1:
        y0, y1, e0, e1 = y1, y0, e1, e0
    return ("wire", layer, x0 - half, y0 - e0, x0 + width - half, y1 + e1)


def read_rules(lines):
    """Layer widths of each non-default rule."""
    rules = {}
    found = section(lines, "NONDEFAULTRULES", needed=False)
    if found is None:
        return rules
    start, end = found
    name = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def read_list(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]


def read_design(path, lef_paths):
    with open(path) as handle:
        lines = handle.read().splitlines()
    units = [line.split()[3] for line in lines[:50] if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        fail(f"{path} gives no distance units")
    library = Library(int(units[0]))
    for lef in lef_paths:
        library.read(lef)
    read_def_vias(library, lines)
    return lines, library, read_rules(lines)


# ----------------------------------------------------------------------------
# hold
# ----------------------------------------------------------------------------

def special_wiring(shapes_list, library):
    """Special wiring statements for a list of shapes: wires as paths of their
    own width, vias at their points and patches as rectangles."""
    paths = []
    rects = []
    for shape in shapes_list:
        if shape[0] == "via":
            kind, name, x, y, orient = shape
            paths.append(f"{library.via_layers(name)[0]} 0 ( {x} {y} ) {name}"
                         + ("" if orient == "N" else f" {orient}"))
            continue
        kind, layer, x0, y0, x1, y1 = shape
        width_x = x1 - x0
        width_y = y1 - y0
        if kind == "wire" and width_x >= width_y and width_y % 2 == 0:
            middle = y0 + width_y // 2
            paths.append(f"{layer} {width_y} ( {x0} {middle} ) ( {x1} {middle} )")
        elif kind == "wire" and width_x < width_y and width_x % 2 == 0:
            middle = x0 + width_x // 2
            paths.append(f"{layer} {width_x} ( {middle} {y0} ) ( {middle} {y1} )")
        else:
            rects.append(f"+ RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
    return paths, rects


def plain(name):
    return name.replace("\\", "")


def hold(options):
    lines, library, rules = read_design(options.def_file, options.lef)
    changed = {plain(name) for name in read_list(options.nets)}

    nets_start, nets_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    net_entries = entries(lines, nets_start, nets_end)
    names = {plain(name) for name, first, last in net_entries}
    missing = sorted(changed - names)
    if missing:
        fail(f"{len(missing)} changed nets are not in the DEF, such as {missing[:5]}")

    kept = []
    held = []
    shape_count = 0
    for name, first, last in net_entries:
        net = Net(entry_tokens(lines, first, last))
        if plain(name) in changed:
            header = " ".join(["-", net.name] + [f"( {' '.join(pin)} )" for pin in net.pins])
            options_text = " ".join("+ " + " ".join(words) for words in net.options)
            kept.append(f"    {header} {options_text} ;".replace("  ;", " ;"))
            continue
        net_shapes = shapes(net, library, rules)
        shape_count += len(net_shapes)
        paths, rects = special_wiring(net_shapes, library)
        text = ["    - " + net.name + "".join(f" ( {' '.join(pin)} )" for pin in net.pins)
                + (f" + USE {net.use()}" if net.use() else "")]
        for index, path in enumerate(paths):
            text.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
        for rect in rects:
            text.append("      " + rect)
        text[-1] += " ;"
        held.append("\n".join(text))

    special_count = len(entries(lines, special_start, special_end))
    output = lines[:special_start]
    output.append(f"SPECIALNETS {special_count + len(held)} ;")
    output.extend(lines[special_start + 1:special_end])
    output.extend(held)
    output.extend(lines[special_end:nets_start])
    output.append(f"NETS {len(kept)} ;")
    output.extend(kept)
    output.extend(lines[nets_end:])
    with open(options.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"held {len(held)} nets with {shape_count} shapes as special wiring, {len(kept)} nets left to route")


# ----------------------------------------------------------------------------
# splice
# ----------------------------------------------------------------------------

def placed_cells(lines):
    """Master, origin and orientation of each placed cell."""
    placed = {}
    start, end = section(lines, "COMPONENTS")
    for name, first, last in entries(lines, start, end):
        words = entry_tokens(lines, first, last)
        for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
            if keyword in words:
                index = words.index(keyword)
                placed[name] = (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
    return placed


def transform(rect, size, origin, orient):
    """A LEF rectangle placed at origin with orientation (DEF rules)."""
    x0, y0, x1, y1 = rect
    width, height = size
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((width - x, height - y))
        elif orient == "FN":
            corners.append((width - x, y))
        elif orient == "FS":
            corners.append((x, height - y))
        elif orient == "E":
            corners.append((y, width - x))
        elif orient == "W":
            corners.append((height - y, x))
        elif orient == "FE":
            corners.append((y, x))
        elif orient == "FW":
            corners.append((height - y, width - x))
    (a, b), (c, d) = corners
    return (origin[0] + min(a, c), origin[1] + min(b, d), origin[0] + max(a, c), origin[1] + max(b, d))


def shape_boxes(shape, library):
    """(layer, box) pairs of one routed shape, vias by their metal and cut."""
    if shape[0] != "via":
        return [(shape[1], shape[2:6])]
    kind, name, x, y, orient = shape
    boxes = []
    for layer, rect in library.via_rects.get(name, []):
        boxes.append((layer, transform(rect, (0, 0), (x, y), orient)))
    return boxes


def read_via_rects(library, lef_paths, lines):
    """Shapes of each via: from the LEF, and the DEF's own by rule or rectangles."""
    library.via_rects = defaultdict(list)
    for path in lef_paths:
        with open(path) as handle:
            via = None
            layer = None
            for line in handle:
                words = line.split()
                if words[:1] == ["VIA"] and len(words) >= 2:
                    via = words[1]
                elif via and words[:2] == ["END", via]:
                    via = None
                elif via and words[:1] == ["LAYER"]:
                    layer = words[1]
                elif via and words[:1] == ["RECT"]:
                    values = tuple(library.dbu(value) for value in words[1:5])
                    library.via_rects[via].append((layer, values))
    start, end = section(lines, "VIAS")
    for name, first, last in entries(lines, start, end):
        words = entry_tokens(lines, first, last)
        if "RECT" in words:
            index = 0
            while "RECT" in words[index:]:
                index = words.index("RECT", index)
                layer = words[index + 1]
                values = [int(value) for value in (words[index + 3], words[index + 4], words[index + 7], words[index + 8])]
                library.via_rects[name].append((layer, tuple(values)))
                index += 1
        elif "CUTSIZE" in words:
            # a generated array: the enclosed metal covers every cut
            cut = [int(words[words.index("CUTSIZE") + 1]), int(words[words.index("CUTSIZE") + 2])]
            spacing = [int(words[words.index("CUTSPACING") + 1]), int(words[words.index("CUTSPACING") + 2])]
            enclosure = [int(value) for value in words[words.index("ENCLOSURE") + 1:words.index("ENCLOSURE") + 5]]
            rows, columns = int(words[words.index("ROWCOL") + 1]), int(words[words.index("ROWCOL") + 2])
            bottom, cut_layer, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            library.via_rects[name].append((cut_layer, (-width // 2, -height // 2, width - width // 2, height - height // 2)))
            library.via_rects[name].append((bottom, (-width // 2 - enclosure[0], -height // 2 - enclosure[1],
                                                     width - width // 2 + enclosure[0], height - height // 2 + enclosure[1])))
            library.via_rects[name].append((top, (-width // 2 - enclosure[2], -height // 2 - enclosure[3],
                                                  width - width // 2 + enclosure[2], height - height // 2 + enclosure[3])))


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def connected(net, library, rules, placed, ports):
    """Pins of a net that its metal does not join to the first pin. Shapes on
    the same layer that touch are joined, and a via joins its layers."""
    items = []
    for shape in shapes(net, library, rules):
        boxes = shape_boxes(shape, library)
        items.append(boxes)
    pin_items = []
    for pin in net.pins:
        instance, name = pin[0], pin[1]
        boxes = []
        if instance == "PIN":
            boxes = ports.get(name, [])
        elif instance.replace("\\", "") in placed or instance in placed:
            master, x, y, orient = placed.get(instance, placed.get(instance.replace("\\", "")))
            size = library.sizes.get(master)
            for layer, *rect in library.pins.get(master, {}).get(name, []):
                boxes.append((layer, transform(rect, size, (x, y), orient)))
        if not boxes:
            fail(f"net {net.name}: no shape for pin {instance} {name}")
        pin_items.append((pin, boxes))
    nodes = items + [boxes for pin, boxes in pin_items]
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = defaultdict(list)
    for index, boxes in enumerate(nodes):
        for layer, box in boxes:
            by_layer[layer].append((box, index))
    for layer, boxes in by_layer.items():
        boxes.sort()
        for position, (box, index) in enumerate(boxes):
            for other, other_index in boxes[position + 1:]:
                if other[0] > box[2]:
                    break
                if touching(box, other):
                    parent[root(index)] = root(other_index)
    first = len(items)
    return [pin for offset, (pin, boxes) in enumerate(pin_items) if root(first + offset) != root(first)]


def port_shapes(lines, library):
    ports = defaultdict(list)
    start, end = section(lines, "PINS")
    for name, first, last in entries(lines, start, end):
        words = entry_tokens(lines, first, last)
        if "PLACED" not in words and "FIXED" not in words:
            continue
        keyword = "PLACED" if "PLACED" in words else "FIXED"
        index = words.index(keyword)
        origin = (int(words[index + 2]), int(words[index + 3]))
        orient = words[index + 5]
        index = 0
        while "LAYER" in words[index:]:
            index = words.index("LAYER", index)
            values = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
            ports[name].append((words[index + 1], transform(values, (0, 0), origin, orient)))
            index += 1
    return ports


def splice(options):
    lines, library, rules = read_design(options.def_file, options.lef)
    read_via_rects(library, options.lef, lines)
    with open(options.routed) as handle:
        routed_lines = handle.read().splitlines()
    changed = {plain(name) for name in read_list(options.nets)}

    start, end = section(routed_lines, "NETS")
    routed = {plain(name): routed_lines[first:last] for name, first, last in entries(routed_lines, start, end)}
    nets_start, nets_end = section(lines, "NETS")
    output = lines[:nets_start + 1]
    spliced = 0
    for name, first, last in entries(lines, nets_start, nets_end):
        name = plain(name)
        if name in changed:
            if name not in routed:
                fail(f"net {name} is not in the routed DEF")
            old = Net(entry_tokens(lines, first, last))
            new = Net(entry_tokens(routed[name], 0, len(routed[name])))
            if sorted(old.pins) != sorted(new.pins):
                fail(f"net {name}: the routed DEF has other pins")
            output.extend(routed[name])
            spliced += 1
        else:
            output.extend(lines[first:last])
    output.extend(lines[nets_end:])
    if spliced != len(changed):
        fail(f"{spliced} of {len(changed)} changed nets spliced")

    # The base's database made its supply ports after the signal ports, and
    # its abstract lists them in that order, so they go last here too: the
    # database read from this DEF then writes the same abstract.
    pins_start, pins_end = section(output, "PINS")
    signal_pins = []
    supply_pins = []
    for name, first, last in entries(output, pins_start, pins_end):
        special = "SPECIAL" in entry_tokens(output, first, last)
        (supply_pins if special else signal_pins).extend(output[first:last])
    output = output[:pins_start + 1] + signal_pins + supply_pins + output[pins_end:]

    with open(options.out, "w") as handle:
        handle.write("\n".join(output) + "\n")

    # every changed net must join its pins by metal
    placed = placed_cells(lines)
    ports = port_shapes(lines, library)
    opens = 0
    unrouted = 0
    for name in sorted(changed):
        net = Net(entry_tokens(routed[name], 0, len(routed[name])))
        if len(net.pins) < 2:
            continue
        if not net.wiring:
            print(f"unrouted: {name}")
            unrouted += 1
            continue
        apart = connected(net, library, rules, placed, ports)
        if apart:
            opens += 1
            print(f"open: {name}, pins apart from the first: "
                  + ", ".join(" ".join(pin) for pin in apart[:6]))
    print(f"spliced {spliced} nets, {unrouted} unrouted, {opens} open")
    if unrouted or opens:
        sys.exit(1)


# ----------------------------------------------------------------------------
# compare
# ----------------------------------------------------------------------------

def layer_of(shape, library):
    if shape[0] == "via":
        return [layer for layer in library.vias.get(shape[1], []) if layer not in library.routing] or [shape[1]]
    return [shape[1]]


def special_shapes(lines):
    """Special wiring by net, as its statements between NEW keywords."""
    result = {}
    start, end = section(lines, "SPECIALNETS")
    for name, first, last in entries(lines, start, end):
        statements = []
        current = []
        for token in entry_tokens(lines, first, last)[:-1]:
            if token == "NEW":
                statements.append(tuple(current))
                current = []
            else:
                current.append(token)
        statements.append(tuple(current))
        result[name] = statements
    return result


def statement_layer(statement, library):
    """Layer of a special wiring statement: a via's cut layer, else the
    layer named after ROUTED or NEW."""
    words = list(statement)
    for keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
        if keyword in words:
            words = words[words.index(keyword) + 1:]
            break
    if words and words[-1] != ")" and words[-1] in library.vias:
        cuts = [layer for layer in library.vias[words[-1]] if layer not in library.routing]
        if cuts:
            return cuts[0]
    return words[0] if words else "?"


def compare(options):
    base_lines, library, rules = read_design(options.base, options.lef)
    with open(options.changed) as handle:
        changed_lines = handle.read().splitlines()
    read_def_vias(library, changed_lines)
    faults = []

    # cells: name, master, place and orientation
    def components(lines):
        start, end = section(lines, "COMPONENTS")
        result = {}
        for name, first, last in entries(lines, start, end):
            words = entry_tokens(lines, first, last)
            place = None
            for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                if keyword in words:
                    index = words.index(keyword)
                    place = tuple(words[index + 2:index + 6:1])
            result[name] = (words[2], place)
        return result

    base_cells = components(base_lines)
    changed_cells = components(changed_lines)
    added = sorted(set(changed_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(changed_cells))
    resized = sorted(name for name in base_cells if name in changed_cells
                     and base_cells[name][0] != changed_cells[name][0])
    moved = sorted(name for name in base_cells if name in changed_cells
                   and base_cells[name][1] != changed_cells[name][1])
    print(f"cells: {len(base_cells)} in the base, {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} resized, {len(moved)} moved")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:10]:
            print(f"  {label}: {name}")
        if names:
            faults.append(f"{len(names)} cells {label}")

    # special wiring, which no step of the change may touch
    counts = defaultdict(lambda: [0, 0])
    base_special = special_shapes(base_lines)
    changed_special = special_shapes(changed_lines)
    for name in sorted(set(base_special) | set(changed_special)):
        before = defaultdict(int)
        for statement in base_special.get(name, []):
            before[statement] += 1
        for statement in changed_special.get(name, []):
            before[statement] -= 1
        differing = {statement: count for statement, count in before.items() if count}
        if not differing:
            continue
        faults.append(f"special net {name} differs in {len(differing)} statements")
        for statement, count in differing.items():
            counts[statement_layer(statement, library)][0 if count > 0 else 1] += abs(count)

    # wires of each net, by layer
    def net_shapes(lines):
        start, end = section(lines, "NETS")
        result = {}
        for name, first, last in entries(lines, start, end):
            net = Net(entry_tokens(lines, first, last))
            result[plain(name)] = (sorted(net.pins), shapes(net, library, rules))
        return result

    base_nets = net_shapes(base_lines)
    changed_nets = net_shapes(changed_lines)
    listed = {plain(name) for name in read_list(options.nets)} if options.nets else set()
    pins_changed = []
    rerouted = []
    for name in sorted(set(base_nets) | set(changed_nets)):
        base_pins, base_wiring = base_nets.get(name, ([], []))
        changed_pins, changed_wiring = changed_nets.get(name, ([], []))
        if base_pins != changed_pins:
            pins_changed.append(name)
        if sorted(base_wiring) == sorted(changed_wiring):
            continue
        rerouted.append(name)
        base_set = defaultdict(int)
        for shape in base_wiring:
            base_set[shape] += 1
        for shape in changed_wiring:
            if base_set[shape] > 0:
                base_set[shape] -= 1
            else:
                for layer in layer_of(shape, library):
                    counts[layer][1] += 1
        for shape, count in base_set.items():
            for layer in layer_of(shape, library):
                counts[layer][0] += count

    print(f"nets whose pins changed: {len(pins_changed)}")
    for name in pins_changed:
        print(f"  pins: {name}")
    print(f"nets rerouted: {len(rerouted)}")
    for name in rerouted:
        print(f"  wires: {name}")
    print("layers changed (shapes taken away, shapes added):")
    order = {layer: index for index, layer in enumerate(library.routing)}
    for layer in sorted(counts, key=lambda name: (order.get(name, order.get("M" + name[1:], 99)), name)):
        print(f"  {layer:4s} {counts[layer][0]:6d} {counts[layer][1]:6d}")

    for layer in options.frozen_layers:
        if layer in counts:
            faults.append(f"wires on {layer} changed")
    outside = sorted(set(rerouted) - set(pins_changed) - listed)
    if outside:
        faults.append(f"{len(outside)} nets rerouted whose pins did not change, such as {outside[:5]}")
    if len(rerouted) > len(set(pins_changed) | listed):
        faults.append(f"{len(rerouted)} nets rerouted, more than the {len(set(pins_changed) | listed)} that changed")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        sys.exit(1)
    print("pass  cells, special wiring and the wires of every other net are as in the base")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("hold", help="scratch DEF with every other net as special wiring")
    command.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--nets", required=True, help="changed nets, one a line")
    command.add_argument("--out", required=True)

    command = commands.add_parser("splice", help="routed nets into the patched DEF, checked for opens")
    command.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    command.add_argument("--routed", required=True, help="routed scratch DEF")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare", help="cells and wiring of a changed DEF against its base")
    command.add_argument("--base", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--nets", help="nets that the change may reroute besides those whose pins changed")
    command.add_argument("--frozen-layers", nargs="*", default=[])

    options = parser.parse_args()
    {"hold": hold, "splice": splice, "compare": compare}[options.command](options)


if __name__ == "__main__":
    main()
