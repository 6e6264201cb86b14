#!/usr/bin/env python3
"""Usage: clock_gating.py registers NETLIST OUT_FOLDER LIBERTY...
       clock_gating.py activity SAIF SCOPE OUT.tsv
       clock_gating.py report OUT_FOLDER COUNTS AS_RUN.tsv CLOCK_ALONE.tsv ACTIVITY.tsv LIBERTY...
"""

import collections
import gzip
import itertools
import json
import os
import re
import sys

import numpy

DEPTH = 3            # logic cells between Q and D, buffers and inverters not counted
MOST_INPUTS = 14     # cone inputs that are still enumerated
MOST_LITERALS = 3    # literals of a hold condition
CLOCKS = ("core_clk", "fab_clk")
GATE_CELL = "ICGx2_ASAP7_75t_L"


class CountError(Exception):
    pass


# LIBERTY
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
CAPACITANCE = re.compile(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)")
VOLTAGE = re.compile(r"^\s*nom_voltage\s*:\s*([0-9.eE+-]+)")
STATE = re.compile(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "area": 0.0,
                                                             "sequential": False, "capacitance": {}})
                    pin = None
                    continue
                if cell is None:
                    continue
                if STATE.match(line):
                    cell["sequential"] = True
                elif PIN.match(line):
                    pin = PIN.match(line).group(1)
                elif CAPACITANCE.match(line) and pin is not None:
                    cell["capacitance"].setdefault(pin, float(CAPACITANCE.match(line).group(1)))
                elif AREA.match(line) and pin is None:
                    cell["area"] = float(AREA.match(line).group(1))
                elif DIRECTION.match(line) and pin is not None:
                    direction = DIRECTION.match(line).group(1)
                    if direction == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif direction == "output":
                        cell["outputs"].setdefault(pin, None)
                elif FUNCTION.match(line) and pin is not None:
                    cell["outputs"][pin] = FUNCTION.match(line).group(1)
    if not cells:
        raise CountError("no cells in the Liberty files")
    return cells


def read_voltage(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            if VOLTAGE.match(line):
                return float(VOLTAGE.match(line).group(1))
    raise CountError(f"{path}: no nom_voltage")


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s()~&|^]*", expression):
        raise CountError(f"function not understood: {text}")
    return compile(expression, text, "eval")


def single_input(cell):
    """(input pin, inverted) of a buffer or inverter, else None."""
    if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1 or cell["sequential"]:
        return None
    function = next(iter(cell["outputs"].values())) or ""
    pin = cell["inputs"][0]
    squeezed = function.replace(" ", "")
    if squeezed in (pin, f"({pin})"):
        return pin, False
    if squeezed in (f"!{pin}", f"(!{pin})", f"!({pin})"):
        return pin, True
    return None


# NETLIST
BUSES = set()
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
        instances[name] = (cell, connections)
        library = cells.get(cell)
        for pin, net in connections.items():
            if not net:
                continue
            if library is None:
                if pin in ("clk", "ce_in", "we_in") or pin.endswith("_in"):
                    loads[net].append((name, pin))
                else:
                    drivers[net] = (name, pin)
            elif pin in library["outputs"]:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for line in re.findall(r"^\s*assign\s+(.*?);", body, re.M):
        left, right = (net_name(side) for side in line.split("="))
        drivers[left] = ("assign", right)
    BUSES.update(re.findall(r"^\s*(?:input|output|wire)\s+\[\d+:\d+\]\s+(\w+);", text, re.M))
    if len(instances) < 1000:
        raise CountError(f"{path}: only {len(instances)} instances read")
    return instances, drivers, loads


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("g_slot[") and len(parts) > 3 and parts[1] == "u_copy":
        return parts[0], parts[2]
    if parts[0].startswith("g_slot[") and len(parts) > 2:
        return parts[0], parts[1]
    return parts[0], ""


