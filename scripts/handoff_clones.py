#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from check_reports import MAX_LOADS, STAGE_SPREAD_PS, STAGES, ReportError, read_report


class CloneError(Exception):
    pass


# CLONE LIST OF THE FLOW
# One row a driver: the register, the copy its loads lie in (g_slot[N], outside or kept), the
# driver's name and its loads when the clones were made.
def read_clone_loads(path):
    rows, totals = [], None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:3] != ["register", "copy", "driver"]:
        raise CloneError(f"{path}: no header line")
    for index, line in enumerate(lines[1:], 2):
        words = line.split()
        if line.startswith("registers cloned "):
            totals = line
        elif len(words) == 5 and words[3].isdigit() and re.fullmatch(r"kept|outside|g_slot\[\d+\]", words[1]):
            rows.append((words[0].replace("\\", ""), words[1], words[2].replace("\\", ""), int(words[3])))
        else:
            raise CloneError(f"{path}:{index}: unparsed line: {line[:100]}")
    if totals is None:
        raise CloneError(f"{path}: cut short, no totals line")
    return rows, totals


def reach(groups):
    return " ".join(f"{group}={count}" for group, count in sorted(groups.items())) or "none"


def main():
    parser = argparse.ArgumentParser(
        description="Lists every cloned register with its clones, their copies and loads, and the "
                    "worst slack of the filter and sum stages, from the slow corner's report of "
                    "flow/signoff_reports.tcl and the flow's clone list.")
    parser.add_argument("--report", required=True, help="slow corner report of signoff_reports.tcl")
    parser.add_argument("--clone-loads", required=True, help="clone_loads.txt of the layout flow")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        report = read_report(arguments.report)
        rows, totals = read_clone_loads(arguments.clone_loads)
        if report["corner"] != "slow":
            raise CloneError(f"{arguments.report} is of the {report['corner']} corner")
        final = report["broadcast"]
        drivers = defaultdict(list)
        for register, copy, driver, loads in rows:
            if copy != "kept":
                drivers[register].append((copy, driver, loads))
        listed = {driver for entries in drivers.values() for _, driver, _ in entries}
        clones = {name for name, entry in final.items() if entry["role"] == "clone"}
        if clones - listed or listed - set(final):
            raise CloneError(f"clones only in the database {sorted(clones - listed)[:5]}, drivers only in "
                             f"the clone list {sorted(listed - set(final))[:5]}")
        missing = [stage for stage in STAGES if stage not in report["stages"]
                   or report["stages"][stage]["worst"] is None]
        if missing:
            raise CloneError(f"stages missing or untimed: {missing}")
    except (OSError, ReportError, CloneError) as error:
        print(f"handoff_clones: {error}", file=sys.stderr)
        return 1

    lines = ["Lanai-DBF broadcast clones and pipeline stages",
             f"database {report['database']}",
             f"parasitics {' '.join(report['parasitics'])}, corner {report['corner']}, "
             f"clocks {report['clock_mode']}", "",
             "CLONED REGISTERS",
             "Loads are leaf loads through buffers and inverters. 'at cloning' is the flow's count when "
             "the clones were made, 'final' and 'reach' are read on the final database.", ""]
    header = f"{'register / driver':<72} {'copy':<8} {'at cloning':>10} {'final':>6}  reach"
    lines += [header, "-" * len(header)]
    strays, worst = [], (0, "")
    for register in sorted(drivers):
        lines.append(register)
        for copy, driver, loads in drivers[register]:
            suffix = re.search(r"_clone(\d+)_(\d+)$", driver)
            if copy == "outside":
                expected = None
                if suffix:
                    strays.append(f"{driver} keeps the loads outside the copies under a clone's name")
            else:
                expected = "copy" + re.search(r"\d+", copy).group()
                if driver != register and (not suffix or f"copy{suffix.group(1)}" != expected):
                    strays.append(f"{driver} drives {copy} against its name")
            groups = final[driver]["groups"]
            places = {"shared" if group == "port" else group for group in groups if group != "scan"}
            total = sum(groups.values())
            worst = max(worst, (total, driver))
            if expected and places - {expected}:
                strays.append(f"{driver} of {expected} reaches {reach(groups)}")
            label = "register" if driver == register else driver[len(register):]
            lines.append(f"  {label:<70} {expected or 'outside':<8} {loads:>10} {total:>6}  {reach(groups)}")
    cloned = len(drivers)
    lines += ["", f"registers cloned {cloned}, clones {len(clones)}, worst final loads {worst[0]} "
              f"({worst[1]}) against {MAX_LOADS}",
              f"flow's count at cloning: {totals}",
              f"drivers that reach beyond their own copy: {len(strays)}"]
    lines += [f"  {stray}" for stray in strays]

    stages = report["stages"]
    slacks = [stages[stage]["worst"] for stage in STAGES]
    spread = max(slacks) - min(slacks)
    lines += ["", "PIPELINE STAGES, SS, FUNCTIONAL MODE", "",
              f"{'stage':<16} {'registers':>9} {'failing':>8} {'worst slack ps':>15}", "-" * 51]
    lines += [f"{stage:<16} {stages[stage]['registers']:>9} {stages[stage]['failing']:>8} "
              f"{stages[stage]['worst']:>+15.1f}" for stage in STAGES]
    lines += ["", f"spread {spread:.1f} ps (from {min(slacks):+.1f} to {max(slacks):+.1f} ps) against "
              f"{STAGE_SPREAD_PS:.0f} ps: {'within' if spread <= STAGE_SPREAD_PS else 'OVER'}"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: {cloned} registers, {len(clones)} clones, worst {worst[0]} loads, "
          f"{len(strays)} reaching beyond their copy; stage spread {spread:.1f} ps against "
          f"{STAGE_SPREAD_PS:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
