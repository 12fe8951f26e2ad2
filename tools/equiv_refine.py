#!/usr/bin/env python3
"""Equivalence of a mutant of cfo_refine with the RTL, for the refinement unit alone."""
import argparse
import os
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equiv import fail, libraries, quoted, run, say  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BOOTH = ["rtl/cfo_booth_digits.sv", "rtl/cfo_booth_sum.sv"]
BOXES = ["--blackbox", "cfo_booth_digits", "--blackbox", "cfo_booth_sum", "--boxes-by-parameters"]


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutant", required=True, help="number of the patch tests/mutants/refine_NUMBER.patch")
    parser.add_argument("--work", required=True, help="working folder, made if missing")
    parser.add_argument("--points", default="64", help="POINTS of cfo_refine, FFT_POINTS of the top")
    parser.add_argument("--mode", choices=("reset", "replace"), default="reset",
                        help="reset: both designs from one power-up state and rst; replace: free power-up")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=300, help="time budget of each check in seconds")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when a difference is found (exit 1)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--synth-exe", default="gatesyn")
    parser.add_argument("--equiv-exe", default="eqcheck")
    return parser.parse_args()


def check(args, work, name, golden, mode_lines, library_files):
    # Write the job for one golden against the mutant's netlist and run it
    folder = os.path.join(work, name)
    os.makedirs(os.path.join(folder, "in"), exist_ok=True)
    for stale in ("report.json", "eqcheck.log", "eqcheck.out"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    shutil.copy(golden, os.path.join(folder, "in", "ref.v"))
    shutil.copy(golden + ".boxes", os.path.join(folder, "in", "ref.v.boxes"))
    shutil.copy(os.path.join(work, "synth", "net.v"), os.path.join(folder, "in", "net.v"))
    if os.path.isdir(os.path.join(folder, "in", "stages")):
        shutil.rmtree(os.path.join(folder, "in", "stages"))
    shutil.copytree(os.path.join(work, "synth", "stages"), os.path.join(folder, "in", "stages"))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: cfo_refine",
        "verilog_design2_top: cfo_refine",
        f"liberty_files: {quoted(library_files)}",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "hints: ['in/stages']",
    ] + mode_lines
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    started = time.monotonic()
    status = run([args.equiv_exe, "--config", "job.yaml"], os.path.join(folder, "eqcheck.out"), folder,
                 timeout=args.wall + 600)
    verdict = ""
    with open(os.path.join(folder, "eqcheck.out")) as handle:
        for line in handle:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    say(f"{name}: exit {status} after {time.monotonic() - started:.0f} s: {verdict or 'no verdict printed'}")
    return status


def main():
    args = parse_args()
    for exe in (args.synth_exe, args.equiv_exe):
        if shutil.which(exe) is None:
            fail(f"{exe} is not on PATH")
    work = os.path.realpath(args.work)
    os.makedirs(work, exist_ok=True)
    say(f"mutant {args.mutant} of cfo_refine at POINTS {args.points}, working folder {work}")

    # Patch a copy of the refinement, never the checkout
    patch = os.path.join(ROOT, "tests", "mutants", f"refine_{args.mutant}.patch")
    if not os.path.isfile(patch):
        fail(f"no patch {patch}")
    source = os.path.join(work, "source")
    if os.path.isdir(source):
        shutil.rmtree(source)
    os.makedirs(os.path.join(source, "rtl"))
    shutil.copy(os.path.join(ROOT, "rtl", "cfo_refine.sv"), os.path.join(source, "rtl"))
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", source, "-i", patch],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the patch does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    booth = [os.path.join(ROOT, path) for path in BOOTH]
    original = booth + [os.path.join(ROOT, "rtl", "cfo_refine.sv")]
    mutated = booth + [os.path.join(source, "rtl", "cfo_refine.sv")]
    library_files = libraries(args.platform, [])

    # Write both references, with the unchanged Booth modules as boxes compared at their pins
    references = os.path.join(work, "references")
    os.makedirs(references, exist_ok=True)
    for name, files in (("original", original), ("mutant", mutated)):
        command = [args.synth_exe, "ref", "--top", "cfo_refine", "-G", f"POINTS={args.points}"] + BOXES
        command += ["--findings", f"{name}_findings.txt", "-o", f"{name}.v"] + files
        status = run(command, os.path.join(references, f"{name}.log"), references, timeout=600)
        if status != 0:
            fail(f"the {name} reference could not be written (exit {status})")
    say("references written")

    # Synthesize the mutant with its stages as hints
    synth = os.path.join(work, "synth")
    if os.path.isdir(synth):
        shutil.rmtree(synth)
    os.makedirs(synth)
    command = [args.synth_exe, "--top", "cfo_refine", "-G", f"POINTS={args.points}"]
    for path in library_files:
        command += ["--lib", path]
    command += BOXES + ["--period", "714", "--threads", str(args.threads), "--registers", "keep",
                        "--same-polarity", "--dont-use", "DFFHQx4_ASAP7*", "--stages", "stages",
                        "-o", "net.v"] + mutated
    status = run(command, os.path.join(synth, "synth.log"), synth, timeout=600)
    if status != 0:
        fail(f"synthesis of the mutant failed (exit {status}, {synth}/synth.log)")
    say("mutant synthesized")

    # Tie the netlist to the mutant's own RTL first, so that the second verdict speaks for the mutant
    status = check(args, work, "netlist_to_mutant", os.path.join(references, "mutant.v"),
                   ["mode: replace"], library_files)
    if status != 0:
        fail(f"the mutant's netlist is not proved equal to its own RTL (exit {status})")

    # Compare the mutant's netlist with the original RTL
    if args.mode == "reset":
        lines = ["mode: reset", "reset: {rst: 1}", "reset_cycles: 1", "unset_registers: coupled"]
    else:
        lines = ["mode: replace"]
    status = check(args, work, f"netlist_to_original_{args.mode}", os.path.join(references, "original.v"),
                   lines, library_files)
    if args.expect_difference:
        if status == 1:
            say("PASS: the mutant was found to change an output")
            return 0
        fail(f"the mutant gave exit {status}, not 1 (a difference)")
    if status == 0:
        say(f"PASS: mutant {args.mutant} changes no output")
        return 0
    fail(f"the checker exited {status}, so mutant {args.mutant} is not proved")


if __name__ == "__main__":
    sys.exit(main())
