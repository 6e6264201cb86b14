#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor

from check_items import Check

NET_KEYWORDS = {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "ROUTED", "FIXED", "COVER",
                "NOSHIELD", "SHIELD", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP",
                "PROPERTY", "RECT", "POLYGON", "VIA"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


class DefError(Exception):
    pass


# LIBRARY
class Library:
    def __init__(self):
        self.layers = {}   # name: (type, width in um)
        self.spacings = {}  # routing layer: its plain SPACING in um
        self.vias = {}     # name: [(layer, x1, y1, x2, y2)] in um
        self.macros = {}   # name: {"size": (w, h), "pins": {pin: [(layer, x1, y1, x2, y2)]}}

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r'"[^"]*"', '""', re.sub(r"#[^\n]*", "", handle.read()))
        lines = [line.split() for line in text.splitlines()]
        lines = [words for words in lines if words]
        index = 0
        while index < len(lines):
            words = lines[index]
            if words[0] == "LAYER" and len(words) == 2:
                index = self._layer(lines, index, words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                index = self._via(lines, index, words[1])
            elif words[0] == "MACRO":
                index = self._macro(lines, index, words[1])
            elif words[0] in ("VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "NONDEFAULTRULE",
                              "SPACING"):
                end = ["END"] + words[1:2] if words[0] not in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") \
                    else ["END", words[0]]
                while index < len(lines) and lines[index][:2] != end:
                    index += 1
            index += 1

    def _layer(self, lines, index, name):
        kind, width = None, None
        index += 1
        while lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["TYPE"]:
                kind = words[1]
            elif width is None and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
                width = float(words[1])
            elif name not in self.spacings and len(words) == 3 and words[0] == "SPACING" \
                    and words[2] == ";":
                self.spacings[name] = float(words[1])
            index += 1
        self.layers[name] = (kind, width)
        return index

    def _via(self, lines, index, name):
        shapes, layer = [], None
        index += 1
        while lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, *map(float, words[1:5])))
            index += 1
        self.vias[name] = shapes
        return index

    def _macro(self, lines, index, name):
        macro = {"size": None, "pins": {}}
        pin, layer, in_port = None, None, False
        index += 1
        while lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and len(words) == 1:
                in_port = False
            elif in_port and pin and words[0] == "LAYER":
                layer = words[1]
            elif in_port and pin and words[0] == "RECT":
                values = [word for word in words[1:] if word not in ("MASK", ";")]
                if words[1] == "MASK":
                    values = values[1:]
                macro["pins"][pin].append((layer, *map(float, values[:4])))
            elif in_port and pin and words[0] in ("POLYGON", "VIA"):
                macro["pins"][pin].append(("unread", 0, 0, 0, 0))
            index += 1
        self.macros[name] = macro
        return index


# DEF READING
def records(path):
    """Yields (section, words) for every statement, with ';' dropped."""
    section, words = None, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            parts = stripped.split()
            if not words and parts[0] == "END" and len(parts) == 2 and parts[1] == section:
                section = None
                continue
            if not words and section is None and parts[0] in ("COMPONENTS", "PINS", "NETS",
                                                             "SPECIALNETS", "VIAS", "BLOCKAGES",
                                                             "FILLS", "REGIONS", "GROUPS",
                                                             "NONDEFAULTRULES",
                                                             "PROPERTYDEFINITIONS"):
                section = parts[0]
                if section != "PROPERTYDEFINITIONS" and (len(parts) != 3 or parts[2] != ";"):
                    raise DefError(f"{path}:{number}: unread section line {stripped[:60]}")
                continue
            words.extend(parts)
            if words[-1] == ";":
                yield section, words[:-1]
                words = []
            elif section is None and parts[0] == "END" and parts[1:] == ["DESIGN"]:
                words = []
    if words:
        raise DefError(f"{path}: statement without its ';' at the end: {' '.join(words[:8])}")


