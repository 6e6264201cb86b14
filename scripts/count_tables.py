import csv
import json
import math
import re
import sys

NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class CountError(Exception):
    pass


def run(main, label):
    try:
        main()
    except (CountError, OSError) as error:
        print(f"FAIL  {label}: {error}")
        sys.exit(1)


def number(text, where):
    if not NUMBER.fullmatch(text):
        raise CountError(f"{where}: '{text}' is no number")
    return float(text)


def read_lines(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise CountError(f"{path} is empty")
    return lines


# CELL CENSUS
# One line a cell: name, master, kind, role, area, and for a hold buffer its class and load pins.
KINDS = {"macro", "physical", "tie", "gate", "flop", "buffer", "inverter", "logic", "unknown"}
ROLES = {"hold", "spare", "other"}
HOLD_CLASSES = {"scan", "functional", "mixed", "unloaded"}


def read_census(path):
    census = {"cells": {}, "settings": {}}
    ended = False
    for index, line in enumerate(read_lines(path), 1):
        where = f"{path}:{index}"
        words = line.split()
        if ended:
            raise CountError(f"{where}: text after the end line")
        if len(words) == 2 and words[0] in ("database", "hold_pattern", "spare_prefix"):
            census["settings"][words[0]] = words[1]
        elif words and words[0] == "cell" and len(words) in (6, 7, 8) and words[3] in KINDS \
                and words[4] in ROLES and (len(words) == 6) == (words[4] != "hold"):
            cell = {"master": words[2], "kind": words[3], "role": words[4],
                    "area": number(words[5], where)}
            if words[4] == "hold":
                if words[6] not in HOLD_CLASSES:
                    raise CountError(f"{where}: unknown hold class {words[6]}")
                cell["class"] = words[6]
                cell["pins"] = {}
                for field in (words[7].split(",") if len(words) == 8 else []):
                    match = re.fullmatch(r"(\S+)=(\d+)", field)
                    if not match:
                        raise CountError(f"{where}: unparsed load pin {field}")
                    cell["pins"][match.group(1)] = int(match.group(2))
            if words[1] in census["cells"]:
                raise CountError(f"{where}: second line for {words[1]}")
            census["cells"][words[1]] = cell
        elif len(words) == 3 and words[0] == "end" and words[1].isdigit() and words[2] == "unknown":
            if int(words[1]):
                raise CountError(f"{where}: {words[1]} cells without a Liberty view")
            ended = True
        else:
            raise CountError(f"{where}: unparsed line '{line}'")
    if not ended:
        raise CountError(f"{path} has no end line, so the census was cut short")
    return census


# CLOCK TREE TABLE
# Written by flow/tree_count.tcl, one session a corner.
def read_tree(path):
    tree = {"clocks": [], "cells": {}, "gates": {}, "sinks": {}, "wires": [], "faults": []}
    ended = False
    for index, line in enumerate(read_lines(path), 1):
        where = f"{path}:{index}"
        words = line.split()
        if ended:
            raise CountError(f"{where}: text after the end line")
        kind = words[0] if words else ""
        if kind in ("corner", "database", "parasitics", "constraints") and len(words) == 2:
            tree[kind] = words[1]
        elif kind == "die" and len(words) == 3:
            tree["die"] = (number(words[1], where), number(words[2], where))
        elif kind == "clock" and len(words) == 2:
            tree["clocks"].append(words[1])
        elif kind in ("unread", "unrouted", "stray") and len(words) >= 3:
            tree["faults"].append(line)
        elif kind == "wire" and len(words) == 5:
            tree["wires"].append((words[1], words[2], words[3], number(words[4], where)))
        elif kind == "cell" and len(words) == 8 and words[4] in ("buffer", "inverter") \
                and words[5].isdigit():
            tree["cells"][words[2]] = {"clock": words[1], "master": words[3], "kind": words[4],
                                       "level": int(words[5]), "x": number(words[6], where),
                                       "y": number(words[7], where)}
        elif kind == "gate" and len(words) == 9 and words[4].isdigit():
            tree["gates"][words[2]] = {"clock": words[1], "master": words[3], "level": int(words[4]),
                                       "x": number(words[5], where), "y": number(words[6], where),
                                       "input": arrival(words[7], where),
                                       "output": arrival(words[8], where)}
        elif kind == "sink" and len(words) == 9 and words[4] in ("flop", "macro") \
                and words[5].isdigit():
            tree["sinks"][words[2]] = {"clock": words[1], "master": words[3], "kind": words[4],
                                       "level": int(words[5]), "x": number(words[6], where),
                                       "y": number(words[7], where),
                                       "arrival": arrival(words[8], where)}
        elif kind == "end" and len(words) == 5 and words[2] == "unread" and words[4] == "stray" \
                and words[1].isdigit() and words[3].isdigit():
            tree["unread"] = int(words[1])
            tree["stray"] = int(words[3])
            ended = True
        else:
            raise CountError(f"{where}: unparsed line '{line}'")
    if not ended:
        raise CountError(f"{path} has no end line, so the tree session was cut short")
    for key in ("corner", "database", "parasitics", "constraints", "die"):
        if key not in tree:
            raise CountError(f"{path} has no {key} line")
    return tree


# A pin that the timer left without an arrival reads as a word such as no_arrival.
def arrival(text, where):
    return float(text) if NUMBER.fullmatch(text) else text


# PER-INSTANCE POWER
def read_power(path):
    power = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != POWER_COLUMNS:
            raise CountError(f"{path}: header {header} is not {POWER_COLUMNS}")
        for index, row in enumerate(rows, 2):
            where = f"{path}:{index}"
            if len(row) != len(POWER_COLUMNS):
                raise CountError(f"{where}: unparsed line {row}")
            values = [number(text, where) for text in row[2:]]
            if any(math.isnan(value) for value in values):
                raise CountError(f"{where}: unknown power {row[2:]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, values[3]) + 1e-15:
                raise CountError(f"{where}: parts do not add to the total {row[2:]}")
            if row[0] in power:
                raise CountError(f"{where}: second line for {row[0]}")
            power[row[0]] = {"cell": row[1], "internal": values[0], "switching": values[1],
                             "leakage": values[2], "total": values[3]}
    if not power:
        raise CountError(f"{path} holds no instance")
    return power


def read_figures(path, names):
    with open(path) as handle:
        try:
            report = json.load(handle)
        except ValueError as error:
            raise CountError(f"{path} is no JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise CountError(f"{path} has no figures")
    found = {}
    for name in names:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise CountError(f"{path} has no figure {name}")
        found[name] = float(value)
    return found


# TEXT TABLES
def table(header, rows):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[\d,]*\.?\d*%?|-", row[column]) for row in cells[1:])
               for column in range(len(header))]
    lines = []
    for position, row in enumerate(cells):
        lines.append("  ".join(value.rjust(width) if right else value.ljust(width)
                               for value, width, right in zip(row, widths, numeric)).rstrip())
        if position == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines
