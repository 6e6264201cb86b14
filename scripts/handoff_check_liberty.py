#!/usr/bin/env python3
import argparse
import re
import sys

from check_items import Check

TOLERANCE_PS = 3.0


class ProbeError(Exception):
    pass


def read_probes(path):
    probes, load, ended = {}, None, False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines, 1):
        match = re.fullmatch(r"probe (\S+) (input|output) (\S+) ([0-9.]+) (max|min) (-?[0-9.]+)", line)
        if ended:
            raise ProbeError(f"{path}:{index}: text after the end line")
        if match:
            port, direction, clock, period, delay, slack = match.groups()
            probes[(port, delay)] = (direction, clock, float(period), float(slack))
        elif re.fullmatch(r"load [0-9.]+", line):
            load = float(line.split()[1])
        elif line == "end":
            ended = True
        elif not re.fullmatch(r"corner \w+", line):
            raise ProbeError(f"{path}:{index}: unparsed line: {line[:100]}")
    if not probes or load is None or not ended:
        raise ProbeError(f"{path}: no probe, no load line or cut short")
    return probes, load


def main():
    parser = argparse.ArgumentParser(
        description="Compares the slack of each probed port path through the timing model with the "
                    "block's own path at the same corner.")
    parser.add_argument("--block", required=True, help="probes of the block, from handoff_corner.tcl")
    parser.add_argument("--model", required=True, help="probes through the model, from handoff_check_liberty.tcl")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    arguments = parser.parse_args()

    check = Check()
    try:
        block, block_load = read_probes(arguments.block)
        model, model_load = read_probes(arguments.model)
    except (OSError, ProbeError) as error:
        check.item("probe files", False, str(error))
        return 1
    check.item("probe set", set(block) == set(model) and block_load == model_load,
               f"{len(block)} paths at {block_load:g} fF on both sides" if set(block) == set(model) else
               f"only in the block {sorted(set(block) - set(model))}, only through the model "
               f"{sorted(set(model) - set(block))}")
    for key in sorted(set(block) & set(model)):
        port, delay = key
        direction, clock, period, block_slack = block[key]
        model_slack = model[key][3]
        gap = model_slack - block_slack
        check.item(f"{port} {delay}", abs(gap) <= arguments.tolerance_ps and model[key][:3] == block[key][:3],
                   f"{direction} on {clock} ({period:g} ps): block {block_slack:+.2f} ps, model "
                   f"{model_slack:+.2f} ps, gap {gap:+.2f} ps against {arguments.tolerance_ps:g} ps")
    print(f"{check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
