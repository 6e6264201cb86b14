#!/usr/bin/env python3
import argparse
import math
import re
import sys
import textwrap
from collections import Counter

from count_tables import table

KINDS = ["scan input (SI)", "functional D", "macro pins", "others"]
SHARES = [50, 90, 99, 99.9]
MARGINS = [0, 2, 5, 10]
SETTINGS = ("corner", "database", "parasitics", "constraints")
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")


class MarginError(Exception):
    pass


def number(text, where):
    if not NUMBER.fullmatch(text):
        raise MarginError(f"{where}: '{text}' is no number")
    return float(text)


# SESSION TABLES
# Written by flow/hold_margin.tcl, one session a database.
def read_session(path, label):
    session = {"label": label, "cells": {}, "endpoints": {}, "untimed": {}}
    ended = False
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            where = f"{path}:{index}"
            words = line.split()
            if ended:
                raise MarginError(f"{where}: text after the end line")
            kind = words[0] if words else ""
            if kind in SETTINGS and len(words) == 2:
                session[kind] = words[1]
            elif kind in ("worst_hold", "unannotated") and len(words) == 2:
                session[kind] = number(words[1], where)
            elif kind == "cell" and len(words) == 3:
                session["cells"][words[1]] = words[2]
            elif kind == "untimed" and len(words) == 5:
                session["untimed"][words[1]] = (words[2], words[3], words[4])
            elif kind == "endpoint" and len(words) == 11:
                if words[1] in session["endpoints"]:
                    raise MarginError(f"{where}: second line for {words[1]}")
                session["endpoints"][words[1]] = {
                    "kind": endpoint_kind(words[2], words[4]), "cell_kind": words[2],
                    "master": words[3], "pin": words[4], "slack": number(words[5], where),
                    "launch": number(words[6], where), "arrival": number(words[7], where),
                    "required": number(words[8], where), "start": words[9],
                    "cells": [] if words[10] == "-" else words[10].split(",")}
            elif kind == "end" and len(words) == 5 and words[2] == "timed" and words[4] == "untimed" \
                    and words[1].isdigit() and words[3].isdigit():
                counts = (len(session["endpoints"]), len(session["untimed"]))
                if (int(words[1]), int(words[3])) != counts:
                    raise MarginError(f"{where}: end line counts {words[1]} and {words[3]}, the table "
                                      f"{len(session['endpoints'])} and {len(session['untimed'])}")
                ended = True
            else:
                raise MarginError(f"{where}: unparsed line '{line.rstrip()}'")
    if not ended:
        raise MarginError(f"{path} has no end line, so the session was cut short")
    for key in SETTINGS + ("worst_hold",):
        if key not in session:
            raise MarginError(f"{path} has no {key} line")
    if not session["endpoints"]:
        raise MarginError(f"{path} holds no timed endpoint")
    worst = min(endpoint["slack"] for endpoint in session["endpoints"].values())
    if abs(worst - session["worst_hold"]) > 0.001:
        raise MarginError(f"{path}: the worst endpoint reads {worst:.4f} ps, the timer "
                          f"{session['worst_hold']:.4f} ps, so endpoints are missing")
    for name, endpoint in session["endpoints"].items():
        for cell in endpoint["cells"]:
            if cell not in session["cells"]:
                raise MarginError(f"{path}: the path to {name} passes {cell}, which is not in the "
                                  f"cell list")
    return session


def endpoint_kind(cell_kind, pin):
    if cell_kind == "flop" and pin == "SI":
        return KINDS[0]
    if cell_kind == "flop" and pin == "D":
        return KINDS[1]
    if cell_kind == "macro":
        return KINDS[2]
    return KINDS[3]


# The repair's margin as the step's log gives it. Both repairs of a step must use the same one.
def read_margin(path):
    margins = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("repair_timing "):
                match = re.search(r"-hold_margin (\S+)", line)
                if not match:
                    raise MarginError(f"{path}: repair_timing without -hold_margin: '{line.rstrip()}'")
                margins.add(number(match.group(1), path))
    if len(margins) != 1:
        raise MarginError(f"{path} gives {len(margins)} hold margins ({sorted(margins)}), not one")
    return margins.pop()


