#!/usr/bin/env python3
"""Map the release 1.3 change onto spare cells of a routed DEF and write the route step's edits."""
import argparse
import math
import re
import sys
from collections import defaultdict

# CHANGE
# The size and alignment term S of the address-phase fault becomes
#   S' = S & (hwrite | hsize[2] | hsize[1] | (hsize[0] & haddr[0]))
# and the ID read's term moves from read-data bit 8 to bit 9. Cells are named as synthesis left
# them: the OR5 that makes S, the AO21 that takes it into data_fault's D, the inverter of the ID
# read, and the drivers of read-data bits 8 and 9 with the OA331 behind bit 9's inverter.
SIZE_TERM = "u_regs._0630_"
FAULT_GATE = "u_regs._0778_"
ID_READ_INVERTED = "_12060_"
READ_BIT8 = "_12115_"
READ_BIT9 = "_12114_"
READ_BIT9_SOURCE = "_12113_"
PORT_GATES = {
    "hsize0": ("ahb_hsize[0]", SIZE_TERM),
    "haddr0": ("ahb_haddr[0]", SIZE_TERM),
    "hsize2": ("ahb_hsize[2]", SIZE_TERM),
    "hsize1": ("ahb_hsize[1]", "u_regs._0626_"),
    "hwrite": ("ahb_hwrite", "u_regs._0734_"),
}

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK"}