class Design:
    def __init__(self, netlist, liberty):
        self.cells = read_liberty(liberty)
        self.instances, self.drivers, self.loads = read_netlist(netlist, self.cells)
        self.buffers = {name: single_input(cell) for name, cell in self.cells.items()}
        self.functions = {(name, pin): compile_function(function)
                          for name, cell in self.cells.items()
                          for pin, function in cell["outputs"].items() if function}
        missing = sorted({cell for cell, _ in self.instances.values() if cell not in self.cells})
        self.macros = missing
        self.counters = set()
        self.sink_count = {}
        self.flops = sorted(name for name, (cell, pins) in self.instances.items()
                            if self.cells.get(cell, {}).get("sequential") and "QN" in pins)

    def root(self, net):
        """The net behind buffers and inverters, with the parity of the inverters passed."""
        inverted = False
        seen = 0
        while net in self.drivers and seen < 64:
            instance, pin = self.drivers[net]
            if instance == "assign":
                net = pin
                continue
            cell, pins = self.instances[instance]
            through = self.buffers.get(cell)
            if through is None:
                break
            net = pins[through[0]]
            inverted ^= through[1]
            seen += 1
        return net, inverted

    # CLOCK TREE
    def clock_tree(self):
        """Clock buffers and gates, and the clock root and gate of every flop."""
        tree = set()
        gate_of = {}
        root_of = {}
        for clock in CLOCKS:
            stack = [(clock, None)]
            while stack:
                net, gate = stack.pop()
                for instance, pin in self.loads.get(net, ()):
                    cell, pins = self.instances[instance]
                    if cell == GATE_CELL and pin == "CLK":
                        tree.add(instance)
                        stack.append((pins["GCLK"], instance))
                    elif self.buffers.get(cell) and cell.startswith(("BUF", "INV", "CKINV", "HB")):
                        tree.add(instance)
                        stack.append((pins[next(iter(self.cells[cell]["outputs"]))], gate))
                    elif pin == "CLK" and instance in self.flop_set:
                        gate_of[instance] = gate
                        root_of[instance] = clock
        return tree, gate_of, root_of

    # HOLD CONDITION
    def spine(self, flop):
        """Nets from which the flop's QN reaches D through at most DEPTH logic cells."""
        state = self.instances[flop][1]["QN"]
        cost = {state: 0}
        frontier = [state]
        while frontier:
            following = []
            for net in frontier:
                for instance, pin in self.loads.get(net, ()):
                    cell, pins = self.instances[instance]
                    library = self.cells.get(cell)
                    if library is None or library["sequential"] or len(library["outputs"]) != 1:
                        continue
                    step = 0 if self.buffers.get(cell) else 1
                    reached = cost[net] + step
                    output = pins.get(next(iter(library["outputs"])))
                    if output and reached <= DEPTH and reached < cost.get(output, DEPTH + 1):
                        cost[output] = reached
                        following.append(output)
            frontier = following
        return cost

    def hold_condition(self, flop):
        """Literals ((net, value), ...) under which D equals the stored bit, '' when none, None when too wide."""
        cell, pins = self.instances[flop]
        state = pins["QN"]
        cost = self.spine(flop)
        data = pins["D"]
        if data not in cost:
            return ""
        variables = {}
        nodes = {}

        def leaf(net):
            root, inverted = self.root(net)
            if root == state:
                return ("state", inverted)
            variables.setdefault(root, len(variables))
            return (root, inverted)

        def expand(net):
            if net in nodes:
                return nodes[net]
            driver = self.drivers.get(net)
            if net == state or net not in cost or driver is None or driver[0] == "assign":
                node = ("leaf", leaf(net))
            else:
                instance, output = driver
                driver_cell, driver_pins = self.instances[instance]
                library = self.cells.get(driver_cell)
                if library is None or library["sequential"] or (driver_cell, output) not in self.functions:
                    node = ("leaf", leaf(net))
                else:
                    node = ("cell", (driver_cell, output),
                            {pin: expand(driver_pins[pin]) for pin in library["inputs"]})
            nodes[net] = node
            return node

        top = expand(data)
        if len(variables) > MOST_INPUTS:
            return None
        size = 1 << (len(variables) + 1)
        index = numpy.arange(size)
        values = {root: (index >> (position + 1)) & 1 == 1 for root, position in variables.items()}
        values["state"] = index & 1 == 1     # the stored bit, which is not QN
        cache = {}

        def evaluate(node):
            key = id(node)
            if key in cache:
                return cache[key]
            if node[0] == "leaf":
                root, inverted = node[1]
                if root == "state":
                    result = values["state"] if inverted else ~values["state"]
                else:
                    result = ~values[root] if inverted else values[root]
            else:
                scope = {pin: evaluate(child) for pin, child in node[2].items()}
                result = numpy.asarray(eval(self.functions[node[1]], {}, scope), dtype=bool)
            cache[key] = result
            return result

        output = evaluate(top)
        held = output == values["state"]
        free = numpy.repeat(output[0::2] == output[1::2], 2)
        names = sorted(variables, key=variables.get)
        for count in range(1, MOST_LITERALS + 1):
            found = []
            for chosen in itertools.combinations(names, count):
                for levels in itertools.product((False, True), repeat=count):
                    if not held[self.mask(values, chosen, levels, size)].all():
                        continue
                    # One arm of a choice: some other setting of the same nets must give a D that
                    # the stored bit does not reach and that is not a constant. An adder or counter
                    # bit also keeps its value when its other inputs are 0, but never loses the
                    # stored bit except to a clear.
                    chosen_free = False
                    for others in itertools.product((False, True), repeat=count):
                        selected = self.mask(values, chosen, others, size)
                        if others != levels and free[selected].all() and len(set(output[selected])) == 2:
                            chosen_free = True
                    found.append((chosen_free, tuple(zip(chosen, levels))))
            # A condition built from the stored bit itself through deeper logic is the carry of an
            # adder or counter (the accumulators), not an enable.
            found = [(chosen_free, literals) for chosen_free, literals in found
                     if not any(self.reaches(state, net) for net, _ in literals)]
            if any(chosen_free for chosen_free, _ in found):
                # A data bit can stand in a hold condition beside the enable, where synthesis
                # has merged the two. The condition whose nets reach the most sinks is taken.
                found = [literals for chosen_free, literals in found if chosen_free]
                best = max(found, key=lambda literals: min(self.sinks(net) for net, _ in literals))
                return tuple(sorted(best))
            if found:
                self.counters.add(flop)
        return ""

    def reaches(self, state, net, depth=8, budget=4000):
        seen = {net}
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current == state:
                    return True
                driver = self.drivers.get(current)
                if driver is None or driver[0] == "assign":
                    continue
                cell, pins = self.instances[driver[0]]
                library = self.cells.get(cell)
                if library is None or library["sequential"]:
                    continue
                for pin in library["inputs"]:
                    if pins[pin] not in seen:
                        seen.add(pins[pin])
                        following.append(pins[pin])
            if len(seen) > budget:
                break
            frontier = following
        return state in seen

    @staticmethod
    def mask(values, chosen, levels, size):
        selected = numpy.ones(size, dtype=bool)
        for root, level in zip(chosen, levels):
            selected &= values[root] == level
        return selected

    def sinks(self, net):
        """Logic inputs that a net reaches through buffers and inverters."""
        if net in self.sink_count:
            return self.sink_count[net]
        total = 0
        for instance, pin in self.loads.get(net, ()):
            cell, pins = self.instances[instance]
            through = self.buffers.get(cell)
            if through:
                total += self.sinks(pins[next(iter(self.cells[cell]["outputs"]))])
            else:
                total += 1
        self.sink_count[net] = total
        return total


