#!/usr/bin/env python3
"""Prove clock-gated units equal to a release's, cycle by cycle from one reset."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "tests" / "release"))

from state_cut import (aliases, bit_key, closure, patched_texts, release_texts, renamed, state_bits, tree_hash,  # noqa: E402
                       unpacked_counts)

SUFFIX = "_1_3"

# Units, their gated registers, induction depth in steps (two a clk cycle) and bad input
# The phasor's lane copies follow phase_step one cycle later, and the derotator's gate reads
# start words up to four cycles old, so induction needs two and five cycles of history.
# It closed at 3 and 10 steps, and the depths leave about two cycles over that.
# The derotator's lanes are the same text in both releases, so they are cut at their pins:
# both copies get the same free lane outputs, and the lane inputs are compared. Their
# multiplies would otherwise take the solver minutes a step.
# Stages 1 to 4 of the derotator's tag_stages, and send_tag behind them, keep their
# power-up values until the first start word passes them, where the free clock shifts
# them, so they are compared through the lemma below instead of in every step.
UNITS = {
    "cfo_phasor": {"gated": "lane_step", "depth": 8, "patch": "step_gate_on_start.patch", "cut": [],
                   "loose": None},
    "cfo_derotator": {"gated": "tag_stages", "depth": 14, "patch": "tag_gate_short.patch",
                      "cut": ["cfo_derotator_lane"],
                      "loose": {"tag_stages": lambda bit: bit >= 8, "send_tag": lambda bit: True}},
}


def tag_lemma(position, select):
    # Hold the golden stages of an open burst equal behind its start word, and let tag stage
    # k differ only while no valid word is at or past stage k and an open burst still has its
    # start word ahead of stage k
    lines = []
    for stage in range(1, 5):
        this = select("gold", [position[("tag_stages", 8 * stage + bit)] for bit in range(8)])
        before = select("gold", [position[("tag_stages", 8 * stage - 8 + bit)] for bit in range(8)])
        ahead = select("gold", [position[("start_stages", bit)] for bit in range(stage)])
        opened = select("gold", [position[("burst_open", 0)]])
        lines.append(f"      assert (!{opened} || {ahead} != 0 || {this} == {before});  // golden stage {stage} in a burst")
    for stage in range(1, 5):
        gold = select("gold", [position[("tag_stages", 8 * stage + bit)] for bit in range(8)])
        gate = select("gate", [position[("tag_stages", 8 * stage + bit)] for bit in range(8)])
        later = select("gold", [position[("valid_stages", bit)] for bit in range(stage, 5)])
        ahead = select("gold", [position[("start_stages", bit)] for bit in range(stage)])
        opened = select("gold", [position[("burst_open", 0)]])
        lines.append(f"      assert ({gold} == {gate} || ({later} == 0 && (!{opened} || {ahead} != 0)));  // tag stage {stage}")

    # Let send_tag differ only while no word is sent
    gold = select("gold", [position[("send_tag", bit)] for bit in range(8)])
    gate = select("gate", [position[("send_tag", bit)] for bit in range(8)])
    sending = select("gold", [position[("send_valid", 0)]])
    lines.append(f"      assert ({gold} == {gate} || !{sending});  // send_tag")
    return "\n".join(lines)


LEMMAS = {"cfo_derotator": tag_lemma}

SBY_TEXT = """[tasks]
prove
cover

[options]
prove: mode prove
prove: depth {depth}
cover: mode cover
cover: depth {cover_depth}
multiclock on

[engines]
smtbmc yices

[script]
{script}

[files]
{files}
"""

PREFIX = """read_slang --no-implicit-memories {blackboxes} --top {unit}{suffix} --top {unit} {sources}
proc
memory -nordff
rename {unit}{suffix} gold
rename {unit} gate
{cut}
flatten gold gate
opt_clean"""

CHECK = """read_verilog -formal -sv gate_check.sv
hierarchy -top gate_check
proc
flatten
setundef -undriven -anyseq"""

WRAPPER = """// Gate proof of {unit}

