#!/usr/bin/env python3
"""Usage: netlist_checks.py cells KIT_FOLDER MODEL_FOLDER OUT_FOLDER
       netlist_checks.py chains CHAINS NETLIST OUT.svh
       netlist_checks.py capture CHAINS NETLIST LIBERTY_FOLDER OUT.svh
       netlist_checks.py gates NETLIST
       netlist_checks.py list-fault swap|short|reorder CHAINS OUT
       netlist_checks.py list-fault spare CHAINS OUT NETLIST
       netlist_checks.py netlist-fault bypass|capture|no-read|no-beat|se-low|se-inverted|se-mode NETLIST CHAINS LIBERTY_FOLDER OUT.v
"""

import glob
import gzip
import os
import re
import sys

CHAIN_COUNT = 16
CLOCKS = ("core_clk", "fab_clk")
HEADER = re.compile(r"chain (\d+) clock (\S+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]$")
FLOP = re.compile(r"  (\S+)$")
SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\(")
CLONE = re.compile(r"_clone\d*_\d+$")
# Spare cells of the layout: their flops stay off the chains with clock and data tied.
SPARE_PREFIX = "spare_"


class CheckError(Exception):
    pass


# CELL MODELS
# The kit's Verilog holds the R flavour of each cell only. The netlist also places L and SL
# cells, which differ in threshold voltage alone, so copies under those names are written for
# the simulator. Modules of the project's own models are left out.
MODULE = re.compile(r"^module\s+(\w+)", re.M)


def write_cells(kit, models, out):
    own = set()
    for path in sorted(glob.glob(os.path.join(models, "*.v"))):
        with open(path) as handle:
            own.update(MODULE.findall(handle.read()))
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(kit, "empty.v")]
    for flavour in ("L", "SL"):
        kept = 0
        parts = []
        for path in sources:
            with open(path) as handle:
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", handle.read())
            for chunk in re.split(r"(?=^module\s)", text, flags=re.M):
                name = MODULE.match(chunk)
                if name and name.group(1) in own:
                    chunk = chunk[chunk.index("endmodule") + len("endmodule"):]
                elif name:
                    kept += 1
                parts.append(chunk)
        if kept < 200:
            raise CheckError(f"{kit}: only {kept} cells found")
        with open(os.path.join(out, f"cells_{flavour}.v"), "w") as handle:
            handle.write("".join(parts))
    return sources


# CHAIN LIST
def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            flop = FLOP.match(line)
            if header:
                index, clock, length, scan_in, scan_out = header.groups()
                if not int(index) == int(scan_in) == int(scan_out) == len(chains):
                    raise CheckError(f"{path}:{number}: chain {index} out of order or on other ports")
                if clock not in CLOCKS:
                    raise CheckError(f"{path}:{number}: clock {clock} is not a clock port")
                chains.append({"clock": clock, "length": int(length), "flops": []})
            elif flop and chains:
                chains[-1]["flops"].append(flop.group(1))
            else:
                raise CheckError(f"{path}:{number}: line not understood: {line!r}")
    if len(chains) != CHAIN_COUNT:
        raise CheckError(f"{path}: {len(chains)} chains, the block has {CHAIN_COUNT}")
    seen = set()
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} lists {len(chain['flops'])} flops under length "
                             f"{chain['length']}")
        for name in chain["flops"]:
            if name in seen:
                raise CheckError(f"{path}: {name} stands on two chains or twice on one")
            seen.add(name)
    return chains


def write_chains(chains, out):
    with open(out, "w") as handle:
        for index, chain in enumerate(chains):
            handle.write(f"chain {index} clock {chain['clock']} length {len(chain['flops'])} "
                         f"in scan_in[{index}] out scan_out[{index}]\n")
            for name in chain["flops"]:
                handle.write(f"  {name}\n")


def netlist_name(name):
    # The database escapes brackets and other special characters with a backslash.
    return re.sub(r"\\(.)", r"\1", name)


def scan_flops(text):
    return {match.group(2).lstrip("\\") for match in map(SCAN_FLOP.match, text.splitlines()) if match}


