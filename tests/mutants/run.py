#!/usr/bin/env python3
"""Prove that a mutant of the refinement changes no output, or see the proof fail."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

SBY_TEXT = """[tasks]
prove
cover

[options]
prove: mode prove
prove: depth {depth}
cover: mode cover
cover: depth {cover_depth}

[engines]
smtbmc yices

[script]
read_slang --top refine_pair -G MUTANT={mutant} booth_free.sv cfo_refine.sv cfo_refine_mutant.sv refine_pair.sv
hierarchy -top refine_pair
proc
flatten
# Make each x and each output of the free Booth modules a free value in every cycle
setundef -undriven -anyseq
prep -top refine_pair

[files]
{booth}
{rtl}
{mutant_file}
{pair}
"""


def say(text):
    print(f"refine-mutants: {text}", flush=True)


def make_mutant(mutant, folder):
    # Patch a copy of the refinement, never the checkout, and give it a name of its own
    patch = HERE / f"refine_{mutant}.patch"
    if not patch.is_file():
        say(f"BROKEN (no {patch.name})")
        return None
    source = folder / "source"
    if source.exists():
        shutil.rmtree(source)
    (source / "rtl").mkdir(parents=True)
    shutil.copy(ROOT / "rtl" / "cfo_refine.sv", source / "rtl")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(source), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        say(f"BROKEN ({patch.name} does not apply: {result.stdout.strip()} {result.stderr.strip()})")
        return None
    text = (source / "rtl" / "cfo_refine.sv").read_text()
    text, count = re.subn(r"^module cfo_refine\b", "module cfo_refine_mutant", text, flags=re.M)
    if count != 1:
        say("BROKEN (no module cfo_refine in the patched copy)")
        return None
    mutant_file = folder / "cfo_refine_mutant.sv"
    mutant_file.write_text(text)
    return mutant_file


def run_task(sby_file, task, timeout):
    # Run one task of the proof and read its verdict
    log = sby_file.parent / f"{task}.log"
    try:
        with open(log, "w") as handle:
            subprocess.run(["sby", "-f", str(sby_file), task], cwd=sby_file.parent, stdout=handle,
                           stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        return "BROKEN", ["sby not found"]
    except subprocess.TimeoutExpired:
        return "BROKEN", [f"stopped after {timeout} s"]
    lines = log.read_text().splitlines()
    verdict = "BROKEN"
    for line in lines:
        match = re.search(r"DONE \((\w+), rc=\d+\)", line)
        if match:
            verdict = match.group(1)
    notes = [line.split("summary: ", 1)[1] for line in lines
             if "summary:" in line and ("failed assertion" in line or "reached cover" in line
                                        or "returned" in line)]
    return verdict, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutant", type=int, action="append", required=True,
                        help="mutant number with a patch refine_NUMBER.patch, repeatable")
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass",
                        help="fail: pass only when the proof finds a difference")
    parser.add_argument("--depth", type=int, default=3, help="induction depth")
    parser.add_argument("--cover-depth", type=int, default=40, help="cycles for one whole refinement")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each task")
    arguments = parser.parse_args()

    pair_lines = (HERE / "refine_pair.sv").read_text().splitlines()
    failures = 0
    for mutant in arguments.mutant:
        folder = arguments.build.resolve() / f"mutant{mutant}"
        folder.mkdir(parents=True, exist_ok=True)
        say(f"mutant {mutant}: patching a copy of rtl/cfo_refine.sv in {folder}")
        mutant_file = make_mutant(mutant, folder)
        if mutant_file is None:
            failures += 1
            continue

        sby_file = folder / "refine.sby"
        sby_file.write_text(SBY_TEXT.format(depth=arguments.depth, cover_depth=arguments.cover_depth,
                                            mutant=mutant, booth=HERE / "booth_free.sv",
                                            rtl=ROOT / "rtl" / "cfo_refine.sv", mutant_file=mutant_file,
                                            pair=HERE / "refine_pair.sv"))

        # Prove the outputs equal by induction from a common power-up state and reset
        say(f"mutant {mutant}: proving, induction depth {arguments.depth}")
        verdict, notes = run_task(sby_file, "prove", arguments.timeout)
        for note in notes:
            say(f"mutant {mutant}:   {note}")
        for line in sorted(set(re.findall(r"refine_pair\.sv:(\d+)\.", " ".join(notes))), key=int):
            say(f"mutant {mutant}:   line {line}: {pair_lines[int(line) - 1].strip()}")
        say(f"mutant {mutant}: proof {verdict}")
        if arguments.expect == "fail":
            if verdict == "FAIL":
                say(f"mutant {mutant}: PASS (the proof found the difference)")
            else:
                say(f"mutant {mutant}: FAIL (expected the proof to fail, got {verdict})")
                failures += 1
            continue
        if verdict != "PASS":
            say(f"mutant {mutant}: FAIL")
            failures += 1
            continue

        # See a whole refinement run under the same assumptions, so that the proof is not vacuous
        say(f"mutant {mutant}: covering one whole refinement in {arguments.cover_depth} cycles")
        verdict, notes = run_task(sby_file, "cover", arguments.timeout)
        for note in notes:
            say(f"mutant {mutant}:   {note}")
        if verdict == "PASS":
            say(f"mutant {mutant}: PASS (no output changes, and a refinement was covered)")
        else:
            say(f"mutant {mutant}: FAIL (cover {verdict})")
            failures += 1

    say(f"{len(arguments.mutant) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
