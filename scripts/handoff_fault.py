#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class FaultError(Exception):
    pass


# LEF: the first signal pin goes up one layer
def lef_layer(text):
    match = re.search(r"  PIN (\S+)\n(?:    .*\n)*?      LAYER M(\d) ;", text)
    if not match:
        raise FaultError("no signal pin with a layer")
    start, end = match.span(2)
    print(f"pin {match.group(1)} moved from M{match.group(2)} to M{int(match.group(2)) + 1}")
    return text[:start] + str(int(match.group(2)) + 1) + text[end:]


# LEF: the lower arm's M3 obstruction grows to the top of the die, over the notch
def lef_notch(text):
    height = re.search(r"SIZE \S+ BY (\S+) ;", text).group(1)
    match = re.search(r"    LAYER M3 ;\n      RECT .*\n      RECT  (\S+ \S+ \S+) (\S+) ;", text)
    if not match:
        raise FaultError("no two M3 obstructions")
    start, end = match.span(2)
    print(f"M3 obstruction from {match.group(1)} raised from y {match.group(2)} to {height}")
    return text[:start] + height + text[end:]


# LIBERTY: every table of one pin's arcs grows by a delay
def liberty_shift(text, pin, delta):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise FaultError(f"no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    block = text[start:end]

    def shift(match):
        numbers = [f"{float(value) + delta:g}" for value in match.group(1).split(",")]
        return f'"{",".join(numbers)}"'

    shifted, count = re.subn(r'"(-?[0-9.]+(?:,-?[0-9.]+)*)"', shift, block.split("timing()", 1)[1])
    if count == 0:
        raise FaultError(f"pin {pin} has no table")
    print(f"{count} tables of {pin} shifted by {delta:g}")
    return text[:start] + block.split("timing()", 1)[0] + "timing()" + shifted + text[end:]


# NETLIST: one instance of a cell that the kit does not have
def netlist_cell(text):
    match = re.search(r"^ (\w+_ASAP7_75t_\w+) (\S+) \(", text, re.MULTILINE)
    if not match:
        raise FaultError("no cell instance")
    start, end = match.span(1)
    print(f"instance {match.group(2)} of {match.group(1)} renamed to {match.group(1)}_MISSING")
    return text[:start] + match.group(1) + "_MISSING" + text[end:]


# TIMING SUMMARY: the input ports' hold at FF fails by 0.5 ps, on one endpoint
def summary_hold(text):
    damaged, count = re.subn(r"^group (\S+) (\S+) hold (ports_in|all) \S+ 0 0\.0$",
                             r"group \1 \2 hold \3 -0.5 1 -0.5", text, flags=re.MULTILINE)
    if count != 2:
        raise FaultError(f"{count} passing hold lines of ports_in and all, not 2")
    print("hold of ports_in and all set to -0.5 ps on one endpoint")
    return damaged


def cut(text):
    print(f"cut after {len(text) // 2} of {len(text)} characters")
    return text[:len(text) // 2]


def main():
    parser = argparse.ArgumentParser(description="Writes a damaged copy of a hand-off view for the faults "
                                                 "that the view checks must catch.")
    parser.add_argument("kind", choices=("lef-layer", "lef-notch", "liberty-shift", "netlist-cell",
                                           "summary-hold", "cut"))
    parser.add_argument("source", type=Path)
    parser.add_argument("damaged", type=Path)
    parser.add_argument("--pin", default="dbk_data[0]", help="pin of liberty-shift")
    parser.add_argument("--delta", type=float, default=20.0, help="delay of liberty-shift, in the file's unit")
    arguments = parser.parse_args()

    try:
        text = arguments.source.read_text()
        if arguments.kind == "lef-layer":
            text = lef_layer(text)
        elif arguments.kind == "lef-notch":
            text = lef_notch(text)
        elif arguments.kind == "liberty-shift":
            text = liberty_shift(text, arguments.pin, arguments.delta)
        elif arguments.kind == "netlist-cell":
            text = netlist_cell(text)
        elif arguments.kind == "summary-hold":
            text = summary_hold(text)
        else:
            text = cut(text)
    except (OSError, AttributeError, FaultError) as error:
        print(f"handoff_fault: {error}", file=sys.stderr)
        return 1
    arguments.damaged.parent.mkdir(parents=True, exist_ok=True)
    arguments.damaged.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
