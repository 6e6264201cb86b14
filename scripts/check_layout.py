#!/usr/bin/env python3
"""Holds a placed Lanai-DBF DEF and the flow's settings to the floorplan, scan and spare targets."""

import argparse
import fnmatch
import gzip
import math
import os
import re
import sys
from collections import defaultdict

from check_items import Check

LAYER_LEVEL = {f"M{n}": n for n in range(1, 10)}
RAIL_HALF_WIDTH = 0.009  # the last full row's rail on the notch's lower edge
CHANNEL_TOLERANCE = 0.1  # place_macro may move a macro onto the track grid
PHYSICAL_ONLY = ("FILLER", "DECAP")  # fillers of the routed design, left out of utilization
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


# CONFIGURATION
def read_config(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = re.sub(r"\s+", " ", match.group(2))
    return settings


# LEF SIZES
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# LEF PIN DIRECTIONS
def read_directions(paths, masters):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                    if macro:
                        directions[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
    return directions


# LIBERTY REPEATERS
# Cells with one input whose one output is that input (a buffer) or its complement (an
# inverter), with their input and output pins.
def read_repeaters(paths):
    repeaters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pins = {}
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    if cell:
                        repeaters.update(repeater_kind(cell, pins))
                    cell, pins, pin = match.group(1), {}, None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    pins[pin] = {}
                    continue
                match = re.match(r"\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if match and cell and pin:
                    pins[pin][match.group(1)] = match.group(2).replace(" ", "")
        if cell:
            repeaters.update(repeater_kind(cell, pins))
    return repeaters


def repeater_kind(cell, pins):
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [pin.get("function", "") for pin in pins.values() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return {}
    output = next(name for name, pin in pins.items() if pin.get("direction") == "output")
    function = outputs[0].strip("()")
    if function == inputs[0]:
        return {cell: ("buffer", inputs[0], output)}
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return {cell: ("inverter", inputs[0], output)}
    return {}


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "special": [], "wires": [], "nets": {}, "rows": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers
                elif stripped.startswith("ROW "):
                    match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+"
                                     r"STEP\s+(\d+)\s+0\s*;", stripped)
                    if not match:
                        raise ValueError(f"unread row: {stripped[:80]}")
                    x, y, orient, count, step = match.groups()
                    design["rows"].append((int(x), int(y), orient, int(count), int(step)))
                else:
                    match = re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+", stripped)
                    if match:
                        section = match.group(1)
                continue
            if stripped.startswith(f"END {section}"):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    design["components"][name] = (master, status, int(x), int(y), orient)
                else:
                    name, master = text.split()[1:3]
                    design["components"][name] = (master, "UNPLACED", 0, 0, "N")
            elif section == "PINS":
                name = text.split()[1]
                layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                net = re.search(r"\+\s+NET\s+(\S+)", text)
                design["pins"][name] = {
                    "net": net.group(1) if net else name,
                    "layer": layer.group(1) if layer else None,
                    "rect": tuple(int(v) for v in layer.groups()[1:]) if layer else None,
                    "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
                    "special": "+ SPECIAL" in text or "+ USE POWER" in text or "+ USE GROUND" in text,
                }
            elif section == "SPECIALNETS":
                for layer, width, points in re.findall(
                        r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)(?:\s+[A-Za-z_]\w*)?)+)", text):
                    design["special"].extend(segments(layer, int(width), points))
            elif section == "NETS":
                words = text.split()
                name = words[1]
                design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                # Each ROUTED or NEW part is one wire; a RECT patch holds offsets, not corners.
                for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
                    match = re.match(r"\s*(M\d)\b(.*)", part)
                    if match:
                        points = re.sub(r"RECT\s*\([^)]*\)", "", match.group(2))
                        design["wires"].append((name, match.group(1), wire_points(points)))
    return design


def wire_points(points):
    """The corner points of a routed wire, with '*' taken from the point before."""
    corners = []
    previous = (0, 0)
    for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
        previous = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
        corners.append(previous)
    return corners


def segments(layer, width, points):
    shapes = []
    coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+\d+)?\s*\)", points)
    previous = None
    for x, y in coords:
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        if previous is not None:
            # Special wires have no end extension: the path runs from point to point.
            half_x = width // 2 if previous[0] == x else 0
            half_y = width // 2 if previous[1] == y else 0
            shapes.append((layer, min(previous[0], x) - half_x, min(previous[1], y) - half_y,
                           max(previous[0], x) + half_x, max(previous[1], y) + half_y))
        previous = (x, y)
    return shapes


