#!/usr/bin/env python3
"""Write a copy of a laid-out netlist with one fault at a register clone or a clock gate copy, for the
equivalence fault test."""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\s*$", re.M | re.S)
CLONE = re.compile(r"_clone\d*_\d+$")
GATE_COPY = re.compile(r"_column\d+$")
REGISTER = re.compile(r"(SDF|DFF)")
GATE = re.compile(r"ICG")


def fail(message):
    sys.exit(f"damage.py: {message}")


def pin_net(connections, pin):
    match = re.search(r"\.%s\(\s*(\\\S+|[^\s()]+)\s*\)" % pin, connections)
    return match.group(1) if match else None


def connection(net):
    return re.compile(r"(\.\w+\(\s*)%s(\s*\))" % re.escape(net))


def spelled(net):
    # An escaped name ends at white space, so it needs one before the closing parenthesis.
    return net + " " if net.startswith("\\") else net


def drop_inverter(text):
    """Take out the first clone inverter that feeds a register's D pin, so that its loads see
    the clone's output uninverted."""
    blocks = list(INSTANCE.finditer(text))
    readers = {}
    for block in blocks:
        if REGISTER.match(block.group(1)):
            readers.setdefault(pin_net(block.group(3), "D"), []).append(block.group(2).removeprefix("\\"))
    for match in blocks:
        name = match.group(2).removeprefix("\\")
        if not (match.group(1).startswith("INV") and name.endswith("_inverter")
                and CLONE.search(name.removesuffix("_inverter"))):
            continue
        source, target = pin_net(match.group(3), "A"), pin_net(match.group(3), "Y")
        if not source or not target:
            fail(f"cannot read the pins of {name}")
        registers = readers.get(target)
        if registers:
            break
    else:
        fail("no clone inverter drives a register's D pin")
    text = text[:match.start()] + text[match.end():]
    text, loads = connection(target).subn(lambda pins: pins.group(1) + spelled(source) + pins.group(2), text)
    text, count = re.subn(r"^\s*wire\s+%s\s*;\s*$\n" % re.escape(target), "", text, flags=re.M)
    if count != 1:
        fail(f"found {count} declarations of {target}, not one")
    return text, registers, f"removed {name}; its loads ({loads}) moved from {target} to {source}"


def source_name(match):
    return CLONE.sub("", match.group(2).removeprefix("\\"))


def move_data(text):
    """Give the first clone the data net of the next register of another source.

    The clone's source and its other clones take the same data, in the netlist maybe through a
    hold buffer under another net's name, so moving to theirs would leave the netlist equal."""
    registers = [(match, pin_net(match.group(3), "D")) for match in INSTANCE.finditer(text)
                 if REGISTER.match(match.group(1)) and pin_net(match.group(3), "D")]
    for index, (match, data) in enumerate(registers):
        if CLONE.search(match.group(2).removeprefix("\\")):
            break
    else:
        fail("no register clone in the netlist")
    other = next((net for other_match, net in registers[index + 1:]
                  if net != data and source_name(other_match) != source_name(match)), None)
    if other is None:
        fail("no other data net to move the clone to")
    block = match.group(0)
    moved = re.sub(r"(\.D\(\s*)%s(\s*\))" % re.escape(data), lambda pins: pins.group(1) + spelled(other) + pins.group(2),
                   block, count=1)
    name = match.group(2).removeprefix("\\")
    return text[:match.start()] + moved + text[match.end():], [name], f"moved D of {name} from {data} to {other}"


def move_enable(text):
    """Give the first clock gate copy the enable net of a gate of another source."""
    gates = [(match, pin_net(match.group(3), "ENA")) for match in INSTANCE.finditer(text)
             if GATE.match(match.group(1)) and pin_net(match.group(3), "ENA")]
    for match, enable in gates:
        if GATE_COPY.search(match.group(2).removeprefix("\\")):
            break
    else:
        fail("no clock gate copy in the netlist")
    other = next((net for _, net in gates if net != enable), None)
    if other is None:
        fail("no other enable net to move the copy to")
    block = match.group(0)
    moved = re.sub(r"(\.ENA\(\s*)%s(\s*\))" % re.escape(enable),
                   lambda pins: pins.group(1) + spelled(other) + pins.group(2), block, count=1)
    name = match.group(2).removeprefix("\\")
    return text[:match.start()] + moved + text[match.end():], [name], f"moved ENA of {name} from {enable} to {other}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["inverter", "data", "enable"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cells", required=True, help="gets the registers whose data the fault changes")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    damage = {"inverter": drop_inverter, "data": move_data, "enable": move_enable}[args.fault]
    damaged, registers, note = damage(text)
    if damaged == text:
        fail("the netlist did not change")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(damaged)
    Path(args.cells).write_text("\n".join(registers) + "\n")
    print(f"damage.py: {note}")


if __name__ == "__main__":
    main()
