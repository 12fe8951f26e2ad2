#!/usr/bin/env python3
"""Worst setup at SS of one routed layout, timed once with sign-off's parasitics and once with the flow's

Both sessions are the worst-path sessions of scripts/worst_paths.tcl on the same DEF, Liberty and
constraints; only the SPEF differs. The script also sums each SPEF's net capacitance and resistance.
"""

import argparse
import concurrent.futures
import pathlib
import sys
import types

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import worst_paths  # noqa: E402

SOURCES = ["signoff", "flow"]


def spef_totals(path):
    # Sum the total capacitance of every net, count coupling and ground capacitances, and sum the resistances
    nets, total_pf, coupling, ground, resistors, total_ohm = 0, 0.0, 0, 0, 0, 0.0
    units = {}
    section = ""
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*C_UNIT", "*R_UNIT") and len(fields) == 3:
                units[fields[0]] = (float(fields[1]), fields[2])
            elif fields[0] == "*D_NET" and len(fields) == 3:
                nets += 1
                total_pf += float(fields[2])
            elif fields[0] in ("*CAP", "*RES", "*CONN", "*END"):
                section = fields[0]
            elif section == "*CAP" and fields[0].isdigit():
                if len(fields) == 4:
                    coupling += 1
                elif len(fields) == 3:
                    ground += 1
                else:
                    raise ValueError(f"{path}:{number}: can't read the capacitance '{line.strip()[:80]}'")
            elif section == "*RES" and fields[0].isdigit():
                if len(fields) != 4:
                    raise ValueError(f"{path}:{number}: can't read the resistance '{line.strip()[:80]}'")
                resistors += 1
                total_ohm += float(fields[3])
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        raise ValueError(f"{path}: units {units} are not 1 PF and 1 OHM")
    if nets == 0:
        raise ValueError(f"{path}: no net")
    return {"nets": nets, "total_pf": total_pf, "coupling": coupling, "ground": ground,
            "resistors": resistors, "total_ohm": total_ohm}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=pathlib.Path, required=True, help="folder with the routed 6_final.def")
    parser.add_argument("--flow-spef", type=pathlib.Path, required=True, help="the flow's extracted SPEF")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--macros", type=pathlib.Path, required=True)
    parser.add_argument("--platform", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--sdc", nargs="+", default=["constraints/vologda_cfo.sdc"], help="relative to the project")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--reuse", action="store_true", help="compare the sessions' tables from an earlier run")
    arguments = parser.parse_args()

    spefs = {"signoff": arguments.signoff / "parasitics" / "SS.spef", "flow": arguments.flow_spef}
    for path in [arguments.flow / "6_final.def", *spefs.values()]:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"parasitics: FAIL, missing {path}")
            return 1

    # What the two SPEFs hold, read first, so that a SPEF in other units stops the comparison
    totals = {}
    for source in SOURCES:
        try:
            totals[source] = spef_totals(spefs[source])
        except ValueError as error:
            print(f"parasitics: FAIL, {error}")
            return 1

    # One worst-path session for each SPEF, each in its own folder with the SPEF as parasitics/SS.spef
    sessions = {}
    for source in SOURCES:
        folder = arguments.out / source
        (folder / "parasitics").mkdir(parents=True, exist_ok=True)
        link = folder / "parasitics" / "SS.spef"
        link.unlink(missing_ok=True)
        link.symlink_to(spefs[source].resolve())
        sessions[source] = types.SimpleNamespace(flow=arguments.flow, macros=arguments.macros, signoff=folder,
                                                 platform=arguments.platform, out=folder, sdc=arguments.sdc,
                                                 openroad=arguments.openroad, timeout=arguments.timeout)
    if arguments.reuse:
        problems = {source: "" for source in SOURCES}
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(SOURCES)) as pool:
            futures = {source: pool.submit(worst_paths.run_session, sessions[source], arguments.mode, "SS")
                       for source in SOURCES}
            problems = {source: future.result() for source, future in futures.items()}
    failed = [f"{source}: {problem}" for source, problem in problems.items() if problem]
    if failed:
        for problem in failed:
            print(f"parasitics: FAIL, {problem}")
        return 1

    # Worst setup of each clock and class with each SPEF
    worst, paths = {}, {}
    for source in SOURCES:
        table = sessions[source].out / f"{arguments.mode}_SS.tsv"
        try:
            rows, _, overall = worst_paths.read_session(table, arguments.mode, "SS")
        except (OSError, ValueError) as error:
            print(f"parasitics: FAIL, {error}")
            return 1
        if "setup" not in overall:
            print(f"parasitics: FAIL, {table} has no worst setup")
            return 1
        worst[source] = overall["setup"]
        paths[source] = {(row["clock"], row["class"]): row for row in rows if row["check"] == "setup"}
    keys = sorted(set(paths["signoff"]) & set(paths["flow"]))
    if not keys:
        print("parasitics: FAIL, the two sessions share no clock and class")
        return 1
    print(f"parasitics: {arguments.mode} SS setup, worst slack in ps with sign-off's and the flow's parasitics")
    print(f"parasitics: {'clock':10} {'class':22} {'sign-off':>9} {'flow':>9} {'difference':>10}  endpoint with the flow's")
    for key in keys:
        ours, theirs = paths["signoff"][key]["slack_ps"], paths["flow"][key]["slack_ps"]
        print(f"parasitics: {key[0]:10} {key[1]:22} {ours:9.1f} {theirs:9.1f} {theirs - ours:10.1f}  "
              f"{paths['flow'][key]['endpoint']}")
    print(f"parasitics: overall {worst['signoff']:.1f} ps with sign-off's, {worst['flow']:.1f} ps with the flow's, "
          f"difference {worst['flow'] - worst['signoff']:.1f} ps")

    for source in SOURCES:
        figures = totals[source]
        print(f"parasitics: {source} SPEF {spefs[source]}: {figures['nets']} nets, {figures['total_pf']:.2f} pF in all, "
              f"{figures['ground']} ground and {figures['coupling']} coupling capacitances, "
              f"{figures['resistors']} resistors, {figures['total_ohm'] / 1e6:.2f} Mohm in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