def notch_of(design, settings):
    """The notch's corner in um and its box in database units, as floorplan.tcl snaps them."""
    die = design["die"]
    dbu = design["dbu"]
    notch_x = round((1 - float(settings["NOTCH_WIDTH_FRACTION"])) * die[2] / dbu / SITE_WIDTH) * SITE_WIDTH
    notch_y = round((1 - float(settings["NOTCH_HEIGHT_FRACTION"])) * die[3] / dbu / ROW_HEIGHT) * ROW_HEIGHT
    return notch_x, notch_y, (round(notch_x * dbu), round(notch_y * dbu), die[2], die[3])


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of scan_stitch.tcl")
    parser.add_argument("--spares", required=True, help="spare_groups.txt of spares.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting given on make's command line, over config.mk's")
    arguments = parser.parse_args()

    for path in (arguments.def_path, arguments.config, arguments.chains, arguments.spares):
        if not os.path.isfile(path):
            print(f"FAIL  input: {path} is missing")
            return 1
    settings = read_config(arguments.config)
    for setting in arguments.setting:
        name, _, value = setting.partition("=")
        settings[name] = value
    lef = os.path.join(arguments.platform, "lef")
    sizes = read_sizes([os.path.join(lef, name) for name in os.listdir(lef)
                        if re.match(r"(asap7sc7p5t_28_\w+_1x_\d+a|fakeram\w*)\.lef$", name)])
    liberty = os.path.join(arguments.platform, "lib", "NLDM")
    repeaters = read_repeaters([os.path.join(liberty, name) for name in sorted(os.listdir(liberty))
                                if re.match(r"asap7sc7p5t_\w+_SS_nldm_\d+\.lib\.gz$", name)])
    try:
        design = read_def(arguments.def_path)
    except ValueError as error:
        print(f"FAIL  input: {arguments.def_path}: {error}")
        return 1
    dbu = design["dbu"]
    check = Check()

    # OUTLINE AND NOTCH
    die = design["die"]
    check.item("die", len(die) == 4 and die[0] == 0 and die[1] == 0, f"DIEAREA {die}")
    width = die[2] / dbu
    height = die[3] / dbu
    aspect = float(settings["OUTLINE_ASPECT"])
    check.item("aspect", abs(width / height - aspect) < 0.01 * aspect, f"{width:.3f} x {height:.3f} um")
    notch_x, notch_y, notch = notch_of(design, settings)
    l_area = width * height - (width - notch_x) * (height - notch_y)
    print(f"INFO  notch from x {notch_x:.3f} um and y {notch_y:.3f} um, L area {l_area:.1f} um2")

    inside = []
    cell_area = macro_area = 0.0
    unknown = set()
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (x, y, x + round(w * dbu), y + round(h * dbu))
        if status == "UNPLACED":
            inside.append(f"{name} unplaced")
        elif min(overlap(box, notch)) > 0:
            inside.append(name)
        if master.startswith("fakeram"):
            macro_area += w * h
        elif not master.startswith(PHYSICAL_ONLY):
            cell_area += w * h
    check.item("masters", not unknown, f"no LEF size for {sorted(unknown)[:5]}" if unknown else "every master has a LEF size")
    check.item("notch cells", not inside, f"{len(inside)} components in or unplaced, first {inside[:3]}" if inside
               else "no component in the notch")

    pins_in = [name for name, pin in design["pins"].items() if pin["place"] and pin["rect"] and min(overlap(
        (pin["place"][0] + pin["rect"][0], pin["place"][1] + pin["rect"][1],
         pin["place"][0] + pin["rect"][2], pin["place"][1] + pin["rect"][3]), notch)) >= 0
        and not pin["special"]]
    check.item("notch pins", not pins_in, f"pins on the notch: {pins_in[:5]}" if pins_in else "no signal pin on the notch")

    if not design["special"]:
        check.item("grid", False, "no supply wire read from SPECIALNETS")
    tolerance = round(RAIL_HALF_WIDTH * dbu)
    grid_in = [shape for shape in design["special"]
               if overlap(shape[1:], notch)[0] > 0 and overlap(shape[1:], notch)[1] > tolerance]
    check.item("notch grid", not grid_in, f"{len(grid_in)} supply shapes in the notch, first {grid_in[:2]}" if grid_in
               else f"none of {len(design['special'])} supply shapes reaches into the notch past {RAIL_HALF_WIDTH} um")
    # The notch holds a corner of the die, so a wire that crosses it has a corner inside it.
    wires_in = sorted({name for name, layer, corners in design["wires"]
                       if any(notch[0] < x < notch[2] and notch[1] < y < notch[3] for x, y in corners)})
    check.item("notch wires", not wires_in,
               f"{len(wires_in)} nets routed into the notch, first {wires_in[:3]}" if wires_in
               else f"none of {len(design['wires'])} routed signal wires reaches into the notch")

    # UTILIZATION ON THE L
    # Where the macro rows need a larger outline than the area does, the floor falls away, and
    # the die must instead be no wider than the rows need.
    utilization = (cell_area + macro_area) / l_area
    floor = float(settings["CORE_UTILIZATION"]) / 100 - 0.01
    ceiling = float(settings["L_UTILIZATION_LIMIT"])
    line_width, macro_height = sizes["fakeram7_256x256"]
    tile_width = sizes["fakeram_256x128"][0]
    channel = float(settings["MACRO_CHANNEL"])
    line_channel = float(settings["LINE_MACRO_CHANNEL"])
    end_gap = float(settings["MACRO_ROW_END_GAP"])
    north_gap = float(settings["NORTH_PIN_GAP"])
    south_gap = float(settings["SOUTH_PIN_GAP"])
    band = float(settings["LOGIC_BAND_MIN"])
    notch_fraction_x = float(settings["NOTCH_WIDTH_FRACTION"])
    notch_fraction_y = float(settings["NOTCH_HEIGHT_FRACTION"])
    west_height = 2 * macro_height + band
    arrangement = settings.get("LAYOUT_ARRANGEMENT", "gap")
    if arrangement == "step":
        north_gap = float(settings["MACRO_ROWS_HALO_X"])
        west_height += float(settings["NORTH_PIN_STRIP"])
    elif arrangement != "gap":
        print(f"FAIL  input: LAYOUT_ARRANGEMENT {arrangement} is neither gap nor step")
        return 1
    rows_width = max(
        (3 * (2 * line_width + line_channel) + north_gap) / (1 - notch_fraction_x),
        5 * (2 * tile_width + channel) + south_gap + 2 * (2 * line_width + line_channel) + end_gap,
        aspect * west_height,
        aspect * (macro_height + band) / (1 - notch_fraction_y))
    set_by_rows = rows_width - 0.01 <= width <= rows_width + SITE_WIDTH + 0.01
    if set_by_rows:
        floor = 0.0
    check.item("utilization", floor <= utilization <= ceiling,
               f"{utilization:.3f} of the L (cells {cell_area:.1f} um2, macros {macro_area:.1f} um2), "
               f"allowed {floor:.2f} to {ceiling:.2f}"
               + (f", the macro rows set the width ({rows_width:.3f} um)" if set_by_rows else ""))

    # PIN SIDES
    sides = {}
    for side in ("WEST", "SOUTH", "EAST", "NORTH"):
        for pattern in settings[f"PINS_{side}"].split():
            sides[pattern] = side
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = next((side for pattern, side in sides.items() if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)), None)
        if side is None or pin["place"] is None:
            wrong.append(f"{name} has no side or place")
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        actual = ("WEST" if x <= 0.5 else "EAST" if x >= width - 0.5 else
                  "SOUTH" if y <= 0.5 else "NORTH" if y >= height - 0.5 else "INSIDE")
        if (actual == "NORTH" and x >= notch_x) or (actual == "EAST" and y >= notch_y):
            actual += " notch edge"
        if actual != side:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f}) on {actual}, wanted {side}")
    signal_pins = sum(1 for pin in design["pins"].values() if not pin["special"])
    check.item("pin sides", not wrong, f"{len(wrong)} misplaced, first {wrong[:3]}" if wrong
               else f"{signal_pins} signal pins on their sides, none on the notch edges")

    # MACROS
    macros = {name: item for name, item in design["components"].items() if item[0].startswith("fakeram")}
    turned = [f"{name} {item[4]}" for name, item in macros.items() if item[4] not in ("N", "FN")]
    check.item("macro orientation", not turned and len(macros) == 20,
               f"{len(macros)} macros, not N or FN: {turned[:4]}" if turned or len(macros) != 20
               else "20 macros, each N or mirrored in x only (FN)")
    unfaced = []
    for name, (master, status, x, y, orient) in macros.items():
        channel = float(settings["LINE_MACRO_CHANNEL" if master == "fakeram7_256x256" else "MACRO_CHANNEL"])
        w = sizes[master][0]
        edge = x / dbu + w if orient == "FN" else x / dbu
        partner_edge = edge + channel if orient == "FN" else edge - channel
        faced = any(other != name and abs(item[3] - y) < 1 and item[4] != orient and abs(
            (item[2] / dbu if item[4] == "N" else item[2] / dbu + sizes[item[0]][0]) - partner_edge) < CHANNEL_TOLERANCE
            for other, item in macros.items())
        if not faced:
            unfaced.append(name)
    check.item("macro pairs", not unfaced, f"pin edges without a facing macro: {unfaced[:4]}" if unfaced
               else f"every pin edge faces another across {settings['MACRO_CHANNEL']} um (tile pairs) "
               f"or {settings['LINE_MACRO_CHANNEL']} um (line pairs)")

    # ROW A
    # Pair 2 of the stepped row A stands the pin strip below the north edge, the others at it.
    strip = float(settings["NORTH_PIN_STRIP"]) if arrangement == "step" else 0.0
    upper = sorted((item[2], name, item[3] / dbu + macro_height) for name, item in macros.items()
                   if item[0] == "fakeram7_256x256" and item[3] > 0)
    wanted = [height] * 4 + [height - strip] * 2
    misplaced = [f"{name} top at y {top:.3f}" for (_, name, top), want in zip(upper, wanted)
                 if abs(top - want) > CHANNEL_TOLERANCE]
    check.item("row A", len(upper) == 6 and not misplaced,
               f"{len(upper)} line macros above the south edge, {misplaced[:3]}" if misplaced or len(upper) != 6
               else f"{arrangement} arrangement: six line macros, the last pair's top {strip:g} um below the north edge")

    # ROUTING LAYERS
    top = settings["MAX_ROUTING_LAYER"]
    high_wires = [wire for wire in design["wires"] if LAYER_LEVEL[wire[1]] > 7]
    high_pins = [name for name, pin in design["pins"].items()
                 if not pin["special"] and pin["layer"] and LAYER_LEVEL.get(pin["layer"], 99) > 7]
    check.item("routing layers", LAYER_LEVEL.get(top, 99) <= 7 and not high_wires and not high_pins,
               f"MAX_ROUTING_LAYER {top}, {len(high_wires)} signal wires and {len(high_pins)} pins above M7")

    # SCAN CHAINS
    chains = []
    with open(arguments.chains) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)", line)
            if match:
                chains.append({"index": int(match.group(1)), "clock": match.group(2), "length": int(match.group(3)),
                               "in": match.group(4), "out": match.group(5), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
            elif line.strip():
                print(f"FAIL  chain report: unread line {line.strip()[:60]}")
                return 1
    count = int(settings["SCAN_CHAINS"])
    check.item("chain count", len(chains) == count and sorted(c["index"] for c in chains) == list(range(count)),
               f"{len(chains)} chains, SCAN_CHAINS {count}")

    pin_net = {}
    net_pins = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            net_pins[net].append((inst, pin))
    for name, pin in design["pins"].items():
        pin_net[("PIN", name)] = pin["net"]

    def through_repeaters(net):
        reached = {net}
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for inst, pin in net_pins.get(current, []):
                repeater = repeaters.get(design["components"][inst][0]) if inst != "PIN" else None
                if repeater and pin == repeater[1]:
                    output = pin_net.get((inst, repeater[2]))
                    if output and output not in reached:
                        reached.add(output)
                        frontier.append(output)
        return reached

    def driver(net):
        for inst, pin in net_pins[net]:
            if inst != "PIN" and pin in ("Y", "GCLK", "QN", "Q"):
                return inst, pin
        return None

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in net_pins[net] if owner == "PIN"]
            if ports:
                return ports[0]
            source = driver(net)
            if source is None:
                return None
            master = design["components"][source[0]][0]
            net = pin_net.get((source[0], "CLK" if master.startswith("ICG") else "A"))
        return None

    sync = settings["SCAN_SYNC_PATTERN"]
    broken = []
    mixed = []
    sync_ends = []
    reset_stages = []
    for chain in chains:
        flops = chain["flops"]
        if len(flops) != chain["length"] or not flops:
            broken.append(f"chain {chain['index']} lists {len(flops)} of {chain['length']}")
            continue
        net = pin_net.get(("PIN", chain["in"]))
        for flop in flops:
            if flop not in design["components"] or not design["components"][flop][0].startswith("SDF"):
                broken.append(f"{flop} is no scan flop")
                break
            if net is None or pin_net.get((flop, "SI")) not in through_repeaters(net):
                broken.append(f"chain {chain['index']} breaks at {flop}/SI")
                break
            net = pin_net.get((flop, "QN"))
        else:
            if net is None or pin_net.get(("PIN", chain["out"])) not in through_repeaters(net):
                broken.append(f"chain {chain['index']} does not reach {chain['out']}")
        clocks = {clock_of(flop) for flop in flops}
        if clocks != {chain["clock"]}:
            mixed.append(f"chain {chain['index']} clocks {sorted(map(str, clocks))}")
        if fnmatch.fnmatchcase(flops[-1], sync):
            sync_ends.append(f"chain {chain['index']} ends on {flops[-1]}")
        for flop in flops:
            if fnmatch.fnmatchcase(flop, sync) and any(owner == "PIN" for owner, _ in
                                                       net_pins.get(pin_net.get((flop, "D")), [])):
                reset_stages.append(flop)
    check.item("chain connections", not broken, f"{broken[:3]}" if broken else
               f"every chain traced in the DEF from scan_in through SI, QN and repeaters to scan_out "
               f"({sum(c['length'] for c in chains)} flops)")
    check.item("chain clocks", not mixed, f"{mixed[:3]}" if mixed else
               "each chain's flops share one clock port: " +
               ", ".join(f"{clock} {sum(1 for c in chains if c['clock'] == clock)}"
                         for clock in sorted({c['clock'] for c in chains})))
    check.item("chain ends", not sync_ends, f"{sync_ends[:3]}" if sync_ends else
               "no chain ends on a synchronizer's first stage")
    check.item("reset synchronizers", not reset_stages, f"on chains: {reset_stages[:3]}" if reset_stages else
               "no reset synchronizer's first stage on a chain")

    if not check_spares(check, arguments.spares, design, settings, sizes, lef, notch, macros, chains):
        return 1

    print(f"{check.misses} misses")
    return 1 if check.misses else 0


# SPARE CELLS
def read_spare_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"group (\S+) kind (\S+) at (\S+) (\S+) net (\S+)$", line.rstrip())
            if match:
                name, kind, x, y, net = match.groups()
                groups[name] = {"kind": kind, "target": (float(x), float(y)), "net": net, "cells": {}}
                continue
            match = re.match(r"  (\S+) (\S+)$", line.rstrip())
            if match and groups:
                groups[name]["cells"][match.group(1)] = match.group(2)
                continue
            if line.strip():
                raise ValueError(f"unread line {line.strip()[:60]}")
    return groups


