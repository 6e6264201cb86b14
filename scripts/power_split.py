#!/usr/bin/env python3
import argparse

from count_tables import CountError, read_census, read_figures, read_power, read_tree, run, table

PARTS = ["clock tree", "flops", "hold buffers", "spare cells", "other logic"]
FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw"]
TOLERANCE_MW = 0.1


# A cell of the traced tree counts for the tree whatever its kind. Spares and hold buffers go by
# name, and a flop is any other sequential cell that is no clock gate.
def part_of(name, cell, tree):
    if cell["kind"] == "macro":
        return "macros"
    if name in tree:
        return "clock tree"
    if cell["role"] == "hold":
        return "hold buffers"
    if cell["role"] == "spare":
        return "spare cells"
    if cell["kind"] == "flop":
        return "flops"
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--census", required=True, help="census of the database that was powered")
    parser.add_argument("--tree", required=True, help="tree table of one corner")
    parser.add_argument("--power", required=True, help="per-instance power table")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    figures = read_figures(arguments.report, FIGURES)
    census = read_census(arguments.census)
    tree_table = read_tree(arguments.tree)
    tree = {**{name: cell["clock"] for name, cell in tree_table["cells"].items()},
            **{name: gate["clock"] for name, gate in tree_table["gates"].items()}}
    power = read_power(arguments.power)

    # Both lists must hold the same cells, or a part would be counted short.
    unpowered = sorted(set(census["cells"]) - set(power))
    unplaced = sorted(set(power) - set(census["cells"]))
    if unpowered or unplaced:
        raise CountError(f"{len(unpowered)} cells of the database are not in the power table "
                         f"({unpowered[:3]}), {len(unplaced)} rows of it are not in the database "
                         f"({unplaced[:3]})")
    untraced = sorted(set(tree) - set(census["cells"]))
    if untraced:
        raise CountError(f"{len(untraced)} tree cells are not in the census, first {untraced[0]}")
    changed = [name for name, row in power.items() if row["cell"] != census["cells"][name]["master"]]
    if changed:
        raise CountError(f"{len(changed)} cells have another master in the power table, "
                         f"first {changed[0]}")

    sums = {part: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
            for part in PARTS + ["macros"]}
    clocks = {}
    for name, cell in census["cells"].items():
        part = part_of(name, cell, tree)
        sums[part]["count"] += 1
        for key in ("internal", "switching", "leakage", "total"):
            sums[part][key] += 1e3 * power[name][key]
        if part == "clock tree":
            label = f"{tree[name]} {'gates' if name in tree_table['gates'] else 'buffers and inverters'}"
            clocks[label] = clocks.get(label, 0.0) + 1e3 * power[name]["total"]

    standard = figures["power_mw"] - figures["macro_power_mw"]
    parts_total = sum(sums[part]["total"] for part in PARTS)
    rows = [[part, sums[part]["count"], f"{sums[part]['internal']:.3f}", f"{sums[part]['switching']:.3f}",
             f"{sums[part]['leakage']:.3f}", f"{sums[part]['total']:.3f}",
             f"{100 * sums[part]['total'] / standard:.1f}"] for part in PARTS]
    rows.append(["standard cells", sum(sums[part]["count"] for part in PARTS),
                 f"{sum(sums[part]['internal'] for part in PARTS):.3f}",
                 f"{sum(sums[part]['switching'] for part in PARTS):.3f}",
                 f"{sum(sums[part]['leakage'] for part in PARTS):.3f}", f"{parts_total:.3f}",
                 f"{100 * parts_total / standard:.1f}"])
    lines = [f"power {arguments.power}", f"report {arguments.report}",
             f"database {census['settings'].get('database', '?')}", "",
             "standard cells by part (mW; % of the sign-off's standard-cell power)",
             *table(["part", "cells", "internal", "switching", "leakage", "total", "%"], rows), "",
             "clock tree by clock (mW)",
             *table(["cells", "total"], [[label, f"{value:.3f}"] for label, value in sorted(clocks.items())]),
             ""]

    # The sign-off's own figures. Its macro figure holds more than the macros' rows of the table,
    # so the standard cells are taken as its total less its macro figure.
    compared = [("power_mw", "every row of the table", sum(row["total"] for row in sums.values())),
                ("macro_power_mw", "macro rows", sums["macros"]["total"]),
                ("clock_power_mw", "clock tree", sums["clock tree"]["total"]),
                ("sequential_power_mw", "flops", sums["flops"]["total"]),
                ("combinational_power_mw", "hold buffers, spare cells, other logic",
                 sum(sums[part]["total"] for part in PARTS[2:]))]
    rows = [[figure, f"{figures[figure]:.4f}", label, f"{value:.4f}", f"{value - figures[figure]:+.4f}"]
            for figure, label, value in compared]
    rows.insert(2, ["power_mw - macro_power_mw", f"{standard:.4f}", "parts", f"{parts_total:.4f}",
                    f"{parts_total - standard:+.4f}"])
    physical = sum(1 for name, cell in census["cells"].items()
                   if cell["kind"] == "physical" and part_of(name, cell, tree) == "other logic")
    physical_mw = sum(1e3 * power[name]["total"] for name, cell in census["cells"].items()
                      if cell["kind"] == "physical" and part_of(name, cell, tree) == "other logic")
    lines += [f"other logic holds {physical} physical cells (taps, fillers, decaps) at {physical_mw:.4f} mW",
              "",
              "sign-off figures against the table (mW)",
              *table(["figure", "sign-off", "rows of the table", "sum", "difference"], rows), ""]

    gap = parts_total - standard
    verdict = "PASS" if abs(gap) <= TOLERANCE_MW else "FAIL"
    summary = (f"{parts_total:.3f} mW of standard cells against the sign-off's {standard:.3f} "
               f"({gap:+.3f}, within {TOLERANCE_MW} mW or fail): "
               + ", ".join(f"{part} {sums[part]['total']:.3f}" for part in PARTS)
               + f"; clock tree {sums['clock tree']['total'] - figures['clock_power_mw']:+.3f} mW "
               f"against clock_power_mw")
    lines += [f"summary {summary}", f"{verdict}  power split"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"INFO  {summary}")
    if verdict == "FAIL":
        raise CountError(f"the parts are {gap:+.3f} mW off the sign-off's standard-cell power")
    print(f"PASS  power split: {arguments.out}")


if __name__ == "__main__":
    run(main, "power split")
