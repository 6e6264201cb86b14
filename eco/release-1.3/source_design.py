#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Point the design.json of a patched source copy at the copy's own files, "
                "with paths from the repository root.")
parser.add_argument("copy", help="the patched copy as it is built")
parser.add_argument("final", help="where the copy will stand, relative to the repository root")
args = parser.parse_args()

copy = Path(args.copy)
design_file = copy / "design.json"
design = json.loads(design_file.read_text())


def in_copy(path):
    if not (copy / path).exists():
        sys.exit(f"source_design.py: {path} has no copy in {copy}")
    return str(Path(args.final) / path)


# PATHS THAT THE COPY HOLDS
design["files"] = [in_copy(path) for path in design["files"]]
design["inc"] = [in_copy(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [in_copy(path) for path in design["bench"][key]]
design["spec"] = in_copy(design["spec"])

design_file.write_text(json.dumps(design, indent=2) + "\n")