# PAIRS
# Endpoints pair by pin name. A pair is clean unless the later path passes a cell that the earlier
# database lacks or the earlier path a cell that the later one lacks, since a later repair's cells
# change the path and its slack for reasons other than the wires.
def compare(before, after, limit, middle=None):
    names_before = set(before["endpoints"])
    names_after = set(after["endpoints"])
    paired = names_before & names_after
    unpaired = len(names_before ^ names_after)
    share = 100.0 * unpaired / len(names_before | names_after)
    if share > limit:
        raise MarginError(f"{share:.2f}% of the endpoints of {before['label']} and {after['label']} "
                          f"do not pair ({unpaired} of {len(names_before | names_after)}), above the "
                          f"bound of {limit:g}%")
    pairs = []
    for name in sorted(paired):
        early = before["endpoints"][name]
        late = after["endpoints"][name]
        added = [cell for cell in late["cells"] if cell not in before["cells"]]
        removed = [cell for cell in early["cells"] if cell not in after["cells"]]
        if added and middle is not None:
            path_class = "added at global route" if all(cell in middle["cells"] for cell in added) \
                else "added on the routed database"
        elif added:
            path_class = "added later"
        elif removed:
            path_class = "removed later"
        elif late["start"] != early["start"] or late["cells"] != early["cells"]:
            path_class = "other path"
        elif any(before["cells"][cell] != after["cells"][cell] for cell in late["cells"]):
            path_class = "resized cells"
        else:
            path_class = "same cells"
        data = (late["arrival"] - late["launch"]) - (early["arrival"] - early["launch"])
        pairs.append({"name": name, "kind": early["kind"], "before": early["slack"],
                      "after": late["slack"], "loss": late["slack"] - early["slack"],
                      "data": data, "clock": late["slack"] - early["slack"] - data,
                      "class": path_class, "clean": not (added or removed)})
    return {"before": before, "after": after, "pairs": pairs, "paired": len(paired),
            "only_before": len(names_before - names_after),
            "only_after": len(names_after - names_before),
            "share": share}


# STATISTICS
# The loss that a share of the endpoints stays within is the matching low quantile of after minus
# before, interpolated between neighbours.
def within(losses, share):
    ordered = sorted(losses)
    position = (100.0 - share) / 100.0 * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def loss_row(label, losses):
    if not losses:
        return [label, 0] + ["-"] * (len(SHARES) + 1)
    return [label, f"{len(losses):,}"] + [f"{within(losses, share):+.2f}" for share in SHARES] \
        + [f"{min(losses):+.2f}"]


LOSS_HEADER = ["endpoints", "count"] + [f"{share:g}%" for share in SHARES] + ["worst"]


def by_kind(pairs):
    rows = [loss_row("all", [pair["loss"] for pair in pairs])]
    for kind in KINDS:
        rows.append(loss_row(kind, [pair["loss"] for pair in pairs if pair["kind"] == kind]))
    return rows


def near(pairs, margin, window):
    return [pair for pair in pairs if pair["clean"] and margin <= pair["before"] < margin + window]


def misses(pairs, margin):
    return sum(1 for pair in pairs if margin + pair["loss"] < 0)