def parse_def(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL  eco map: no COMPONENTS in {path}")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        components[name] = (master, (int(place.group(1)), int(place.group(2))) if place else None)
    nets = {}
    pins = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL  eco map: no NETS in {path}")
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name, body = match.groups()
        head = body.split("+")[0]
        terms = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[name] = terms
        for inst, pin in terms:
            pins[(inst, pin)] = name
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    return components, nets, pins, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    components, nets, pins, units = parse_def(args.def_path)
    failures = []

    def need(inst):
        if inst not in components:
            failures.append(f"no cell {inst}")
            return False
        return True

    def net_of(inst, pin):
        net = pins.get((inst, pin))
        if net is None:
            failures.append(f"{inst}/{pin} is on no net")
        return net

    def output_net(inst):
        for (name, pin), net in pins.items():
            if name == inst and pin in OUTPUT_PINS:
                return pin, net
        failures.append(f"{inst} drives no net")
        return None, None

    for inst in (SIZE_TERM, FAULT_GATE, ID_READ_INVERTED, READ_BIT8, READ_BIT9, READ_BIT9_SOURCE):
        need(inst)
    if failures:
        sys.exit("\n".join(f"FAIL  eco map: {failure}" for failure in failures))

    # PORT SIGNALS
    # Each AHB input is taken where the old cone reads it, behind the port's buffer, and must
    # trace back to its port through buffers alone.
    driver = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst != "PIN" and pin in OUTPUT_PINS:
                driver[net] = inst

    def port_root(net):
        seen = 0
        while net in driver and seen < 8:
            inst = driver[net]
            master = components[inst][0]
            if not master.startswith("BUF"):
                return None
            net = pins.get((inst, "A"))
            seen += 1
        ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
        return ports[0].replace("\\", "") if len(ports) == 1 else None

    signals = {}
    for key, (port, reader) in PORT_GATES.items():
        found = [net for (inst, pin), net in pins.items()
                 if inst == reader and pin not in OUTPUT_PINS and port_root(net) == port]
        if not found:
            failures.append(f"{port} does not reach {reader}")
            continue
        signals[key] = sorted(found)[0]

    # OLD NETS
    size_pin, size_net = output_net(SIZE_TERM)
    fault_pins = [pin for (inst, pin), net in pins.items() if inst == FAULT_GATE and net == size_net]
    if len(fault_pins) != 1:
        failures.append(f"{FAULT_GATE} takes {SIZE_TERM}'s output on {len(fault_pins)} pins")
    id_pin, id_inverted = output_net(ID_READ_INVERTED)
    bit8_pin, bit8_net = output_net(READ_BIT8)
    bit9_pin, bit9_net = output_net(READ_BIT9)
    _, bit9_source = output_net(READ_BIT9_SOURCE)
    if pins.get((READ_BIT9, "A")) != bit9_source:
        failures.append(f"{READ_BIT9}/A is not on {READ_BIT9_SOURCE}'s output")
    if failures:
        sys.exit("\n".join(f"FAIL  eco map: {failure}" for failure in failures))

    # SPARE GROUPS
    groups = defaultdict(dict)
    spare = re.compile(re.escape(args.prefix) + r"(.+)_([a-z]+)(\d+)$")
    for name, (master, place) in components.items():
        match = spare.match(name.replace("\\", ""))
        if match and place:
            groups[match.group(1)][match.group(2) + match.group(3)] = (name, master, place)
    if not groups:
        sys.exit(f"FAIL  eco map: no spare cells named {args.prefix}* in {args.def_path}")

    cell_nets = defaultdict(set)
    for (inst, pin), net in pins.items():
        cell_nets[inst].add(net)

    def centre(inst):
        return components[inst][1]

    def nearest(anchor, kinds, taken):
        x, y = centre(anchor)
        best = None
        for group, cells in groups.items():
            if group in taken or not all(kind in cells for kind in kinds):
                continue
            if any(cell_nets[cells[kind][0]] != {f"{args.prefix}{group}_low"} for kind in kinds):
                continue
            gx, gy = cells["tie0"][2]
            distance = math.hypot(gx - x, gy - y) / units
            if best is None or distance < best[0]:
                best = (distance, group)
        if best is None:
            sys.exit(f"FAIL  eco map: no free group with {kinds} for {anchor}")
        return best

    fault_distance, fault_group = nearest(FAULT_GATE, ["nand0", "nand1", "nor0", "oai0", "inv0", "tie0"], set())
    read_distance, read_group = nearest(READ_BIT8, ["nand0", "nand1", "inv0", "tie0"], {fault_group})

    def cell(group, kind):
        return groups[group][kind][0]

    edits = []

    def gate(group, kind, inputs, output):
        inst = cell(group, kind)
        for pin, net in inputs.items():
            edits.append(f"disconnect {inst} {pin}")
            edits.append(f"connect {inst} {pin} {net}")
        edits.append(f"connect {inst} Y {output}")

    # FAULT TERM
    #   size_low  = NAND2(hsize[0], haddr[0])
    #   write_wide = NOR2(hwrite, hsize[2])
    #   not_narrow = NAND2(size_low, write_wide)
    #   S' = INV(OAI21(not_narrow, hsize[1], S))
    for net in ("eco_size_low", "eco_write_wide", "eco_not_narrow", "eco_size_term_n", "eco_size_term"):
        edits.append(f"create_net {net}")
    gate(fault_group, "nand0", {"A": signals["hsize0"], "B": signals["haddr0"]}, "eco_size_low")
    gate(fault_group, "nor0", {"A": signals["hwrite"], "B": signals["hsize2"]}, "eco_write_wide")
    gate(fault_group, "nand1", {"A": "eco_size_low", "B": "eco_write_wide"}, "eco_not_narrow")
    gate(fault_group, "oai0", {"A1": "eco_not_narrow", "A2": signals["hsize1"], "B": size_net},
         "eco_size_term_n")
    gate(fault_group, "inv0", {"A": "eco_size_term_n"}, "eco_size_term")
    edits.append(f"disconnect {FAULT_GATE} {fault_pins[0]}")
    edits.append(f"connect {FAULT_GATE} {fault_pins[0]} eco_size_term")

    # ID VERSION
    # Bit 8 keeps its driver behind a NAND2 and an inverter that drop the ID read; bit 9 is
    # driven by a NAND2 that adds it, and its old inverter is tied as a spare.
    edits.append("create_net eco_read_bit8_old")
    edits.append("create_net eco_read_bit8_n")
    edits.append(f"disconnect {READ_BIT8} {bit8_pin}")
    edits.append(f"connect {READ_BIT8} {bit8_pin} eco_read_bit8_old")
    gate(read_group, "nand0", {"A": "eco_read_bit8_old", "B": id_inverted}, "eco_read_bit8_n")
    gate(read_group, "inv0", {"A": "eco_read_bit8_n"}, bit8_net)
    edits.append(f"disconnect {READ_BIT9} {bit9_pin}")
    gate(read_group, "nand1", {"A": bit9_source, "B": id_inverted}, bit9_net)
    edits.append(f"disconnect {READ_BIT9} A")
    edits.append(f"connect {READ_BIT9} A {args.prefix}{read_group}_low")

    with open(args.out, "w") as out:
        out.write("\n".join(edits) + "\n")
    with open(args.report, "w") as report:
        report.write(f"fault term: group {fault_group}, {fault_distance:.1f} um from {FAULT_GATE}\n")
        report.write(f"read data: group {read_group}, {read_distance:.1f} um from {READ_BIT8}\n")
        for key, net in sorted(signals.items()):
            report.write(f"signal {key} {net}\n")
        report.write(f"size term {size_net} into {FAULT_GATE}/{fault_pins[0]}\n")
        report.write(f"read bit 8 {bit8_net}, bit 9 {bit9_net}, ID read inverted {id_inverted}\n")
        report.write(f"tied {READ_BIT9}/A to {args.prefix}{read_group}_low; its {bit9_pin} is open\n")
        report.write(f"edits {len(edits)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
