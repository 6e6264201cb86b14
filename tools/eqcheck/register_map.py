#!/usr/bin/env python3
"""Write eqcheck hints that pair every storage cell of a laid-out netlist with its golden partner."""
import argparse
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
LIBERTY_STATE = re.compile(r"^\s*(ff|latch|statetable)\s*\(")
CLONE = re.compile(r"^(?P<source>.+)_clone\d*_\d+$")
GATE_COPY = re.compile(r"^(?P<source>.+)_column\d+$")
# The layout's power recovery may give a clone or copy another threshold voltage than its source.
THRESHOLD = re.compile(r"_(L|R|SL)$")


def fail(message):
    sys.exit(f"register_map.py: {message}")


def storage_masters(libraries):
    masters = set()
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        cell = None
        with opener(library, "rt") as text:
            for line in text:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                elif cell and LIBERTY_STATE.match(line):
                    masters.add(cell)
    if not masters:
        fail("no flip-flop, latch or clock gate in the libraries")
    return masters


def storage_cells(netlist, masters):
    cells = {}
    for master, name in INSTANCE.findall(Path(netlist).read_text()):
        if master in masters:
            cells[name.removeprefix("\\")] = master
    if not cells:
        fail(f"no storage cell in {netlist}")
    return cells


def report_clones(report):
    """Clone and source register for each row of the clone report whose driver is a new cell."""
    if not Path(report).is_file():
        fail(f"no clone report {report}")
    clones = {}
    summary = None
    lines = Path(report).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["register", "copy", "driver"]:
        fail(f"{report} does not start with the clone report's header")
    for line in lines[1:]:
        if line.startswith("registers cloned"):
            summary = re.fullmatch(r"registers cloned (\d+), clones (\d+), registers kept (\d+),.*", line)
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{report}: cannot read the line '{line}'")
        register, _, driver = (field.replace("\\", "") for field in fields[:3])
        if driver != register:
            clones[driver] = register
    if summary is None:
        fail(f"{report} has no summary line")
    if int(summary.group(2)) != len(clones):
        fail(f"{report} counts {summary.group(2)} clones and lists {len(clones)}")
    return clones


def report_gate_copies(report):
    """Copy and source clock gate for each row of the layout's gate copy report."""
    if not Path(report).is_file():
        fail(f"no gate copy report {report}")
    copies = {}
    summary = None
    lines = Path(report).read_text().splitlines()
    if not lines or lines[0].split() != ["copy", "gate", "loads"]:
        fail(f"{report} does not start with the gate copy report's header")
    for line in lines[1:]:
        if line.startswith("gate copies"):
            summary = re.fullmatch(r"gate copies (\d+)", line)
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"{report}: cannot read the line '{line}'")
        copy, gate = (field.replace("\\", "") for field in fields[:2])
        match = GATE_COPY.match(copy)
        if not match or match.group("source") != gate:
            fail(f"{report}: the copy {copy} is not named after its gate {gate}")
        copies[copy] = gate
    if summary is None:
        fail(f"{report} has no summary line")
    if int(summary.group(1)) != len(copies):
        fail(f"{report} counts {summary.group(1)} copies and lists {len(copies)}")
    return copies


def pair_cells(golden, candidate, clones, spares):
    """Golden partner of each candidate storage cell: its own name, or for a clone or a gate copy
    its source.
    Spare flops, named by their prefix, have no partner and drive nothing."""
    pairs = {}
    problems = []
    for name in sorted(candidate):
        match = CLONE.match(name) or GATE_COPY.match(name)
        if spares and name.startswith(spares):
            if name in golden:
                problems.append(f"{name}: a spare of that name is in the golden")
            continue
        if name in clones:
            source = clones[name]
            if not match or match.group("source") != source:
                problems.append(f"{name}: the report gives the source {source}, the name does not")
            elif source not in candidate:
                problems.append(f"{name}: its source {source} is not in the netlist")
            elif THRESHOLD.sub("", candidate[source]) != THRESHOLD.sub("", candidate[name]):
                problems.append(f"{name}: cell {candidate[name]}, its source {candidate[source]}")
            pairs[name] = source
        elif name in golden:
            pairs[name] = name
        elif match:
            problems.append(f"{name}: named as a clone or gate copy but in neither report")
        else:
            problems.append(f"{name}: no storage cell of that name in the golden")
    for name in sorted(set(clones) - set(candidate)):
        problems.append(f"{name}: in the clone report but not a storage cell of the netlist")
    for name, source in sorted(pairs.items()):
        if source not in golden:
            problems.append(f"{name}: its source {source} is not in the golden")
    if problems:
        for problem in problems[:20]:
            print(f"register_map.py: {problem}", file=sys.stderr)
        fail(f"{len(problems)} storage cells cannot be paired")
    return pairs


def write_hints(pairs, path):
    sources = {source: index for index, source in enumerate(sorted(set(pairs.values())))}
    cells = {name: index for index, name in enumerate(sorted(pairs))}
    lines = [f"word g{index} = A:@q:{source}" for source, index in sources.items()]
    for name, index in cells.items():
        lines.append(f"word c{index} = B:@q:{name}")
        lines.append(f"map c{index} = g{sources[pairs[name]]}")

    # The golden starts from the candidate's own registers, not from their clones. Without
    # these lines eqcheck has to find that start itself, which took 100 s against 13 s.
    for source, index in sources.items():
        lines.append(f"start g{index} = c{cells[source]}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("clone_report")
    parser.add_argument("hints")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--spares", help="name prefix of the spare cells, which stay unpaired")
    parser.add_argument("--gate-copies", help="the layout's report of clock gate copies")
    args = parser.parse_args()

    masters = storage_masters(args.lib)
    golden = storage_cells(args.golden, masters)
    candidate = storage_cells(args.candidate, masters)
    clones = report_clones(args.clone_report)

    # A clock gate's copy loads as its gate does, from the same enable and test enable, so it
    # is paired with that gate as a clone is with its source.
    copies = report_gate_copies(args.gate_copies) if args.gate_copies else {}
    for copy in copies:
        if copy in clones:
            fail(f"{copy} is in both the clone report and the gate copy report")
    pairs = pair_cells(golden, candidate, {**clones, **copies}, args.spares)

    # A copy is held to its report above but gets no map line: with one that pairs its latch
    # with its gate's, the proof of the first layout with copies ended without an answer, and
    # without it the checker relates the copies itself.
    write_hints({name: source for name, source in pairs.items() if name not in copies}, args.hints)
    unread = len(set(golden) - set(pairs.values()))
    spares = [name for name in candidate if args.spares and name.startswith(args.spares)]
    print(f"register_map.py: {len(pairs) - len(copies)} storage cells paired, {len(clones)} of them "
          f"clones; {len(copies)} clock gate copies held to their report and left to eqcheck; "
          f"{unread} golden storage cells have no partner; {len(spares)} spare flops "
          f"({args.spares or 'no prefix'}*) left unpaired")


if __name__ == "__main__":
    main()
