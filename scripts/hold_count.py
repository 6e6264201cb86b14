#!/usr/bin/env python3
import argparse
import re
from collections import Counter, defaultdict

from count_tables import CountError, read_census, read_lines, read_power, run, table

CLASSES = ["scan", "functional", "mixed"]
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.")


def pairs(values, option):
    found = []
    for value in values:
        label, separator, path = value.partition("=")
        if not separator or not label or not path:
            raise CountError(f"{option} {value} is not LABEL=PATH")
        found.append((label, path))
    return found


# Every line of a log that names hold buffers must be the repair's count.
def log_inserts(path):
    counts = []
    for line in read_lines(path):
        if "hold buffers" in line:
            match = INSERTED.search(line)
            if not match:
                raise CountError(f"{path}: unparsed line '{line.strip()}'")
            counts.append(int(match.group(1)))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--census", required=True, help="census of the final database")
    parser.add_argument("--stage", action="append", default=[],
                        help="STAGE=PATH, hold census of a stage's database, in flow order")
    parser.add_argument("--log", action="append", default=[], help="STAGE=PATH, the stage's log")
    parser.add_argument("--power", required=True, help="per-instance power table")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    census = read_census(arguments.census)
    holds = {name: cell for name, cell in census["cells"].items() if cell["role"] == "hold"}
    pattern = census["settings"].get("hold_pattern", "?")
    if not holds:
        raise CountError(f"no cell of the final database matches {pattern}")
    others = sorted({cell["kind"] for cell in holds.values()} - {"buffer"})
    if others:
        raise CountError(f"cells named {pattern} that are no buffers: {others}")
    unloaded = [name for name, cell in holds.items() if cell["class"] == "unloaded"]
    if unloaded:
        raise CountError(f"{len(unloaded)} hold buffers drive no load, first {unloaded[0]}")
    power = read_power(arguments.power)
    missing = [name for name in holds if name not in power]
    if missing:
        raise CountError(f"{len(missing)} hold buffers are not in the power table, first {missing[0]}")

    # Stages
    stages = pairs(arguments.stage, "--stage")
    logs = dict(pairs(arguments.log, "--log"))
    unknown = set(logs) - {label for label, _ in stages}
    if unknown:
        raise CountError(f"logs given for no stage: {sorted(unknown)}")
    inserted_by = {}
    stage_rows = []
    previous = set()
    for label, path in stages:
        names = {name for name, cell in read_census(path)["cells"].items() if cell["role"] == "hold"}
        new = names - previous
        for name in new:
            inserted_by.setdefault(name, label)
        kept = sum(1 for name in new if name in holds and inserted_by[name] == label)
        logged = log_inserts(logs[label]) if label in logs else None
        stage_rows.append([label, len(names), len(new), len(previous - names), kept,
                           "-" if logged is None else " + ".join(map(str, logged)) or "0"])
        previous = names
    if stages and previous != set(holds):
        raise CountError(f"the last stage, {stages[-1][0]}, is not the final database's hold set")

    # Classes
    rows = []
    totals = defaultdict(float)
    for group in CLASSES + ["total"]:
        members = [name for name, cell in holds.items() if group in ("total", cell["class"])]
        area = sum(holds[name]["area"] for name in members)
        watts = {part: sum(power[name][part] for name in members)
                 for part in ("internal", "switching", "leakage", "total")}
        rows.append([group, len(members), f"{area:.2f}", f"{1e3 * watts['internal']:.3f}",
                     f"{1e3 * watts['switching']:.3f}", f"{1e3 * watts['leakage']:.4f}",
                     f"{1e3 * watts['total']:.3f}"])
        totals[group] = 1e3 * watts["total"]
    lines = [f"database {census['settings'].get('database', '?')}",
             f"power {arguments.power}",
             f"hold buffers: cells named {pattern}, every one a buffer",
             "scan: every load reached through buffers is a scan flop's SI or a scan_out port; "
             "functional: none is; mixed: both", "",
             "hold buffers by class (area um2, power mW)",
             *table(["class", "count", "area", "internal", "switching", "leakage", "total"], rows), ""]

    masters = Counter((cell["master"], cell["class"]) for cell in holds.values())
    rows = []
    for master in sorted({master for master, _ in masters}):
        counts = [masters[(master, group)] for group in CLASSES]
        rows.append([master, *counts, sum(counts)])
    lines += ["hold buffers by cell", *table(["cell", *CLASSES, "total"], rows), ""]

    if stages:
        lines += ["hold buffers by stage database (new: named there and not in the stage before; "
                  "log: the repair's own counts in that stage's log)",
                  *table(["stage", "present", "new", "gone", "new, in final", "log"], stage_rows), ""]
        by_stage = Counter((inserted_by[name], cell["class"]) for name, cell in holds.items())
        rows = []
        for label, _ in stages:
            counts = [by_stage[(label, group)] for group in CLASSES]
            if sum(counts):
                rows.append([label, *counts, sum(counts)])
        lines += ["final hold buffers by the stage that inserted them",
                  *table(["stage", *CLASSES, "total"], rows), ""]

    pins = defaultdict(Counter)
    for cell in holds.values():
        for pin, count in cell["pins"].items():
            pins[cell["class"]][pin] += count
    rows = [[group, pin, count] for group in CLASSES
            for pin, count in sorted(pins[group].items(), key=lambda item: (-item[1], item[0]))[:8]]
    lines += ["loads by pin (eight most common a class; macro: a memory pin, port: an output port)",
              *table(["class", "pin", "loads"], rows), ""]

    summary = (f"{len(holds)} hold buffers, "
               + ", ".join(f"{row[1]} {row[0]}" for row in
                           [[group, sum(1 for cell in holds.values() if cell['class'] == group)]
                            for group in CLASSES])
               + f"; {totals['total']:.3f} mW (scan {totals['scan']:.3f}, functional "
               f"{totals['functional']:.3f}, mixed {totals['mixed']:.3f})")
    lines += [f"summary {summary}", "PASS  hold count"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"INFO  {summary}")
    print(f"PASS  hold count: {arguments.out}")


if __name__ == "__main__":
    run(main, "hold count")