def registers(netlist, out, liberty):
    design = Design(netlist, liberty)
    design.flop_set = set(design.flops)
    tree, gate_of, root_of = design.clock_tree()
    unclocked = [flop for flop in design.flops if flop not in root_of]
    if unclocked:
        raise CountError(f"{len(unclocked)} flops not reached from {', '.join(CLOCKS)}, such as {unclocked[0]}")

    rows = []
    groups = {}
    for flop in design.flops:
        condition = design.hold_condition(flop)
        if condition is None:
            kind, group = "unresolved", ""
        elif condition == "" and flop in design.counters:
            kind, group = "counter", ""
        elif condition == "":
            kind, group = "free", ""
        else:
            kind = "held"
            key = (root_of[flop], condition)
            group = groups.setdefault(key, f"g{len(groups)}")
        unit, part = unit_of(flop)
        synthesis = re.search(r"\$_(\w+?)_", flop)
        rows.append({"flop": flop, "cell": design.instances[flop][0], "unit": unit, "part": part,
                     "clock": root_of[flop], "clock_net": design.instances[flop][1]["CLK"],
                     "gate": gate_of[flop] or "", "kind": kind, "group": group,
                     "synthesis": synthesis.group(1) if synthesis else ""})

    # Hold multiplexers: the logic cells between QN and D of a held flop, used by no other register.
    removed = collections.Counter()
    users = collections.defaultdict(set)
    for row in rows:
        if row["kind"] != "held":
            continue
        cost = design.spine(row["flop"])
        stack = [design.instances[row["flop"]][1]["D"]]
        while stack:
            net = stack.pop()
            driver = design.drivers.get(net)
            if net not in cost or driver is None or driver[0] == "assign":
                continue
            instance = driver[0]
            cell, pins = design.instances[instance]
            if design.cells[cell]["sequential"]:
                continue
            users[instance].add(row["flop"])
            stack.extend(pins[pin] for pin in design.cells[cell]["inputs"])
    for instance, flops in users.items():
        cell = design.instances[instance][0]
        if len(flops) == 1 and not design.buffers.get(cell):
            removed[instance] = (design.cells[cell]["area"], next(iter(flops)))

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "registers.tsv"), "w") as handle:
        columns = ["flop", "cell", "unit", "part", "clock", "clock_net", "gate", "kind", "group", "synthesis"]
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in columns) + "\n")
    with open(os.path.join(out, "groups.json"), "w") as handle:
        json.dump([{"group": name, "clock": clock, "literals": [[net, level] for net, level in literals]}
                   for (clock, literals), name in groups.items()], handle, indent=1)
    with open(os.path.join(out, "tree.txt"), "w") as handle:
        handle.write("".join(f"{instance}\t{design.instances[instance][0]}\n" for instance in sorted(tree)))
    with open(os.path.join(out, "multiplexers.tsv"), "w") as handle:
        for instance in sorted(removed):
            area, flop = removed[instance]
            handle.write(f"{instance}\t{design.instances[instance][0]}\t{area}\t{flop}\n")
    write_monitor(os.path.join(out, "enable_monitor.sv"), groups)

    kinds = collections.Counter(row["kind"] for row in rows)
    print(f"flops {len(rows)}, held {kinds['held']}, free {kinds['free']}, counter {kinds['counter']}, "
          f"unresolved {kinds['unresolved']}, "
          f"groups {len(groups)}, behind RTL gates {sum(1 for row in rows if row['gate'])}, "
          f"clock tree cells {len(tree)}, hold cells {len(removed)}")


