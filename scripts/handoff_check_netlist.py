#!/usr/bin/env python3
import argparse
import re
import sys

from check_items import Check

KEYS = ("instances", "physical", "macros", "ports", "nets")


class ViewError(Exception):
    pass


def read_counts(path, keys):
    counts, ended = {}, False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines, 1):
        words = line.split()
        if ended:
            raise ViewError(f"{path}:{index}: text after the end line")
        if words == ["end"]:
            ended = True
        elif len(words) == 2 and words[0] in keys and words[1].isdigit():
            counts[words[0]] = int(words[1])
        elif words[:1] not in (["netlist"], ["physical_masters"]):
            raise ViewError(f"{path}:{index}: unparsed line: {line[:100]}")
    missing = [key for key in keys if key not in counts]
    if missing:
        raise ViewError(f"{path}: no {', '.join(missing)}")
    return counts


# Components and signal pins of the DEF, from the section heads and the pins' SPECIAL flags.
def read_def(path):
    components, pins, special, section = None, None, 0, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                components = int(line.split()[1])
            elif line.startswith("PINS "):
                pins, section = int(line.split()[1]), "pins"
            elif line.startswith("END PINS"):
                break
            elif section == "pins" and re.match(r"\s*- \S+ .*\+ SPECIAL", line):
                special += 1
    if components is None or pins is None:
        raise ViewError(f"{path}: no COMPONENTS or PINS section")
    return components, pins - special


def main():
    parser = argparse.ArgumentParser(
        description="Holds the netlists, as read back and linked, to the database they were written "
                    "from and to the final DEF.")
    parser.add_argument("--manifest", required=True, help="netlist_counts.txt of handoff_views.tcl")
    parser.add_argument("--logic", required=True, help="dump of the netlist without physical cells")
    parser.add_argument("--physical", required=True, help="dump of the netlist with them")
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()

    check = Check()
    try:
        manifest = read_counts(arguments.manifest, ("instances", "physical"))
        logic = read_counts(arguments.logic, KEYS)
        physical = read_counts(arguments.physical, KEYS)
        components, signal_pins = read_def(arguments.def_path)
    except (OSError, ValueError, ViewError) as error:
        check.item("counts read", False, str(error))
        print(f"{check.misses} misses")
        return 1

    check.item("netlist with physical cells",
               physical["instances"] == manifest["instances"] == components
               and physical["physical"] == manifest["physical"],
               f"{physical['instances']} instances ({physical['physical']} fill, decap and tap), database "
               f"{manifest['instances']} ({manifest['physical']}), DEF {components} components")
    logic_expected = manifest["instances"] - manifest["physical"]
    check.item("netlist without physical cells",
               logic["instances"] == logic_expected and logic["physical"] == 0,
               f"{logic['instances']} instances, {logic['physical']} of them physical, against "
               f"{logic_expected} logic cells and macros in the database")
    same = all(logic[key] == physical[key] for key in ("macros", "ports", "nets"))
    check.item("ports, nets and macros", same and logic["ports"] == signal_pins,
               f"{logic['ports']} ports, {logic['nets']} nets, {logic['macros']} macros in the one, "
               f"{physical['ports']}, {physical['nets']} and {physical['macros']} in the other; "
               f"{signal_pins} signal pins in the DEF")
    print(f"{check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
