#!/usr/bin/env python3
"""Writes the ECO's design description: the patched copy's, with the bench files taken
from the copy and the RTL from the project, which the ECO leaves as released."""
import json
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: design.py COPY OUT.json")
copy = Path(sys.argv[1])
design = json.loads((copy / "design.json").read_text())


def from_copy(path):
    if path.startswith("rtl/"):
        return path
    if not (copy / path).exists():
        sys.exit(f"design: {path} is not in the copy {copy}")
    return str(copy / path)


design["bench"]["files"] = [from_copy(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [from_copy(path) for path in design["bench"]["inc"]]
design["model"] = from_copy(design["model"])
Path(sys.argv[2]).write_text(json.dumps(design, indent=2) + "\n")