module gate_check;

  // Toggle the clock in every step, high in the first
  reg clk = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Change the inputs only at rising edges, as registers on clk would.
  // The reset is asserted for the first edge and free after it.
{declarations}
  always @(posedge clk) begin
{updates}
  end

  // Give both copies the same outputs of the cut instances
{cut_wires}
  // Golden and candidate copies
{output_wires}
  wire [{width}:0] gold_pairs;
  wire [{width}:0] gate_pairs;

  gold u_gold (
{gold_connections}
    .register_pairs (gold_pairs)
  );

  gate u_gate (
{gate_connections}
    .register_pairs (gate_pairs)
  );

  wire outputs_equal = {{{gold_outputs}}} == {{{gate_outputs}}};
  wire pairs_equal   = (gold_pairs & {mask}) == (gate_pairs & {mask});

  // Mark the first rising edge, which the reset reaches
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  // Start both copies from one state, then compare every output and register pair,
  // and check the lemma once the reset has acted
  always @* begin
    if ($initstate) begin
      assume (outputs_equal);
      assume (gold_pairs == gate_pairs);
    end
    if (!reset_seen) begin
      assume (rst);
    end
    assert (outputs_equal);  // outputs
    assert (pairs_equal);  // register pairs
    if (reset_seen) begin
{lemma}
    end
  end

  // Cover a load of the gated registers at an edge after the reset
  wire [{gated_width}:0] gated_now = {{{gated_bits}}};
  reg  [{gated_width}:0] gated_last;
  reg                    rst_last = 1'b1;

  always @(posedge clk) begin
    gated_last <= gated_now;
    rst_last   <= rst;
  end

  always @* begin
    cover (!rst_last && gated_now != gated_last);
  end

