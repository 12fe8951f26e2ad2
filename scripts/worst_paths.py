#!/usr/bin/env python3
"""Worst paths by mode, corner, clock and class, held to sign-off's timing tables"""

import argparse
import concurrent.futures
import csv
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]
LIBRARIES = ["asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
             "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
SEQUENTIAL = "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
MACROS = ["fakeregfile_128x64.lib", "fakeregfile_64x64.lib"]
CHECKS = {"SS": ["setup", "hold"], "FF": ["hold"]}
SIDES = {"setup": "max", "hold": "min"}
CLASSES = ["register_to_register", "input_to_register", "register_to_output", "input_to_output", "into_macro",
           "out_of_macro", "clock_gate", "crossing", "reset"]
TOLERANCE_PS = 1.0
GATE_CONDITION = re.compile(r'^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def mend_sequential(source, target):
    # Drop the enable condition from each clock gate's clock-to-GCLK arc
    # With the condition in, the timer passes no edge through a gate whose enable is held at 1, and every
    # register behind the clock controllers goes untimed. Power and pulse-width conditions stay.
    lines = []
    arc_type = ""
    for line in source.read_text().splitlines(keepends=True):
        if "() {" in line or "(){" in line:
            arc_type = ""
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            arc_type = match.group(1)
        condition = GATE_CONDITION.match(line)
        if condition and arc_type.startswith("combinational"):
            line = condition.group(1) + "\n"
        lines.append(line)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(lines))


def libraries(arguments, corner):
    # List the cell Liberty of one corner with mended clock gates, then the macros' run-time views
    kit = arguments.platform / "lib/NLDM"
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        paths += [kit / name.format(vt=vt, corner=corner) for name in LIBRARIES]
        name = SEQUENTIAL.format(vt=vt, corner=corner)
        mended = arguments.out / "liberty" / name
        if not mended.exists() or mended.stat().st_mtime < (kit / name).stat().st_mtime:
            mend_sequential(kit / name, mended)
        paths.append(mended)
    paths += [arguments.macros / name for name in MACROS]
    return paths


def run_session(arguments, mode, corner):
    # Time one mode at one corner in an OpenROAD session of its own
    table = arguments.out / f"{mode}_{corner}.tsv"
    log = arguments.out / f"{mode}_{corner}.log"
    environment = dict(os.environ,
                       WORST_MODE=mode, WORST_CORNER=corner,
                       WORST_CHECKS=" ".join(SIDES[check] for check in CHECKS[corner]),
                       WORST_LIBS=" ".join(str(path) for path in libraries(arguments, corner)),
                       WORST_LEFS=" ".join(str(arguments.platform / "lef" / name) for name in LEFS),
                       WORST_DEF=str(arguments.flow / "6_final.def"),
                       WORST_SPEF=str(arguments.signoff / "parasitics" / f"{corner}.spef"),
                       WORST_SDC=" ".join(arguments.sdc), WORST_ROOT=str(ROOT), WORST_OUT=str(table))
    command = [arguments.openroad, "-exit", "-no_splash", "-no_init", "-threads", "1",
               str(ROOT / "scripts/worst_paths.tcl")]
    table.unlink(missing_ok=True)
    print(f"worst_paths: starting {mode} {corner}, log in {log}", flush=True)
    began = time.monotonic()
    with log.open("w") as stream:
        try:
            process = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                     timeout=arguments.timeout)
            status = process.returncode
        except subprocess.TimeoutExpired:
            return f"{mode} {corner}: stopped after {arguments.timeout} s, log in {log}"
        except FileNotFoundError:
            return f"{mode} {corner}: {arguments.openroad} not found"
    elapsed = time.monotonic() - began
    if status != 0 or not table.exists():
        errors = [line for line in log.read_text().splitlines() if "Error" in line or "ERROR" in line]
        return f"{mode} {corner}: " + (errors[-1] if errors else f"exit {status}") + f", log in {log}"
    print(f"worst_paths: finished {mode} {corner} in {elapsed:.0f} s", flush=True)
    return ""


