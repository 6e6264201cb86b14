#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from check_items import Check

SLVT_SHARE = 0.25
MAX_LOADS = 24
STAGE_SPREAD_PS = 100.0
ARRIVAL_SHARE = 0.05
ARRIVAL_PS = 30.0
STAGES = [f"{unit}_stage{number}" for unit in ("filter", "sum") for number in range(1, 5)]
ROUTED_PARASITICS = ("spef", "extracted")


class ReportError(Exception):
    pass


# REPORT FILE
def read_report(path):
    report = {"cells": {}, "broadcast": {}, "stages": {}, "clocks": {}, "ports": defaultdict(list),
              "port_paths": defaultdict(list), "registers": defaultdict(list), "end": False}
    number = r"-?\d+(?:\.\d+)?"
    seen = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines, 1):
        words = line.split()
        if report["end"]:
            raise ReportError(f"{path}:{index}: text after the end line")
        if not words:
            raise ReportError(f"{path}:{index}: empty line")
        kind = words[0]
        if kind == "cells":
            name = " ".join(words[1:3])
        elif kind == "port_register":
            name = " ".join(words[3:4])
        else:
            name = " ".join(words[1:2])
        if kind != "port_path" and (kind, name) in seen:
            raise ReportError(f"{path}:{index}: second {kind} line for {name}")
        seen.add((kind, name))
        if kind in ("corner", "database") and len(words) == 2:
            report[kind] = words[1]
        elif kind == "clocks" and len(words) == 2 and words[1] in ("propagated", "ideal"):
            report["clock_mode"] = words[1]
        elif kind == "parasitics" and len(words) >= 2:
            report[kind] = words[1:]
        elif kind == "cells" and len(words) == 4 and words[3].isdigit():
            report["cells"][(words[1], words[2])] = int(words[3])
        elif kind == "broadcast" and len(words) >= 4 and words[2] in ("register", "clone") \
                and words[3].isdigit():
            groups = {}
            for field in words[4:]:
                match = re.fullmatch(r"(copy\d+|shared|scan|port)=(\d+)", field)
                if not match:
                    raise ReportError(f"{path}:{index}: unparsed load group {field}")
                groups[match.group(1)] = int(match.group(2))
            report["broadcast"][words[1]] = {"role": words[2], "direct": int(words[3]), "groups": groups}
        elif kind == "stage" and len(words) == 6 and words[2].isdigit() and words[3].isdigit() \
                and (re.fullmatch(number, words[4]) or words[4] == "INF") and words[5].isdigit():
            report["stages"][words[1]] = {"registers": int(words[2]), "failing": int(words[3]),
                                          "worst": None if words[4] == "INF" else float(words[4]),
                                          "enables": int(words[5])}
        elif kind == "gates" and len(words) == 4 and words[1].isdigit() and words[2].isdigit() \
                and (re.fullmatch(number, words[3]) or words[3] == "INF"):
            report["gates"] = {"count": int(words[1]), "failing": int(words[2]),
                               "worst": None if words[3] == "INF" else float(words[3])}
        elif kind == "clock" and len(words) == 7 and words[3].isdigit() \
                and all(re.fullmatch(number, word) for word in words[2:3] + words[4:]):
            report["clocks"][words[1]] = {"period": float(words[2]), "registers": int(words[3]),
                                          "mean": float(words[4]), "min": float(words[5]),
                                          "max": float(words[6])}
        elif kind == "port" and len(words) == 4 and words[2] == "input" \
                and words[3] in ("unreached", "unclocked"):
            report["ports"][words[3]].append(words[1])
        elif kind == "port_path" and len(words) >= 4 and words[2] in ("input", "output"):
            report["port_paths"][words[-1]].append(words[1])
        elif kind == "port_register" and len(words) == 5 and words[2] in ("input", "output", "both") \
                and re.fullmatch(number, words[4]):
            report["registers"][words[1]].append((words[3], words[2], float(words[4])))
        elif kind == "end" and len(words) == 1:
            report["end"] = True
        else:
            raise ReportError(f"{path}:{index}: unparsed line: {line[:120]}")
    for key, line in (("corner", "corner"), ("database", "database"), ("parasitics", "parasitics"),
                      ("clock_mode", "clocks")):
        if key not in report:
            raise ReportError(f"{path}: no {line} line")
    for key in ("cells", "broadcast", "stages", "clocks", "registers"):
        if not report[key]:
            raise ReportError(f"{path}: no {key} section")
    if not report["end"]:
        raise ReportError(f"{path}: cut short, no end line")
    return report


