#!/usr/bin/env python3
"""Port slack by group"""

import argparse
import pathlib
import re
import sys

GROUPS = [("adc_*", "input"), ("dsp_*", "output"), ("cfg_*", "input"), ("cfg_*", "output")]
PORT = re.compile(r"^(adc|dsp|cfg)_[A-Za-z0-9_\[\]]+$")


def worst_slacks(table):
    # Take the worst setup and hold slack of every port group from one timing table
    worst = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise ValueError(f"{table}:{number}: slack line with {len(fields)} fields")
        kind = "hold" if fields[1] == "min" else "setup"
        slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
        for name, direction in ((startpoint, "input"), (endpoint, "output")):
            if PORT.match(name):
                key = (name[:3] + "_*", direction, kind)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, startpoint, endpoint)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=pathlib.Path, help="the timing folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "capture"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    arguments = parser.parse_args()

    failed = False
    for mode in arguments.modes:
        for corner in arguments.corners:
            table = arguments.timing / mode / corner / "sta.tsv"
            print(f"port_slack: reading {table}")
            try:
                worst = worst_slacks(table)
            except (OSError, ValueError) as error:
                print(f"port_slack: FAIL, {error}")
                failed = True
                continue

            # Report each group, and fail on a group with no timed path
            for group, direction in GROUPS:
                for kind in ("setup", "hold"):
                    key = (group, direction, kind)
                    if key not in worst:
                        print(f"port_slack: FAIL, {mode} {corner}: no {kind} path at the {direction} ports {group}")
                        failed = True
                        continue
                    slack, startpoint, endpoint = worst[key]
                    print(f"{mode:8} {corner}  {group:6} {direction:7} {kind:6} {slack * 1000:9.1f} ps  "
                          f"{startpoint} to {endpoint}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