def read_session(table, mode, corner):
    # Take the paths, endpoint counts and overall worst of one session
    lines = table.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{table} is cut short")
    rows, endpoints, worst = [], {}, {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] == "path" and len(fields) == 8:
            _, check, clock, kind, slack, start, end, launch = fields
            rows.append({"mode": mode, "corner": corner, "check": check, "clock": clock, "class": kind,
                         "slack_ps": float(slack), "startpoint": start, "endpoint": end, "launch": launch})
        elif fields[0] == "endpoints" and len(fields) == 3:
            endpoints[fields[1]] = int(fields[2])
        elif fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        else:
            raise ValueError(f"{table}:{number}: can't read '{line[:80]}'")
    return rows, endpoints, worst


def read_signoff(table):
    # Take sign-off's worst slack, endpoint count and endpoint slacks of each side, in ps
    worst, counts, slacks = {}, {}, {}
    ended = False
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) < 7 or fields[1] not in ("max", "min"):
                raise ValueError(f"{table}:{number}: slack line that can't be read")
            side, slack, endpoint = fields[1], float(fields[4]) * 1000, fields[5]
            counts[side] = counts.get(side, 0) + 1
            key = (side, endpoint)
            slacks[key] = min(slack, slacks.get(key, slack))
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise ValueError(f"{table}:{number}: worst line that can't be read")
            worst[fields[1]] = float(fields[2]) * 1000
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise ValueError(f"{table} has no end line")
    return worst, counts, slacks


def compare(arguments, mode, corner, endpoints, worst, rows):
    # Hold the session to sign-off's table of the same mode and corner
    table = arguments.signoff / "timing" / mode / corner / "sta.tsv"
    problems = []
    try:
        signoff_worst, signoff_counts, signoff_slacks = read_signoff(table)
    except (OSError, ValueError) as error:
        return [f"{mode} {corner}: {error}"], []
    verdicts = []
    for check in CHECKS[corner]:
        side = SIDES[check]
        label = f"{mode} {corner} {check}"
        if side not in signoff_worst:
            problems.append(f"{label}: no worst {side} line in {table}")
            continue
        if check not in worst:
            problems.append(f"{label}: the session timed no path")
            continue
        difference = worst[check] - signoff_worst[side]
        verdicts.append((label, worst[check], signoff_worst[side], endpoints.get(check, 0), signoff_counts.get(side, 0)))
        if abs(difference) > TOLERANCE_PS:
            problems.append(f"{label}: worst {worst[check]:+.1f} ps, sign-off {signoff_worst[side]:+.1f} ps")
        if endpoints.get(check, 0) != signoff_counts.get(side, 0):
            problems.append(f"{label}: {endpoints.get(check, 0)} endpoints, sign-off {signoff_counts.get(side, 0)}")

        # Each row's endpoint must stand in sign-off's table no better than the row
        for row in rows:
            if row["check"] != check:
                continue
            key = (side, row["endpoint"])
            if key not in signoff_slacks:
                problems.append(f"{label}: {row['endpoint']} is not in sign-off's table")
            elif signoff_slacks[key] > row["slack_ps"] + TOLERANCE_PS:
                problems.append(f"{label}: {row['endpoint']} reads {row['slack_ps']:+.1f} ps, "
                                f"sign-off {signoff_slacks[key]:+.1f} ps")
    return problems, verdicts


