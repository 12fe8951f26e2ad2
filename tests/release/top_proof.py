#!/usr/bin/env python3
"""Prove the top of the working tree's RTL equal to a release's, with the proved units cut out."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

from state_cut import git_show, prove_pair, release_texts, renamed, tree_hash

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
TOP = "vologda_cfo"
UNITS = ["cfo_side_ring", "cfo_burst_table", "cfo_ingress"]
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64"]
CLOCKS = ["clk_adc", "clk_dsp", "clk_cfg", "scan_clk"]
CELL_MODELS = ["icg_model.sv", "mux_cell_model.sv"]
SUFFIX = "_1_0"

# The cut units and macros become ports named after their instance and pin, so the
# miter shares their outputs and compares their inputs.
PREFIX = """read_slang --no-implicit-memories {blackboxes} --top {top}{suffix} --top {top} {sources}
proc
memory -nordff
rename {top}{suffix} gold
rename {top} gate
expose -evert {cut}
{scan_pins}
opt_clean"""


def say(text):
    print(f"release-proof: {TOP}: {text}", flush=True)


def header_text(text, module):
    match = re.search(r"^module\s+" + module + r"\b.*?\);", text, re.S | re.M)
    if not match:
        raise SystemExit(f"release-proof: FAIL (no module {module} header)")
    return re.sub(r"\s+", " ", re.sub(r"//.*", "", match.group(0)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", default="c8cb92a", help="commit of the golden RTL")
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--bad", action="store_true",
                        help="patch the top with top_wrong_scan_pin.patch and pass only when the proof fails")
    parser.add_argument("--cover-depth", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each task")
    arguments = parser.parse_args()

    folder = arguments.build.resolve()
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "golden").mkdir(parents=True)
    (folder / "candidate").mkdir()

    # Read both releases of the RTL, the golden one from git
    golden_texts = release_texts(ROOT, arguments.release)
    candidate_texts = {str(path.relative_to(ROOT)): path.read_text() for path in sorted((ROOT / "rtl").glob("*.sv"))}
    if arguments.bad:
        patched = folder / "patched"
        (patched / "rtl").mkdir(parents=True)
        (patched / "rtl" / f"{TOP}.sv").write_text(candidate_texts[f"rtl/{TOP}.sv"])
        patch = HERE / "top_wrong_scan_pin.patch"
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(patched), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            say(f"FAIL ({patch.name} does not apply: {result.stdout.strip()})")
            return 1
        candidate_texts[f"rtl/{TOP}.sv"] = (patched / "rtl" / f"{TOP}.sv").read_text()
        say(f"bad input: {patch.name} applied to a copy of the top")
    say(f"golden: RTL of {arguments.release}, candidate: working tree rtl/ (tree {tree_hash(ROOT / 'rtl')[:12]})")

    # Copy the golden files with every module renamed, and the candidate files as they are
    sources = []
    for side, texts in (("golden", renamed(golden_texts, SUFFIX)), ("candidate", candidate_texts)):
        for path, text in texts.items():
            (folder / side / pathlib.Path(path).name).write_text(text)
            sources.append(f"{side}/{pathlib.Path(path).name}")

    # Cut the macros at their pins, which both releases must share
    for macro in MACROS:
        path = f"macros/{macro}.sv"
        text = (ROOT / path).read_text()
        if header_text(text, macro) != header_text(git_show(ROOT, arguments.release, path), macro):
            say(f"FAIL (the pins of {macro} differ between the releases)")
            return 1
        (folder / f"{macro}.sv").write_text(text)
        sources.append(f"{macro}.sv")
    for model in CELL_MODELS:
        shutil.copy(HERE / model, folder / model)
        sources.append(model)

    cut_gold = [unit + SUFFIX for unit in UNITS] + MACROS
    cut_gate = UNITS + MACROS
    base = dict(blackboxes=" ".join(f"--blackboxed-module {name}" for name in cut_gold + UNITS),
                top=TOP, suffix=SUFFIX, sources=" ".join(sources),
                cut=" ".join([f"gold/t:{name}" for name in cut_gold] + [f"gate/t:{name}" for name in cut_gate]))

    # List the cut pins of both sides
    probe = folder / "ports.ys"
    probe.write_text(PREFIX.format(scan_pins="", **base) + "\nwrite_json ports.json\n")
    result = subprocess.run(["yosys", "-q", "-s", str(probe)], cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        say(f"FAIL (reading the top: {result.stderr.strip()[-400:]})")
        return 1
    modules = json.loads((folder / "ports.json").read_text())["modules"]
    ports = {side: modules[side]["ports"] for side in ("gold", "gate")}
    cut_inputs = [name for name, port in ports["gate"].items() if "." in name and port["direction"] == "output"]
    cut_outputs = [name for name, port in ports["gate"].items() if "." in name and port["direction"] == "input"]
    instances = sorted({name.rsplit(".", 1)[0] for name in cut_inputs + cut_outputs})
    say(f"{len(instances)} instances cut: {len(cut_inputs)} input ports compared, {len(cut_outputs)} output ports shared")

    # Give the golden side the scan_en pins that only the candidate's units have
    # Each is driven from the golden top's scan_en, so the candidate's must follow that pin.
    scan_pins = []
    for name in sorted(set(ports["gate"]) - set(ports["gold"])):
        if not name.endswith(".scan_en") or ports["gate"][name]["direction"] != "output":
            say(f"FAIL (the candidate's port {name} has no golden partner)")
            return 1
        scan_pins += [f"add -output {name} 1", f"connect -set {name} scan_en"]
        say(f"{name} must equal the top's scan_en")
    for name in sorted(set(ports["gold"]) - set(ports["gate"])):
        say(f"FAIL (the golden port {name} has no candidate partner)")
        return 1
    prefix = PREFIX.format(scan_pins="\n".join(["cd gold"] + scan_pins + ["cd .."]) if scan_pins else "", **base)

    # Prove every output, cut pin and register pin equal, then reach clock edges
    files = [f"{source} {folder / source}" for source in sources]
    passed = prove_pair(folder, prefix, files, golden_texts.values(), candidate_texts.values(), say,
                        clocks=CLOCKS, timeout=arguments.timeout, cover_depth=arguments.cover_depth)
    if arguments.bad:
        step_log = (folder / "step.log").read_text() if (folder / "step.log").exists() else ""
        if re.search(r"DONE \(FAIL, rc=\d+\)", step_log):
            say("PASS (the proof found the changed connection)")
            return 0
        say("FAIL (expected the proof to fail)")
        return 1
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
