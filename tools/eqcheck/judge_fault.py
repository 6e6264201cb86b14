#!/usr/bin/env python3
"""Tell whether an eqcheck run on a damaged netlist found the fault: exit 0 if it did."""
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("cells", help="the registers whose data the fault changes, one a line")
    parser.add_argument("exit_code", type=int)
    args = parser.parse_args()

    if args.exit_code == 1:
        print("judge_fault.py: found, the designs differ")
        return
    if args.exit_code != 2:
        sys.exit(f"judge_fault.py: eqcheck ended with exit {args.exit_code}, which finds nothing")

    # eqcheck found no trace from power-up. The fault still counts as found where the register
    # map, which holds on the undamaged netlist, breaks at a register that the fault changed.
    cells = Path(args.cells).read_text().split()
    if not cells:
        sys.exit(f"judge_fault.py: {args.cells} names no register")
    hints = json.loads(Path(args.report).read_text()).get("hints", "")
    false = re.search(r"false under this relation: (.*?);", hints)
    if not false:
        sys.exit("judge_fault.py: no answer, and no step of the register map is false")
    named = [cell for cell in cells if cell in false.group(1)]
    if not named:
        sys.exit(f"judge_fault.py: no answer, and the map breaks elsewhere: {false.group(1)[:300]}")
    print(f"judge_fault.py: found, no trace (exit 2), the register map breaks at {', '.join(named)}")


if __name__ == "__main__":
    main()
