#!/usr/bin/env python3
"""Spare cells that a metal-only ECO used and left, by module and region."""

import argparse
import collections
import csv
import re
import sys



def module_cells(def_path):
    # Count each module's cells in the layout that the ECO started from
    cells = collections.Counter()
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(spare_\d+)_[a-z0-9]+\s", line)
                if match:
                    cells[match.group(1)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modules", required=True, help="spares.tsv of the stage that placed them")
    parser.add_argument("--start-def", required=True, help="the routed layout that the ECO started from")
    parser.add_argument("--changes", required=True, help="meco_changes.txt of the ECO stage")
    parser.add_argument("--out", help="table of the used modules, for the record")
    arguments = parser.parse_args()

    # Read the modules and the cells the ECO took
    print(f"spare_usage: reading {arguments.modules} and {arguments.changes}", flush=True)
    with open(arguments.modules) as handle:
        modules = {row["module"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not modules:
        sys.exit("spare_usage: no module in the placement's list")
    cells = module_cells(arguments.start_def)
    if set(cells) != set(modules):
        sys.exit(f"spare_usage: the start layout holds {len(cells)} modules, the placement's list {len(modules)}")
    used = collections.defaultdict(list)
    nets = {}
    with open(arguments.changes) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "used":
                continue
            if len(words) != 6:
                sys.exit(f"spare_usage: can't read {line.strip()!r}")
            name, master, net = words[1], words[2], words[5]
            match = re.fullmatch(r"(spare_\d+)_([a-z0-9]+)", name)
            if not match or match.group(1) not in modules:
                sys.exit(f"spare_usage: {name} is no cell of a placed spare module")
            used[match.group(1)].append((match.group(2), master, net))
            nets[name] = net
    if not used:
        sys.exit("spare_usage: the ECO's record names no spare")

    # Count by module, by grid and by clock domain
    total_cells = sum(cells.values())
    used_cells = sum(len(cells) for cells in used.values())
    by_domain = collections.Counter()
    by_grid = collections.Counter()
    for module, taken in used.items():
        by_domain[modules[module]["domain"]] += len(taken)
        by_grid[modules[module]["grid"]] += len(taken)
    print(f"spare_usage: {used_cells} of {total_cells} spare cells used, in {len(used)} of {len(modules)} modules; "
          f"{total_cells - used_cells} left")
    print(f"spare_usage: used by domain {dict(sorted(by_domain.items()))}, by grid {dict(sorted(by_grid.items()))}")
    rows = []
    for module in sorted(used):
        row = modules[module]
        roles = " ".join(sorted(role for role, _, _ in used[module]))
        rows.append((module, row["grid"], row["domain"], row["unit"], row["x_um"], row["y_um"],
                     str(len(used[module])), str(cells[module] - len(used[module])), roles))
        print(f"spare_usage: {module} {row['grid']:7} {row['domain']:7} at {row['x_um']:>6}, {row['y_um']:>6} um: "
              f"{len(used[module])} used ({roles})")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("module\tgrid\tdomain\tunit\tx_um\ty_um\tused\tleft\troles\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
