#!/usr/bin/env python3
"""Setup slack of sign-off's worst endpoints on the flow's global-route estimate and on sign-off's parasitics"""

import argparse
import concurrent.futures
import os
import pathlib
import statistics
import subprocess
import sys
import time
import types

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import worst_paths  # noqa: E402

# Both sessions read the global-routed database, so they time the same cells and placement
# and differ only in the wires. The layer settings are read after the cells, whose units they take.
SESSION = r"""
set started [clock milliseconds]
proc progress {text} {
  puts [format "grt_compare: %s, %s at %.0f s" $::env(GRT_SOURCE) $text [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Read the cells of SS and the global-routed database
foreach lib $::env(GRT_LIBS) {
  read_liberty $lib
}
read_db $::env(GRT_DB)
source $::env(GRT_LAYER_RC)
proc parasitics {} {
  if {$::env(GRT_SPEF) eq ""} {
    estimate_parasitics -global_routing
  } else {
    read_spef $::env(GRT_SPEF)
  }
}
parasitics
progress "read the layout and its wires"

# Source the constraints from the project's root, then give the wires again
# The port budgets pick their reference registers from clock arrivals, and loads that the
# constraints set are timed wrongly until the wires are read again.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(GRT_MODE) SIGNOFF_CORNER SS SIGNOFF_ROLE slow] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(GRT_ROOT)
foreach sdc $::env(GRT_SDC) {
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
parasitics
set_cmd_units -time ps
progress "read the constraints"

# Time the worst path into each listed endpoint
set stream [open $::env(GRT_ENDPOINTS)]
set names [split [string trim [read $stream]] \n]
close $stream
set out [open $::env(GRT_OUT).partial w]
foreach name $names {
  set pattern [string map {[ \\[ ] \\]} $name]
  set end [get_pins -quiet $pattern]
  if {$end eq ""} {
    set end [get_ports -quiet $pattern]
  }
  if {[llength $end] != 1} {
    puts $out [join [list missing $name] \t]
    continue
  }
  set paths [find_timing_paths -path_delay max -to $end -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $out [join [list untimed $name] \t]
    continue
  }
  puts $out [join [list slack $name [format %.4f [get_property [lindex $paths 0] slack]]] \t]
}
puts $out end
close $out
file rename -force $::env(GRT_OUT).partial $::env(GRT_OUT)
progress "timed [llength $names] endpoints"
"""
SOURCES = ["estimate", "signoff"]
# The layout tool's timer slows a gate whose inputs switch together, which sign-off's timer doesn't,
# and on release 1.1 it read single endpoints up to 6 ps below sign-off's table on the same SPEF.
# Both sessions share that timer, so it drops out of the difference. A larger gap means that the
# SPEF and the database are not of one layout.
TOLERANCE_PS = 10.0


def signoff_setup(table):
    # Take sign-off's setup slack of each endpoint in ps, the worst over its paths
    slacks = {}
    ended = False
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) < 7 or fields[1] not in ("max", "min"):
                raise ValueError(f"{table}:{number}: slack line that can't be read")
            if fields[1] == "max" and fields[2] in ("setup", "output setup"):
                slack = float(fields[4]) * 1000
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise ValueError(f"{table} has no end line")
    return slacks


def read_table(table):
    # Take one session's slack of each endpoint, and the endpoints that it could not time
    lines = table.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{table} is cut short")
    slacks, lost = {}, []
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 3:
            slacks[fields[1]] = float(fields[2])
        elif fields[0] in ("missing", "untimed") and len(fields) == 2:
            lost.append(f"{fields[1]} is {fields[0]}")
        else:
            raise ValueError(f"{table}:{number}: can't read '{line[:80]}'")
    return slacks, lost