def point(words, index, last):
    """Reads '( x y [ext] )' at index; '*' repeats the last value."""
    if words[index] != "(":
        raise DefError(f"point expected at {' '.join(words[index:index + 6])}")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"unread point {' '.join(words[index:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return (x, y), ext, end + 1


def segment_rect(first, second, width, ext_first, ext_second):
    (x1, y1), (x2, y2) = first, second
    half = width // 2
    if y1 == y2:
        low, high = (ext_first, ext_second) if x1 <= x2 else (ext_second, ext_first)
        return (min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half)
    if x1 == x2:
        low, high = (ext_first, ext_second) if y1 <= y2 else (ext_second, ext_first)
        return (x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high)
    raise DefError(f"diagonal wire from {first} to {second}")


class Design:
    """The parts of a DEF that the compare and the splice need."""

    def __init__(self, library):
        self.library = library
        self.units = 1000
        self.via_layers = {}   # name: (bottom, cut, top)
        self.via_rects = {}    # name: [(layer, x1, y1, x2, y2)] in DEF units
        self.ndr_widths = {}   # rule: {layer: width}
        self.ndr_spacings = {}  # rule: {layer: spacing}
        for name, shapes in library.vias.items():
            self._add_library_via(name, shapes)

    def dbu(self, microns):
        return int(round(microns * self.units))

    def _add_library_via(self, name, shapes):
        layers = [shape[0] for shape in shapes]
        cuts = [layer for layer in layers if self.library.layers.get(layer, (None,))[0] == "CUT"]
        metals = [layer for layer in layers if self.library.layers.get(layer, (None,))[0] == "ROUTING"]
        if len(cuts) == 1 and len(set(metals)) == 2:
            order = list(self.library.layers)
            bottom, top = sorted(set(metals), key=order.index)
            self.via_layers[name] = (bottom, cuts[0], top)
            self.via_rects[name] = [(layer, *(self.dbu(value) for value in box))
                                    for layer, *box in shapes]

    def read_via(self, words):
        """A VIAS statement: fixed rectangles or a via rule's cut array."""
        name = words[1]
        fields = defaultdict(list)
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise DefError(f"unread via {name} at {words[index]}")
            keyword = words[index + 1]
            index += 2
            start = index
            while index < len(words) and words[index] != "+":
                index += 1
            fields[keyword].append(words[start:index])
        if "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"][0]
            cut_x, cut_y = map(int, fields["CUTSIZE"][0])
            space_x, space_y = map(int, fields["CUTSPACING"][0])
            enclosure = list(map(int, fields["ENCLOSURE"][0]))
            rows, columns = map(int, fields["ROWCOL"][0]) if "ROWCOL" in fields else (1, 1)
            if "ORIGIN" in fields or "OFFSET" in fields or "PATTERN" in fields:
                raise DefError(f"via {name}: ORIGIN, OFFSET and PATTERN are not read")
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            rects = [(bottom, -half_x - enclosure[0], -half_y - enclosure[1],
                      half_x + enclosure[0], half_y + enclosure[1]),
                     (cut, -half_x, -half_y, half_x, half_y),
                     (top, -half_x - enclosure[2], -half_y - enclosure[3],
                      half_x + enclosure[2], half_y + enclosure[3])]
        else:
            rects = []
            for rect in fields["RECT"]:
                values = [word for word in rect if word not in ("(", ")")]
                rects.append((values[0], *map(int, values[1:5])))
        layers = {rect[0] for rect in rects}
        cuts = [layer for layer in layers if self.library.layers.get(layer, (None,))[0] == "CUT"]
        metals = sorted((layer for layer in layers
                         if self.library.layers.get(layer, (None,))[0] == "ROUTING"),
                        key=list(self.library.layers).index)
        if len(cuts) != 1 or len(metals) != 2:
            raise DefError(f"via {name}: layers {sorted(layers)} are not two metals and a cut")
        self.via_layers[name] = (metals[0], cuts[0], metals[1])
        self.via_rects[name] = rects

    def read_ndr(self, words):
        rule = words[1]
        widths, spacings = {}, {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
                if words[index + 4:index + 5] == ["SPACING"]:
                    spacings[words[index + 1]] = int(words[index + 5])
        self.ndr_widths[rule] = widths
        self.ndr_spacings[rule] = spacings

    def layer_width(self, layer, rule):
        if rule and layer in self.ndr_widths.get(rule, {}):
            return self.ndr_widths[rule][layer]
        kind, width = self.library.layers.get(layer, (None, None))
        if kind != "ROUTING" or width is None:
            raise DefError(f"layer {layer} has no routing width in the LEF")
        return self.dbu(width)

    def other_layer(self, via, layer):
        if via not in self.via_layers:
            raise DefError(f"via {via} is defined neither in the LEF nor in the DEF")
        bottom, _, top = self.via_layers[via]
        if layer not in (bottom, top):
            raise DefError(f"via {via} does not land on {layer}")
        return top if layer == bottom else bottom


# NET STATEMENTS
def split_net(words, special):
    """Splits '- name (conn)... + ...' into its connections, attributes and wiring words."""
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connection = words[index + 1:end]
        if len(connection) != 2:
            if connection[2:] != ["+", "SYNTHESIZED"]:
                raise DefError(f"net {name}: unread connection {' '.join(connection)}")
            connection = connection[:2]
        connections.append(tuple(connection))
        index = end + 1
    attributes, wiring = {}, []
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words) or words[index + 1] not in NET_KEYWORDS:
            raise DefError(f"net {name}: unread words {' '.join(words[index:index + 6])}")
        keyword = words[index + 1]
        start = index + 2
        index = start
        while index < len(words) and not (words[index] == "+" and index + 1 < len(words)
                                           and words[index + 1] in NET_KEYWORDS):
            index += 1
        if keyword in WIRING:
            wiring.append((keyword, words[start:index]))
        elif keyword in ("RECT", "POLYGON", "VIA") and special:
            wiring.append((keyword, words[start:index]))
        else:
            attributes[keyword] = " ".join(words[start:index])
    return name, connections, attributes, wiring