endmodule
"""


def say(text):
    print(f"gate-proof: {text}", flush=True)


def run_task(sby_file, task, timeout):
    # Run one task and read its verdict, anything but PASS or FAIL counting as BROKEN
    log = sby_file.parent / f"{task}.log"
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            subprocess.run(["sby", "-f", str(sby_file), task], cwd=sby_file.parent, stdout=handle,
                           stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        return "BROKEN", ["sby not found"], 0
    except subprocess.TimeoutExpired:
        return "BROKEN", [f"stopped after {timeout} s"], timeout
    seconds = time.monotonic() - started
    lines = log.read_text().splitlines()
    verdict = "BROKEN"
    for line in lines:
        match = re.search(r"DONE \((\w+), rc=\d+\)", line)
        if match:
            verdict = match.group(1)
    notes = [line.split("summary: ", 1)[1] for line in lines
             if "summary:" in line and ("failed assertion" in line or "reached cover" in line
                                        or "returned" in line or "successful proof" in line)]
    notes += [line.split("] ", 1)[-1] for line in lines
              if "Assert failed" in line or "Reached cover" in line or "Induction step" in line
              and "failed" in line][:3]
    notes += [line.strip() for line in lines if "ERROR" in line][:3]
    return verdict, notes, seconds


def last_values(trace):
    # Read the last value of each signal of the wrapper in a trace
    names, values, scope = {}, {}, []
    for line in trace.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope[-1:] == ["gate_check"]:
            names[words[3]] = words[4]
        elif words[0].startswith("b") and len(words) == 2:
            values[words[1]] = words[0][1:]
        elif words[0][0] in "01xz" and not words[0].startswith("$"):
            values[words[0][1:]] = words[0][0]
    return {name: values[code] for code, name in names.items() if code in values}


def differing(trace, labels, outputs):
    # Name the outputs and register pairs that differ in the last step of a trace
    last = last_values(trace)
    found = []
    for index, name in enumerate(outputs):
        gold, gate = last.get(f"gold_output_{index}"), last.get(f"gate_output_{index}")
        if gold is not None and gold != gate:
            found.append(name)
    if "gold_pairs" in last and "gate_pairs" in last:
        gold_bits = last["gold_pairs"].rjust(len(labels), "0")[::-1]
        gate_bits = last["gate_pairs"].rjust(len(labels), "0")[::-1]
        found += [labels[index] for index in range(len(labels)) if gold_bits[index] != gate_bits[index]][:8]
    return found


def prove_unit(unit, settings, golden_texts, candidate_texts, work, arguments):
    """Prove one unit; return the prove verdict and whether every step passed."""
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
            name = pathlib.Path(path).name
            (work / side / name).write_text(text)
            sources.append(f"{side}/{name}")
    shutil.copy(HERE / "icg_model.sv", work / "icg_model.sv")
    sources.append("icg_model.sv")
    say(f"{unit}: {len(golden_paths)} golden and {len(candidate_paths)} candidate files")

    # Cut only modules whose text is the same on both sides
    owners = {name: path for path in candidate_paths
              for name in re.findall(r"^module\s+(\w+)", candidate_texts[path], re.M)}
    for module in settings["cut"]:
        path = owners.get(module)
        if path is None or golden_texts.get(path) != candidate_texts[path]:
            say(f"{unit}: FAIL ({module} is not the same on both sides, so it cannot be cut)")
            return "BROKEN", False
        say(f"{unit}: {module} is the same text on both sides, cut at its pins")
    names = [name for module in settings["cut"] for name in (module + SUFFIX, module)]
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in names)
    sides = ("gold", "gate") * len(settings["cut"])
    cut = "expose -evert " + " ".join(f"{side}/t:{name}" for side, name in zip(sides, names))

    # Read both sides once for their ports and registers
    prefix = PREFIX.format(unit=unit, suffix=SUFFIX, sources=" ".join(sources), blackboxes=blackboxes,
                           cut=cut if settings["cut"] else "")
    probe = work / "probe.ys"
    probe.write_text(prefix + "\nwrite_json probe.json\n")
    result = subprocess.run(["yosys", "-q", "-s", str(probe)], cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        say(f"{unit}: FAIL (reading the unit: {result.stderr.strip()[-400:]})")
        return "BROKEN", False
    modules = json.loads((work / "probe.json").read_text())["modules"]
    ports = {side: modules[side]["ports"] for side in ("gold", "gate")}
    inputs = {name: len(port["bits"]) for name, port in ports["gate"].items()
              if port["direction"] == "input" and "." not in name}
    cut_pins = [name for name in ports["gate"] if "." in name]
    if settings["cut"]:
        say(f"{unit}: {len(cut_pins)} cut pins, outputs shared and inputs compared")
    golden_only = sorted(set(ports["gold"]) - set(ports["gate"]))
    new_outputs = sorted(name for name in set(ports["gate"]) - set(ports["gold"])
                         if ports["gate"][name]["direction"] != "input")
    if golden_only or new_outputs:
        say(f"{unit}: FAIL (ports on one side only: {', '.join(golden_only + new_outputs)})")
        return "BROKEN", False
    new_inputs = sorted(set(ports["gate"]) - set(ports["gold"]))
    if "clk" not in inputs or "rst" not in inputs:
        say(f"{unit}: FAIL (the unit needs inputs clk and rst)")
        return "BROKEN", False

    # Pair the register bits by name; every golden bit needs a partner
    unpacked = {"gold": unpacked_counts(golden_renamed.values()),
                "gate": unpacked_counts(candidate_texts[path] for path in candidate_paths)}
    selects = {side: {bit_key(*choice, unpacked[side])[1] for choices in aliases(modules[side]).values()
                      for choice in choices} for side in ("gold", "gate")}
    golden_bits, golden_unnamed = state_bits(modules["gold"], unpacked["gold"], selects["gate"])
    candidate_bits, candidate_unnamed = state_bits(modules["gate"], unpacked["gate"], selects["gold"])
    paired = sorted(set(golden_bits) & set(candidate_bits))
    alone = [golden_bits[key]["select"] for key in sorted(set(golden_bits) - set(candidate_bits))]
    extra = [candidate_bits[key]["select"] for key in sorted(set(candidate_bits) - set(golden_bits))]
    if golden_unnamed or candidate_unnamed or alone:
        for name in (golden_unnamed + candidate_unnamed + alone)[:10]:
            say(f"{unit}:   unnamed or without a partner: {name}")
        say(f"{unit}: FAIL ({len(alone)} golden register bits without a partner)")
        return "BROKEN", False
    gated = [index for index, key in enumerate(paired) if settings["gated"] in key[0]]
    if not gated:
        say(f"{unit}: FAIL (no register named {settings['gated']})")
        return "BROKEN", False
    say(f"{unit}: {len(paired)} register bits paired by name, {len(gated)} of them {settings['gated']}")
    groups = sorted({select.rsplit("[", 1)[0] for select in extra})
    say(f"{unit}: {len(extra)} candidate bits start free: {', '.join(groups) or 'none'}")
    say(f"{unit}: inputs that only the candidate has: {', '.join(new_inputs) or 'none'}")

    # Expose the pairs on both sides
    lines = []
    for side, bits in (("gold", golden_bits), ("gate", candidate_bits)):
        lines += [f"add -output register_pairs {len(paired)} {side}", f"cd {side}"]
        lines += [f"connect -set register_pairs[{index}] {bits[key]['select']}" for index, key in enumerate(paired)]
        lines.append("cd ..")
    script = "\n".join([prefix] + lines + [CHECK])

    # Compare the loose pairs through the unit's lemma alone
    position = {key: index for index, key in enumerate(paired)}
    loose = set()
    if settings["loose"]:
        loose = {index for index, key in enumerate(paired)
                 if key[0] in settings["loose"] and settings["loose"][key[0]](key[1])}
        say(f"{unit}: {len(loose)} bits of {', '.join(settings['loose'])} compared through the lemma, "
            "the rest in every step")

    def select(side, indexes):
        return "{" + ", ".join(f"{side}_pairs[{index}]" for index in indexes) + "}"

    lemma = LEMMAS[unit](position, select) if settings["loose"] else ""
    mask = f"{len(paired)}'b" + "".join("0" if index in loose else "1" for index in reversed(range(len(paired))))

    # Write the wrapper that clocks, resets and drives both copies
    declarations, updates, cut_wires, output_wires = [], [], [], []
    connections = {"gold": ["    .clk (clk),"], "gate": ["    .clk (clk),"]}
    for name, width in inputs.items():
        if name == "clk":
            continue
        bounds = f"[{width - 1}:0] " if width > 1 else ""
        start = " = 1'b1" if name == "rst" else ""
        declarations += [f"  (* anyseq *) wire {bounds}next_{name};", f"  reg {bounds}{name}{start};"]
        updates.append(f"    {name} <= next_{name};")
        for side in ("gold", "gate"):
            if name in ports[side]:
                connections[side].append(f"    .{name} ({name}),")
    outputs = []
    for name, port in ports["gate"].items():
        width = len(port["bits"])
        bounds = f"[{width - 1}:0] " if width > 1 else ""
        escaped = f"\\{name} " if "." in name or "[" in name else name
        if port["direction"] == "input" and "." in name:
            wire = f"cut_{len(cut_wires)}"
            cut_wires.append(f"  (* anyseq *) wire {bounds}{wire};")
            for side in ("gold", "gate"):
                connections[side].append(f"    .{escaped} ({wire}),")
        elif port["direction"] == "output" and name != "register_pairs":
            for side in ("gold", "gate"):
                output_wires.append(f"  wire {bounds}{side}_output_{len(outputs)};")
                connections[side].append(f"    .{escaped} ({side}_output_{len(outputs)}),")
            outputs.append(name)
    (work / "gate_check.sv").write_text(WRAPPER.format(
        unit=unit, declarations="\n".join(declarations) + "\n", updates="\n".join(updates),
        cut_wires="\n".join(cut_wires) + "\n" if cut_wires else "",
        output_wires="\n".join(output_wires), width=len(paired) - 1,
        gold_connections="\n".join(connections["gold"]), gate_connections="\n".join(connections["gate"]),
        gold_outputs=", ".join(f"gold_output_{index}" for index in range(len(outputs))),
        gate_outputs=", ".join(f"gate_output_{index}" for index in range(len(outputs))),
        mask=mask, lemma=lemma, gated_width=len(gated) - 1,
        gated_bits=", ".join(f"gate_pairs[{index}]" for index in gated)))
    files = "\n".join(f"{source} {work / source}" for source in sources + ["gate_check.sv"])
    depth = arguments.depth or settings["depth"]
    sby_file = work / "gate.sby"
    sby_file.write_text(SBY_TEXT.format(depth=depth, cover_depth=arguments.cover_depth, script=script,
                                        files=files))

    # Prove by induction, then cover a load of the gated registers under the same assumptions
    say(f"{unit}: proving by k-induction, smtbmc yices, depth {depth} steps ({depth // 2} clk cycles)")
    verdict, notes, seconds = run_task(sby_file, "prove", arguments.timeout)
    for note in notes:
        say(f"{unit}:   {note}")
    trace = work / "gate_prove" / "engine_0" / "trace.vcd"
    if verdict == "FAIL" and trace.exists():
        labels = [candidate_bits[key]["select"] for key in paired]
        named = differing(trace, labels, outputs)
        say(f"{unit}:   differing in the last step: {', '.join(named) or 'none named'}")
    failed = sorted({int(number) for note in notes for number in re.findall(r"gate_check\.sv:(\d+)\.", note)})
    wrapper = (work / "gate_check.sv").read_text().splitlines()
    for number in failed:
        say(f"{unit}:   failed check: {wrapper[number - 1].split('// ')[-1]}")
    say(f"{unit}: proof {verdict} in {seconds:.0f} s")
    if verdict != "PASS" or arguments.bad:
        return verdict, False
    verdict, notes, seconds = run_task(sby_file, "cover", arguments.timeout)
    for note in notes:
        say(f"{unit}:   {note}")
    if verdict != "PASS":
        say(f"{unit}: cover {verdict} in {seconds:.0f} s")
        return "PASS", False
    say(f"{unit}: {settings['gated']} loaded after the reset, covered in {seconds:.0f} s")
    return "PASS", True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", action="append", choices=list(UNITS), help="unit to prove, repeatable; all by default")
    parser.add_argument("--release", default="c44d01e", help="commit of the golden RTL")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder of the candidate RTL")
    parser.add_argument("--golden-patch", action="append", default=[],
                        help="patch of a later functional change, applied to the golden RTL; repeatable")
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--bad", action="store_true",
                        help="apply each unit's wrong-enable patch and pass only when its proof fails")
    parser.add_argument("--depth", type=int, help="induction depth in steps, in place of each unit's own")
    parser.add_argument("--cover-depth", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each task")
    arguments = parser.parse_args()
    units = arguments.unit or list(UNITS)

    # Read the golden RTL from git and the candidate from its folder
    folder = arguments.rtl.resolve()
    if not (folder / "vologda_cfo.sv").exists():
        say(f"FAIL (no RTL in {folder})")
        return 1
    golden_texts = patched_texts(release_texts(ROOT, arguments.release), arguments.golden_patch)
    candidate_texts = {f"rtl/{path.name}": path.read_text() for path in sorted(folder.glob("*.sv"))}
    say(f"golden: RTL of {arguments.release}"
        + "".join(f" with {patch}" for patch in arguments.golden_patch)
        + f", candidate: {folder} (tree {tree_hash(folder)[:12]})")
    build = arguments.build.resolve()

    failures = 0
    for unit in units:
        settings = UNITS[unit]
        texts = dict(candidate_texts)

        # Put the wrong enable into a copy of the unit
        if arguments.bad:
            patched = build / "patched" / unit
            if patched.exists():
                shutil.rmtree(patched)
            (patched / "rtl").mkdir(parents=True)
            (patched / "rtl" / f"{unit}.sv").write_text(texts[f"rtl/{unit}.sv"])
            patch = HERE / settings["patch"]
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(patched), "-i", str(patch)],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                say(f"{unit}: FAIL ({patch.name} does not apply: {result.stdout.strip()})")
                failures += 1
                continue
            texts[f"rtl/{unit}.sv"] = (patched / "rtl" / f"{unit}.sv").read_text()
            say(f"{unit}: bad input: {patch.name} applied to a copy")

        verdict, passed = prove_unit(unit, settings, golden_texts, texts, build / unit, arguments)
        if arguments.bad:
            if verdict == "FAIL":
                say(f"{unit}: PASS (the proof found the wrong enable)")
            else:
                say(f"{unit}: FAIL (expected the proof to fail, got {verdict})")
                failures += 1
            continue
        say(f"{unit}: {'PASS' if passed else 'FAIL'}")
        failures += 0 if passed else 1

    say(f"{len(units) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