def run_session(arguments, source, libraries, endpoints):
    # Time the endpoints in a layout-tool session of its own
    table = arguments.out / f"{source}.tsv"
    log = arguments.out / f"{source}.log"
    script = arguments.out / "session.tcl"
    environment = dict(os.environ, GRT_SOURCE=source, GRT_MODE=arguments.mode,
                       GRT_LIBS=" ".join(str(path) for path in libraries), GRT_DB=str(arguments.grt_db.resolve()),
                       GRT_LAYER_RC=str(arguments.layer_rc.resolve()), PLATFORM_DIR=str(arguments.platform),
                       GRT_SPEF=str(arguments.signoff_spef.resolve()) if source == "signoff" else "",
                       GRT_ROOT=str(arguments.root), GRT_SDC=" ".join(arguments.sdc),
                       GRT_ENDPOINTS=str(endpoints), GRT_OUT=str(table))
    command = [arguments.layout_tool, "-exit", "-no_splash", "-no_init", "-threads", "1", str(script)]
    table.unlink(missing_ok=True)
    print(f"grt_compare: starting the {source} session, log in {log}", flush=True)
    began = time.monotonic()
    with log.open("w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"the {source} session stopped after {arguments.timeout} s, log in {log}"
        except FileNotFoundError:
            return f"{arguments.layout_tool} not found"
    if status != 0 or not table.exists():
        errors = [line for line in log.read_text().splitlines() if "Error" in line or "ERROR" in line]
        return f"the {source} session: " + (errors[-1] if errors else f"exit {status}") + f", log in {log}"
    print(f"grt_compare: finished the {source} session in {time.monotonic() - began:.0f} s", flush=True)
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grt-db", type=pathlib.Path, required=True, help="the flow's 5_1_grt.odb")
    parser.add_argument("--layer-rc", type=pathlib.Path, required=True, help="the flow's layer settings")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--macros", type=pathlib.Path, required=True, help="folder with the macros' Liberty copies")
    parser.add_argument("--platform", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--root", type=pathlib.Path, default=worst_paths.ROOT, help="project that holds the constraints")
    parser.add_argument("--sdc", nargs="+", default=["constraints/vologda_cfo.sdc"], help="relative to the root")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=100, help="sign-off's worst setup endpoints to compare")
    parser.add_argument("--layout-tool", required=True, help="the layout tool, which reads the flow's database")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    arguments = parser.parse_args()
    began = time.monotonic()
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "grt_compare.tsv").unlink(missing_ok=True)
    arguments.signoff_spef = arguments.signoff / "parasitics" / "SS.spef"
    signoff_table = arguments.signoff / "timing" / arguments.mode / "SS" / "sta.tsv"

    # Check the inputs before any session starts
    needed = [arguments.grt_db, arguments.layer_rc, arguments.signoff_spef, signoff_table]
    needed += [arguments.macros / name for name in worst_paths.MACROS] + [arguments.root / sdc for sdc in arguments.sdc]
    missing = [path for path in needed if not path.is_file() or path.stat().st_size == 0]
    if missing:
        for path in missing:
            print(f"grt_compare: FAIL, missing {path}")
        return 1

    # Pick sign-off's worst setup endpoints
    try:
        signoff = signoff_setup(signoff_table)
    except (OSError, ValueError) as error:
        print(f"grt_compare: FAIL, {error}")
        return 1
    if len(signoff) < arguments.count:
        print(f"grt_compare: FAIL, {signoff_table} has {len(signoff)} setup endpoints, not {arguments.count}")
        return 1
    chosen = sorted(signoff, key=lambda name: (signoff[name], name))[:arguments.count]
    endpoints = arguments.out / "endpoints.txt"
    endpoints.write_text("\n".join(chosen) + "\n")
    print(f"grt_compare: {len(chosen)} worst setup endpoints of {signoff_table}, "
          f"{signoff[chosen[0]]:+.1f} to {signoff[chosen[-1]]:+.1f} ps")

    # Time them on the estimate and on sign-off's SPEF, one session each
    (arguments.out / "session.tcl").write_text(SESSION.lstrip())
    libraries = worst_paths.libraries(types.SimpleNamespace(platform=arguments.platform, macros=arguments.macros,
                                                            out=arguments.out), "SS")
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(SOURCES)) as pool:
        futures = [pool.submit(run_session, arguments, source, libraries, endpoints) for source in SOURCES]
        problems = [problem for problem in (future.result() for future in futures) if problem]
    timed = {}
    for source in SOURCES:
        if any(problem.startswith(f"the {source} ") for problem in problems):
            continue
        try:
            timed[source], lost = read_table(arguments.out / f"{source}.tsv")
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        problems += [f"the {source} session: {text}" for text in lost]

    # The session on sign-off's SPEF must stay close to sign-off's own slack
    for name in chosen if "signoff" in timed else []:
        own = timed["signoff"].get(name)
        if own is not None and abs(own - signoff[name]) > TOLERANCE_PS:
            problems.append(f"{name} reads {own:+.1f} ps on sign-off's SPEF, sign-off {signoff[name]:+.1f} ps")
    if problems:
        for problem in problems:
            print(f"grt_compare: FAIL, {problem}")
        return 1

    # Print each endpoint and the summary
    rows = [(name, signoff[name], timed["signoff"][name], timed["estimate"][name]) for name in chosen]
    differences = [estimate - session for _, _, session, estimate in rows]
    with (arguments.out / "grt_compare.tsv").open("w") as stream:
        stream.write("endpoint\tsignoff_ps\tsignoff_spef_ps\testimate_ps\tdifference_ps\n")
        for (name, table, session, estimate), difference in zip(rows, differences):
            stream.write(f"{name}\t{table:.1f}\t{session:.1f}\t{estimate:.1f}\t{difference:.1f}\n")
    print(f"grt_compare: {arguments.mode} SS setup slack in ps, global-route estimate against sign-off's SPEF")
    print(f"grt_compare: {'sign-off':>9} {'SPEF':>9} {'estimate':>9} {'difference':>10}  endpoint")
    for (name, table, session, estimate), difference in zip(rows, differences):
        print(f"grt_compare: {table:9.1f} {session:9.1f} {estimate:9.1f} {difference:10.1f}  {name}")
    worse = sum(difference < 0 for difference in differences)
    low, high = min(differences), max(differences)
    print(f"grt_compare: worst of the {len(rows)}: {min(row[2] for row in rows):+.1f} ps on sign-off's SPEF, "
          f"{min(row[3] for row in rows):+.1f} ps on the estimate")
    print(f"grt_compare: estimate less sign-off: mean {statistics.mean(differences):+.1f} ps, "
          f"standard deviation {statistics.pstdev(differences):.1f} ps, from {low:+.1f} "
          f"({rows[differences.index(low)][0]}) to {high:+.1f} ps ({rows[differences.index(high)][0]})")
    print(f"grt_compare: {worse} of {len(rows)} endpoints read worse on the estimate, {len(rows) - worse} better")
    timer = [session - table for _, table, session, _ in rows]
    print(f"grt_compare: sign-off's SPEF in this session less sign-off's table: mean {statistics.mean(timer):+.1f} ps, "
          f"from {min(timer):+.1f} to {max(timer):+.1f} ps")
    print(f"grt_compare: table in {arguments.out / 'grt_compare.tsv'}, {time.monotonic() - began:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