def write_tables(arguments, rows, verdicts, problems, elapsed):
    # Write the table of worst paths and its CSV copy
    order = {kind: index for index, kind in enumerate(CLASSES)}
    rows.sort(key=lambda row: (arguments.modes.index(row["mode"]), row["corner"] != "SS", row["check"] != "setup",
                               row["clock"], order.get(row["class"], len(order))))
    columns = ["mode", "corner", "check", "clock", "class", "slack_ps", "startpoint", "endpoint", "launch"]
    with (arguments.out / "worst_paths.csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(columns)
        for row in rows:
            writer.writerow([f"{row[column]:.1f}" if column == "slack_ps" else row[column] for column in columns])

    widths = [7, 6, 5, 8, 20, 8]
    heading = ["Mode", "Corner", "Check", "Clock", "Class", "Slack"]
    lines = [f"Worst paths of {arguments.flow / '6_final.def'} with the parasitics of {arguments.signoff}",
             "Slack in ps. The clock is the capturing one, or the launching one where nothing captures.", ""]
    lines.append("  ".join(text.ljust(width) for text, width in zip(heading, widths)) + "  Startpoint -> endpoint")
    for row in rows:
        cells = [row["mode"], row["corner"], row["check"], row["clock"], row["class"], f"{row['slack_ps']:+.1f}"]
        lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths))
                     + f"  {row['startpoint']} -> {row['endpoint']}")
    lines += ["", "Overall worst against sign-off's tables (ps, endpoints)"]
    for label, own, signoff, count, signoff_count in verdicts:
        lines.append(f"  {label:20} {own:+8.1f}  sign-off {signoff:+8.1f}  endpoints {count} / {signoff_count}")
    lines.append("")
    lines += [f"FAIL {problem}" for problem in problems] or [f"PASS within {TOLERANCE_PS:g} ps of sign-off"]
    if arguments.reuse:
        lines.append(f"Sessions of an earlier run, compared in {elapsed:.0f} s")
    else:
        lines.append(f"Run time {elapsed:.0f} s with {arguments.jobs} sessions at a time")
    (arguments.out / "worst_paths.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=pathlib.Path, required=True, help="folder with the routed 6_final.def")
    parser.add_argument("--macros", type=pathlib.Path, required=True, help="folder with the macros' Liberty copies")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--platform", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--sdc", nargs="+", default=["constraints/vologda_cfo.sdc"], help="relative to the project")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(CHECKS))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--reuse", action="store_true", help="compare the sessions' tables from an earlier run")
    arguments = parser.parse_args()
    began = time.monotonic()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for stale in ("worst_paths.txt", "worst_paths.csv"):
        (arguments.out / stale).unlink(missing_ok=True)

    # Check the inputs before any session starts
    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    needed = [arguments.flow / "6_final.def"] + [arguments.macros / name for name in MACROS]
    needed += [arguments.platform / "lef" / name for name in LEFS] + [ROOT / sdc for sdc in arguments.sdc]
    needed += [arguments.signoff / "parasitics" / f"{corner}.spef" for corner in arguments.corners]
    needed += [arguments.signoff / "timing" / mode / corner / "sta.tsv" for mode, corner in sessions]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        for path in missing:
            print(f"worst_paths: FAIL, missing {path}")
        return 1

    # Run the sessions, at most jobs at a time
    problems = []
    if not arguments.reuse:
        for corner in arguments.corners:
            libraries(arguments, corner)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(run_session, arguments, mode, corner) for mode, corner in sessions]
            problems += [error for error in (future.result() for future in futures) if error]

    # Read every session and compare it with sign-off
    rows, verdicts = [], []
    for mode, corner in sessions:
        table = arguments.out / f"{mode}_{corner}.tsv"
        try:
            session_rows, endpoints, worst = read_session(table, mode, corner)
        except (OSError, ValueError) as error:
            problems.append(f"{mode} {corner}: {error}")
            continue
        for check in CHECKS[corner]:
            if not any(row["check"] == check for row in session_rows) or endpoints.get(check, 0) == 0:
                problems.append(f"{mode} {corner} {check}: no paths")
        session_problems, session_verdicts = compare(arguments, mode, corner, endpoints, worst, session_rows)
        problems += session_problems
        verdicts += session_verdicts
        rows += session_rows

    elapsed = time.monotonic() - began
    write_tables(arguments, rows, verdicts, problems, elapsed)
    for label, own, signoff, count, signoff_count in verdicts:
        print(f"worst_paths: {label:20} {own:+8.1f} ps, sign-off {signoff:+8.1f} ps, endpoints {count} / {signoff_count}")
    for problem in problems:
        print(f"worst_paths: FAIL, {problem}")
    print(f"worst_paths: {len(rows)} paths in {arguments.out / 'worst_paths.txt'}, {elapsed:.0f} s")
    if problems:
        return 1
    print(f"worst_paths: PASS, every mode and corner within {TOLERANCE_PS:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
