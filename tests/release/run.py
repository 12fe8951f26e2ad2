#!/usr/bin/env python3
"""Prove units of the working tree's RTL equal to a release's, register by register."""

import argparse
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
UNITS = ["cfo_side_ring", "cfo_burst_table", "cfo_ingress"]
SUFFIX = "_1_0"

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
{prefix}
# Pair the registers by name and bit; the gate latches of the candidate have no partner
{pairs}
miter -equiv -flatten gold gate miter
read_verilog -formal -sv release_check.sv
hierarchy -top release_check
proc
flatten
setundef -undriven -anyseq

[files]
{files}
"""

PREFIX = """read_slang --no-implicit-memories --top {unit}{suffix} --top {unit} {sources}
proc
memory -nordff
rename {unit}{suffix} gold
rename {unit} gate
{tie_scan}
opt_clean"""

TIE_SCAN = """cd gate
delete -port scan_en
connect -set scan_en 1'b0
cd .."""


def say(text):
    print(f"release-proof: {text}", flush=True)


def tree_hash(folder):
    # Hash a folder of plain files as git hashes a tree, without writing any object
    entries = b""
    for path in sorted(folder.iterdir()):
        data = path.read_bytes()
        blob = hashlib.sha1(b"blob %d\0" % len(data) + data).digest()
        entries += b"100644 " + path.name.encode() + b"\0" + blob
    return hashlib.sha1(b"tree %d\0" % len(entries) + entries).hexdigest()


def git_show(commit, path):
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"release-proof: FAIL (git show {commit}:{path}: {result.stderr.strip()})")
    return result.stdout


def module_files(texts):
    # Map each module name to the file that declares it
    owners = {}
    for path, text in texts.items():
        for name in re.findall(r"^module\s+(\w+)", text, re.M):
            owners[name] = path
    return owners


def closure(unit, texts, owners):
    # Collect the files of a unit and of every module under it
    wanted = [owners[unit]]
    index = 0
    while index < len(wanted):
        text = re.sub(r"//.*", "", texts[wanted[index]])
        for name, path in owners.items():
            if path not in wanted and re.search(r"^\s*" + name + r"\b", text, re.M):
                wanted.append(path)
        index += 1
    return wanted


def header_inputs(text, unit):
    # Return (range, name) of each input in the unit's ANSI header
    match = re.search(r"^module\s+" + unit + r"\b.*?\((.*?)\);", text, re.S | re.M)
    if not match:
        raise SystemExit(f"release-proof: FAIL (no module {unit} header)")
    ports = re.findall(r"\binput\s+logic\s*((?:\[[^\]]*\]\s*)*)(\w+)", match.group(1))
    for bounds, name in ports:
        if re.search(r"[A-Za-z_]", bounds):
            raise SystemExit(f"release-proof: FAIL (input {name} has a parameter range {bounds})")
    return [(bounds.strip(), name) for bounds, name in ports]


def write_wrapper(path, unit, ports):
    clocks = [name for _, name in ports if name.startswith("clk")]
    if not clocks:
        raise SystemExit(f"release-proof: FAIL ({unit} has no clk input)")
    declarations = ",\n".join(f"  input logic {bounds + ' ' if bounds else ''}{name}" for bounds, name in ports)
    connections = "\n".join(f"    .in_{name} ({name})," for _, name in ports)
    clocks_low = "\n".join(f"      assume (!{name});" for name in clocks)
    path.write_text(f"""// Release pair of {unit}