# SLVT SHARE
def check_cells(check, report, limit):
    logic = {vt: count for (kind, vt), count in report["cells"].items() if kind == "logic"}
    physical = {vt: count for (kind, vt), count in report["cells"].items() if kind == "physical"}
    unknown = sum(count for (kind, vt), count in report["cells"].items() if vt == "unknown")
    check.item("cell threshold voltages", unknown == 0,
               f"{unknown} standard cells of no known Vt" if unknown else
               "every standard cell ends in _L, _R or _SL")
    total = sum(logic.values())
    slvt = logic.get("SLVT", 0)
    share = slvt / total if total else 1.0
    counts = ", ".join(f"{vt} {logic.get(vt, 0)}" for vt in ("LVT", "RVT", "SLVT"))
    everything = total + sum(physical.values())
    print(f"INFO  taps, fillers and decaps, left out of the share: "
          f"{', '.join(f'{vt} {count}' for vt, count in sorted(physical.items())) or 'none'}; "
          f"SLVT {100.0 * (slvt + physical.get('SLVT', 0)) / everything:.1f}% with them")
    check.item("SLVT share", total > 0 and share <= limit,
               f"{slvt} of {total} standard cells, {100.0 * share:.1f}% against {100.0 * limit:.0f}% "
               f"({counts})")


# BROADCAST REGISTERS AND CLONES
def check_broadcast(check, report, max_loads):
    clones = [name for name, entry in report["broadcast"].items() if entry["role"] == "clone"]
    over, spread = [], []
    worst_name, worst_loads = None, -1
    for name, entry in sorted(report["broadcast"].items()):
        loads = sum(entry["groups"].values())
        if loads > worst_loads:
            worst_name, worst_loads = name, loads
        if loads > max_loads:
            over.append(f"{name} ({loads})")
        places = {"shared" if group == "port" else group for group in entry["groups"] if group != "scan"}
        if len(places) > 1:
            detail = " ".join(f"{group}={count}" for group, count in sorted(entry["groups"].items()))
            spread.append((name, entry["role"], sorted(places), detail))
    for name, role, places, detail in spread:
        copies = sum(1 for place in places if place.startswith("copy"))
        reach = f"{copies} copies" if copies > 1 else "one copy and the shared logic"
        print(f"INFO  {role} {name} reaches {reach}: {detail}")
    registers = len(report["broadcast"]) - len(clones)
    check.item("broadcast loads", not over,
               f"over {max_loads}: {', '.join(over[:5])}{' and more' if len(over) > 5 else ''}" if over else
               f"{registers} registers and {len(clones)} clones, worst {worst_loads} loads "
               f"({worst_name}) against {max_loads}")
    many = sum(1 for _, _, places, _ in spread if sum(p.startswith("copy") for p in places) > 1)
    check.item("broadcast reach", not spread,
               f"{len(spread)} of {len(report['broadcast'])} drive more than one copy or a copy and the "
               f"shared logic ({many} reach two copies or more), listed above" if spread else
               f"every register and clone drives one copy or the shared logic alone")


# PIPELINE STAGES
def check_stages(check, report, limit):
    stages = report["stages"]
    missing = [stage for stage in STAGES if stage not in stages]
    extra = sorted(set(stages) - set(STAGES))
    untimed = [stage for stage in STAGES if stage in stages and stages[stage]["worst"] is None]
    for stage in STAGES:
        if stage in stages:
            entry = stages[stage]
            worst = "untimed" if entry["worst"] is None else f"{entry['worst']:+.1f} ps"
            print(f"INFO  {stage}: {entry['registers']} registers, {entry['enables']} gate enables, "
                  f"{entry['failing']} failing, worst {worst}")
    if missing or extra or untimed:
        check.item("stage balance", False,
                   f"missing {missing}, not expected {extra}, untimed {untimed}")
        return
    worst = [stages[stage]["worst"] for stage in STAGES]
    spread = max(worst) - min(worst)
    check.item("stage balance", spread <= limit,
               f"worst slacks from {min(worst):+.1f} to {max(worst):+.1f} ps, spread {spread:.1f} ps "
               f"against {limit:.0f} ps")


def check_gates(check, report):
    gates = report.get("gates")
    if gates is None:
        check.item("gate enables", False, "no gates line in the report")
        return
    worst = "untimed" if gates["worst"] is None else f"{gates['worst']:+.1f} ps"
    check.item("gate enables", gates["count"] > 0 and gates["failing"] == 0 and gates["worst"] is not None,
               f"{gates['count']} clock gates, {gates['failing']} enables failing setup, worst {worst}")


