#!/usr/bin/env python3
"""Lay out an eqcheck run of a netlist against the RTL, and write its job file."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "lanai_dbf"
TEMPLATE = Path(__file__).with_name("job.yaml.in")
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def drop_scan_out(text):
    """Take scan_out off the top's port list and keep its drivers on an inner wire."""
    header = re.search(r"module\s+%s\s*\((.*?)\);" % TOP, text, re.S)
    if not header:
        sys.exit(f"make_job.py: no module {TOP} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("make_job.py: scan_out is not a port of the netlist")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[15:0\]\s*)scan_out\s*;", r"wire\1scan_out;", text)
    if count != 1:
        sys.exit(f"make_job.py: found {count} declarations of the output scan_out, not one")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_dir")
    parser.add_argument("netlist")
    parser.add_argument("stages")
    parser.add_argument("budget_s", type=int)
    parser.add_argument("rtl", nargs="*")
    parser.add_argument("--golden", help="a netlist proved against the RTL, in place of the RTL")
    parser.add_argument("--clones", help="the layout's clone report, with --golden")
    parser.add_argument("--spares", help="name prefix of the layout's spare cells, with --golden")
    parser.add_argument("--gate-copies", help="the layout's report of clock gate copies, with --golden")
    args = parser.parse_args()
    if not args.golden and not args.rtl:
        sys.exit("make_job.py: give the RTL or --golden")
    if bool(args.golden) != bool(args.clones):
        sys.exit("make_job.py: --golden and --clones go together")
    libraries = os.environ["LIBERTY_FILES"].split()
    if not Path(args.netlist).is_file():
        sys.exit(f"make_job.py: no netlist {args.netlist}")

    # eqcheck refuses paths through a link and inputs in its own folder.
    shutil.rmtree(args.run_dir, ignore_errors=True)
    run_dir = Path(args.run_dir).resolve()
    inputs = run_dir / "in"
    inputs.mkdir(parents=True)

    settle = ""
    if args.golden:
        # A netlist against the netlist it was laid out from. Each register keeps its name and
        # each clone is paired with its source, by the map below.
        if not Path(args.golden).is_file():
            sys.exit(f"make_job.py: no golden netlist {args.golden}")
        (inputs / "golden.v").write_text(drop_scan_out(Path(args.golden).read_text()))
        golden = "'in/golden.v'"
        candidate = "'in/netlist.v'"
        golden_x = "free"
        hints = "['in/map']"

        # A clone powers up apart from its source and joins it at the first edge of its clock,
        # so one edge of each clock passes before outputs count. Under mode settled eqcheck
        # proved the step of this map but not that the designs reach it from power-up.
        mode = "replace"
        settle = "settle_on: each_clock\nsettle_ticks: 1"
    else:
        # scan_out is tied low in the RTL and carries the chains after layout, so neither design
        # compares it.
        findings = run_dir / "findings.txt"
        command = ["tools/synthesize", "ref", "--top", TOP, "--remove-port", "scan_out",
                   "-o", str(inputs / "reference.v"), "--findings", str(findings)]
        for library in libraries:
            command += ["--lib", library]
        subprocess.run(command + args.rtl, check=True)

        # Where the RTL leaves a value open (x, a read past an end, full_case), the netlist may hold
        # any value there, so the golden's x must count as don't-care or the proof stays open.
        open_values = [line for line in findings.read_text().splitlines()
                       if line.split(" ", 1)[0] in OPEN_VALUES]
        for line in open_values:
            print(f"make_job.py: the RTL leaves a value open: {line}")
        golden_x = "dont_care" if open_values else "free"
        golden = "['in/reference.v', 'in/reference.v.boxes']"
        candidate = "['in/netlist.v', 'in/reference.v.boxes']"
        mode = "replace"
        hints = "['in/stages']"
        shutil.copytree(args.stages, inputs / "stages")

    netlist = Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(drop_scan_out(netlist))
    if args.golden:
        command = [str(Path(__file__).with_name("register_map.py")), str(inputs / "golden.v"),
                   str(inputs / "netlist.v"), args.clones, str(inputs / "map" / "hints.lec")]
        for library in libraries:
            command += ["--lib", library]
        if args.spares:
            command += ["--spares", args.spares]
        if args.gate_copies:
            command += ["--gate-copies", args.gate_copies]
        subprocess.run(command, check=True)

    job = TEMPLATE.read_text()
    job = job.replace("@LIBERTY@", ", ".join(f"'{library}'" for library in libraries))
    job = job.replace("@BUDGET@", str(args.budget_s))
    job = job.replace("@GOLDEN_X@", golden_x)
    job = job.replace("@GOLDEN@", golden).replace("@CANDIDATE@", candidate)
    job = job.replace("@MODE@", mode).replace("@HINTS@", hints)
    job = job.replace("@SETTLE@\n", settle + "\n" if settle else "")
    (run_dir / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
