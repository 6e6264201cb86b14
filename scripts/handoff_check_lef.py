#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from check_items import Check

OBSTRUCTED = [f"M{level}" for level in range(1, 8)]
SUPPLY_PIN_LAYERS = {"M8", "M9"}
TOLERANCE = 0.001  # um, one database unit


class ViewError(Exception):
    pass


# LEF AS THE READER SAW IT
def read_dump(path):
    macro, pins, obstructions, ended = None, defaultdict(list), defaultdict(list), False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines, 1):
        words = line.split()
        if ended:
            raise ViewError(f"{path}:{index}: text after the end line")
        if words[:1] == ["macro"] and len(words) == 5:
            macro = (words[1], words[2], float(words[3]), float(words[4]))
        elif words[:1] == ["pin"] and len(words) == 9:
            pins[words[1]].append((words[2], words[3], words[4], tuple(float(word) for word in words[5:])))
        elif words[:1] == ["obs"] and len(words) == 6:
            obstructions[words[1]].append(tuple(float(word) for word in words[2:]))
        elif words == ["end"]:
            ended = True
        else:
            raise ViewError(f"{path}:{index}: unparsed line: {line[:100]}")
    if macro is None or not ended:
        raise ViewError(f"{path}: no macro line or cut short")
    return macro, pins, obstructions


# DEF OF THE FINAL LAYOUT
# Only the die, the pins and the placement blockages are read; the notch is the blockage that
# holds the die's north-east corner.
def read_def(path):
    die, units, pins, blockages = None, None, {}, []
    section, pin, origin_shapes = None, None, []

    def close_port():
        if pin is not None and origin_shapes:
            raise ViewError(f"{path}: pin {pin['name']} has shapes without a placement")

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise ViewError(f"{path}: the die is no rectangle: {line.strip()}")
                die = tuple(value / units for value in numbers)
            elif words[0] == "PINS":
                section = "pins"
            elif words[0] == "BLOCKAGES":
                section = "blockages"
            elif words[0] == "END" and words[1:2] == [section.upper() if section else ""]:
                if section == "blockages":
                    break
                section = None
            elif section == "pins":
                if words[0] == "-":
                    close_port()
                    direction = re.search(r"\+ DIRECTION (\w+)", line)
                    use = re.search(r"\+ USE (\w+)", line)
                    pin = {"name": words[1], "direction": direction.group(1) if direction else None,
                           "use": use.group(1) if use else None, "shapes": []}
                    pins[words[1]] = pin
                    origin_shapes = []
                elif words[:2] == ["+", "LAYER"]:
                    numbers = [float(word) for word in re.findall(r"-?\d+", line.split("LAYER")[1].split(maxsplit=1)[1])]
                    origin_shapes.append((words[2], numbers))
                elif words[:2] == ["+", "PLACED"] or words[:2] == ["+", "FIXED"]:
                    x, y, orientation = float(words[3]), float(words[4]), words[6]
                    if orientation != "N":
                        raise ViewError(f"{path}: pin {pin['name']} placed {orientation}, only N is read")
                    for layer, (x0, y0, x1, y1) in origin_shapes:
                        pin["shapes"].append((layer, ((x + x0) / units, (y + y0) / units,
                                                      (x + x1) / units, (y + y1) / units)))
                    origin_shapes = []
                elif words[:2] == ["+", "PORT"]:
                    close_port()
            elif section == "blockages" and words[:3] == ["-", "PLACEMENT", "RECT"]:
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                blockages.append(tuple(numbers))
    if die is None or not pins:
        raise ViewError(f"{path}: no die or no pins")
    corner = [box for box in blockages if abs(box[2] - die[2]) < TOLERANCE and abs(box[3] - die[3]) < TOLERANCE]
    if len(corner) != 1:
        raise ViewError(f"{path}: {len(corner)} placement blockages at the die's north-east corner, expected the notch")
    return die, corner[0], pins


def overlaps(box, other):
    return min(box[2], other[2]) - max(box[0], other[0]) > TOLERANCE and \
        min(box[3], other[3]) - max(box[1], other[1]) > TOLERANCE


def side(box, die, notch):
    edges = []
    if box[0] <= die[0] + TOLERANCE:
        edges.append("west")
    if box[2] >= die[2] - TOLERANCE:
        edges.append("east")
    if box[1] <= die[1] + TOLERANCE:
        edges.append("south")
    if box[3] >= die[3] - TOLERANCE:
        edges.append("north")
    if box[2] >= notch[0] - TOLERANCE and box[0] <= notch[0] + TOLERANCE and box[3] > notch[1]:
        edges.append("notch west edge")
    if box[3] >= notch[1] - TOLERANCE and box[1] <= notch[1] + TOLERANCE and box[2] > notch[0]:
        edges.append("notch south edge")
    return "/".join(edges) or "inside"


def covered_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (right - left) * (high - low)
                top = high
            elif high > top:
                area += (right - left) * (high - top)
                top = high
    return area


