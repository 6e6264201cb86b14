#!/usr/bin/env python3
import argparse
import re
import sys

from eco_wires import DefError, Design, Library, metal_rects, net_shapes, records, split_net

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "REGIONS",
            "GROUPS", "SPECIALNETS", "NETS")


def read_list(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise DefError(f"{path} names no net")
    return set(names)


def read_library(paths):
    library = Library()
    for path in paths:
        library.read(path)
    return library


def write_section(stream, section, lines):
    stream.write(f"{section} ;\n" if section == "PROPERTYDEFINITIONS" else
                 f"{section} {len(lines)} ;\n")
    for line in lines:
        stream.write(line)
    stream.write(f"END {section}\n")


def net_text(name, connections, attributes, statements):
    head = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
    tail = "".join(f" + {keyword} {value}" for keyword, value in attributes.items())
    text = f"    - {name} {head}{tail}".rstrip()
    for index, statement in enumerate(statements):
        text += ("\n      + ROUTED " if index == 0 else "\n      NEW ") + statement
    return text + " ;\n"


# HOLD
def special_path(layer, rect):
    """A rectangle as a special wire, which DEF draws without end extension."""
    x1, y1, x2, y2 = rect
    width, height = x2 - x1, y2 - y1
    along_x = f"{layer} {height} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )"
    along_y = f"{layer} {width} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )"
    choices = [(height, along_x), (width, along_y)] if width >= height else \
        [(width, along_y), (height, along_x)]
    for size, text in choices:
        if size > 0 and size % 2 == 0:
            return text
    raise DefError(f"rectangle {rect} on {layer} has no even side")


def keep_out(design, rule, shapes):
    """Blockages that hold new wires at a rule's spacing from its net's metal.

    The router keeps a new wire at the layer's own spacing from special wiring. Each metal shape
    of a net with a non-default rule is widened by the rule's spacing less the layer's own, as a
    blockage that the router treats as a wire of the layer's least width, so that its own spacing
    to the blockage is the rule's to the wire.
    """
    blockages = []
    for layer, x1, y1, x2, y2 in metal_rects(design, shapes):
        spacing = design.ndr_spacings.get(rule, {}).get(layer)
        own = design.library.spacings.get(layer)
        width = design.library.layers.get(layer, (None, None))[1]
        if spacing is None or own is None or width is None:
            raise DefError(f"rule {rule} or the LEF gives no spacing or width on {layer}")
        extra = spacing - design.dbu(own)
        if extra > 0:
            blockages.append(f"- LAYER {layer} + DESIGNRULEWIDTH {design.dbu(width)} "
                             f"RECT ( {x1 - extra} {y1 - extra} ) ( {x2 + extra} {y2 + extra} ) ;\n")
    return blockages


def hold(arguments):
    """The scratch DEF: every net but the ECO's is special, with its shapes as special wires."""
    library = read_library(arguments.lef)
    eco_nets = read_list(arguments.nets)
    design = Design(library)
    order, lines = [], {}
    held, routed, found, blockages = [], [], set(), []
    for section, words in records(arguments.defin):
        key = section or "DESIGN"
        if key not in lines:
            order.append(key)
            lines[key] = []
        if key == "DESIGN" and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design.units = int(words[3])
        elif key == "VIAS":
            design.read_via(words)
        elif key == "NONDEFAULTRULES":
            design.read_ndr(words)
        elif key == "PINS" and "NET" in words and words[words.index("NET") + 1] not in eco_nets \
                and "SPECIAL" not in words:
            position = words.index("NET") + 2
            words = words[:position] + ["+", "SPECIAL"] + words[position:]
        elif key == "NETS":
            name, connections, attributes, wiring = split_net(words, special=False)
            if name in eco_nets:
                found.add(name)
                routed.append(net_text(name, connections, attributes, []))
                continue
            paths = []
            shapes = net_shapes(design, name, attributes, wiring, special=False)
            if "NONDEFAULTRULE" in attributes:
                blockages += keep_out(design, attributes["NONDEFAULTRULE"], shapes)
            for layer, kind, values in shapes:
                if kind == "wire":
                    paths.append(special_path(layer, values))
                else:
                    via, x, y = values
                    paths.append(f"{design.via_layers[via][0]} 0 ( {x} {y} ) {via}")
            use = {"USE": attributes["USE"]} if "USE" in attributes else {}
            held.append(net_text(name, connections, use, paths))
            continue
        lines[key].append(" ".join(words) + " ;\n")
    missing = sorted(eco_nets - found)
    if missing:
        raise DefError(f"ECO nets not among the DEF's nets: {' '.join(missing[:6])}")
    if "SPECIALNETS" not in lines:
        order.insert(order.index("NETS"), "SPECIALNETS")
        lines["SPECIALNETS"] = []
    lines["SPECIALNETS"] += held
    lines["NETS"] = routed
    if "BLOCKAGES" not in lines:
        order.insert(order.index("SPECIALNETS"), "BLOCKAGES")
        lines["BLOCKAGES"] = []
    lines["BLOCKAGES"] += blockages

    with open(arguments.out, "w") as stream:
        for section in order:
            if section == "DESIGN":
                stream.writelines(lines[section])
            else:
                write_section(stream, section, lines[section])
        stream.write("END DESIGN\n")
    print(f"eco_splice: {len(held)} nets held as special wiring, {len(routed)} left to route, "
          f"{len(blockages)} blockages at the non-default rules' spacing")
    return 0


# SPLICE
def splice(arguments):
    """Copies the patched DEF and puts the ECO nets' new wiring in it, with any via they need."""
    eco_nets = read_list(arguments.nets)
    routed_vias, wiring, vias_used = {}, {}, set()
    for section, words in records(arguments.routed):
        if section == "VIAS":
            routed_vias[words[1]] = words
        if section != "NETS":
            continue
        name, connections, attributes, net_wiring = split_net(words, special=False)
        if name not in eco_nets:
            raise DefError(f"the routed DEF holds {name}, which is not an ECO net")
        statements = []
        for keyword, part in net_wiring:
            if keyword != "ROUTED":
                raise DefError(f"net {name}: {keyword} wiring in the routed DEF")
            statements += " ".join(part).split(" NEW ")
        for statement in statements:
            vias_used.update(word for word in statement.split() if word in routed_vias)
        wiring[name] = (set(connections), statements)
    missing = sorted(eco_nets - set(wiring))
    if missing:
        raise DefError(f"ECO nets not among the routed DEF's nets: {' '.join(missing[:6])}")
    patched_vias = defined_vias(arguments.defin)
    if patched_vias is None and vias_used:
        raise DefError(f"no VIAS section in the patched DEF for {' '.join(sorted(vias_used)[:4])}")
    new_vias = sorted(vias_used - (patched_vias or set()))

    spliced = set()
    with open(arguments.defin) as source, open(arguments.out, "w") as stream:
        section, record = None, []
        for line in source:
            words = line.split()
            if not record and words[:1] == ["END"] and words[1:2] == [section]:
                if section == "VIAS":
                    for name in new_vias:
                        stream.write("    " + " ".join(routed_vias[name]) + " ;\n")
                section = None
                stream.write(line)
                continue
            if not record and section is None and words[:1] and words[0] in SECTIONS:
                section = words[0]
                if section == "VIAS":
                    line = f"VIAS {int(words[1]) + len(new_vias)} ;\n"
                stream.write(line)
                continue
            if section != "NETS":
                stream.write(line)
                continue
            record.append(line)
            if not words or words[-1] != ";":
                continue
            text = "".join(record)
            record = []
            net_words = text.split()[:-1]
            name = net_words[1]
            if name not in eco_nets:
                stream.write(text)
                continue
            name, connections, attributes, old_wiring = split_net(net_words, special=False)
            if old_wiring:
                raise DefError(f"ECO net {name} still has wiring in the patched DEF")
            routed_connections, statements = wiring[name]
            if routed_connections != set(connections):
                raise DefError(f"ECO net {name} has other pins in the routed DEF")
            stream.write(net_text(name, connections, attributes, statements))
            spliced.add(name)
    missing = sorted(eco_nets - spliced)
    if missing:
        raise DefError(f"ECO nets not found in the patched DEF: {' '.join(missing[:6])}")
    print(f"eco_splice: {len(spliced)} nets spliced, {len(new_vias)} via definitions added")
    return 0


def defined_vias(path):
    """Names in the VIAS section, or None without one."""
    names, inside = set(), False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["VIAS"]:
                inside = True
            elif words[:2] == ["END", "VIAS"]:
                return names
            elif inside and words[:1] == ["-"]:
                names.add(words[1])
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    return None


# FAULTS
def near_segment(path):
    """A straight wire of a net with a non-default rule, shifted across by the rule's spacing."""
    spacings, section = {}, None
    segment = re.compile(r"(?:\+ ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(path) as handle:
        ndr = False
        for line in handle:
            words = line.split()
            if words[:1] in (["NONDEFAULTRULES"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "NONDEFAULTRULES" and words[:2] == ["+", "LAYER"] and "SPACING" in words:
                spacings[words[2]] = int(words[words.index("SPACING") + 1])
            elif section == "NETS":
                if words[:1] == ["-"]:
                    ndr = False
                if "NONDEFAULTRULE" in words:
                    ndr = True
                match = segment.search(line)
                if ndr and match and match.group(1) in spacings:
                    layer, x1, y1, x2, y2 = match.groups()
                    shift = spacings[layer]
                    if x2 == "*" and y2 != "*":
                        return f"NEW {layer} ( {int(x1) + shift} {y1} ) ( * {y2} )"
                    if y2 == "*" and x2 != "*":
                        return f"NEW {layer} ( {x1} {int(y1) + shift} ) ( {x2} * )"
    raise DefError("no straight wire of a net with a non-default rule")


def fault(arguments):
    """A copy with one held net moved by a track, one ECO net's last via taken out, or a wire
    added to an ECO net one rule's spacing across from a wire with a non-default rule."""
    eco_nets = read_list(arguments.nets)
    near = near_segment(arguments.defin) if arguments.kind == "near" else None
    done = None
    with open(arguments.defin) as source, open(arguments.out, "w") as stream:
        section, record = None, []
        for line in source:
            words = line.split()
            if not record and section is None and words[:1] == ["NETS"]:
                section = "NETS"
            elif not record and words[:2] == ["END", "NETS"]:
                section = None
            if section != "NETS" or words[:1] == ["NETS"] or done:
                stream.write(line)
                continue
            record.append(line)
            if words[-1] != ";":
                continue
            text, record = "".join(record), []
            name = text.split()[1]
            if arguments.kind == "move" and name not in eco_nets and "+ ROUTED" in text:
                head, body = text.split("+ ROUTED", 1)
                body = re.sub(r"(?<!RECT )\( (-?\d+) ", lambda match:
                              f"( {int(match.group(1)) + 36} ", body)
                text, done = head + "+ ROUTED" + body, name
            elif arguments.kind == "open" and name in eco_nets:
                lines = text.splitlines(keepends=True)
                vias = [index for index, line in enumerate(lines)
                        if re.fullmatch(r"\s*NEW \S+ \( \S+ \S+ \) \S+( ;)?\s*", line)]
                if vias:
                    del lines[vias[-1]]
                    text = "".join(lines)
                    if not text.rstrip().endswith(";"):
                        text = text.rstrip() + " ;\n"
                    done = name
            elif arguments.kind == "near" and name in eco_nets and "+ ROUTED" in text:
                text = text.rstrip()[:-1].rstrip() + f"\n      {near} ;\n"
                done = f"{name} ({near})"
            stream.write(text)
    if not done:
        raise DefError(f"no net fit for the {arguments.kind} fault")
    print(f"eco_splice: {arguments.kind} fault on net {done}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Holds every net but the ECO's as special "
                                                 "wiring, splices the ECO's routing back, or "
                                                 "writes a faulty copy for the compare.")
    parser.add_argument("step", choices=("hold", "splice", "fault"))
    parser.add_argument("--def", dest="defin", required=True, help="the patched DEF")
    parser.add_argument("--nets", required=True, help="the ECO's nets, one a line")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first (hold)")
    parser.add_argument("--routed", help="the scratch DEF after routing (splice)")
    parser.add_argument("--kind", choices=("move", "open", "near"), help="the fault to make (fault)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == "hold" and not arguments.lef:
            raise DefError("hold needs --lef")
        if arguments.step == "splice" and not arguments.routed:
            raise DefError("splice needs --routed")
        if arguments.step == "fault" and not arguments.kind:
            raise DefError("fault needs --kind")
        return {"hold": hold, "splice": splice, "fault": fault}[arguments.step](arguments)
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  eco_splice {arguments.step}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
