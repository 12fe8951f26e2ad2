#!/usr/bin/env python3
"""Equivalence of the working tree's RTL with a release's RTL, unit by unit."""
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equiv import fail, libraries, quoted, run, say  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "vologda_cfo"
UNITS = ["cfo_side_ring", "cfo_burst_table", "cfo_ingress", TOP]
TOP_CLOCKS = ["clk_adc", "clk_dsp", "clk_cfg", "scan_clk"]
BAD_PATCH = os.path.join(ROOT, "tests", "release", "side_ring_wrong_word.patch")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", default="c8cb92a", help="commit of the golden RTL")
    parser.add_argument("--unit", action="append", choices=UNITS,
                        help="unit to check, repeatable; all changed units and the top by default")
    parser.add_argument("--work", required=True, help="working folder, made if missing")
    parser.add_argument("--registers", choices=("free", "paired"), default="free",
                        help="free: mode replace; paired: registers one to one by name")
    parser.add_argument("--bad", action="store_true",
                        help="apply the wrong-word patch to the side ring and pass only on a difference")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900, help="time budget of each check in seconds")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "vologda_cfo.sdc"))
    parser.add_argument("--sdc-dir", default="/opt/signoff")
    parser.add_argument("--synth-exe", default="gatesyn")
    parser.add_argument("--equiv-exe", default="eqcheck")
    return parser.parse_args()


def tree_hash(folder):
    # Hash the folder as git would hash it as a tree, without writing any object
    entries = []
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(f"{path} is not a plain file")
        with open(path, "rb") as handle:
            data = handle.read()
        blob = hashlib.sha1(b"blob %d\0" % len(data) + data).digest()
        entries.append(b"100644 " + name.encode() + b"\0" + blob)
    body = b"".join(entries)
    return hashlib.sha1(b"tree %d\0" % len(body) + body).hexdigest()


def git(*words):
    result = subprocess.run(["git", "-C", ROOT] + list(words), capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def header_inputs(path, module):
    # Return the input names of a module's ANSI header
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + module + r"\b.*?\((.*?)\);", text, re.S | re.M)
    if not match:
        fail(f"no module {module} in {path}")
    return re.findall(r"\binput\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", match.group(1))


def add_scan_port(path, module):
    # Give the golden copy an unread scan_en input, so that both units have the same ports
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(r"^(module\s+" + module + r"\b[^(]*\(\s*\n)", r"\1  input  logic scan_en,\n",
                          text, count=1, flags=re.M)
    if count != 1:
        fail(f"cannot add scan_en to {path}")
    with open(path, "w") as handle:
        handle.write(text)


def main():
    args = parse_args()
    units = args.unit or UNITS
    if args.bad:
        units = ["cfo_side_ring"]
    for exe in (args.synth_exe, args.equiv_exe):
        if shutil.which(exe) is None:
            fail(f"{exe} is not on PATH")
    work = os.path.realpath(args.work)
    os.makedirs(work, exist_ok=True)

    # Take the golden RTL from the release commit and the candidate from the working tree
    release = git("rev-parse", "--short", args.release).strip()
    golden_design = json.loads(git("show", f"{args.release}:design.json"))
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    golden = os.path.join(work, "golden")
    candidate = os.path.join(work, "candidate")
    for folder in (golden, candidate):
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(os.path.join(folder, "rtl"))
    for path in golden_design["files"]:
        with open(os.path.join(golden, path), "w") as handle:
            handle.write(git("show", f"{args.release}:{path}"))
    for path in design["files"]:
        shutil.copy(os.path.join(ROOT, path), os.path.join(candidate, path))
    say(f"golden: RTL of {release} (rtl/ tree {git('rev-parse', args.release + ':rtl').strip()[:12]})")
    say(f"candidate: working tree (rtl/ tree {tree_hash(os.path.join(ROOT, 'rtl'))[:12]}, "
        f"HEAD {git('rev-parse', '--short', 'HEAD').strip()})")

    # Break one ring flag on request
    if args.bad:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", candidate, "-i", BAD_PATCH],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"the bad patch does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        say(f"bad input: {os.path.basename(BAD_PATCH)} applied to the candidate")

    library_files = libraries(args.platform, design.get("macros", []))
    lib_words = [word for path in library_files for word in ("--lib", path)]
    results = []
    for unit in units:
        results.append(check_unit(args, unit, work, golden, candidate, golden_design, design,
                                  library_files, lib_words))

    # Sum up
    say("unit                 exit  check  verdict")
    for unit, status, seconds, verdict in results:
        say(f"{unit:<20} {status:>4}  {seconds:>4.0f} s  {verdict[:110]}")
    if args.bad:
        if results[0][1] == 1:
            say("PASS: the changed side ring was found not equivalent")
            return 0
        fail(f"the changed side ring gave exit {results[0][1]}, not 1 (a difference)")
    failed = [unit for unit, status, _, _ in results if status != 0]
    if failed:
        fail(f"not proved: {', '.join(failed)}")
    say(f"PASS: {len(results)} units equivalent to the RTL of {release}")
    return 0


