#!/usr/bin/env python3
"""Writes a copy of a DEF with one macro rotated by 90 degrees or, with --wire, with the last
corner of one routed signal wire moved to the die's north-east corner, inside the notch. With
--spares and the spare report it leaves out the first spare group's cells and tie net, and with
--spare-shift it moves the first spare cell off the site grid by one database unit."""
import re
import sys


def drop_group(source, target, report):
    cells = set()
    group = net = None
    with open(report) as handle:
        for line in handle:
            match = re.match(r"group (\S+) kind \S+ at \S+ \S+ net (\S+)$", line.rstrip())
            if match and group:
                break
            if match:
                group, net = match.groups()
            elif group and line.startswith("  "):
                cells.add(line.split()[0])
    if not cells:
        sys.exit(f"no spare group in {report}")
    with open(source) as inp:
        lines = inp.readlines()
    kept = []
    skipping = False
    dropped = 0
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "-" and (words[1] in cells or words[1] == net):
            skipping = True
            dropped += words[1] in cells
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        kept.append(line)
    if dropped != len(cells):
        sys.exit(f"found {dropped} of the {len(cells)} cells of {group}")
    with open(target, "w") as out:
        for line in kept:
            match = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
            if match:
                count = int(match.group(2)) - (len(cells) if match.group(1) == "COMPONENTS" else 1)
                line = f"{match.group(1)} {count} ;\n"
            out.write(line)
    print(f"removed spare group {group}: {len(cells)} cells and net {net}")


arguments = sys.argv[1:]
if "--spares" in arguments:
    index = arguments.index("--spares")
    report = arguments[index + 1]
    source, target = arguments[:index] + arguments[index + 2:]
    drop_group(source, target, report)
    sys.exit(0)
if "--spare-shift" in arguments:
    source, target = [argument for argument in arguments if argument != "--spare-shift"]
    with open(source) as inp, open(target, "w") as out:
        moved = False
        for line in inp:
            match = re.match(r"(\s*- spare_\S+ \S+ .*\+ PLACED \( )(\d+)( \d+ \).*)", line)
            if match and not moved:
                line = f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}\n"
                moved = True
            out.write(line)
    if not moved:
        sys.exit("no placed spare cell found to move")
    sys.exit(0)
wire = "--wire" in arguments
source, target = [argument for argument in arguments if argument != "--wire"]
done = False
die = None
section = None
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        if line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        match = re.match(r"(SPECIALNETS|NETS|COMPONENTS)\s+\d+", line)
        if match:
            section = match.group(1)
        if not done and not wire and re.search(r"fakeram\S* \+ (FIXED|PLACED) \( \d+ \d+ \) F?N ;", line):
            line = re.sub(r"\) F?N ;", ") E ;", line)
            done = True
        if not done and wire and section == "NETS" and die:
            match = re.search(r"(ROUTED|NEW) M[2-7] \( (\d+) (\d+) \) \( \* (\d+) \)", line)
            if match:
                corner = f"( {match.group(2)} {match.group(3)} ) ( * {die[3] - 1000} )"
                line = line[:match.start(2) - 2] + corner + line[match.end():]
                line = line.replace(f"( {match.group(2)} {match.group(3)} ) ( * {die[3] - 1000} )",
                                    f"( {die[2] - 1000} {match.group(3)} ) ( * {die[3] - 1000} )", 1)
                done = True
        out.write(line)
if not done:
    sys.exit("no macro found to rotate" if not wire else "no routed wire found to move")