# Prose is wrapped at 100 columns. Table rows hold runs of spaces and stay whole.
def wrap(line):
    return line if "  " in line else textwrap.fill(line, 100)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True)
    parser.add_argument("--global-route", required=True)
    parser.add_argument("--routed-before-eco", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--final-placement", required=True)
    parser.add_argument("--routed-flow", required=True)
    parser.add_argument("--tree-log", required=True)
    parser.add_argument("--global-route-log", required=True)
    parser.add_argument("--eco-margin", type=float, required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--share", type=float, required=True)
    parser.add_argument("--unpaired-limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    tree = read_session(arguments.tree, "tree step")
    route = read_session(arguments.global_route, "global route")
    before_eco = read_session(arguments.routed_before_eco, "routed, before the ECO")
    routed = read_session(arguments.routed, "routed")
    placed = read_session(arguments.final_placement, "final, placement estimates")
    routed_flow = read_session(arguments.routed_flow, "routed, layout constraints")
    sessions = [tree, route, before_eco, routed, placed, routed_flow]
    corners = {session["corner"] for session in sessions}
    if len(corners) != 1:
        raise MarginError(f"the sessions ran at different corners {sorted(corners)}")
    tree_margin = read_margin(arguments.tree_log)
    route_margin = read_margin(arguments.global_route_log)
    eco_margin = arguments.eco_margin
    window = arguments.window
    limit = arguments.unpaired_limit

    main_pairs = compare(tree, routed, limit, middle=route)
    clean = [pair for pair in main_pairs["pairs"] if pair["clean"]]
    tree_near = near(main_pairs["pairs"], tree_margin, window)
    tree_eco = compare(tree, before_eco, limit)
    route_eco = compare(route, before_eco, limit)
    tree_eco_near = near(tree_eco["pairs"], tree_margin, window)
    route_eco_near = near(route_eco["pairs"], route_margin, window)
    if not tree_near or not tree_eco_near or not route_eco_near:
        raise MarginError("no clean endpoint lies within the window above the margin")
    steps = [
        ("tree step to global route", compare(tree, route, limit), tree_margin),
        ("global route to routed before the ECO", route_eco, route_margin),
        ("routed before the ECO to routed", compare(before_eco, routed, limit), None),
        ("wires alone, final database", compare(placed, routed_flow, limit), tree_margin),
        ("constraints alone, routed", compare(routed_flow, routed, limit), None),
    ]

    share = arguments.share
    tree_bound = -within([pair["loss"] for pair in tree_eco_near], 100.0 - share)
    route_bound = -within([pair["loss"] for pair in route_eco_near], 100.0 - share)
    proposal = max(0, math.ceil(max(tree_bound, route_bound) - 1e-9))
    left = [misses(tree_eco_near, proposal), misses(route_eco_near, proposal)]
    work = [misses(route_eco_near, proposal - eco_margin),
            misses(route_eco_near, route_margin - eco_margin)]
    margins = sorted(set(MARGINS) | {proposal})

    lines = [f"Hold loss from the tree step to routed extraction, variant {arguments.variant}, "
             f"{tree['corner']}", ""]
    lines.append("Loss is the slack after minus the slack before, in ps, so a negative loss is slack "
                 "lost. A column such as 99% gives the loss that 99% of the endpoints stay within.")
    lines.append(f"The flow's hold margin in this run: {tree_margin:g} ps at the tree step and "
                 f"{route_margin:g} ps at global route (repair_timing in the steps' logs). The routed "
                 f"ECO repairs to {eco_margin:g} ps.")
    lines.append("")

    lines.append("SESSIONS")
    rows = []
    for session in sessions:
        files = [session[key].rsplit("/", 1)[-1] for key in SETTINGS[1:]]
        rows.append([session["label"]] + files + [f"{len(session['endpoints']):,}",
                                                  f"{len(session['untimed']):,}",
                                                  f"{session['worst_hold']:+.2f}"])
    lines += table(["session", "database", "parasitics", "constraints", "timed", "untimed",
                    "worst hold"], rows)
    lines.append("")

    lines.append("PAIRING")
    lines.append(f"Endpoints pair by pin name when both sessions time their hold. The bound on the "
                 f"unpaired share is {limit:g}%.")
    rows = []
    pairings = [("tree step to routed", main_pairs), ("tree step to routed before the ECO", tree_eco)] \
        + [(step[0], step[1]) for step in steps]
    for label, result in pairings:
        rows.append([label, f"{result['paired']:,}", f"{result['only_before']:,}",
                     f"{result['only_after']:,}", f"{result['share']:.2f}%"])
    lines += table(["sessions", "paired", "before only", "after only", "unpaired"], rows)
    lines.append("")

    lines.append("PATH CLASSES, TREE STEP TO ROUTED")
    lines.append("A path with cells that the tree step's database lacks (hold buffers and setup "
                 "buffers of later steps), or that lost a cell of the tree step's path to a later "
                 "rebuild, is left out of the loss tables below.")
    classes = ["same cells", "resized cells", "other path", "removed later",
               "added at global route", "added on the routed database"]
    counts = Counter((pair["class"], pair["kind"]) for pair in main_pairs["pairs"])
    unknown = {path_class for path_class, _ in counts} - set(classes)
    if unknown:
        raise MarginError(f"unexpected path classes {sorted(unknown)}")
    rows = [[path_class] + [f"{counts[(path_class, kind)]:,}" for kind in KINDS]
            + [f"{sum(counts[(path_class, kind)] for kind in KINDS):,}"] for path_class in classes]
    lines += table(["path"] + KINDS + ["all"], rows)
    lines.append("")

    lines.append("LOSS, TREE STEP TO ROUTED, CLEAN PATHS")
    lines += table(LOSS_HEADER, by_kind(clean))
    lines.append("")
    lines.append(f"Within {window:g} ps above the tree step's margin ({tree_margin:g} to "
                 f"{tree_margin + window:g} ps at the tree step):")
    lines += table(LOSS_HEADER, by_kind(tree_near))
    lines.append("")
    lines.append("Split into the data path (arrival from the startpoint) and the clocks (the rest):")
    rows = [loss_row("data, all clean", [pair["data"] for pair in clean]),
            loss_row("clocks, all clean", [pair["clock"] for pair in clean]),
            loss_row("data, near margin", [pair["data"] for pair in tree_near]),
            loss_row("clocks, near margin", [pair["clock"] for pair in tree_near])]
    lines += table(LOSS_HEADER, rows)
    lines.append("")
    lines.append(f"Global route to routed before the ECO, within {window:g} ps above global "
                 f"route's margin:")
    lines += table(LOSS_HEADER, by_kind(route_eco_near))
    lines.append("")
    lines.append("By the tree step's slack, clean paths:")
    edges = [-math.inf] + [tree_margin + step for step in (0, 5, 10, 20, 40, 90)] + [math.inf]
    bands = list(zip(edges, edges[1:]))
    rows = []
    for low, high in bands:
        label = f"below {high:g} ps" if low == -math.inf else \
            f"{low:g} ps and above" if high == math.inf else f"{low:g} to {high:g} ps"
        rows.append(loss_row(label, [pair["loss"] for pair in clean if low <= pair["before"] < high]))
    lines += table(LOSS_HEADER, rows)
    lines.append("")

    lines.append("LATER CELLS ON THE PATH")
    lines.append("These endpoints gained what the later cells add, so their loss is no measure of the "
                 "wires.")
    rows = [loss_row(path_class, [pair["loss"] for pair in main_pairs["pairs"]
                                  if pair["class"] == path_class]) for path_class in classes[3:]]
    lines += table(LOSS_HEADER, rows)
    lines.append("")

    lines.append("WHERE THE LOSS ARISES")
    lines.append("Clean paths of each pair of sessions, all and within the window above the step's "
                 "margin. Wires alone compare the final database on placement estimates with its "
                 "extraction, constraints alone the layout constraints with the functional ones.")
    rows = []
    for label, result, margin in steps:
        step_clean = [pair for pair in result["pairs"] if pair["clean"]]
        rows.append(loss_row(label, [pair["loss"] for pair in step_clean]))
        if margin is not None:
            rows.append(loss_row("  near margin", [pair["loss"] for pair in
                                                   near(result["pairs"], margin, window)]))
    lines += table(["sessions"] + LOSS_HEADER[1:], rows)
    lines.append("")

    groups = [("tree step to routed, all", clean), ("tree step to routed, near margin", tree_near)] \
        + [(f"  {kind}", [pair for pair in tree_near if pair["kind"] == kind]) for kind in KINDS] \
        + [("tree step to routed before the ECO, near margin", tree_eco_near),
           ("global route to routed before the ECO, near margin", route_eco_near)]
    for title, floor, text in [
            ("MISSES AT ROUTED EXTRACTION", 0.0,
             "Share of the clean endpoints whose routed slack would fall below zero, the 8 ps hold "
             "uncertainty alone, had the repair left each at margin m (m plus its loss below zero). "
             "The rows of all endpoints overstate the misses, because a path's loss grows with its "
             "slack (table by slack above) and the long paths never stand near the margin."),
            ("WORK FOR THE ROUTED ECO", eco_margin,
             f"Share of the same endpoints whose routed slack would fall below the ECO's own margin "
             f"of {eco_margin:g} ps, so that the ECO would buffer them.")]:
        lines.append(title)
        lines.append(text)
        rows = []
        for label, pairs in groups:
            row = [label, f"{len(pairs):,}"]
            for margin in margins:
                count = misses(pairs, margin - floor)
                row.append(f"{100.0 * count / len(pairs):.2f}% ({count})" if pairs else "-")
            rows.append(row)
        lines += table(["endpoints", "count"] + [f"m = {margin} ps" for margin in margins], rows)
        lines.append("")

    lines.append("PROPOSED MARGIN")
    lines.append(f"The loss that all but {share:g}% of the clean endpoints within {window:g} ps above "
                 f"the margin stay within, to the routed database before the ECO with the functional "
                 f"constraints, is {tree_bound:.2f} ps from the tree step and {route_bound:.2f} ps "
                 f"from global route. Rounded up to a whole picosecond, this gives a margin of "
                 f"{proposal} ps. At that margin {left[0]} of {len(tree_eco_near):,} "
                 f"endpoints of the tree step and {left[1]} of {len(route_eco_near):,} of global "
                 f"route would reach the ECO below zero, and {work[0]} of global route's below the "
                 f"ECO's own {eco_margin:g} ps, against {work[1]} at the run's {route_margin:g} ps.")
    lines.append(f"proposed_margin {proposal}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(wrap(line) for line in lines) + "\n")
    print(f"PASS  hold margin: {proposal} ps, report in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (MarginError, OSError) as error:
        print(f"FAIL  hold margin: {error}")
        sys.exit(1)