def regular_shapes(design, net, wiring, rule):
    """Wires, patches and vias of a regular net as (layer, kind, values)."""
    shapes = []
    for keyword, words in wiring:
        if keyword == "NOSHIELD":
            raise DefError(f"net {net}: NOSHIELD wiring is not read")
        statements, current = [], []
        for word in words:
            if word == "NEW":
                statements.append(current)
                current = []
            else:
                current.append(word)
        statements.append(current)
        for statement in statements:
            shapes.extend(regular_statement(design, net, statement, rule))
    return shapes


def regular_statement(design, net, words, rule):
    if not words:
        raise DefError(f"net {net}: empty wiring statement")
    layer = words[0]
    index = 1
    statement_rule = rule
    while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        if words[index] == "TAPER":
            statement_rule = None
            index += 1
        elif words[index] == "TAPERRULE":
            statement_rule = words[index + 1]
            index += 2
        elif words[index] == "STYLE":
            raise DefError(f"net {net}: STYLE wiring is not read")
        else:
            index += 2
    shapes = []
    last, last_ext, drawn = None, None, True
    while index < len(words):
        word = words[index]
        if word == "(":
            here, ext, index = point(words, index, last or (0, 0))
            if last is not None and drawn:
                width = design.layer_width(layer, statement_rule)
                first = width // 2 if last_ext is None else last_ext
                second = width // 2 if ext is None else ext
                shapes.append((layer, "wire", segment_rect(last, here, width, first, second)))
            last, last_ext, drawn = here, ext, True
        elif word == "VIRTUAL":
            here, _, index = point(words, index + 1, last)
            last, last_ext, drawn = here, None, False
        elif word == "RECT":
            values = words[index + 2:index + 6]
            if words[index + 1] != "(" or words[index + 6] != ")" or last is None:
                raise DefError(f"net {net}: unread patch {' '.join(words[index:index + 7])}")
            dx1, dy1, dx2, dy2 = map(int, values)
            shapes.append((layer, "wire", (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            index += 7
        elif word == "MASK":
            index += 2
        else:
            if last is None:
                raise DefError(f"net {net}: via {word} without a point")
            layer = design.other_layer(word, layer)
            shapes.append((design.via_layers[word][1], "via", (word, last[0], last[1])))
            last_ext = None
            index += 1
            if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if words[index] != "N":
                    raise DefError(f"net {net}: via {word} turned {words[index]} is not read")
                index += 1
    return shapes


def special_shapes(design, net, wiring):
    shapes = []
    for keyword, words in wiring:
        if keyword == "RECT":
            values = [word for word in words if word not in ("(", ")")]
            shapes.append((values[0], "wire", tuple(map(int, values[1:5]))))
            continue
        if keyword in ("POLYGON", "VIA"):
            raise DefError(f"net {net}: special {keyword} is not read")
        statements, current = [], []
        for word in words[1:] if keyword == "SHIELD" else words:
            if word == "NEW":
                statements.append(current)
                current = []
            else:
                current.append(word)
        statements.append(current)
        for statement in statements:
            shapes.extend(special_statement(design, net, statement))
    return shapes


def special_statement(design, net, words):
    if not words:
        return []
    if words[0] == "+":
        raise DefError(f"net {net}: unread special wiring {' '.join(words[:6])}")
    layer, width = words[0], int(words[1])
    index = 2
    while index < len(words) and words[index] == "+":
        if words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
            raise DefError(f"net {net}: unread special wiring {' '.join(words[index:index + 4])}")
        if words[index + 1] == "STYLE":
            raise DefError(f"net {net}: STYLE wiring is not read")
        index += 3
    shapes = []
    last, last_ext = None, 0
    while index < len(words):
        word = words[index]
        if word == "(":
            here, ext, index = point(words, index, last or (0, 0))
            ext = 0 if ext is None else ext
            if last is not None:
                shapes.append((layer, "wire", segment_rect(last, here, width, last_ext, ext)))
            last, last_ext = here, ext
        elif word == "MASK":
            index += 2
        elif word == "DO":
            raise DefError(f"net {net}: via arrays are not read")
        else:
            if last is None:
                raise DefError(f"net {net}: via {word} without a point")
            if word not in design.via_layers:
                raise DefError(f"net {net}: via {word} is defined neither in the LEF nor in the DEF")
            shapes.append((design.via_layers[word][1], "via", (word, last[0], last[1])))
            index += 1
    return shapes


def net_shapes(design, name, attributes, wiring, special):
    if special:
        return special_shapes(design, name, wiring)
    rule = attributes.get("NONDEFAULTRULE")
    return regular_shapes(design, name, wiring, rule)


def digest(items):
    return hashlib.sha1(repr(sorted(items)).encode()).hexdigest()


# WHOLE DEF
def read_def(path, library, keep):
    """Reads a DEF into digests by net and layer; the nets in keep are kept whole."""
    design = Design(library)
    layout = {"design": design, "statements": Counter(), "components": {}, "pins": {},
              "vias": {}, "nets": {}, "kept": {}, "via_uses": Counter(), "ndr_nets": {}}
    for section, words in records(path):
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = int(words[3])
            layout["statements"][" ".join(words)] += 1
        elif section == "VIAS":
            design.read_via(words)
            layout["vias"][words[1]] = " ".join(words)
        elif section == "NONDEFAULTRULES":
            design.read_ndr(words)
            layout["statements"]["NONDEFAULTRULES " + " ".join(words)] += 1
        elif section == "COMPONENTS":
            layout["components"][words[1]] = " ".join(words[2:])
        elif section == "PINS":
            layout["pins"][words[1]] = " ".join(words[2:])
        elif section in ("NETS", "SPECIALNETS"):
            special = section == "SPECIALNETS"
            name, connections, attributes, wiring = split_net(words, special)
            shapes = net_shapes(design, name, attributes, wiring, special)
            key = (section, name)
            if key in layout["nets"]:
                raise DefError(f"{path}: {section} holds {name} twice")
            by_layer = defaultdict(list)
            for layer, kind, values in shapes:
                by_layer[layer].append((kind, values))
                if kind == "via":
                    layout["via_uses"][values[0]] += 1
            layout["nets"][key] = {
                "connections": digest(connections),
                "attributes": digest(attributes.items()),
                "layers": {layer: digest(items) for layer, items in by_layer.items()},
            }
            if name in keep:
                layout["kept"][key] = {"connections": connections, "attributes": attributes,
                                       "shapes": shapes}
            if not special and "NONDEFAULTRULE" in attributes:
                layout["ndr_nets"][name] = (attributes["NONDEFAULTRULE"], shapes)
        else:
            layout["statements"][f"{section} " + " ".join(words)] += 1
    return layout


# CONNECTIVITY OF THE ECO NETS
def placed(text):
    """Origin and orientation of a COMPONENTS or PINS statement."""
    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2)), match.group(3)


def turn(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    ox, oy = origin
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((ox + x, oy + y))
        elif orient == "S":
            corners.append((ox + width - x, oy + height - y))
        elif orient == "FN":
            corners.append((ox + width - x, oy + y))
        elif orient == "FS":
            corners.append((ox + x, oy + height - y))
        else:
            raise DefError(f"orientation {orient} is not read")
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def pin_rects(layout, instance, pin):
    design = layout["design"]
    if instance == "PIN":
        text = layout["pins"].get(pin)
        if text is None:
            raise DefError(f"no port {pin}")
        if text.count("+ PORT") > 1:
            raise DefError(f"port {pin} has several PORT shapes, which are not read")
        x, y, orient = placed(text)
        rects = []
        for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            box = tuple(int(match.group(index)) for index in range(2, 6))
            if orient != "N":
                raise DefError(f"port {pin} turned {orient} is not read")
            rects.append((match.group(1), box[0] + x, box[1] + y, box[2] + x, box[3] + y))
        return rects
    text = layout["components"].get(instance)
    if text is None:
        raise DefError(f"no instance {instance}")
    master = design.library.macros.get(text.split()[0])
    if master is None or master["size"] is None:
        raise DefError(f"master {text.split()[0]} of {instance} is not in the LEF files")
    location = placed(text)
    if location is None:
        raise DefError(f"instance {instance} is not placed")
    size = tuple(design.dbu(value) for value in master["size"])
    rects = []
    for layer, *box in master["pins"].get(pin, []):
        if layer == "unread":
            raise DefError(f"pin {pin} of {text.split()[0]} has shapes that are not read")
        rect = turn(tuple(design.dbu(value) for value in box), location[:2], location[2], size)
        rects.append((layer, *rect))
    if not rects:
        raise DefError(f"pin {pin} of {text.split()[0]} has no shape in the LEF")
    return rects


def pieces(layout, net):
    """Groups the net's pins by the metal that joins them; returns the groups and loose metal."""
    design = layout["design"]
    nodes, owners = [], []
    for layer, kind, values in net["shapes"]:
        if kind == "wire":
            nodes.append((layer, *values))
            owners.append(None)
        else:
            name, x, y = values
            first = len(nodes)
            for rect_layer, x1, y1, x2, y2 in design.via_rects[name]:
                nodes.append((rect_layer, x1 + x, y1 + y, x2 + x, y2 + y))
                owners.append(("via", first))
    for instance, pin in net["connections"]:
        first = len(nodes)
        for rect in pin_rects(layout, instance, pin):
            nodes.append(rect)
            owners.append(("pin", first, f"{instance}/{pin}"))
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def join(first, second):
        parent[root(first)] = root(second)

    for index, owner in enumerate(owners):
        if owner is not None:
            join(index, owner[1])
    by_layer = defaultdict(list)
    for index, node in enumerate(nodes):
        by_layer[node[0]].append(index)
    for indices in by_layer.values():
        for position, first in enumerate(indices):
            a = nodes[first]
            for second in indices[position + 1:]:
                b = nodes[second]
                if a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]:
                    join(first, second)
    groups = defaultdict(set)
    loose = Counter()
    for index, owner in enumerate(owners):
        if owner is not None and owner[0] == "pin":
            groups[root(index)].add(owner[2])
    for index in range(len(nodes)):
        if root(index) not in groups:
            loose[root(index)] += 1
    return list(groups.values()), len(loose)


# COMPARE
def compare(base, result, eco_nets, check):
    for part, label in (("statements", "rows, tracks, outline and other statements"),
                        ("components", "cells, their masters and places"),
                        ("pins", "ports and their shapes")):
        before, after = base[part], result[part]
        if isinstance(before, Counter):
            missing, extra = before - after, after - before
        else:
            missing = {key for key in before if before[key] != after.get(key)}
            extra = {key for key in after if key not in before}
        detail = f"{len(before)} the same" if not missing and not extra else \
            f"{len(missing)} changed or missing, {len(extra)} new, first: " \
            f"{'; '.join(sorted(missing)[:2] + sorted(extra)[:2])}"
        check.item(label, not missing and not extra, detail)

    changed_vias = [name for name, text in base["vias"].items() if result["vias"].get(name) != text]
    new_vias = sorted(set(result["vias"]) - set(base["vias"]))
    check.item("via definitions", not changed_vias,
               f"{len(base['vias'])} of the base kept" if not changed_vias else
               f"changed or missing: {' '.join(changed_vias[:4])}")

    differing = []
    keys = set(base["nets"]) | set(result["nets"])
    for key in sorted(keys):
        before, after = base["nets"].get(key), result["nets"].get(key)
        if before == after or key[1] in eco_nets:
            continue
        if before is None or after is None:
            differing.append(f"{key[1]} ({key[0]}, {'new' if before is None else 'missing'})")
            continue
        parts = [part for part in ("connections", "attributes") if before[part] != after[part]]
        layers = sorted(layer for layer in set(before["layers"]) | set(after["layers"])
                        if before["layers"].get(layer) != after["layers"].get(layer))
        differing.append(f"{key[1]} ({', '.join(parts + layers)})")
    special = sum(1 for key in base["nets"] if key[0] == "SPECIALNETS")
    check.item("nets outside the ECO", not differing,
               f"{len(keys) - len(eco_nets)} nets ({special} special) keep their wires, vias and pins"
               if not differing else f"{len(differing)} differ: {'; '.join(differing[:6])}")

    design = result["design"]
    touched = set()
    used_vias = set()
    for name in sorted(eco_nets):
        before = base["kept"].get(("NETS", name), {"connections": [], "shapes": []})
        after = result["kept"].get(("NETS", name))
        if after is None:
            check.item(f"eco net {name}", False, "not among the result's nets")
            continue
        old = Counter(before["shapes"])
        new = Counter(after["shapes"])
        counts = defaultdict(lambda: [0, 0])
        for shape, number in (old - new).items():
            counts[shape[0]][0] += number
        for shape, number in (new - old).items():
            counts[shape[0]][1] += number
        for layer, kind, values in new:
            if kind == "via":
                used_vias.add(values[0])
        for layer, kind, values in (old - new) + (new - old):
            touched.add(layer)
            if kind == "via":
                touched.update(design.via_layers[values[0]])
        order = list(design.library.layers)
        change = ", ".join(f"{layer} -{removed} +{added}" for layer, (removed, added) in
                           sorted(counts.items(), key=lambda item: order.index(item[0])))
        print(f"INFO  eco net {name}: pins {len(before['connections'])} to "
              f"{len(after['connections'])}; {change or 'wiring unchanged'}")
        try:
            groups, loose = pieces(result, after)
        except DefError as error:
            check.item(f"eco net {name} joined", False, f"cannot check: {error}")
            continue
        pins = len(after["connections"])
        joined = len(groups) <= 1 and loose == 0 and sum(len(group) for group in groups) == pins
        if pins < 2 and not after["shapes"]:
            check.item(f"eco net {name} joined", True,
                       f"{pins} {'pin' if pins == 1 else 'pins'}, no wire")
        else:
            check.item(f"eco net {name} joined", joined,
                       f"{pins} pins in one piece" if joined else
                       f"{pins} pins in {len(groups)} pieces, {loose} loose pieces of metal, "
                       f"pins: {' | '.join(' '.join(sorted(group)) for group in groups[:4])}")
    foreign = [name for name in new_vias if name not in used_vias]
    check.item("new via definitions", not foreign,
               f"{len(new_vias)} added, all used by the ECO nets" if not foreign else
               f"added but not used by an ECO net: {' '.join(foreign[:4])}")
    order = list(design.library.layers)
    layers = sorted(touched, key=order.index)
    print(f"INFO  layers the ECO touched: {' '.join(layers) if layers else 'none'}")


# SPACING TO THE NON-DEFAULT RULE NETS
# The ECO route held the clock nets as special wiring, which the router keeps apart from new
# wires by the layer's own spacing, not by their rule's double spacing. So every metal shape of
# an ECO net, wire, patch or via landing, is measured here against every metal shape of a net
# with a non-default rule on the same layer.
BIN = 2000


def metal_rects(design, shapes):
    rects = []
    for layer, kind, values in shapes:
        if kind == "wire":
            if design.library.layers.get(layer, (None,))[0] == "ROUTING":
                rects.append((layer, *values))
        else:
            name, x, y = values
            for rect_layer, x1, y1, x2, y2 in design.via_rects[name]:
                if design.library.layers.get(rect_layer, (None,))[0] == "ROUTING":
                    rects.append((rect_layer, x1 + x, y1 + y, x2 + x, y2 + y))
    return rects


def gap(a, b):
    dx = max(0, a[1] - b[3], b[1] - a[3])
    dy = max(0, a[2] - b[4], b[2] - a[4])
    return (dx * dx + dy * dy) ** 0.5


def ndr_spacing(layout, eco_nets, check, label):
    design = layout["design"]
    if not layout["ndr_nets"]:
        check.item(f"{label} spacing to non-default rule nets", False, "cannot check: no net has a non-default rule")
        return
    bins = defaultdict(list)
    for name, (rule, shapes) in layout["ndr_nets"].items():
        spacings = design.ndr_spacings.get(rule)
        if not spacings:
            check.item(f"{label} spacing to non-default rule nets", False,
                       f"cannot check: rule {rule} of {name} has no spacing")
            return
        for rect in metal_rects(design, shapes):
            if rect[0] not in spacings:
                check.item(f"{label} spacing to non-default rule nets", False,
                           f"cannot check: rule {rule} has no spacing on {rect[0]}")
                return
            for bx in range(rect[1] // BIN, rect[3] // BIN + 1):
                for by in range(rect[2] // BIN, rect[4] // BIN + 1):
                    bins[(rect[0], bx, by)].append((name, spacings[rect[0]], rect))
    worst, close, measured = None, [], 0
    for eco_net in sorted(eco_nets):
        net = layout["kept"].get(("NETS", eco_net))
        if net is None or eco_net in layout["ndr_nets"]:
            continue
        for rect in metal_rects(design, net["shapes"]):
            measured += 1
            seen = set()
            for bx in range(rect[1] // BIN - 1, rect[3] // BIN + 2):
                for by in range(rect[2] // BIN - 1, rect[4] // BIN + 2):
                    for name, spacing, other in bins.get((rect[0], bx, by), ()):
                        if (name, other) in seen:
                            continue
                        seen.add((name, other))
                        distance = gap(rect, other)
                        if distance >= BIN:
                            continue
                        margin = distance - spacing
                        if worst is None or margin < worst[0]:
                            worst = (margin, eco_net, name, rect[0], distance, spacing)
                        if margin < 0:
                            close.append(f"{eco_net} to {name} on {rect[0]}: {distance:.0f} of {spacing}")
    if worst is None:
        detail = f"{measured} metal shapes of the ECO nets, none within {BIN / design.units:g} um of a rule's net"
    else:
        margin, eco_net, name, layer, distance, spacing = worst
        detail = (f"{measured} metal shapes of the ECO nets against {len(layout['ndr_nets'])} nets with a "
                  f"non-default rule; nearest {eco_net} to {name} on {layer}, {distance:.0f} of "
                  f"{spacing} in DEF units")
    check.item(f"{label} spacing to non-default rule nets", not close and measured > 0,
               detail if not close else f"{len(close)} shapes too near: {'; '.join(close[:12])}")


# GDS
def gds_vias(path, result, eco_nets, check):
    """Every via of the result DEF is placed in the GDS, those of the ECO nets where the DEF puts them."""
    try:
        import klayout.db
    except ImportError:
        check.item("GDS vias", False, "cannot check: no klayout module in this Python")
        return
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        check.item("GDS vias", False, f"cannot read {path}: {error}")
        return
    top = layout.top_cell()
    scale = 1.0 / result["design"].units / layout.dbu
    counts, places = Counter(), set()
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("VIA_"):
            continue
        name = name[len("VIA_"):]
        if instance.is_regular_array():
            counts[name] += instance.na * instance.nb
        else:
            counts[name] += 1
            places.add((name, instance.trans.disp.x, instance.trans.disp.y))
    wrong = [f"{name} {number} in the DEF, {counts.get(name, 0)} in the GDS"
             for name, number in sorted(result["via_uses"].items()) if counts.get(name, 0) != number]
    check.item("GDS vias", not wrong,
               f"{sum(result['via_uses'].values())} vias of {len(result['via_uses'])} kinds, "
               f"as many as the DEF places" if not wrong else f"{len(wrong)} kinds differ: {'; '.join(wrong[:4])}")
    missing = []
    wanted = 0
    for name in sorted(eco_nets):
        net = result["kept"].get(("NETS", name))
        for _, kind, values in net["shapes"] if net else []:
            if kind == "via":
                wanted += 1
                via, x, y = values
                if (via, round(x * scale), round(y * scale)) not in places:
                    missing.append(f"{name} {via} ( {x} {y} )")
    check.item("GDS vias of the ECO nets", not missing,
               f"{wanted} in place" if not missing else
               f"{len(missing)} of {wanted} missing: {'; '.join(missing[:4])}")


def main():
    parser = argparse.ArgumentParser(description="Compares a routed DEF with its base net by net "
                                                 "and layer by layer.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--nets", required=True, help="the ECO's nets, one a line")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", help="the result streamed to GDS, whose vias are counted")
    arguments = parser.parse_args()
    check = Check()
    try:
        library = Library()
        for path in arguments.lef:
            library.read(path)
        with open(arguments.nets) as handle:
            eco_nets = {line.strip() for line in handle if line.strip()}
        if not eco_nets:
            raise DefError(f"{arguments.nets} names no net")
        with ProcessPoolExecutor(max_workers=2) as pool:
            jobs = [pool.submit(read_def, path, library, eco_nets)
                    for path in (arguments.base, arguments.result)]
            base, result = (job.result() for job in jobs)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  read: {error}")
        return 1
    print(f"INFO  {len(base['nets'])} nets in the base, {len(result['nets'])} in the result, "
          f"{len(eco_nets)} listed for the ECO")
    compare(base, result, eco_nets, check)
    ndr_spacing(base, eco_nets, check, "base: ECO nets'")
    ndr_spacing(result, eco_nets, check, "ECO nets'")
    if arguments.gds:
        gds_vias(arguments.gds, result, eco_nets, check)
    print(f"{check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
