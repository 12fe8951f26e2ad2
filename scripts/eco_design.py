#!/usr/bin/env python3
"""Design description of the ECO's patched sources."""

import json
import os
import pathlib
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: eco_design.py DESIGN_JSON PATCHED_SOURCES OUT_JSON")
    source, patched, out = (pathlib.Path(arg) for arg in sys.argv[1:])
    design = json.loads(source.read_text())
    prefix = pathlib.Path(os.path.relpath(patched, os.getcwd()))
    if prefix.parts[0] == "..":
        raise SystemExit(f"eco_design: {patched} lies outside the project")

    # Point the RTL, model and specification at the patched copy
    files = []
    for name in design["files"]:
        path = prefix / name
        if not path.is_file():
            raise SystemExit(f"eco_design: {path} is missing")
        files.append(str(path))
    design["files"] = files
    design["model"] = str(prefix / design["model"])
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {out} names {len(files)} patched RTL files")


if __name__ == "__main__":
    main()