# CLOCK ARRIVAL AT THE PORT REGISTERS
def check_arrival(check, report, share, floor):
    corner = report["corner"]
    for clock, entry in sorted(report["clocks"].items()):
        registers = report["registers"].get(clock, [])
        limit = min(share * entry["period"], floor)
        print(f"INFO  {corner} {clock}: {entry['registers']} registers, arrival {entry['min']:.1f} to "
              f"{entry['max']:.1f} ps, mean {entry['mean']:.1f} ps")
        if not registers:
            check.item(f"port registers {corner} {clock}", False, "no register on a port path")
            continue
        arrivals = [arrival for _, _, arrival in registers]
        low, high = min(arrivals), max(arrivals)
        mean = sum(arrivals) / len(arrivals)
        far = sorted(((abs(arrival - entry["mean"]), name) for name, _, arrival in registers), reverse=True)
        outside = [f"{name} ({gap:.1f})" for gap, name in far if gap > limit]
        directions = defaultdict(int)
        for _, direction, _ in registers:
            directions[direction] += 1
        check.item(f"port registers {corner} {clock}", not outside,
                   f"{len(registers)} ({directions['input']} input, {directions['output']} output, "
                   f"{directions['both']} both), arrival {low:.1f} / {mean:.1f} / {high:.1f} ps, "
                   f"spread {high - low:.1f} ps, farthest {far[0][0]:.1f} ps from the mean against "
                   f"{limit:.1f} ps" + (f"; outside: {', '.join(outside[:5])}"
                                        f"{' and more' if len(outside) > 5 else ''}" if outside else ""))
    unknown = sorted(set(report["registers"]) - set(report["clocks"]))
    if unknown:
        check.item(f"port registers {corner}", False, f"registers of unreported clocks {unknown}")


def main():
    parser = argparse.ArgumentParser(
        description="Holds the reports of flow/signoff_reports.tcl, one per corner, to the SLVT share, "
                    "the broadcast loads, the stage balance and the clock arrival at the port registers.")
    parser.add_argument("--slow", required=True, help="report of the slow corner")
    parser.add_argument("--fast", required=True, help="report of the fast corner")
    parser.add_argument("--placed", action="store_true",
                        help="accept estimated parasitics and ideal clocks, for a placed design")
    parser.add_argument("--slvt-share", type=float, default=SLVT_SHARE)
    parser.add_argument("--max-loads", type=int, default=MAX_LOADS)
    parser.add_argument("--stage-spread", type=float, default=STAGE_SPREAD_PS, metavar="PS")
    parser.add_argument("--arrival-share", type=float, default=ARRIVAL_SHARE, metavar="SHARE")
    parser.add_argument("--arrival-ps", type=float, default=ARRIVAL_PS, metavar="PS")
    arguments = parser.parse_args()

    check = Check()
    reports = {}
    for corner in ("slow", "fast"):
        path = getattr(arguments, corner)
        try:
            reports[corner] = read_report(path)
        except (OSError, ReportError) as error:
            check.item(f"{corner} report", False, str(error))
            continue
        report = reports[corner]
        setup = f"corner {report['corner']}, parasitics {' '.join(report['parasitics'])}, " \
                f"clocks {report['clock_mode']}"
        routed = report["parasitics"][0] in ROUTED_PARASITICS and report["clock_mode"] == "propagated"
        problems = []
        if report["corner"] != corner:
            problems.append(f"made at the {report['corner']} corner")
        if not (routed or arguments.placed):
            problems.append("not timed with routed parasitics and propagated clocks (--placed accepts that)")
        check.item(f"{corner} report", not problems,
                   f"{path}: {setup}, database {report['database']}" +
                   (f"; {', '.join(problems)}" if problems else ""))
    if set(reports) != {"slow", "fast"}:
        print(f"{check.misses} misses")
        return 1

    slow, fast = reports["slow"], reports["fast"]
    same = slow["database"] == fast["database"] and slow["cells"] == fast["cells"] \
        and slow["broadcast"] == fast["broadcast"]
    check.item("one database", same, slow["database"] if same else
               "the two reports differ in database, cells or broadcast loads")

    check_cells(check, slow, arguments.slvt_share)
    check_broadcast(check, slow, arguments.max_loads)
    check_stages(check, slow, arguments.stage_spread)
    check_gates(check, slow)
    for corner in ("slow", "fast"):
        report = reports[corner]
        for reason in ("unreached", "unclocked"):
            if report["ports"][reason]:
                names = " ".join(sorted(report["ports"][reason]))
                print(f"INFO  {corner}: inputs {reason}, left out: {names}")
        for reason, names in sorted(report["port_paths"].items()):
            print(f"INFO  {corner}: {len(names)} port path ends of kind {reason}, left out")
        check_arrival(check, report, arguments.arrival_share, arguments.arrival_ps)

    print(f"{check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