# ENABLE MONITOR
def verilog_name(net):
    bit = re.fullmatch(r"(\w+)\[\d+\]", net)
    if re.fullmatch(r"[A-Za-z_]\w*", net) or (bit and bit.group(1) in BUSES):
        return net
    return "\\" + net + " "


def write_monitor(path, groups):
    lines = ["module enable_monitor;", "  lanai_dbf_tb bench ();", ""]
    for clock in CLOCKS:
        members = [(name, literals) for (group_clock, literals), name in groups.items() if group_clock == clock]
        reset = {"core_clk": "core_rst_n", "fab_clk": "fab_rst_n"}[clock]
        lines.append(f"  // {clock.upper().replace('_', ' ')}")
        lines.append(f"  longint {clock}_cycles = 0;")
        lines.append(f"  longint {clock}_held [{max(len(members), 1)}];")
        lines.append(f"  longint {clock}_unknown [{max(len(members), 1)}];")
        # Sampled at the falling edge, where the enables have settled for the next rising edge
        # and the testbench, which drives on rising edges, has not moved them.
        lines.append(f"  always @(negedge bench.dut.{clock}) if (bench.dut.{reset} === 1'b1) begin")
        lines.append(f"    {clock}_cycles++;")
        for position, (name, literals) in enumerate(members):
            terms = " & ".join(f"(bench.dut.{verilog_name(net)} == 1'b{int(level)})" for net, level in literals)
            lines.append(f"    case ({terms}) 1'b1: {clock}_held[{position}]++; 1'b0: ; "
                         f"default: {clock}_unknown[{position}]++; endcase")
        lines.append("  end")
        lines.append("")
    lines.append("  final begin")
    for clock in CLOCKS:
        members = [name for (group_clock, _), name in groups.items() if group_clock == clock]
        lines.append(f"    $display(\"CYCLES {clock} %0d\", {clock}_cycles);")
        for position, name in enumerate(members):
            lines.append(f"    $display(\"GROUP {name} %0d %0d\", {clock}_held[{position}], "
                         f"{clock}_unknown[{position}]);")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# WORKLOAD ACTIVITY
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")