def check_unit(args, unit, work, golden, candidate, golden_design, design, library_files, lib_words):
    folder = os.path.join(work, unit)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(os.path.join(folder, "in"))
    started = time.monotonic()

    # Match the unit's ports: the golden copy gets the scan_en input that 1.1 added
    golden_sources = [os.path.join(golden, path) for path in golden_design["files"]]
    candidate_sources = [os.path.join(candidate, path) for path in design["files"]]
    candidate_file = os.path.join(candidate, "rtl", f"{unit}.sv")
    golden_file = os.path.join(golden, "rtl", f"{unit}.sv")
    inputs = header_inputs(candidate_file, unit)
    if unit != TOP and "scan_en" in inputs and "scan_en" not in header_inputs(golden_file, unit):
        unit_golden = os.path.join(folder, "golden_unit")
        os.makedirs(os.path.join(unit_golden, "rtl"))
        for path in golden_design["files"]:
            shutil.copy(os.path.join(golden, path), os.path.join(unit_golden, path))
        add_scan_port(os.path.join(unit_golden, "rtl", f"{unit}.sv"), unit)
        golden_sources = [os.path.join(unit_golden, path) for path in golden_design["files"]]
        say(f"{unit}: unread scan_en input added to the golden copy")
    clocks = TOP_CLOCKS if unit == TOP else [name for name in inputs if name.startswith("clk")]

    # Write the golden reference
    command = [args.synth_exe, "ref", "--top", unit] + lib_words
    command += ["--findings", "in/findings.txt", "-o", "in/ref.v"] + golden_sources
    status = run(command, os.path.join(folder, "ref.log"), folder, timeout=600)
    if status != 0:
        fail(f"{unit}: the golden reference could not be written (exit {status}, {folder}/ref.log)")
    with open(os.path.join(folder, "in", "findings.txt")) as handle:
        for line in handle:
            if line.split(" ", 1)[0] in ("z", "undriven", "latch", "full_case", "parallel_case"):
                say(f"{unit}: reference finding: {line.strip()}")

    # Synthesize the candidate with its stages as hints
    synth = os.path.join(folder, "synth")
    os.makedirs(synth)
    if unit == TOP:
        command = [args.synth_exe, os.path.join(ROOT, "tools", "synth.tcl"), f"platform={args.platform}",
                   f"threads={args.threads}", f"sdc_dir={args.sdc_dir}", f"sdc={args.sdc}",
                   "netlist=net.v", "stages=stages", "reports=reports"] + candidate_sources
    else:
        command = [args.synth_exe, "--top", unit] + lib_words
        command += ["--period", "714", "--threads", str(args.threads), "--registers", "keep",
                    "--same-polarity", "--dont-use", "DFFHQx4_ASAP7*", "--stages", "stages",
                    "-o", "net.v"] + candidate_sources
    status = run(command, os.path.join(synth, "synth.log"), synth, timeout=1200)
    if status != 0:
        fail(f"{unit}: synthesis failed (exit {status}, {synth}/synth.log)")
    shutil.copy(os.path.join(synth, "net.v"), os.path.join(folder, "in", "net.v"))
    shutil.copytree(os.path.join(synth, "stages"), os.path.join(folder, "in", "stages"))
    synth_seconds = time.monotonic() - started

    # Write the job
    # A library clock gate stands for the enable of its flops. Paired registers count the
    # gate's latch as a register of its own, which the golden lacks.
    claim = ["registers: paired"] if args.registers == "paired" else ["mode: replace"]
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {unit}",
        f"verilog_design2_top: {unit}",
        f"liberty_files: {quoted(library_files)}",
    ] + claim + [
        "clock_gates: as_enables",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "constants: {scan_en: 0}",
    ]
    if len(clocks) > 1:
        job.append("control_rule: off")
    job += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "hints: ['in/stages']",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Run the check
    say(f"{unit}: synthesized in {synth_seconds:.0f} s, checking ({', '.join(claim)}, clocks {', '.join(clocks)})")
    check_started = time.monotonic()
    status = run([args.equiv_exe, "--config", "job.yaml"], os.path.join(folder, "eqcheck.out"), folder,
                 timeout=args.wall + 600)
    seconds = time.monotonic() - check_started
    verdict = ""
    with open(os.path.join(folder, "eqcheck.out")) as handle:
        for line in handle:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
            if "diagnosis:" in line or "Found difference for" in line:
                say(f"{unit}:   {line.split('] ', 2)[-1].strip()[:200]}")
    say(f"{unit}: exit {status} after {seconds:.0f} s: {verdict or 'no verdict printed'}")
    return unit, status, seconds, verdict


if __name__ == "__main__":
    sys.exit(main())
