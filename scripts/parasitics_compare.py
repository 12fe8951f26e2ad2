#!/usr/bin/env python3
"""Worst setup and hold of one routed layout, timed once with sign-off's parasitics and once with the flow's

Both sessions are the worst-path sessions of scripts/worst_paths.tcl on the same DEF, Liberty and
constraints; only the SPEF differs. The flow writes one SPEF for every corner, and sign-off one a corner.
The script also sums each SPEF's net capacitance and resistance.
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
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(worst_paths.CHECKS))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--reuse", action="store_true", help="compare the sessions' tables from an earlier run")
    arguments = parser.parse_args()

    spefs = {(source, corner): arguments.signoff / "parasitics" / f"{corner}.spef" if source == "signoff"
             else arguments.flow_spef for source in SOURCES for corner in arguments.corners}
    for path in [arguments.flow / "6_final.def", *spefs.values()]:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"parasitics: FAIL, missing {path}")
            return 1

    # What the two SPEFs hold, read first, so that a SPEF in other units stops the comparison
    totals = {}
    for key in sorted(set(spefs.values())):
        try:
            totals[key] = spef_totals(key)
        except ValueError as error:
            print(f"parasitics: FAIL, {error}")
            return 1

    # One worst-path session for each SPEF and corner, each source in its own folder with parasitics/CORNER.spef
    sessions = {}
    for source in SOURCES:
        folder = arguments.out / source
        (folder / "parasitics").mkdir(parents=True, exist_ok=True)
        for corner in arguments.corners:
            link = folder / "parasitics" / f"{corner}.spef"
            link.unlink(missing_ok=True)
            link.symlink_to(spefs[source, corner].resolve())
        sessions[source] = types.SimpleNamespace(flow=arguments.flow, macros=arguments.macros, signoff=folder,
                                                 platform=arguments.platform, out=folder, sdc=arguments.sdc,
                                                 openroad=arguments.openroad, timeout=arguments.timeout)
    if arguments.reuse:
        problems = {}
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(SOURCES) * len(arguments.corners)) as pool:
            futures = {(source, corner): pool.submit(worst_paths.run_session, sessions[source], arguments.mode, corner)
                       for source in SOURCES for corner in arguments.corners}
            problems = {key: future.result() for key, future in futures.items()}
    failed = [f"{key[0]}: {problem}" for key, problem in problems.items() if problem]
    if failed:
        for problem in failed:
            print(f"parasitics: FAIL, {problem}")
        return 1

    # Worst slack of each check, clock and class with each SPEF
    for corner in arguments.corners:
        for check in worst_paths.CHECKS[corner]:
            worst, paths = {}, {}
            for source in SOURCES:
                table = sessions[source].out / f"{arguments.mode}_{corner}.tsv"
                try:
                    rows, _, overall = worst_paths.read_session(table, arguments.mode, corner)
                except (OSError, ValueError) as error:
                    print(f"parasitics: FAIL, {error}")
                    return 1
                if check not in overall:
                    print(f"parasitics: FAIL, {table} has no worst {check}")
                    return 1
                worst[source] = overall[check]
                paths[source] = {(row["clock"], row["class"]): row for row in rows if row["check"] == check}
            keys = sorted(set(paths["signoff"]) & set(paths["flow"]))
            if not keys:
                print(f"parasitics: FAIL, the two {corner} sessions share no clock and class")
                return 1
            print(f"parasitics: {arguments.mode} {corner} {check}, worst slack in ps with sign-off's and the flow's parasitics")
            print(f"parasitics: {'clock':10} {'class':22} {'sign-off':>9} {'flow':>9} {'difference':>10}  "
                  "endpoint with the flow's")
            for key in keys:
                ours, theirs = paths["signoff"][key]["slack_ps"], paths["flow"][key]["slack_ps"]
                print(f"parasitics: {key[0]:10} {key[1]:22} {ours:9.1f} {theirs:9.1f} {theirs - ours:10.1f}  "
                      f"{paths['flow'][key]['endpoint']}")
            print(f"parasitics: {corner} {check} overall {worst['signoff']:.1f} ps with sign-off's, "
                  f"{worst['flow']:.1f} ps with the flow's, difference {worst['flow'] - worst['signoff']:.1f} ps")

    for path, figures in totals.items():
        print(f"parasitics: SPEF {path}: {figures['nets']} nets, {figures['total_pf']:.2f} pF in all, "
              f"{figures['ground']} ground and {figures['coupling']} coupling capacitances, "
              f"{figures['resistors']} resistors, {figures['total_ohm'] / 1e6:.2f} Mohm in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