# INCLUDE OF THE SCAN TESTBENCH
def write_include(chains, netlist, out):
    with open(netlist) as handle:
        flops = scan_flops(handle.read())
    if not flops:
        raise CheckError(f"{netlist}: no scan flop found")
    missing = [name for chain in chains for name in chain["flops"] if netlist_name(name) not in flops]
    if missing:
        raise CheckError(f"{len(missing)} listed flops are not scan flops of {netlist}, first {missing[0]}")

    # Register clones share D and SI with their register and stay off the chains, as do the spare
    # flops. Any other scan flop off the list is a fault.
    listed_names = {netlist_name(name) for chain in chains for name in chain["flops"]}
    spares_listed = sorted(name for name in listed_names if name.startswith(SPARE_PREFIX))
    if spares_listed:
        raise CheckError(f"{len(spares_listed)} spare flops are on the chains, first {spares_listed[0]}")
    off_list = flops - listed_names
    spares = {name for name in off_list if name.startswith(SPARE_PREFIX)}
    clones = {name for name in off_list if CLONE.search(name)}
    others = sorted(off_list - spares - clones)
    if others:
        raise CheckError(f"{len(others)} scan flops are on no chain and neither clones nor spares, "
                         f"first {others[0]}")
    listed = sum(len(chain["flops"]) for chain in chains)
    longest = max(chain["length"] for chain in chains)
    lines = [
        "// generated by tb/netlist_checks.py from the flow's scan chain list, do not edit",
        f"localparam int CHAINS = {CHAIN_COUNT};",
        f"localparam int LONGEST = {longest};",
        "localparam int LISTED_LENGTH [CHAINS] = '{%s};" % ", ".join(str(c["length"]) for c in chains),
        "localparam bit LISTED_FAB [CHAINS] = '{%s};"
        % ", ".join("1'b1" if c["clock"] == "fab_clk" else "1'b0" for c in chains),
        "wire flop_state [CHAINS][LONGEST];",
    ]
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain["flops"]):
            lines.append(f"assign flop_state[{index}][{position}] = dut.\\{netlist_name(name)} .QN;")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{out}: {CHAIN_COUNT} chains, {listed} flops, longest {longest}, "
          f"{len(flops) - listed} scan flops of the netlist off the list ({len(clones)} clones, "
          f"{len(spares)} spares named {SPARE_PREFIX}*)")


