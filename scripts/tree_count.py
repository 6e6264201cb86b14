#!/usr/bin/env python3
import argparse
import re
from collections import Counter, defaultdict

from count_tables import CountError, read_tree, run, table

LINE_MACRO = "fakeram7_256x256"
TILE_MACRO = "fakeram_256x128"
UNITS = [
    (r"u_input\.", "u_input"),
    (r"u_window\.", "u_window"),
    (r"u_edge_param\.", "u_edge_param"),
    (r"(g_slot\[\d+\]\.u_copy)\.", None),
    (r"(g_slot\[\d+\]\.u_sse)\.", None),
    (r"u_output\.", "u_output"),
    (r"u_regs\.", "u_regs"),
    (r"(u_(?:core|fab)_reset)\.", None),
]


def unit_of(name, sink):
    if sink["kind"] == "macro":
        return "memory macros"
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label or match.group(1)
    return "other"


UNIT_ORDER = ["u_input", "u_window", "u_edge_param", "slots", "u_output", "u_regs", "u_core_reset",
              "u_fab_reset", "other", "memory macros"]


def unit_order(label):
    slot = re.fullmatch(r"g_slot\[(\d+)\]\.u_(copy|sse)", label)
    if slot:
        return (UNIT_ORDER.index("slots"), int(slot.group(1)), slot.group(2))
    return (UNIT_ORDER.index(label), 0, "")


