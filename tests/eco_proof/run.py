#!/usr/bin/env python3
"""Prove the units of a patched RTL folder with the peak-share ratio at 0 equal to a release's."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "tests" / "release"))

from state_cut import closure, patched_texts, prove_pair, release_texts, renamed, tree_hash  # noqa: E402

SUFFIX = "_1_1"
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64"]
CELL_MODELS = [ROOT / "tests" / "release" / "icg_model.sv", ROOT / "tests" / "release" / "mux_cell_model.sv"]
NO_PEAK_SHARE_WRITE = "!(cfg_req && cfg_write && cfg_addr[7:2] == 6'd13)"

# Hold the ratio at 0 in each unit
# ties: inputs that only the patched unit has, tied in the patched unit.
# outputs: outputs that only the patched unit has, compared with 0.
# zero: registers that only the patched unit has, or single bits, that start at 0 and must
# load 0. Every other register that only the patched unit has starts free.
# assume: input assumptions, with the inputs that they read.
# cut: units cut at their pins on both sides, like the macros. Their clock-gated
# registers can't be paired with 1.1's free-running ones, and make gate-proof proves
# them equal to release 1.3's, whose text is 1.1's, for any value of their new pins.
# cut_only: pins of the cut units that only the candidate has, left uncompared.
PEAK_ZERO = ["frame_ratio", "digit_low", "digit_high", "share_carry", "share_low"]
ESTIMATOR_ZERO = ["accept_ratio", "res_share_low"] + [f"u_peak_search.{name}" for name in PEAK_ZERO]
REGFILE_ZERO = ["peak_share", "u_adc_ctrl.held_value_reg", "u_adc_ctrl.fast_value"]
TABLE_ZERO = ["result_peak[18]", "last_peak[18]"]
UNITS = {
    "cfo_peak_search": {
        "ties": {"share_ratio": "4'b0"},
        "outputs": ["share_low"],
        "zero": PEAK_ZERO,
        "clocks": ["clk"],
    },
    "cfo_burst_table": {
        "ties": {"result_share_low": "1'b0"},
        "zero": TABLE_ZERO,
        "clocks": ["clk_adc"],
    },
    "cfo_regfile": {
        "outputs": ["adc_share_ratio"],
        "zero": REGFILE_ZERO,
        "inputs": [("", "cfg_req"), ("", "cfg_write"), ("[7:0]", "cfg_addr"), ("[31:0]", "adc_last_peak")],
        "assume": [NO_PEAK_SHARE_WRITE, "!adc_last_peak[18]"],
        "clocks": ["clk_cfg_g", "clk_adc_g", "clk_dsp_g"],
    },
    "cfo_estimator": {
        "ties": {"share_ratio": "4'b0"},
        "outputs": ["res_share_low"],
        "zero": ESTIMATOR_ZERO,
        "clocks": ["clk"],
    },
    "vologda_cfo": {
        "zero": ([f"u_estimator.{name}" for name in ESTIMATOR_ZERO] + [f"u_regfile.{name}" for name in REGFILE_ZERO]
                 + [f"u_burst_table.{name}" for name in TABLE_ZERO]),
        "inputs": [("", "cfg_req"), ("", "cfg_write"), ("[7:0]", "cfg_addr")],
        "assume": [NO_PEAK_SHARE_WRITE],
        "clocks": ["clk_adc", "clk_dsp", "clk_cfg", "scan_clk"],
        "cut": ["cfo_phasor", "cfo_derotator"],
        "cut_only": ["u_phasor.rst", "u_phasor.scan_en", "u_derotator.scan_en"],
    },
}

# Macros become ports named after their instance and pin, so the miter shares their
# outputs and compares their inputs.
PREFIX = """read_slang --no-implicit-memories {blackboxes} {parameters} --top {unit}{suffix} --top {unit} {sources}
proc
memory -nordff
rename {unit}{suffix} gold
rename {unit} gate
{cut}
{ports}
opt_clean"""


def say(text):
    print(f"eco-proof: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", type=pathlib.Path, help="folder of the patched RTL")
    parser.add_argument("--unit", action="append", choices=list(UNITS), help="unit to prove, repeatable; all by default")
    parser.add_argument("--release", default="36886dc", help="commit of the golden RTL")
    parser.add_argument("--golden-patch", action="append", default=[],
                        help="patch of a later functional change, applied to the golden RTL; repeatable")
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--bad", action="store_true",
                        help="patch the peak search with share_low_set.patch and pass only when the proof fails")
    parser.add_argument("--cover-depth", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each task")
    arguments = parser.parse_args()
    units = ["cfo_peak_search"] if arguments.bad else (arguments.unit or list(UNITS))

    # Read both sides, the golden RTL from git and the patched RTL from its folder
    folder = arguments.rtl.resolve()
    if not (folder / "vologda_cfo.sv").exists():
        say(f"FAIL (no patched RTL in {folder})")
        return 1
    golden_texts = {pathlib.Path(path).name: text for path, text in
                    patched_texts(release_texts(ROOT, arguments.release), arguments.golden_patch).items()}
    say(f"golden: RTL of {arguments.release}" + "".join(f" with {patch}" for patch in arguments.golden_patch))
    candidate_texts = {path.name: path.read_text() for path in sorted(folder.glob("*.sv"))}
    build = arguments.build.resolve()
    if arguments.bad:
        patched = build / "patched"
        if patched.exists():
            shutil.rmtree(patched)
        (patched / "rtl").mkdir(parents=True)
        (patched / "rtl" / "cfo_peak_search.sv").write_text(candidate_texts["cfo_peak_search.sv"])
        patch = HERE / "share_low_set.patch"
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(patched), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            say(f"FAIL ({patch.name} does not apply: {result.stdout.strip()})")
            return 1
        candidate_texts["cfo_peak_search.sv"] = (patched / "rtl" / "cfo_peak_search.sv").read_text()
        say(f"bad input: {patch.name} applied to a copy of the peak search")
    say(f"golden: RTL of {arguments.release}, candidate: {folder} (tree {tree_hash(folder)[:12]})")

    # Prove at the FFT length of the top
    points = re.search(r"parameter\s+int\s+FFT_POINTS\s*=\s*(\d+)", candidate_texts["vologda_cfo.sv"]).group(1)

    failures = 0
    for unit in units:
        settings = UNITS[unit]
        work = build / unit
        if work.exists():
            shutil.rmtree(work)
        (work / "golden").mkdir(parents=True)
        (work / "candidate").mkdir()

        # Copy the golden files with every module renamed, and the candidate files as they are
        golden_paths = closure(unit, golden_texts)
        candidate_paths = closure(unit, candidate_texts)
        golden_renamed = renamed({path: golden_texts[path] for path in golden_paths}, SUFFIX)
        sources = []
        for side, texts in (("golden", golden_renamed), ("candidate", {path: candidate_texts[path]
                                                                        for path in candidate_paths})):
            for path, text in texts.items():
                (work / side / path).write_text(text)
                sources.append(f"{side}/{path}")
        macros = [macro for macro in MACROS if any(macro in candidate_texts[path] for path in candidate_paths)]
        for path in [ROOT / "macros" / f"{macro}.sv" for macro in macros] + CELL_MODELS:
            shutil.copy(path, work / path.name)
            sources.append(path.name)

        # Tie the new inputs, and give the golden side the new outputs at 0
        lines = []
        if settings.get("ties"):
            lines.append("cd gate")
            for name, value in settings["ties"].items():
                lines += [f"delete -port {name}", f"connect -set {name} {value}"]
            lines.append("cd ..")
        parameters = {"cfo_peak_search": f"-G POINTS={points}", "cfo_estimator": f"-G FFT_POINTS={points}",
                      "cfo_regfile": f"-G FFT_POINTS={points}"}.get(unit, "")
        cut_units = settings.get("cut", [])
        boxes = macros + cut_units + [f"{name}{SUFFIX}" for name in cut_units]
        evert = ([f"{side}/t:{macro}" for side in ("gold", "gate") for macro in macros]
                 + [f"gold/t:{name}{SUFFIX}" for name in cut_units] + [f"gate/t:{name}" for name in cut_units])
        base = dict(blackboxes=" ".join(f"--blackboxed-module {box}" for box in boxes),
                    parameters=parameters, unit=unit, suffix=SUFFIX, sources=" ".join(sources),
                    cut=f"expose -evert {' '.join(evert)}" if evert else "")
        probe = work / "ports.ys"
        probe.write_text(PREFIX.format(ports="\n".join(lines), **base) + "\nwrite_json ports.json\n")
        result = subprocess.run(["yosys", "-q", "-s", str(probe)], cwd=work, capture_output=True, text=True)
        if result.returncode != 0:
            say(f"{unit}: FAIL (reading the unit: {result.stderr.strip()[-400:]})")
            failures += 1
            continue
        modules = json.loads((work / "ports.json").read_text())["modules"]
        ports = {side: modules[side]["ports"] for side in ("gold", "gate")}
        cut_only = settings.get("cut_only", [])
        missing = [name for name in cut_only if name not in ports["gate"] or name in ports["gold"]]
        if missing:
            say(f"{unit}: FAIL (not a pin of the candidate's cut units alone: {', '.join(missing)})")
            failures += 1
            continue
        unknown = [name for name in set(ports["gold"]) ^ set(ports["gate"])
                   if name not in settings.get("outputs", []) and name not in cut_only]
        if unknown:
            say(f"{unit}: FAIL (ports on one side only: {', '.join(sorted(unknown))})")
            failures += 1
            continue
        if settings.get("outputs"):
            lines.append("cd gold")
            for name in settings["outputs"]:
                width = len(ports["gate"][name]["bits"])
                lines += [f"add -output {name} {width}", f"connect -set {name} {width}'b0"]
            lines.append("cd ..")
        if cut_only:
            lines.append("cd gate")
            lines += [f"delete -port w:{name}" for name in cut_only]
            lines.append("cd ..")
        prefix = PREFIX.format(ports="\n".join(lines), **base)

        say(f"{unit}: {len(golden_paths)} golden and {len(candidate_paths)} candidate files, {points} points, "
            + (f"macros cut at their pins: {', '.join(macros)}" if macros else "no macros"))
        if cut_units:
            say(f"{unit}: units cut at their pins: {', '.join(cut_units)}; not compared: {', '.join(cut_only)}")
        for name, value in settings.get("ties", {}).items():
            say(f"{unit}: {name} tied to {value}")
        for name in settings.get("outputs", []):
            say(f"{unit}: {name} must read 0")
        for assumption in settings.get("assume", []):
            say(f"{unit}: assumed in every step: {assumption}")
        files = [f"{source} {work / source}" for source in sources]
        passed = prove_pair(work, prefix, files, golden_renamed.values(),
                            [candidate_texts[path] for path in candidate_paths],
                            lambda text, unit=unit: say(f"{unit}: {text}"),
                            zero=settings["zero"], free=True,
                            inputs=settings.get("inputs", []), assumptions=settings.get("assume", []),
                            clocks=settings["clocks"], timeout=arguments.timeout, cover_depth=arguments.cover_depth)
        step_log = (work / "step.log").read_text() if (work / "step.log").exists() else ""
        if arguments.bad:
            if re.search(r"DONE \(FAIL, rc=\d+\)", step_log):
                say(f"{unit}: PASS (the proof found share_low set at a ratio of 0)")
            else:
                say(f"{unit}: FAIL (expected the proof to fail)")
                failures += 1
            continue
        say(f"{unit}: {'PASS' if passed else 'FAIL'}")
        failures += 0 if passed else 1

    say(f"{len(units) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