module release_check (
{declarations}
);

  logic       trigger;
  logic [1:0] edges = 2'd0;

  miter u_miter (
{connections}
    .trigger ({"trigger"})
  );

  // Start both from one state, with every clock low
  always @* begin
    if ($initstate) begin
      assume (!trigger);
{clocks_low}
    end
  end

  // Compare every output and every register pair in every step
  always @* begin
    assert (!trigger);
  end

  // Reach three edges of {clocks[0]} under the same assumptions
  always @(posedge {clocks[0]}) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always @* begin
    cover (edges == 2'd3);
  end

endmodule
""")


def unpacked_counts(texts):
    # Count the elements of each variable declared with one unpacked dimension
    counts = {}
    for text in texts:
        for name, count in re.findall(r"\blogic\b[^;=]*?\b(\w+)\s*\[(\d+)\]\s*;", text):
            counts[name] = int(count)
    return counts


def register_bits(module, unpacked):
    # Name each register bit by its wire and element, element 0 first
    # The front end lays an unpacked array out with element 0 in the top bits, a packed one
    # with element 0 in the bottom bits, so both are counted from element 0.
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                index = offset + (width - 1 - position if net.get("upto") else position)
                element = re.fullmatch(r"(.*)\[(\d+)\]", name)
                count = unpacked.get(name.split(".")[-1])
                if element:
                    key = (element.group(1), int(element.group(2)) * width + position)
                elif count and width % count == 0:
                    size = width // count
                    key = (name, (count - 1 - position // size) * size + position % size)
                else:
                    key = (name, position)
                names[bit] = (key, f"{name}[{index}]")
    registers = {}
    latches = 0
    for cell in module["cells"].values():
        kind = cell["type"]
        if "latch" in kind:
            latches += 1
            continue
        if "dff" not in kind and kind != "$ff":
            continue
        for bit in cell["connections"]["Q"]:
            if bit in names:
                key, select = names[bit]
                registers[key] = select
    return registers, latches


def pair_registers(folder, prefix, golden_texts, candidate_texts):
    # Read both units once to list their register bits, then join them by name
    probe = folder / "probe.ys"
    probe.write_text(prefix + "\nwrite_json probe.json\n")
    result = subprocess.run(["yosys", "-q", "-s", str(probe)], cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"release-proof: FAIL (reading the unit: {result.stderr.strip()[-400:]})")
    modules = json.loads((folder / "probe.json").read_text())["modules"]
    gold, _ = register_bits(modules["gold"], unpacked_counts(golden_texts))
    gate, latches = register_bits(modules["gate"], unpacked_counts(candidate_texts))
    keys = sorted(set(gold) & set(gate))
    alone = [("golden", gold[key]) for key in sorted(set(gold) - set(gate))]
    alone += [("candidate", gate[key]) for key in sorted(set(gate) - set(gold))]
    lines = []
    for side, registers in (("gold", gold), ("gate", gate)):
        lines += [f"add -output register_pairs {len(keys)} {side}", f"cd {side}"]
        lines += [f"connect -set register_pairs[{index}] {registers[key]}" for index, key in enumerate(keys)]
        lines.append("cd ..")
    return "\n".join(lines), [gold[key] for key in keys], alone, latches


def run_task(sby_file, task, timeout):
    # Run one task and read its verdict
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
    notes += [line.strip() for line in lines if "ERROR" in line][:3]
    return verdict, notes, seconds


def differing_pairs(trace, paired):
    # Name the outputs and registers whose gold and gate values differ in the last step
    names = {}
    values = {}
    scope = []
    step = 0
    for line in trace.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope[-1:] == ["u_miter"]:
            names[words[3]] = words[4]
        elif words[0].startswith("#"):
            step = int(words[0][1:])
        elif words[0].startswith("b") and len(words) == 2:
            values.setdefault(words[1], {})[step] = words[0][1:]
        elif words[0][0] in "01xz" and not words[0].startswith("$"):
            values.setdefault(words[0][1:], {})[step] = words[0][0]
    last = {}
    for code, name in names.items():
        history = values.get(code, {})
        if history:
            last[name] = history[max(history)]
    found = []
    for name in sorted(last):
        other = "gate_" + name[5:]
        if not name.startswith("gold_") or other not in last or last[name] == last[other]:
            continue
        if name == "gold_register_pairs":
            # Bit 0 of the concatenation is the first pair
            gold_bits = last[name].rjust(len(paired), "0")[::-1]
            gate_bits = last[other].rjust(len(paired), "0")[::-1]
            found += [paired[index] for index in range(len(paired)) if gold_bits[index] != gate_bits[index]][:8]
        else:
            found.append(name[5:])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", action="append", choices=UNITS, help="unit to prove, repeatable; all by default")
    parser.add_argument("--release", default="c8cb92a", help="commit of the golden RTL")
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--bad", action="store_true",
                        help="patch the side ring with side_ring_wrong_word.patch and pass only when the proof fails")
    parser.add_argument("--depth", type=int, default=4, help="induction depth in steps (two steps a clock cycle)")
    parser.add_argument("--cover-depth", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each task")
    arguments = parser.parse_args()
    units = ["cfo_side_ring"] if arguments.bad else (arguments.unit or UNITS)

    # Read both releases of the RTL, the golden one from git
    golden_texts = {}
    for path in re.findall(r'"(rtl/[\w.]+\.sv)"', git_show(arguments.release, "design.json")):
        golden_texts[path] = git_show(arguments.release, path)
    candidate_texts = {str(path.relative_to(ROOT)): path.read_text() for path in sorted((ROOT / "rtl").glob("*.sv"))}
    if arguments.bad:
        folder = arguments.build.resolve() / "patched"
        if folder.exists():
            shutil.rmtree(folder)
        (folder / "rtl").mkdir(parents=True)
        (folder / "rtl" / "cfo_side_ring.sv").write_text(candidate_texts["rtl/cfo_side_ring.sv"])
        patch = HERE / "side_ring_wrong_word.patch"
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(folder), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            say(f"FAIL ({patch.name} does not apply: {result.stdout.strip()})")
            return 1
        candidate_texts["rtl/cfo_side_ring.sv"] = (folder / "rtl" / "cfo_side_ring.sv").read_text()
        say(f"bad input: {patch.name} applied to a copy of the side ring")
    say(f"golden: RTL of {arguments.release}, candidate: working tree rtl/ (tree {tree_hash(ROOT / 'rtl')[:12]})")
    golden_owners = module_files(golden_texts)
    candidate_owners = module_files(candidate_texts)

    failures = 0
    for unit in units:
        folder = arguments.build.resolve() / unit
        if folder.exists():
            shutil.rmtree(folder)
        (folder / "golden").mkdir(parents=True)
        (folder / "candidate").mkdir()

        # Copy the golden files with every module renamed, and the candidate files as they are
        golden_paths = closure(unit, golden_texts, golden_owners)
        renamed = [name for name, path in golden_owners.items() if path in golden_paths]
        sources = []
        for path in golden_paths:
            text = golden_texts[path]
            for name in renamed:
                text = re.sub(r"\b" + name + r"\b", name + SUFFIX, text)
            target = folder / "golden" / pathlib.Path(path).name
            target.write_text(text)
            sources.append(f"golden/{target.name}")
        candidate_paths = closure(unit, candidate_texts, candidate_owners)
        for path in candidate_paths:
            target = folder / "candidate" / pathlib.Path(path).name
            target.write_text(candidate_texts[path])
            sources.append(f"candidate/{target.name}")
        shutil.copy(HERE / "icg_model.sv", folder / "icg_model.sv")
        sources.append("icg_model.sv")

        ports = header_inputs(candidate_texts[candidate_owners[unit]], unit)
        golden_inputs = [name for _, name in header_inputs(golden_texts[golden_owners[unit]], unit)]
        tie_scan = ""
        if "scan_en" in [name for _, name in ports] and "scan_en" not in golden_inputs:
            tie_scan = TIE_SCAN
            ports = [(bounds, name) for bounds, name in ports if name != "scan_en"]
        write_wrapper(folder / "release_check.sv", unit, ports)
        say(f"{unit}: {len(golden_paths)} golden and {len(candidate_paths)} candidate files, "
            f"scan_en {'held at 0' if tie_scan else 'shared'}, clocks "
            f"{', '.join(name for _, name in ports if name.startswith('clk'))}")

        files = "\n".join([f"golden/{pathlib.Path(path).name} {folder / 'golden' / pathlib.Path(path).name}"
                           for path in golden_paths]
                          + [f"candidate/{pathlib.Path(path).name} {folder / 'candidate' / pathlib.Path(path).name}"
                             for path in candidate_paths]
                          + [str(folder / "icg_model.sv"), str(folder / "release_check.sv")])
        prefix = PREFIX.format(unit=unit, suffix=SUFFIX, sources=" ".join(sources), tie_scan=tie_scan)
        pairs, paired, alone, latches = pair_registers(folder, prefix,
                                                       [golden_texts[path] for path in golden_paths],
                                                       [candidate_texts[path] for path in candidate_paths])
        say(f"{unit}: {len(paired)} register bits paired by name, {latches} gate latches in the candidate")
        if alone:
            for side, name in alone[:10]:
                say(f"{unit}:   no partner for the {side}'s {name}")
            say(f"{unit}: FAIL ({len(alone)} register bits without a partner)")
            failures += 1
            continue
        sby_file = folder / "release.sby"
        sby_file.write_text(SBY_TEXT.format(depth=arguments.depth, cover_depth=arguments.cover_depth,
                                            prefix=prefix, pairs=pairs, files=files))

        # Prove every output and every register pair equal by induction
        say(f"{unit}: proving, induction depth {arguments.depth}")
        verdict, notes, seconds = run_task(sby_file, "prove", arguments.timeout)
        for note in notes:
            say(f"{unit}:   {note}")
        trace = folder / "release_prove" / "engine_0" / "trace.vcd"
        if verdict == "FAIL" and trace.exists():
            say(f"{unit}:   differing in the last step: {', '.join(differing_pairs(trace, paired)) or 'none named'}")
        say(f"{unit}: proof {verdict} in {seconds:.0f} s")

        if arguments.bad:
            if verdict == "FAIL":
                say(f"{unit}: PASS (the proof found the changed flag)")
            else:
                say(f"{unit}: FAIL (expected the proof to fail, got {verdict})")
                failures += 1
            continue
        if verdict != "PASS" or not paired:
            say(f"{unit}: FAIL")
            failures += 1
            continue

        # Reach clock edges under the same assumptions, so that the proof is not vacuous
        verdict, notes, seconds = run_task(sby_file, "cover", arguments.timeout)
        for note in notes:
            say(f"{unit}:   {note}")
        if verdict == "PASS":
            say(f"{unit}: PASS (proved, and three clock edges were covered in {seconds:.0f} s)")
        else:
            say(f"{unit}: FAIL (cover {verdict})")
            failures += 1

    say(f"{len(units) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
