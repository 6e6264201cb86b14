#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUPS = ("core", "fabric", "ports_in", "ports_out", "crossing_to_core", "crossing_to_fabric", "all")
CHECKS = ("setup", "hold")


class SummaryError(Exception):
    pass


def read_summary(path):
    groups, clocks, ended = {}, {}, False
    for index, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if ended:
            raise SummaryError(f"{path}:{index}: text after the end line")
        if words[:1] == ["group"] and len(words) == 8 and words[3] in CHECKS and words[4] in GROUPS \
                and re.fullmatch(r"-?[0-9.]+|none", words[5]) and words[6].isdigit():
            groups[(words[3], words[4])] = (None if words[5] == "none" else float(words[5]),
                                            int(words[6]), float(words[7]))
            corner, mode = words[1], words[2]
        elif words[:1] == ["clock"] and len(words) == 6:
            clocks[words[3]] = (float(words[4]), float(words[5]))
        elif words == ["end"]:
            ended = True
        else:
            raise SummaryError(f"{path}:{index}: unparsed line: {line[:100]}")
    missing = [f"{check} {group}" for check in CHECKS for group in GROUPS if (check, group) not in groups]
    if missing or not clocks or not ended:
        raise SummaryError(f"{path}: missing {missing}, no clock line or cut short")
    return corner, mode, groups, clocks


def main():
    parser = argparse.ArgumentParser(description="Puts the timing summaries of every corner and mode "
                                                 "into one table, and fails on any failing endpoint.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("summaries", nargs="+", type=Path)
    arguments = parser.parse_args()

    try:
        runs = {}
        for path in arguments.summaries:
            corner, mode, groups, clocks = read_summary(path)
            runs[(mode, corner)] = (groups, clocks)
    except (OSError, ValueError, SummaryError) as error:
        print(f"handoff_summary: {error}", file=sys.stderr)
        return 1

    lines = ["Lanai-DBF timing summary: worst slack in ps, with the count of failing endpoints and their "
             "total negative slack where any fails", ""]
    failing = 0
    for mode in sorted({mode for mode, _ in runs}):
        corners = sorted(corner for run_mode, corner in runs if run_mode == mode)[::-1]
        columns = [f"{corner.upper()} {check}" for corner in corners for check in CHECKS]
        lines += [f"MODE {mode}", f"{'group':<20}" + "".join(f"{column:>20}" for column in columns)]
        for group in GROUPS:
            cells = []
            for corner in corners:
                for check in CHECKS:
                    worst, count, total = runs[(mode, corner)][0][(check, group)]
                    if worst is None:
                        cells.append("no path")
                    elif count:
                        cells.append(f"{worst:+.1f} ({count}, {total:.1f})")
                        failing += count if group == "all" else 0
                    else:
                        cells.append(f"{worst:+.1f}")
            lines.append(f"{group:<20}" + "".join(f"{cell:>20}" for cell in cells))
        lines.append("")
        for corner in corners:
            for clock, (period, mean) in sorted(runs[(mode, corner)][1].items()):
                lines.append(f"{corner.upper()} {clock}: period {period:g} ps, mean arrival at the registers "
                             f"{mean:.1f} ps")
        lines.append("")
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(runs)} corner and mode runs, {failing} failing endpoints")
    # Views whose own timing fails are not handed off.
    if failing:
        print(f"FAIL  hand-off timing: {failing} failing endpoints, see {arguments.out}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