def main():
    parser = argparse.ArgumentParser(
        description="Holds the block's LEF, as the reader saw it, to the final DEF: outline, notch, "
                    "signal pins with their layers and sides, supply pins and obstructions.")
    parser.add_argument("--dump", required=True, help="dump of handoff_check_lef.tcl")
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()

    check = Check()
    try:
        macro, lef_pins, obstructions = read_dump(arguments.dump)
        die, notch, def_pins = read_def(arguments.def_path)
    except (OSError, ValueError, IndexError, ViewError) as error:
        check.item("views read", False, str(error))
        print(f"{check.misses} misses")
        return 1

    # OUTLINE
    width, height = die[2] - die[0], die[3] - die[1]
    check.item("outline", macro[1] == "BLOCK" and abs(macro[2] - width) < TOLERANCE and abs(macro[3] - height) < TOLERANCE,
               f"{macro[0]} class {macro[1]} {macro[2]:.3f} x {macro[3]:.3f} um against the die "
               f"{width:.3f} x {height:.3f} um; notch from x {notch[0]:.3f} and y {notch[1]:.3f} um (DEF)")

    # SIGNAL PINS
    supplies = {name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = set(def_pins) - supplies
    lef_signals = {name for name, shapes in lef_pins.items() if shapes[0][1] not in ("POWER", "GROUND")}
    check.item("signal pin names", signals == lef_signals,
               f"{len(signals)} in both" if signals == lef_signals else
               f"only in the DEF {sorted(signals - lef_signals)[:5]}, only in the LEF {sorted(lef_signals - signals)[:5]}")
    wrong, table = [], defaultdict(list)
    for name in sorted(signals & lef_signals):
        lef_shapes = sorted((layer, box) for _, _, layer, box in lef_pins[name])
        def_shapes = sorted(def_pins[name]["shapes"])
        directions = {direction for direction, _, _, _ in lef_pins[name]}
        same = len(lef_shapes) == len(def_shapes) and all(
            a[0] == b[0] and all(abs(p - q) < TOLERANCE for p, q in zip(a[1], b[1])) for a, b in zip(lef_shapes, def_shapes))
        lef_sides = {side(box, (0.0, 0.0, macro[2], macro[3]), notch) for _, box in lef_shapes}
        def_sides = {side(box, die, notch) for _, box in def_shapes}
        if not same or directions != {def_pins[name]["direction"]} or lef_sides != def_sides \
                or len(def_sides) != 1 or not def_sides <= {"west", "east", "south", "north"}:
            wrong.append(f"{name}: LEF {lef_shapes} {sorted(lef_sides)} {sorted(directions)}, "
                         f"DEF {def_shapes} {sorted(def_sides)} {def_pins[name]['direction']}")
        for layer, _ in lef_shapes:
            table[(sorted(lef_sides)[0], layer)].append(name)
    check.item("signal pins", not wrong,
               f"{len(wrong)} differ in shape, layer, direction or side, first: {wrong[0]}" if wrong else
               f"every pin has the DEF's layer, shape and direction, on one outer edge off the notch")
    for (where, layer), names in sorted(table.items()):
        prefixes = sorted({re.sub(r"\[\d+\]$", "", name).split("_")[0] + "_" if "_" in name else name
                           for name in names})
        print(f"INFO  {where:<6} {layer}: {len(names):>3} pins ({' '.join(prefixes)})")

    # SUPPLY PINS
    lef_supplies = {name: shapes for name, shapes in lef_pins.items() if shapes[0][1] in ("POWER", "GROUND")}
    problems = []
    for name in sorted(supplies | set(lef_supplies)):
        shapes = lef_supplies.get(name, [])
        layers = {layer for _, _, layer, _ in shapes}
        if name not in supplies or layers != SUPPLY_PIN_LAYERS:
            problems.append(f"{name} on {sorted(layers)}")
        if {use for _, use, _, _ in shapes} != {def_pins.get(name, {}).get("use")}:
            problems.append(f"{name} use {sorted({use for _, use, _, _ in shapes})}")
        inside = [box for _, _, _, box in shapes if overlaps(box, notch)]
        if inside:
            problems.append(f"{name} has {len(inside)} shapes in the notch")
    counts = ", ".join(f"{name} {len(shapes)} shapes" for name, shapes in sorted(lef_supplies.items()))
    check.item("supply pins", not problems and len(lef_supplies) == 2,
               "; ".join(problems) if problems else f"{counts}, on {' and '.join(sorted(SUPPLY_PIN_LAYERS))} only")

    # OBSTRUCTIONS
    l_area = width * height - (die[2] - notch[0]) * (die[3] - notch[1])
    missing = [layer for layer in OBSTRUCTED if not obstructions.get(layer)]
    extra = sorted(set(obstructions) - set(OBSTRUCTED))
    in_notch = [f"{layer} {box}" for layer, boxes in obstructions.items() for box in boxes if overlaps(box, notch)]
    short = []
    for layer in OBSTRUCTED:
        clipped = [(max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
                   for box in obstructions.get(layer, [])]
        area = covered_area([box for box in clipped if box[0] < box[2] and box[1] < box[3]])
        if area < l_area - TOLERANCE * (width + height):
            short.append(f"{layer} {area:.1f}")
    problems = [text for text, items in ((f"missing on {missing}", missing), (f"on other layers {extra}", extra),
                                         (f"{len(in_notch)} in the notch, first {in_notch[:3]}", in_notch),
                                         (f"short of the L ({l_area:.1f} um2) on {short}", short)) if items]
    check.item("obstructions", not problems, "; ".join(problems) if problems else
               f"{OBSTRUCTED[0]} to {OBSTRUCTED[-1]} cover the L ({l_area:.1f} um2) and none reaches into the notch")
    print(f"{check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