# Row A stands on the north edge and the lower arm's pairs on the south edge, so a line macro
# goes by the half of the die that it stands in.
def place_of(sink, die_height, column):
    if sink["master"] == LINE_MACRO:
        return "row A line macros" if sink["y"] > die_height / 2 else "lower arm line macros"
    if sink["master"] == TILE_MACRO:
        return "row B tile and border macros"
    if sink["kind"] == "macro":
        return f"macro {sink['master']}"
    start = int(sink["x"] // column) * column
    return f"x {start:3d} to {start + column:3d} um"


def place_order(label):
    macros = ["row A line macros", "row B tile and border macros", "lower arm line macros"]
    if label in macros:
        return (1, macros.index(label), label)
    return (0 if label.startswith("x ") else 2, 0, label)


def statistics(values):
    return len(values), sum(values) / len(values), min(values), max(values)


# BOTH CORNERS
# The structure must be the same in both sessions, and every pin must have read at both.
def compare(slow, fast):
    for key in ("database", "parasitics"):
        if slow[key] != fast[key]:
            raise CountError(f"the corners read different {key}: {slow[key]} and {fast[key]}")
    for key in ("clocks", "cells"):
        if slow[key] != fast[key]:
            raise CountError(f"the corners traced different trees ({key})")
    for key in ("gates", "sinks"):
        if slow[key].keys() != fast[key].keys() or any(
                slow[key][name]["level"] != fast[key][name]["level"] for name in slow[key]):
            raise CountError(f"the corners traced different trees ({key})")


def check_read(tree):
    if tree["faults"] or tree["unread"] or tree["stray"]:
        shown = "; ".join(tree["faults"][:5])
        raise CountError(f"{tree['corner']}: {tree['unread']} unread, {tree['stray']} stray: {shown}")
    unread = [name for name, sink in tree["sinks"].items() if isinstance(sink["arrival"], str)]
    unread += [name for name, gate in tree["gates"].items()
               if isinstance(gate["input"], str) or isinstance(gate["output"], str)]
    if unread:
        raise CountError(f"{tree['corner']}: {len(unread)} pins without an arrival, first {unread[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="tree table of the SS session")
    parser.add_argument("--fast", required=True, help="tree table of the FF session")
    parser.add_argument("--out", required=True)
    parser.add_argument("--column", type=int, default=50, help="width of a band column in um")
    arguments = parser.parse_args()

    slow = read_tree(arguments.slow)
    fast = read_tree(arguments.fast)
    for tree, corner in ((slow, "SS"), (fast, "FF")):
        if tree["corner"] != corner:
            raise CountError(f"the {corner} table was written at {tree['corner']}")
        check_read(tree)
    compare(slow, fast)

    lines = [f"database {slow['database']}", f"parasitics {slow['parasitics']}",
             f"constraints {slow['constraints']}",
             "insertion delay: clock arrival at the pin, midway between early and late, in ps",
             "level: tree cells (buffers, inverters, gates) from the clock port to the pin", ""]
    summary = []
    die_height = slow["die"][1]
    for clock in slow["clocks"]:
        cells = {name: cell for name, cell in slow["cells"].items() if cell["clock"] == clock}
        gates = {name: gate for name, gate in slow["gates"].items() if gate["clock"] == clock}
        sinks = {name: sink for name, sink in slow["sinks"].items() if sink["clock"] == clock}
        flops = [name for name, sink in sinks.items() if sink["kind"] == "flop"]
        macros = [name for name, sink in sinks.items() if sink["kind"] == "macro"]
        if not flops:
            raise CountError(f"{clock} reaches no flop")
        lines += [f"CLOCK {clock}", ""]

        # Cells by type
        types = Counter((cell["kind"], cell["master"]) for cell in cells.values())
        types.update(("clock gate", gate["master"]) for gate in gates.values())
        rows = [[kind, master, count] for (kind, master), count in
                sorted(types.items(), key=lambda item: (item[0][0], -item[1], item[0][1]))]
        buffers = sum(1 for cell in cells.values() if cell["kind"] == "buffer")
        inverters = len(cells) - buffers
        rows.append(["total", "", len(cells) + len(gates)])
        lines += ["tree cells", *table(["kind", "cell", "count"], rows), ""]

        # Wire by layer
        layers = defaultdict(float)
        nets = set()
        for wire_clock, net, layer, length in slow["wires"]:
            if wire_clock == clock:
                layers[layer] += length
                nets.add(net)
        total_wire = sum(layers.values())
        rows = [[layer, f"{length:,.1f}", f"{100 * length / total_wire:.1f}"]
                for layer, length in sorted(layers.items(), key=lambda item: int(item[0][1:]))]
        rows.append(["total", f"{total_wire:,.1f}", "100.0"])
        lines += [f"routed wire of {len(nets)} nets", *table(["layer", "um", "%"], rows), ""]

        # Levels and sinks
        levels = [sinks[name]["level"] for name in flops + macros]
        spread = Counter(levels)
        lines += [f"sinks: {len(flops)} flops, {len(gates)} clock gates, {len(macros)} macro clock pins",
                  f"levels to flops and macros: min {min(levels)}, mean {sum(levels) / len(levels):.2f}, "
                  f"max {max(levels)}",
                  *table(["level", "sinks"], [[level, spread[level]] for level in sorted(spread)]), ""]

        # Insertion delay
        def delay_rows(groups, order):
            rows = []
            for label in sorted(groups, key=order):
                names = groups[label]
                count, slow_mean, slow_min, slow_max = statistics(
                    [slow["sinks"][name]["arrival"] for name in names])
                _, fast_mean, fast_min, fast_max = statistics(
                    [fast["sinks"][name]["arrival"] for name in names])
                rows.append([label, count, f"{slow_mean:.1f}", f"{slow_min:.1f}", f"{slow_max:.1f}",
                             f"{fast_mean:.1f}", f"{fast_min:.1f}", f"{fast_max:.1f}"])
            return rows

        header = ["sinks", "count", "SS mean", "SS min", "SS max", "FF mean", "FF min", "FF max"]
        groups = {"flops": flops, "all sinks": flops + macros}
        if macros:
            groups["macro clock pins"] = macros
        rows = delay_rows(groups, lambda label: ["flops", "macro clock pins", "all sinks"].index(label))
        lines += ["insertion delay", *table(header, rows), ""]
        by_unit = defaultdict(list)
        for name, sink in sinks.items():
            by_unit[unit_of(name, sink)].append(name)
        lines += ["insertion delay by unit", *table(["unit"] + header[1:],
                                                    delay_rows(by_unit, unit_order)), ""]
        by_place = defaultdict(list)
        for name, sink in sinks.items():
            by_place[place_of(sink, die_height, arguments.column)].append(name)
        lines += [f"insertion delay by place (flops in {arguments.column} um columns of x)",
                  *table(["place"] + header[1:],
                         delay_rows(by_place, place_order)), ""]

        # Clock gates
        if gates:
            rows = []
            for name in sorted(gates, key=lambda name: (gates[name]["level"], name)):
                gate = gates[name]
                rows.append([name, gate["master"], gate["level"], f"{gate['x']:.1f}", f"{gate['y']:.1f}",
                             f"{gate['input']:.1f}", f"{gate['output']:.1f}",
                             f"{fast['gates'][name]['input']:.1f}", f"{fast['gates'][name]['output']:.1f}"])
            gate_levels = Counter(gate["level"] for gate in gates.values())
            lines += [f"clock gates: {len(gates)}, levels {min(gate_levels)} to {max(gate_levels)}, "
                      f"mean {sum(level * count for level, count in gate_levels.items()) / len(gates):.2f}",
                      *table(["level", "gates"], [[level, gate_levels[level]] for level in sorted(gate_levels)]),
                      "",
                      *table(["gate", "cell", "level", "x um", "y um", "SS in", "SS out", "FF in",
                              "FF out"], rows), ""]

        slow_flops = [slow["sinks"][name]["arrival"] for name in flops]
        fast_flops = [fast["sinks"][name]["arrival"] for name in flops]
        summary.append(
            f"{clock}: {buffers} buffers, {inverters} inverters, {len(gates)} gates, "
            f"{total_wire:,.0f} um of wire, {len(flops)} flops and {len(macros)} macros at levels "
            f"{min(levels)} to {max(levels)}, flops at {sum(slow_flops) / len(slow_flops):.1f} ps (SS) "
            f"and {sum(fast_flops) / len(fast_flops):.1f} ps (FF)")

    lines += [f"summary {line}" for line in summary]
    lines.append("PASS  tree count")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in summary:
        print(f"INFO  {line}")
    print(f"PASS  tree count: {arguments.out}")


if __name__ == "__main__":
    run(main, "tree count")
