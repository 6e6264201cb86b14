#!/usr/bin/env python3
"""Writes a copy of a DEF with one macro rotated by 90 degrees or, with --wire, with the last
corner of one routed signal wire moved to the die's north-east corner, inside the notch."""
import re
import sys

arguments = sys.argv[1:]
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