def activity(saif, scope, out):
    """Toggle density (per ns) and duty of every net of the scope, for the power run."""
    path = []
    duration = None
    rows = []
    with open(saif) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith(("(INSTANCE", "(NET")):
                path.append(line.split()[1] if line.startswith("(INSTANCE") else "NET")
            elif line == ")":
                if path:
                    path.pop()
            elif path == scope.split("/") + ["NET"]:
                match = SAIF_NET.match(line)
                if not match:
                    raise CountError(f"{saif}: line not understood: {line}")
                name = match.group(1).replace("\\", "")
                low, high, _, toggles = (int(value) for value in match.groups()[1:])
                known = low + high
                rows.append((name, toggles / (duration * 1e-3), high / known if known else 0.0))
    if not duration or len(rows) < 1000:
        raise CountError(f"{saif}: {len(rows)} nets under {scope}")
    with open(out, "w") as handle:
        handle.write("".join(f"{name}\t{density:.6g}\t{duty:.6g}\n" for name, density, duty in rows))
    print(f"{len(rows)} nets over {duration * 1e-6:.3f} us")


# TABLES
SMALLEST_GATE = 4    # bits below which a register keeps its multiplexer
LARGEST_GATE = 32    # bits a gate drives at most


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]


def read_counts(path):
    cycles, groups = {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["CYCLES"]:
                cycles[words[1]] = int(words[2])
            elif words[:1] == ["GROUP"]:
                groups[words[1]] = (int(words[2]), int(words[3]))
    if not cycles or not groups:
        raise CountError(f"{path}: no CYCLES or GROUP lines")
    return cycles, groups


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def report(out, counts, as_run, clock_alone, activity, liberty):
    cells = read_liberty(liberty)
    voltage = read_voltage(liberty[0])
    density = {}
    with open(activity) as handle:
        for line in handle:
            name, toggles, _ = line.rstrip("\n").split("\t")
            density[name] = float(toggles) * 1e9
    rows = read_table(os.path.join(out, "registers.tsv"))
    with open(os.path.join(out, "groups.json")) as handle:
        groups = {group["group"]: group for group in json.load(handle)}
    cycles, held_cycles = read_counts(counts)
    missing = sorted(set(groups) - set(held_cycles))
    if missing:
        raise CountError(f"{counts}: no count for {len(missing)} groups, such as {missing[0]}")
    share = {name: held_cycles[name][0] / cycles[group["clock"]] for name, group in groups.items()}
    unknown = {name: held_cycles[name][1] / cycles[group["clock"]] for name, group in groups.items()}
    power = {row["instance"]: row for row in read_table(as_run)}
    alone = {row["instance"]: row for row in read_table(clock_alone)}
    with open(os.path.join(out, "tree.txt")) as handle:
        tree = {line.split("\t")[0] for line in handle}
    with open(os.path.join(out, "multiplexers.tsv")) as handle:
        multiplexers = [line.rstrip("\n").split("\t") for line in handle]
    flops = {row["flop"] for row in rows}
    missing = sorted((flops | tree) - set(power))
    if missing:
        raise CountError(f"{as_run}: no power for {len(missing)} cells, such as {missing[0]}")

    # REGISTERS BY UNIT
    def unit_name(row):
        return f"{row['unit']} {row['part']}".strip() if row["unit"].startswith("g_slot") else row["unit"]

    members = collections.defaultdict(list)
    for row in rows:
        if row["kind"] == "held":
            members[row["group"]].append(row)
    units = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: unit_name(row)):
        entry = units.setdefault(unit_name(row), collections.Counter())
        entry["flops"] += 1
        entry[row["kind"]] += 1
        entry["gated"] += bool(row["gate"])
        if row["kind"] == "held":
            entry["weighted"] += share[row["group"]]
            entry["pin"] += float(alone[row["flop"]]["internal_w"])
            entry["saved"] += float(alone[row["flop"]]["internal_w"]) * share[row["group"]]
    unit_groups = collections.defaultdict(set)
    for row in rows:
        if row["kind"] == "held":
            unit_groups[unit_name(row)].add(row["group"])
    table = []
    total = collections.Counter()
    for name, entry in units.items():
        total.update(entry)
        mean = f"{entry['weighted'] / entry['held']:.3f}" if entry["held"] else "n/a"
        table.append([name, entry["flops"], entry["gated"], entry["held"], len(unit_groups[name]), mean,
                      f"{entry['pin'] * 1e3:.2f}", f"{entry['saved'] * 1e3:.2f}", entry["counter"],
                      entry["unresolved"]])
    table.append(["total", total["flops"], total["gated"], total["held"], len(groups),
                  f"{total['weighted'] / total['held']:.3f}", f"{total['pin'] * 1e3:.2f}",
                  f"{total['saved'] * 1e3:.2f}", total["counter"], total["unresolved"]])
    print(rst_table(["unit", "flops", "behind RTL gate", "held", "groups", "mean off share", "held pins mW",
                     "off x pins mW", "counter", "unresolved"], table))

    # RTL GATES
    table = collections.Counter(row["gate"] for row in rows if row["gate"])
    held_behind = collections.Counter(row["gate"] for row in rows if row["gate"] and row["kind"] == "held")
    print(rst_table(["RTL gate", "flops", "held"],
                    [[gate, table[gate], held_behind[gate]] for gate in sorted(table)]
                    + [["total", sum(table.values()), sum(held_behind.values())]]))

    # LARGEST GROUPS
    largest = sorted(members, key=lambda name: -len(members[name]))[:12]
    table = []
    for name in largest:
        first = members[name][0]["flop"]
        pattern = re.sub(r"\[\d+\]", "[*]", first)
        literals = " & ".join(f"{net}={int(level)}" for net, level in groups[name]["literals"])
        table.append([name, len(members[name]), pattern, literals, f"{share[name]:.3f}"])
    print(rst_table(["group", "bits", "first register", "hold condition", "off share"], table))
    worst = max(unknown.values())
    print(f"largest share of unknown samples in a group: {worst:.4f}\n")

    # POWER SPLIT
    def watts(row, field):
        return float(row[field])

    split = collections.Counter()
    for instance, row in power.items():
        cell = row["cell"]
        total_power = watts(row, "total_w")
        if cell not in cells:
            split["macros"] += total_power
        elif instance in tree:
            split["clock tree"] += total_power
        elif instance in flops:
            pin = watts(alone[instance], "internal_w")
            split["register clock pins"] += pin
            split["other logic"] += total_power - pin
        else:
            split["other logic"] += total_power
    standard = split["clock tree"] + split["register clock pins"] + split["other logic"]
    table = [[name, f"{split[name] * 1e3:.1f}"] for name in ("clock tree", "register clock pins", "other logic")]
    table += [["standard cells", f"{standard * 1e3:.1f}"], ["macros", f"{split['macros'] * 1e3:.1f}"]]
    print(rst_table(["part", "mW"], table))

    # SAVING
    held_pin = sum(watts(alone[row["flop"]], "internal_w") for row in rows if row["kind"] == "held")
    gated_groups = [name for name in members if len(members[name]) >= SMALLEST_GATE]
    kept = [row for name in members if len(members[name]) < SMALLEST_GATE for row in members[name]]
    gates = sum(-(-len(members[name]) // LARGEST_GATE) for name in gated_groups)
    saved_pin = sum(watts(alone[row["flop"]], "internal_w") * share[name]
                    for name in gated_groups for row in members[name])
    existing = [power[name] for name in tree if power[name]["cell"] == GATE_CELL]
    gate_power = max(watts(row, "internal_w") for row in existing)
    gate_cost = gates * gate_power
    kept_flops = {row["flop"] for row in kept}
    removed = [entry for entry in multiplexers if not (set(entry[3].split(",")) & kept_flops)]
    removed_power = sum(watts(power[entry[0]], "total_w") for entry in removed)
    removed_area = sum(float(entry[2]) for entry in removed)
    gate_area = gates * cells[GATE_CELL]["area"]

    # A new gate's clock pin toggles every cycle. Behind it, the flops' clock pins toggle only
    # when it is on. Wire capacitance of the new leaf nets is not known before the tree is built.
    def pin_power(capacitance_ff, toggles):
        return 0.5 * capacitance_ff * 1e-15 * voltage ** 2 * toggles

    gate_pins = gates * pin_power(cells[GATE_CELL]["capacitance"]["CLK"], density["core_clk"])
    leaf_pins = sum(pin_power(cells[row["cell"]]["capacitance"]["CLK"], density[row["clock_net"]]) * share[name]
                    for name in gated_groups for row in members[name])
    figures = {
        "held clock pin power mW": held_pin * 1e3,
        "held bits gated": sum(len(members[name]) for name in gated_groups),
        "held bits kept with multiplexer": len(kept),
        "gates": gates,
        "clock pin power saved mW": saved_pin * 1e3,
        "gate power mW": gate_cost * 1e3,
        "multiplexer cells removed": len(removed),
        "multiplexer power mW": removed_power * 1e3,
        "multiplexer area um2": removed_area,
        "gate area um2": gate_area,
        "new gate clock pins mW": gate_pins * 1e3,
        "gated flop clock pins off mW": leaf_pins * 1e3,
        "net saving mW": (saved_pin - gate_cost + removed_power - gate_pins + leaf_pins) * 1e3,
        "net area change um2": gate_area - removed_area,
        "standard cell power mW": standard * 1e3,
    }
    for name, value in figures.items():
        print(f"{name}\t{value:.3f}" if isinstance(value, float) else f"{name}\t{value}")


if __name__ == "__main__":
    try:
        if len(sys.argv) > 3 and sys.argv[1] == "registers":
            registers(sys.argv[2], sys.argv[3], sys.argv[4:])
        elif len(sys.argv) > 7 and sys.argv[1] == "report":
            report(*sys.argv[2:7], sys.argv[7:])
        elif len(sys.argv) == 5 and sys.argv[1] == "activity":
            activity(*sys.argv[2:])
        else:
            sys.exit(__doc__)
    except CountError as error:
        sys.exit(f"clock_gating.py: {error}")
