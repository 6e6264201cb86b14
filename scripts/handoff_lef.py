#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

OBSTRUCTED = [f"M{level}" for level in range(1, 8)]
SUPPLY_PIN_LAYERS = ("M8", "M9")


class AbstractError(Exception):
    pass


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# OUTLINE FILE OF handoff_views.tcl
def read_outline(path):
    die, notch, shapes = None, None, []
    for index, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["die"] and len(words) == 5:
            die = tuple(float(word) for word in words[1:])
        elif words[:1] == ["notch"] and len(words) == 3:
            notch = tuple(float(word) for word in words[1:])
        elif words[:1] == ["shape"] and len(words) == 8 and words[2] in ("POWER", "GROUND"):
            shapes.append((words[1], words[2], words[3], tuple(float(word) for word in words[4:])))
        else:
            raise AbstractError(f"{path}:{index}: unparsed line: {line[:100]}")
    if die is None or notch is None:
        raise AbstractError(f"{path}: no die or notch line")
    if not (die[0] < notch[0] < die[2] and die[1] < notch[1] < die[3]):
        raise AbstractError(f"{path}: notch corner {notch} lies outside the die {die}")
    return die, notch, shapes


# WRITER'S ABSTRACT
# Split into the lines before the first pin, the pins by name, and the closing lines. The
# writer's obstructions are dropped.
def read_abstract(path):
    head, pins, tail = [], {}, []
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines) and not lines[index].startswith("  PIN "):
        head.append(lines[index])
        index += 1
    while index < len(lines):
        line = lines[index]
        match = re.fullmatch(r"  PIN (\S+)", line)
        if match:
            name = match.group(1)
            end = lines.index(f"  END {name}", index)
            pins[name] = lines[index:end + 1]
            index = end + 1
        elif line == "  OBS":
            while lines[index] != "  END":
                index += 1
            index += 1
        elif line.startswith("END ") or not line.strip():
            tail.append(line)
            index += 1
        else:
            raise AbstractError(f"{path}:{index + 1}: unparsed line: {line[:100]}")
    if not any(line.startswith("MACRO ") for line in head) or not any(line.startswith("  SIZE ") for line in head):
        raise AbstractError(f"{path}: no MACRO or SIZE line")
    if not pins:
        raise AbstractError(f"{path}: no pins")
    return head, pins, tail


def supply_pin(name, use, shapes):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in SUPPLY_PIN_LAYERS:
        boxes = sorted({box for net, _, shape_layer, box in shapes if net == name and shape_layer == layer})
        if not boxes:
            raise AbstractError(f"no {layer} shape of {name}")
        lines.append(f"      LAYER {layer} ;")
        lines += [f"        RECT  {' '.join(number(value) for value in box)} ;" for box in boxes]
    return lines + ["    END", f"  END {name}"]


# OBSTRUCTIONS
# Two rectangles a layer make the L. Each grows to cover the supply shapes of its layer, which
# reach a little past the die's edges and, on the rails of the notch's lower edge, into the notch.
def obstructions(die, notch, shapes):
    lines = ["  OBS"]
    for layer in OBSTRUCTED:
        boxes = [box for _, _, shape_layer, box in shapes if shape_layer == layer]
        low_x = min([die[0]] + [box[0] for box in boxes])
        low_y = min([die[1]] + [box[1] for box in boxes])
        high_x = max([die[2]] + [box[2] for box in boxes])
        high_y = max([die[3]] + [box[3] for box in boxes])
        notch_x = max([notch[0]] + [box[2] for box in boxes if box[0] < notch[0] < box[2] and box[3] > notch[1]])
        notch_y = max([notch[1]] + [box[3] for box in boxes if box[1] < notch[1] < box[3] and box[2] > notch[0]])
        lines.append(f"    LAYER {layer} ;")
        for box in ((low_x, low_y, notch_x, high_y), (notch_x, low_y, high_x, notch_y)):
            lines.append(f"      RECT  {' '.join(number(value) for value in box)} ;")
    return lines + ["  END"]


def main():
    parser = argparse.ArgumentParser(
        description="Turns the writer's abstract of the block into the hand-off LEF: the signal "
                    "pins as written, the M8 and M9 straps as supply pins, and obstructions on M1 to "
                    "M7 over the L only.")
    parser.add_argument("--abstract", required=True, type=Path)
    parser.add_argument("--outline", required=True, type=Path, help="outline.txt of handoff_views.tcl")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        die, notch, shapes = read_outline(arguments.outline)
        head, pins, tail = read_abstract(arguments.abstract)
        supplies = {net: use for net, use, _, _ in shapes}
        missing = sorted(set(supplies) - set(pins))
        if missing:
            raise AbstractError(f"the abstract has no pin for {missing}")
        lines = list(head)
        for name in sorted(pins):
            if name not in supplies:
                lines += pins[name]
        for name, use in sorted(supplies.items()):
            lines += supply_pin(name, use, shapes)
        lines += obstructions(die, notch, shapes)
        lines += tail
    except (OSError, ValueError, AbstractError) as error:
        print(f"handoff_lef: {error}", file=sys.stderr)
        return 1
    arguments.out.write_text("\n".join(lines) + "\n")
    signals = len(pins) - len(supplies)
    print(f"{arguments.out}: {signals} signal pins, supply pins {', '.join(sorted(supplies))} on "
          f"{' and '.join(SUPPLY_PIN_LAYERS)}, obstructions on {OBSTRUCTED[0]} to {OBSTRUCTED[-1]} "
          f"outside the notch from x {notch[0]:.3f} and y {notch[1]:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
