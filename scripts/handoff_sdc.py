#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Copies the mode SDCs and the file they source into a folder without the "
                    "set_driving_cell lines, for the timing models.")
    parser.add_argument("--out", required=True, type=Path, help="folder of the copies")
    parser.add_argument("sdc", nargs="+", type=Path)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    removed = 0
    for path in arguments.sdc:
        kept = []
        lines = path.read_text().splitlines()
        for number, line in enumerate(lines, 1):
            if re.match(r"\s*set_driving_cell\b", line):
                # A continued line would leave its tail behind as a command of its own.
                if line.rstrip().endswith("\\"):
                    print(f"{path}:{number}: set_driving_cell continues on the next line", file=sys.stderr)
                    return 1
                print(f"{path}:{number}: removed: {line.strip()}")
                removed += 1
                continue
            kept.append(line)
        (arguments.out / path.name).write_text("\n".join(kept) + "\n")
    print(f"{removed} set_driving_cell lines removed from {len(arguments.sdc)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