def macro_channels(macros, sizes, dbu):
    """Boxes in um between facing pin edges: the west macro mirrored (pins east), the east one not."""
    boxes = []
    for name, (master, _, x, y, orient) in macros.items():
        if orient != "FN":
            continue
        width, height = sizes[master]
        edge = x / dbu + width
        facing = None
        for other, (other_master, _, other_x, other_y, other_orient) in macros.items():
            other_height = sizes[other_master][1]
            if other == name or other_x / dbu < edge - 0.001:
                continue
            if other_y / dbu >= y / dbu + height or other_y / dbu + other_height <= y / dbu:
                continue
            if facing is None or other_x < facing[1]:
                facing = (other, other_x, other_y, other_orient, other_height)
        if facing and facing[3] == "N":
            boxes.append((edge, max(y, facing[2]) / dbu, facing[1] / dbu,
                          min(y / dbu + height, facing[2] / dbu + facing[4])))
    return boxes


def group_centres(groups, components, sizes, dbu):
    """The mean of each group's cell centres, in um, over the cells that the DEF holds."""
    centres = {}
    for name, group in groups.items():
        points = [(components[cell][2] / dbu + sizes[components[cell][0]][0] / 2,
                   components[cell][3] / dbu + sizes[components[cell][0]][1] / 2)
                  for cell in group["cells"] if cell in components and components[cell][0] in sizes]
        if points:
            centres[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    return centres


def register_reach(design, settings, sizes, centres, channels):
    """Each register with its region, the region's reach, its distance to the nearest group centre,
    that group and its own centre. A register in a macro channel is held to the reach of a stage
    of its own."""
    dbu = design["dbu"]
    prefix = settings["SPARE_PREFIX"]
    regions = []
    for region in settings["SPARE_REGIONS"].split():
        reach, pattern = settings[f"SPARE_REGION_{region}"].split(" ", 1)
        regions.append((region, float(reach), re.compile(pattern)))
    stage_reach = float(settings["SPARE_STAGE_REACH"])
    points = list(centres.items())
    for name, (master, status, x, y, orient) in design["components"].items():
        if not re.match(r"(SDF|DFF)", master) or name.startswith(prefix) or master not in sizes:
            continue
        plain = name.replace("\\", "")
        region, reach = next(((region, reach) for region, reach, pattern in regions if pattern.search(plain)),
                             (None, None))
        if region is None:
            yield plain, None, None, None, None, None
            continue
        rx = x / dbu + sizes[master][0] / 2
        ry = y / dbu + sizes[master][1] / 2
        if any(x0 <= rx <= x1 and y0 <= ry <= y1 for x0, y0, x1, y1 in channels):
            region, reach = "channel", stage_reach
        distance, nearest = min((abs(rx - cx) + abs(ry - cy), group) for group, (cx, cy) in points)
        yield plain, region, reach, distance, nearest, (rx, ry)


def check_spares(check, path, design, settings, sizes, lef, notch, macros, chains):
    dbu = design["dbu"]
    components = design["components"]
    prefix = settings["SPARE_PREFIX"]
    try:
        groups = read_spare_groups(path)
    except ValueError as error:
        print(f"FAIL  input: {path}: {error}")
        return False
    if not groups:
        print(f"FAIL  input: {path} lists no spare group")
        return False
    mix = {}
    for item in settings["SPARE_MIX"].split():
        kind, master, count = item.split(":")
        mix[master] = mix.get(master, 0) + int(count)
    mix[settings["SPARE_TIE"]] = mix.get(settings["SPARE_TIE"], 0) + 1
    directions = read_directions([os.path.join(lef, name) for name in os.listdir(lef)
                                  if re.match(r"asap7sc7p5t_28_\w+_1x_\d+a\.lef$", name)], set(mix))
    missing_masters = sorted(set(mix) - set(directions))
    if missing_masters:
        print(f"FAIL  input: no LEF pins for {missing_masters}")
        return False

    # PRESENCE AND MIX
    listed = {cell for group in groups.values() for cell in group["cells"]}
    absent = []
    changed = []
    unmixed = []
    for name, group in groups.items():
        masters = {}
        for cell, master in group["cells"].items():
            masters[master] = masters.get(master, 0) + 1
        if masters != mix:
            unmixed.append(name)
        lost = [cell for cell in group["cells"] if cell not in components]
        if lost:
            absent.append(f"{name} lacks {len(lost)} of {len(group['cells'])} cells")
        changed += [f"{cell} is {components[cell][0]}" for cell, master in group["cells"].items()
                    if cell in components and components[cell][0] != master]
    strays = sorted(name for name in components if name.startswith(prefix) and name not in listed)
    cell_count = sum(len(group["cells"]) for group in groups.values())
    faults = [f"{label} {items[:3]}" for label, items in (("missing", absent), ("masters changed", changed),
                                                           ("mix off in", unmixed), ("unlisted", strays)) if items]
    check.item("spare groups", not faults, ", ".join(faults) if faults else
               f"{len(groups)} groups, {cell_count} cells, each cell with its listed master and each group "
               f"with the mix of SPARE_MIX and one {settings['SPARE_TIE']}")

    # LEGAL PLACES
    rows = defaultdict(list)
    for x, y, orient, count, step in design["rows"]:
        rows[y].append((x, x + count * step, orient, step))
    by_row = defaultdict(list)
    macro_boxes = []
    for name, (master, status, x, y, orient) in components.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_boxes.append((x, y, x + round(width * dbu), y + round(height * dbu)))
        else:
            by_row[y].append((x, x + round(width * dbu), name))
    channels = macro_channels(macros, sizes, dbu)
    illegal = []
    for cell in sorted(listed):
        if cell not in components:
            continue
        master, status, x, y, orient = components[cell]
        width = round(sizes[master][0] * dbu)
        box = (x, y, x + width, y + round(sizes[master][1] * dbu))
        flips = {"N": ("N", "FN"), "FS": ("FS", "S")}
        on_row = any(x0 <= x and x + width <= x1 and (x - x0) % step == 0 and orient in flips.get(row_orient, ())
                     for x0, x1, row_orient, step in rows.get(y, []))
        overlaps = [name for x0, x1, name in by_row.get(y, []) if name != cell and x0 < x + width and x < x1]
        where = []
        if status not in ("PLACED", "FIXED"):
            where.append(status)
        if not on_row:
            where.append(f"off the rows at ({x / dbu:.3f}, {y / dbu:.3f}) {orient}")
        if overlaps:
            where.append(f"over {overlaps[0]}")
        if any(min(overlap(box, macro)) > 0 for macro in macro_boxes):
            where.append("over a macro")
        if min(overlap(box, notch)) > 0:
            where.append("on the notch")
        if any(min(overlap(box, tuple(round(v * dbu) for v in channel))) > 0 for channel in channels):
            where.append("in a macro channel")
        if where:
            illegal.append(f"{cell} {' '.join(where)}")
    check.item("spare places", not illegal, f"{len(illegal)} cells, first {illegal[:3]}" if illegal else
               f"every spare cell placed on a row and its site grid, over no other cell, outside "
               f"{len(channels)} macro channels and the notch")

    # TIES AND OPEN OUTPUTS
    pin_net = {}
    members = defaultdict(set)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            members[net].add(inst)
    miswired = []
    for name, group in groups.items():
        net = group["net"]
        foreign = sorted(members.get(net, set()) - set(group["cells"]))
        if net not in design["nets"] or foreign:
            miswired.append(f"{name} net {net} {'missing' if net not in design['nets'] else f'reaches {foreign[:2]}'}")
            continue
        for cell, master in group["cells"].items():
            if cell not in components:
                continue
            for pin, direction in directions[master].items():
                if direction == "INPUT" and pin_net.get((cell, pin)) != net:
                    miswired.append(f"{cell}/{pin} on {pin_net.get((cell, pin))}")
                elif direction == "OUTPUT" and master == settings["SPARE_TIE"] and pin_net.get((cell, pin)) != net:
                    miswired.append(f"{cell}/{pin} drives {pin_net.get((cell, pin))}")
                elif direction == "OUTPUT" and master != settings["SPARE_TIE"] and (cell, pin) in pin_net:
                    miswired.append(f"{cell}/{pin} drives {pin_net[(cell, pin)]}")
    chained = sorted(flop for chain in chains for flop in chain["flops"] if flop.startswith(prefix))
    faults = [f"{label} {items[:3]}" for label, items in (("miswired", miswired), ("on chains", chained)) if items]
    check.item("spare ties", not faults, ", ".join(faults) if faults else
               "every input on its group's tie net, every other output open, no spare flop on a chain")

    # REACH
    centres = group_centres(groups, components, sizes, dbu)
    worst = {}
    beyond = []
    for plain, region, reach, distance, nearest, _ in register_reach(design, settings, sizes, centres,
                                                                      channels):
        if region is None:
            beyond.append(f"{plain} in no region")
            continue
        if region not in worst or distance > worst[region][0]:
            worst[region] = (distance, plain, nearest, reach)
        if distance > reach:
            beyond.append(f"{plain} {distance:.1f} um from {nearest} ({region}, {reach:g} um)")
    for region, (distance, register, nearest, reach) in sorted(worst.items()):
        print(f"INFO  spare reach {region}: farthest register {distance:.1f} um from group {nearest} "
              f"against {reach:g} um ({register})")
    check.item("spare reach", not beyond and bool(worst), f"{len(beyond)} registers beyond their region's reach, "
               f"first {beyond[:3]}" if beyond or not worst else
               f"every register within its region's reach of a group's centre ({len(worst)} regions)")

    # INNER CORNER
    west, east, south = (float(value) for value in settings["SPARE_CORNER_BOX"].split())
    notch_x, notch_y = notch[0] / dbu, notch[1] / dbu
    corner = (notch_x - west, notch_y - south, notch_x + east, notch_y)
    pitch = float(settings["SPARE_PITCH"])

    def lattice(low, high):
        return sum(1 for k in range(int(high / pitch) + 2) if low <= pitch / 2 + k * pitch <= high)

    share = lattice(corner[0], corner[2]) * lattice(corner[1], corner[3])
    inside = [name for name, (cx, cy) in centres.items()
              if corner[0] <= cx <= corner[2] and corner[1] <= cy <= corner[3]]
    others = [name for name in inside if groups[name]["kind"] != "grid"]
    box = f"x {corner[0]:.1f} to {corner[2]:.1f} um, y {corner[1]:.1f} to {corner[3]:.1f} um"
    check.item("spare corner", not others and len(inside) <= share,
               f"{len(inside)} groups in {box} against {share} lattice points, not of the grid: {others[:3]}"
               if others or len(inside) > share else
               f"{len(inside)} grid groups and no other in {box}, against {share} lattice points there")
    return True


if __name__ == "__main__":
    sys.exit(main())
