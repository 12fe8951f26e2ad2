#!/usr/bin/env python3
"""Ring the spare cells that an ECO used on a picture of the die."""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout the picture shows")
    parser.add_argument("--changes", required=True, help="meco_changes.txt, whose 'used' lines give the cells")
    parser.add_argument("--picture", required=True, help="picture of the die alone")
    parser.add_argument("--resolution", type=float, required=True, help="um a pixel")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the die's height, which flips the layout's y into the picture's rows
    units = height = None
    with open(arguments.def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                height = (numbers[3] - numbers[1]) / units
                break
    if units is None or height is None:
        sys.exit(f"mark_picture: no units or die area in {arguments.def_path}")

    # Ring each used cell
    rings = []
    with open(arguments.changes) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "used":
                x = float(words[3]) / arguments.resolution
                y = (height - float(words[4])) / arguments.resolution
                rings.append(f"circle {x:.0f},{y:.0f} {x + 7:.0f},{y:.0f}")
    if not rings:
        sys.exit("mark_picture: the changes name no used cell")
    print(f"mark_picture: {len(rings)} cells ringed on {arguments.out}", flush=True)
    subprocess.run(["convert", arguments.picture, "-fill", "none", "-stroke", "white", "-strokewidth", "2",
                    "-draw", " ".join(rings), "-colors", "16", arguments.out], check=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