# CAPTURE
# In the capture cycle (scan_mode 1, scan_en 0, one edge of both clocks) every listed flop whose
# clock comes from its port with an even number of inversions takes D, unless a clock gate on the
# way holds the edge back. With SE low a gate passes the edge when its ENA is 1. D and each gate's
# ENA are rebuilt from the netlist as logic over the listed flops' QN, the held inputs and tie
# cells, with each cell's function from the kit's Liberty, and the bench evaluates that logic on
# the shifted-in state just before the edge.
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
CELL_KIND = re.compile(r"^([A-Z]+)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PASS_CELLS = {"BUF": 0, "HB": 0, "INV": 1, "CKINVDC": 1}
CLOCK_PORTS = ("core_clk", "fab_clk")
# Inputs as scan_shift_tb.sv holds them in the capture cycle.
HELD_PORTS = {"core_rst_n": 1, "fab_rst_n": 1, "scan_mode": 1, "scan_en": 0, "ahb_hready": 1,
              "rec_valid": 0, "src_valid": 0, "edge_valid": 0, "ahb_hsel": 0, "ahb_hwrite": 0}
HELD_BUSES = {"rec_data": (120, 0), "src_data": (120, 0), "edge_data": (32, 0), "ahb_haddr": (12, 0),
              "ahb_htrans": (2, 0), "ahb_hsize": (3, 2), "ahb_hwdata": (32, 0), "scan_in": (16, 0)}
TRACE_LIMIT = 64
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
LIBERTY_TOKEN = re.compile(r"\s*(?:([A-Za-z]\w*)|([!*+()]))")
SV_OPERATOR = {"!": "!", "*": " & ", "+": " | ", "(": "(", ")": ")"}
LEAF_REASONS = {"gate": "clock gate output", "macro": "memory macro output", "other": "plain flop or other cell"}


def held_port(net):
    if net in HELD_PORTS:
        return HELD_PORTS[net]
    match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
    if match and match.group(1) in HELD_BUSES:
        width, value = HELD_BUSES[match.group(1)]
        bit = int(match.group(2))
        if bit < width:
            return (value >> bit) & 1
    return None


def plain(net):
    return net.strip().lstrip("\\").strip()


def constant(net):
    return {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}.get(net)


# Output functions of the kit's combinational cells, by cell name without the Vt suffix. The RVT
# libraries stand for all three Vt, whose functions are the same.
def read_functions(folder):
    functions = {}
    for group in LIBERTY_GROUPS:
        paths = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*"))
        if len(paths) != 1:
            raise CheckError(f"{folder}: {len(paths)} {group} RVT SS libraries where one was expected")
        opener = gzip.open if paths[0].endswith(".gz") else open
        cell = pin = None
        with opener(paths[0], "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
                if match:
                    cell = VT_SUFFIX.sub("", match.group(1))
                    functions[cell] = {}
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1).strip()
    if sum(1 for outputs in functions.values() if outputs) < 100:
        raise CheckError(f"{folder}: functions of only {len(functions)} cells found")
    return functions


def function_inputs(function):
    return sorted({match.group(1) for match in LIBERTY_TOKEN.finditer(function) if match.group(1)})


def sv_function(function, operands):
    parts = []
    position = 0
    while position < len(function):
        match = LIBERTY_TOKEN.match(function, position)
        if not match:
            raise CheckError(f"Liberty function {function!r} not understood at {position}")
        position = match.end()
        if match.group(1):
            parts.append(operands[match.group(1)])
        else:
            parts.append(SV_OPERATOR[match.group(2)])
    return "".join(parts)


def read_netlist(text, functions=None):
    drivers = {}                        # net: (kind, instance, input net or output pin)
    cells = {}                          # instance: (cell, pins)
    functions = functions or {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        name = plain(name)
        cells[name] = (cell, pins)
        kind = CELL_KIND.match(cell).group(1) if CELL_KIND.match(cell) else cell
        base = VT_SUFFIX.sub("", cell)
        if cell.startswith("SDF") and "QN" in pins:
            drivers[pins["QN"]] = ("scan", name, None)
        elif kind in PASS_CELLS and "Y" in pins:
            drivers[pins["Y"]] = (kind, name, pins.get("A"))
        elif kind == "TIEHI" and "H" in pins:
            drivers[pins["H"]] = ("one", name, None)
        elif kind == "TIELO" and "L" in pins:
            drivers[pins["L"]] = ("zero", name, None)
        elif kind == "ICG" and "GCLK" in pins:
            drivers[pins["GCLK"]] = ("gate", name, None)
        elif functions.get(base):
            for pin in functions[base]:
                if pin in pins:
                    drivers[pins[pin]] = ("logic", name, pin)
        elif cell.startswith("fakeram") and "rd_out" in pins:
            for net in pins["rd_out"].strip("{}").split(","):
                drivers[plain(net)] = ("macro", name, None)
        else:
            for pin in ("Y", "QN", "Q", "CON", "SN"):
                if pin in pins:
                    drivers[pins[pin]] = ("other", name, None)
    for target, source in ASSIGN.findall(text):
        drivers.setdefault(plain(target), ("assign", None, plain(source)))
    return drivers, cells


def trace(drivers, net):
    """Source of a net through buffers and inverters: (kind, name or value, inversions)."""
    inverted = 0
    for _ in range(TRACE_LIMIT):
        if constant(net) is not None:
            return "constant", constant(net), inverted
        driver = drivers.get(net)
        if driver is None:
            value = held_port(net)
            if value is not None:
                return "constant", value, inverted
            return ("port", net, inverted) if net in CLOCK_PORTS else ("unknown", net, inverted)
        kind, name, source = driver
        if kind in PASS_CELLS:
            inverted ^= PASS_CELLS[kind]
            net = source
        elif kind == "assign":
            net = source
        elif kind == "scan":
            return "flop", name, inverted
        elif kind in ("one", "zero"):
            return "constant", int(kind == "one"), inverted
        else:
            return kind, name, inverted
    return "unknown", net, inverted


def clock_path(drivers, cells, net):
    """Clock port (None if another source), inversions and the clock gates from the port on."""
    gates = []
    inverted = 0
    for _ in range(TRACE_LIMIT):
        kind, source, flips = trace(drivers, net)
        inverted ^= flips
        if kind != "gate":
            return (source if kind == "port" else None), inverted, gates
        gates.insert(0, source)
        net = cells[source][1].get("CLK", "")
    return None, inverted, gates


class Cones:
    """Each net's logic back to listed flops, held inputs and ties, as wires over flop_state."""

    def __init__(self, drivers, cells, functions, place, twins):
        self.drivers = drivers
        self.cells = cells
        self.functions = functions
        self.place = place
        self.twins = twins
        self.memo = {}                  # net: (True, expression) or (False, reason)
        self.lines = []

    def expression(self, net):
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf, inputs = self.step(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            waiting = [name for name in inputs if name not in self.memo]
            if waiting:
                if current in visiting:
                    raise CheckError(f"combinational loop through {current}")
                visiting.add(current)
                stack.extend(waiting)
                continue
            stack.pop()
            visiting.discard(current)
            self.memo[current] = self.combine(current, inputs)
        return self.memo[net]

    def step(self, net):
        """A leaf's result and no inputs, or None and the input nets of its driver."""
        value = constant(net)
        if value is not None:
            return (True, f"1'b{value}"), []
        driver = self.drivers.get(net)
        if driver is None:
            value = held_port(net)
            if value is not None:
                return (True, f"1'b{value}"), []
            return (False, "clock port" if net in CLOCK_PORTS else "undriven net or free input"), []
        kind, name, detail = driver
        if kind in PASS_CELLS or kind == "assign":
            return None, [detail]
        if kind == "scan":
            name = self.twins.get(name, name)
            if name not in self.place:
                return (False, "unlisted flop"), []
            chain, position = self.place[name]
            return (True, f"flop_state[{chain}][{position - 1}]"), []
        if kind in ("one", "zero"):
            return (True, f"1'b{int(kind == 'one')}"), []
        if kind == "logic":
            cell, pins = self.cells[name]
            function = self.functions[VT_SUFFIX.sub("", cell)][detail]
            missing = [pin for pin in function_inputs(function) if pin not in pins]
            if missing:
                raise CheckError(f"{name} ({cell}) has no net on {missing[0]}")
            return None, [pins[pin] for pin in function_inputs(function)]
        return (False, LEAF_REASONS.get(kind, "other cell")), []

    def combine(self, net, inputs):
        for name in inputs:
            if not self.memo[name][0]:
                return self.memo[name]
        kind, name, detail = self.drivers[net]
        if kind == "assign":
            return self.memo[detail]
        if kind in PASS_CELLS:
            source = self.memo[detail][1]
            return True, f"!{source}" if PASS_CELLS[kind] else source
        cell, pins = self.cells[name]
        function = self.functions[VT_SUFFIX.sub("", cell)][detail]
        operands = {pin: self.memo[pins[pin]][1] for pin in function_inputs(function)}
        node = f"node_{len(self.lines)}"
        self.lines.append(f"wire {node} = {sv_function(function, operands)};")
        return True, node


def capture_checks(chains, text, functions):
    drivers, cells = read_netlist(text, functions)
    place = {}
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain["flops"], 1):
            place[netlist_name(name)] = (index, position)
    if not place:
        raise CheckError("no listed flops")

    # A register clone is a scan flop off the list that shares the scan input and the clock port
    # of a listed flop (through buffers), so it leaves the shift with that flop's value.
    sources = {}
    for name, (cell, pins) in cells.items():
        if cell.startswith("SDF"):
            kind, source, inverted = trace(drivers, pins.get("SI", ""))
            port = clock_path(drivers, cells, pins.get("CLK", ""))[0]
            if kind == "flop" and port:
                sources.setdefault((source, inverted, port), []).append(name)
    twins = {}
    for names in sources.values():
        listed = [name for name in names if name in place]
        if len(listed) == 1:
            twins.update((name, listed[0]) for name in names if name not in place)

    cones = Cones(drivers, cells, functions, place, twins)
    checks = []                         # (chain, position, D, clocked, gated)
    counts = {}
    for name, (index, position) in sorted(place.items(), key=lambda item: item[1]):
        if name not in cells:
            raise CheckError(f"listed flop {name} not found in the netlist")
        cell, pins = cells[name]
        port, inverted, gates = clock_path(drivers, cells, pins.get("CLK", ""))
        group = "gated" if gates else "ungated"
        if port is None or inverted:
            reason = "inverted clock" if port else "clock from no port"
            counts[(group, reason)] = counts.get((group, reason), 0) + 1
            continue
        terms = [cones.expression(pins.get("D", ""))]
        terms += [cones.expression(cells[gate][1].get("ENA", "")) for gate in gates]
        failed = [term[1] for term in terms if not term[0]]
        if failed:
            reason = ("D: " if not terms[0][0] else "gate enable: ") + failed[0]
            counts[(group, reason)] = counts.get((group, reason), 0) + 1
            continue
        clocked = " & ".join(term[1] for term in terms[1:]) or "1'b1"
        checks.append((index, position, terms[0][1], clocked, bool(gates)))
    if not checks:
        raise CheckError("no listed flop with a predictable capture")
    return checks, place, cells, counts, cones.lines


def write_capture(chains, netlist, liberty, out):
    with open(netlist) as handle:
        checks, place, _, counts, nodes = capture_checks(chains, handle.read(), read_functions(liberty))

    def table(column):
        return ", ".join(str(int(check[column])) for check in checks)

    lines = [
        "// generated by tb/netlist_checks.py from the netlist, the kit's Liberty and the flow's scan chain "
        "list, do not edit",
        f"localparam int CAPTURES = {len(checks)};",
        "// chain and position (from 1) of each checked flop",
        "localparam int CAPTURE_CHAIN [CAPTURES] = '{%s};" % table(0),
        "localparam int CAPTURE_POSITION [CAPTURES] = '{%s};" % table(1),
        "// 1 where clock gates stand between the flop and its port",
        "localparam bit CAPTURE_GATED [CAPTURES] = '{%s};" % table(4),
        "// D of each checked flop, and whether every gate above it passes the edge",
        "wire capture_data [CAPTURES];",
        "wire capture_clocked [CAPTURES];",
    ]
    lines += nodes
    for index, check in enumerate(checks):
        lines.append(f"assign capture_data[{index}] = {check[2]};")
        lines.append(f"assign capture_clocked[{index}] = {check[3]};")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    gated = sum(1 for check in checks if check[4])
    left = []
    for group in ("gated", "ungated"):
        reasons = sorted(((count, reason) for (side, reason), count in counts.items() if side == group),
                         reverse=True)
        total = sum(count for count, _ in reasons)
        left.append(f"{total} {group}" + (" (" + ", ".join(f"{count} {reason}" for count, reason in reasons)
                                          + ")" if reasons else ""))
    print(f"{out}: {len(checks)} of {len(place)} listed flops checked at capture, {gated} behind clock gates "
          f"and {len(checks) - gated} not, over {len(nodes)} logic cells; left out: " + "; ".join(left))


# CLOCK GATE TEST ENABLES
# Every clock gate's SE must come from the port scan_en through repeaters alone, so that shift
# opens the gate and capture leaves it to ENA. Timing repair rebuffers the tree with inverter
# pairs, so inverters are taken as long as their number is even.
def test_enable_source(drivers, net):
    repeaters = 0
    inverted = 0
    for _ in range(TRACE_LIMIT):
        if constant(net) is not None:
            return f"constant {constant(net)}", repeaters
        driver = drivers.get(net)
        if driver is None:
            if net != "scan_en":
                return f"port or undriven net {net}", repeaters
            return ("scan_en inverted" if inverted else "scan_en"), repeaters
        kind, name, source = driver
        if kind == "assign":
            net = source
        elif kind in PASS_CELLS:
            repeaters += 1
            inverted ^= PASS_CELLS[kind]
            net = source
        elif kind in ("one", "zero"):
            return f"tie cell {name}", repeaters
        else:
            return f"{kind} cell {name}", repeaters
    return f"no end after {TRACE_LIMIT} cells", repeaters


def check_gates(netlist):
    with open(netlist) as handle:
        drivers, cells = read_netlist(handle.read())
    gates = sorted(name for name, (cell, _) in cells.items() if cell.startswith("ICG"))
    if not gates:
        raise CheckError(f"{netlist}: no clock gate found")
    wrong = []
    depths = []
    for name in gates:
        pins = cells[name][1]
        if "SE" not in pins:
            wrong.append((name, "SE not connected"))
            continue
        source, buffers = test_enable_source(drivers, pins["SE"])
        if source == "scan_en":
            depths.append(buffers)
        else:
            wrong.append((name, f"SE from {source} after {buffers} buffers or inverters"))
    for name, reason in wrong[:5]:
        print(f"gate {name}: {reason}")
    if wrong:
        print(f"GATES FAIL: {len(wrong)} of {len(gates)} clock gates have SE off scan_en")
        return False
    print(f"GATES PASS: {len(gates)} clock gates with SE on scan_en through {min(depths)} to {max(depths)} "
          "buffers or inverters")
    return True


# FAULTY COPIES
def list_fault(kind, chains, netlist=None):
    if kind == "spare":
        # A spare flop takes the place of chain 0's first flop.
        with open(netlist) as handle:
            spares = sorted(name for name in scan_flops(handle.read()) if name.startswith(SPARE_PREFIX))
        if not spares:
            raise CheckError(f"{netlist}: no spare flop named {SPARE_PREFIX}*")
        chains[0]["flops"][0] = spares[0]
    elif kind == "swap":
        # Two chains of the same length, so only the flops' order can tell them apart.
        chains[3]["flops"], chains[4]["flops"] = chains[4]["flops"], chains[3]["flops"]
    elif kind == "short":
        # The last flop of chain 14 moves to the end of chain 13, so the list still names every
        # flop once and both lengths are one off.
        chains[13]["flops"].append(chains[14]["flops"].pop())
    elif kind == "reorder":
        # Flops 801 to 864 of chain 5 in reverse order. Every chain keeps its flops and its length,
        # as in a list left over from before the chains were stitched again by clock leaf.
        chains[5]["flops"][800:864] = chains[5]["flops"][800:864][::-1]
    else:
        raise CheckError(f"unknown fault {kind}")
    return chains


def instance_span(text, name):
    start = text.find(f"\\{name} ")
    if start < 0:
        start = text.find(f" {name} ")
    if start < 0:
        raise CheckError(f"instance {name} not found")
    end = text.find(");", start)
    return start, end


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, lambda match: replacement, text)
    if count != 1:
        raise CheckError(f"{what}: {count} matches where one was expected")
    return result


GATE_TEST_ENABLE = re.compile(r"(ICG\w+\s+(\\\S+|\w+)\s*\((?:(?!\);).)*?\.SE\()([^()]*)(\))", re.S)


# The first inferred gate by name; the RTL's own gates end in u_icg.
def first_inferred_gate(text):
    gates = sorted(match.group(2).lstrip("\\") for match in GATE_TEST_ENABLE.finditer(text))
    inferred = [name for name in gates if not name.endswith("u_icg")]
    if not inferred:
        raise CheckError("no inferred clock gate found")
    return inferred[0]


def netlist_fault(kind, text, chains, functions):
    if kind == "se-low":
        gate = first_inferred_gate(text)
        start, end = instance_span(text, gate)
        block = replace_once(text[start:end], r"\.SE\([^()]*\)", ".SE(1'b0)", f"SE of {gate}")
        return text[:start] + block + text[end:]
    if kind == "se-inverted":
        # One inverter more between the scan_en tree and the gate.
        gate = first_inferred_gate(text)
        start, end = instance_span(text, gate)
        tree = re.search(r"\.SE\(([^()]*)\)", text[start:end])
        block = replace_once(text[start:end], r"\.SE\([^()]*\)", ".SE(se_fault_net)", f"SE of {gate}")
        text = text[:start] + block + text[end:]
        inverter = f" wire se_fault_net;\n INVx1_ASAP7_75t_L se_fault_inverter (.A({tree.group(1)}), .Y(se_fault_net));"
        return replace_once(text, r"\nendmodule", f"\n{inverter}\nendmodule", "end of the top")
    if kind == "se-mode":
        # Every gate's SE on scan_mode, which is 1 in capture too, so every gate passes the edge.
        gates = len(re.findall(r"^\s*ICG\w+\s", text, re.M))
        result, count = GATE_TEST_ENABLE.subn(r"\g<1>scan_mode\g<4>", text)
        if count == 0 or count != gates:
            raise CheckError(f"SE found on {count} of {gates} clock gates")
        return result
    if kind == "capture":
        # The first 32 checked flops fed by a listed flop get D tied low instead, so at least one
        # of them captures against its prediction for any pattern but a rare one.
        checks, place, cells, _, _ = capture_checks(chains, text, functions)
        names = {position: name for name, position in place.items()}
        targets = [names[check[:2]] for check in checks if not check[4] and "1'b" not in check[2]][:32]
        for name in targets:
            start, end = instance_span(text, name)
            block = replace_once(text[start:end], r"\.D\([^()]*\)", ".D(1'b0)", f"D input of {name}")
            text = text[:start] + block + text[end:]
        return text
    if kind == "bypass":
        # The flop after position 800 of chain 7 takes that flop's scan input, so the chain
        # loses one stage and the polarity at scan_out turns over.
        skipped = netlist_name(chains[7]["flops"][799])
        follower = netlist_name(chains[7]["flops"][800])
        start, end = instance_span(text, skipped)
        scan_input = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not scan_input:
            raise CheckError(f"{skipped} has no scan input")
        start, end = instance_span(text, follower)
        block = replace_once(text[start:end], r"\.SI\([^()]*\)", f".SI({scan_input.group(1)})",
                             f"scan input of {follower}")
        return text[:start] + block + text[end:]
    if kind == "no-read":
        # Every 256x128 macro loses its enable, so the window reads nothing from them.
        pattern = re.compile(r"(fakeram_256x128\s+\\\S+\s+\(.*?\.ce_in\()([^()]*)(\))", re.S)
        result, count = pattern.subn(r"\g<1>1'b0\g<3>", text)
        if count != 10:
            raise CheckError(f"{count} enables of 256x128 macros found, the block has 10")
        return result
    if kind == "no-beat":
        # dbk_valid is driven either through a cell pin or by an assign.
        if re.search(r"\n\s*assign dbk_valid = ", text):
            text = replace_once(text, r"\n\s*assign dbk_valid = [^;]*;", "\n", "assign of dbk_valid")
        else:
            text = replace_once(text, r"\(\s*dbk_valid\s*\)", "(dbk_valid_cut)", "driver of dbk_valid")
        return replace_once(text, r"\nendmodule", "\n assign dbk_valid = 1'b0;\nendmodule", "end of the top")
    raise CheckError(f"unknown fault {kind}")


def main(arguments):
    try:
        if len(arguments) == 5 and arguments[1] == "cells":
            for path in write_cells(arguments[2], arguments[3], arguments[4]):
                print(path)
        elif len(arguments) == 5 and arguments[1] == "chains":
            write_include(read_chains(arguments[2]), arguments[3], arguments[4])
        elif len(arguments) == 6 and arguments[1] == "capture":
            write_capture(read_chains(arguments[2]), arguments[3], arguments[4], arguments[5])
        elif len(arguments) == 3 and arguments[1] == "gates":
            return 0 if check_gates(arguments[2]) else 1
        elif len(arguments) in (5, 6) and arguments[1] == "list-fault":
            write_chains(list_fault(arguments[2], read_chains(arguments[3]), *arguments[5:]), arguments[4])
        elif len(arguments) == 7 and arguments[1] == "netlist-fault":
            with open(arguments[3]) as handle:
                text = handle.read()
            functions = read_functions(arguments[5]) if arguments[2] == "capture" else None
            text = netlist_fault(arguments[2], text, read_chains(arguments[4]), functions)
            with open(arguments[6], "w") as handle:
                handle.write(text)
        else:
            print(__doc__.strip(), file=sys.stderr)
            return 2
    except (CheckError, OSError) as error:
        print(f"netlist_checks.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
