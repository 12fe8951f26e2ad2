"""Register-by-register proofs with every register cut."""

import hashlib
import json
import pathlib
import re
import subprocess
import tempfile
import time

STATE_TYPES = {"$dff", "$adff", "$aldff", "$sdff", "$dffe", "$adffe", "$aldffe", "$sdffe", "$sdffce",
               "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}
VALUE_PARAMETERS = ("ARST_VALUE", "SRST_VALUE")
DATA_PINS = ("D", "AD")
ZERO_TYPES = {"$dff", "$aldff", "$adff", "$dlatch", "$adlatch", "$ff"}

STEP_SBY = """[options]
mode bmc
depth 1

[engines]
smtbmc yices

[script]
read_json cut.json
miter -equiv -flatten gold gate miter
read_verilog -formal -sv step_check.sv
hierarchy -top step_check
proc
flatten
setundef -undriven -anyseq

[files]
{folder}/cut.json
{folder}/step_check.sv
"""

COVER_SBY = """[options]
mode cover
depth {depth}
multiclock on

[engines]
smtbmc yices

[script]
{prefix}
miter -equiv -flatten gold gate miter
read_verilog -formal -sv cover_check.sv
hierarchy -top cover_check
proc
flatten
setundef -undriven -anyseq

[files]
{files}
"""

STEP_CHECK = """// One step of the register pair

module step_check;

  logic trigger;
{declarations}
  // Cut registers, cut instances and inputs are free unless assumed below
  miter u_miter (
{connections}
    .trigger (trigger)
  );

  // Compare every output, cut pin and register pin
  always @* begin
{assumptions}
    assert (!trigger);
  end

endmodule
"""

COVER_CHECK = """// Clock edges of the register pair

module cover_check;

  logic       trigger;
  logic [1:0] edges = 2'd0;
{declarations}
  miter u_miter (
{connections}
    .trigger (trigger)
  );

  // Start with every clock low and keep the input assumptions of the proof
  always @* begin
    if ($initstate) begin
{clocks_low}
    end
{assumptions}
  end

  // Reach three edges of {first_clock}
  always @(posedge {first_clock}) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always @* begin
    cover (edges == 2'd3);
  end

endmodule
"""


def git_show(root, commit, path):
    result = subprocess.run(["git", "-C", str(root), "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL (git show {commit}:{path}: {result.stderr.strip()})")
    return result.stdout


def release_texts(root, commit):
    # Read the RTL files that the release's design.json lists
    paths = re.findall(r'"(rtl/[\w.]+\.sv)"', git_show(root, commit, "design.json"))
    return {path: git_show(root, commit, path) for path in paths}


def patched_texts(texts, patches):
    # Apply patches to texts keyed by their paths in the repository, in a folder of their own
    if not patches:
        return texts
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        for path, text in texts.items():
            (folder / path).parent.mkdir(parents=True, exist_ok=True)
            (folder / path).write_text(text)
        for patch in patches:
            result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(folder), "-i",
                                     str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
            if result.returncode != 0:
                raise SystemExit(f"FAIL (patch {patch} does not apply: {(result.stdout + result.stderr).strip()})")
        return {path: (folder / path).read_text() for path in texts}


def tree_hash(folder):
    # Hash a folder of plain files as git hashes a tree, without writing any object
    entries = b""
    for path in sorted(folder.iterdir()):
        data = path.read_bytes()
        blob = hashlib.sha1(b"blob %d\0" % len(data) + data).digest()
        entries += b"100644 " + path.name.encode() + b"\0" + blob
    return hashlib.sha1(b"tree %d\0" % len(entries) + entries).hexdigest()


def renamed(texts, suffix):
    # Give every module of the files a suffix, in declarations and instances
    names = []
    for text in texts.values():
        names += re.findall(r"^module\s+(\w+)", text, re.M)
    result = {}
    for path, text in texts.items():
        for name in names:
            text = re.sub(r"\b" + name + r"\b", name + suffix, text)
        result[path] = text
    return result


def module_files(texts):
    # Map each module name to the file that declares it
    owners = {}
    for path, text in texts.items():
        for name in re.findall(r"^module\s+(\w+)", text, re.M):
            owners[name] = path
    return owners


def closure(unit, texts):
    # Collect the files of a unit and of every module under it
    owners = module_files(texts)
    wanted = [owners[unit]]
    index = 0
    while index < len(wanted):
        text = re.sub(r"//.*", "", texts[wanted[index]])
        for name, path in owners.items():
            if path not in wanted and re.search(r"^\s*" + name + r"\b", text, re.M):
                wanted.append(path)
        index += 1
    return wanted


def unpacked_counts(texts):
    # Count the elements of each variable declared with one unpacked dimension
    counts = {}
    for text in texts:
        for name, count in re.findall(r"\blogic\b[^;=]*?\b(\w+)\s*\[(\d+)\]\s*;", text):
            counts[name] = int(count)
    return counts


def aliases(module):
    # List every public name of each bit
    found = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                found.setdefault(bit, []).append((name, position, net))
    return found


def bit_key(name, position, net, unpacked):
    # Name a bit by its wire and element, element 0 first
    # The front end lays an unpacked array out with element 0 in the top bits, a packed one
    # with element 0 in the bottom bits, so both are counted from element 0.
    width = len(net["bits"])
    index = net.get("offset", 0) + (width - 1 - position if net.get("upto") else position)
    element = re.fullmatch(r"(.*)\[(\d+)\]", name)
    count = unpacked.get(name.split(".")[-1])
    if element:
        key = (element.group(1), int(element.group(2)) * width + position)
    elif count and width % count == 0:
        size = width // count
        key = (name, (count - 1 - position // size) * size + position % size)
    else:
        key = (name, position)
    return key, f"{name}[{index}]"


def state_bits(module, unpacked, other_selects):
    # Name the output bit of every register and latch, preferring names that both sides have
    names = aliases(module)
    bits = {}
    unnamed = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in STATE_TYPES:
            if "ff" in kind or "latch" in kind or kind.startswith("$mem"):
                raise SystemExit(f"FAIL (cell {cell_name} of type {kind} is not handled)")
            continue
        for offset, bit in enumerate(cell["connections"]["Q"]):
            choices = names.get(bit, [])
            if not choices:
                unnamed.append(f"{cell_name}[{offset}]")
                continue
            shared = [choice for choice in choices if bit_key(*choice, unpacked)[1] in other_selects]
            name, position, net = min(shared or choices,
                                      key=lambda choice: (choice[0].count("."), choice[0], choice[1]))
            key, select = bit_key(name, position, net, unpacked)
            if key in bits:
                raise SystemExit(f"FAIL (two register bits are named {select})")
            bits[key] = {"cell": cell_name, "offset": offset, "bit": bit, "select": select,
                         "names": {choice[0] for choice in choices},
                         "selects": {bit_key(*choice, unpacked)[1] for choice in choices}}
    return bits, unnamed


def signature(cell, offset):
    # Type and parameters of one bit of a register cell
    width = int(cell["parameters"]["WIDTH"], 2)
    fixed = tuple(sorted((name, value) for name, value in cell["parameters"].items()
                         if name != "WIDTH" and name not in VALUE_PARAMETERS))
    values = tuple((name, cell["parameters"][name][width - 1 - offset])
                   for name in VALUE_PARAMETERS if name in cell["parameters"])
    return cell["type"], fixed, values


def pins(cell, offset):
    # Give each input pin of one bit, its own bit of a data pin or the shared control bit
    width = int(cell["parameters"]["WIDTH"], 2)
    found = []
    for pin in sorted(cell["connections"]):
        if cell["port_directions"][pin] != "input":
            continue
        signal = cell["connections"][pin]
        if len(signal) == width:
            found.append((pin, signal[offset]))
        elif len(signal) == 1:
            found.append((pin, signal[0]))
        else:
            raise SystemExit(f"FAIL (pin {pin} of a {cell['type']} has {len(signal)} bits)")
    return found


def listed(entry, bits, alone):
    # Match a bit by one of its selects, or a bit without a partner by one of its names
    return entry in bits["selects"] or (alone and entry in bits["names"])


def cut_state(modules, golden_texts, candidate_texts, zero, free):
    # Replace every register and latch of gold and gate by ports
    # Paired bits share their present value and compare every input pin. Listed bits are
    # held at 0 and must load 0. With free set, every other candidate bit without a partner
    # takes any value.
    gold, gate = modules["gold"], modules["gate"]
    gold_unpacked, gate_unpacked = unpacked_counts(golden_texts), unpacked_counts(candidate_texts)
    gold_selects = {bit_key(*choice, gold_unpacked)[1] for choices in aliases(gold).values() for choice in choices}
    gate_selects = {bit_key(*choice, gate_unpacked)[1] for choices in aliases(gate).values() for choice in choices}
    gold_bits, gold_unnamed = state_bits(gold, gold_unpacked, gate_selects)
    gate_bits, gate_unnamed = state_bits(gate, gate_unpacked, gold_selects)
    report = {"unnamed": [("golden", name) for name in gold_unnamed] + [("candidate", name) for name in gate_unnamed],
              "alone": [("golden", gold_bits[key]["select"]) for key in sorted(set(gold_bits) - set(gate_bits))]}
    paired = sorted(set(gold_bits) & set(gate_bits))
    zero_keys = [key for key in sorted(gate_bits)
                 if any(listed(entry, gate_bits[key], key not in gold_bits) for entry in zero)]
    free_keys = [key for key in sorted(set(gate_bits) - set(gold_bits)) if key not in zero_keys]
    if not free:
        report["alone"] += [("candidate", gate_bits[key]["select"]) for key in free_keys]
    report["unmatched"] = [entry for entry in zero
                           if not any(listed(entry, gate_bits[key], key not in gold_bits) for key in gate_bits)]
    report["different"] = [gold_bits[key]["select"] for key in paired
                           if signature(gold["cells"][gold_bits[key]["cell"]], gold_bits[key]["offset"])
                           != signature(gate["cells"][gate_bits[key]["cell"]], gate_bits[key]["offset"])]
    for key in zero_keys:
        cell = gate["cells"][gate_bits[key]["cell"]]
        values = signature(cell, gate_bits[key]["offset"])[2]
        if cell["type"] not in ZERO_TYPES or any(value != "0" for _, value in values):
            report["different"].append(f"{gate_bits[key]['select']} (held at 0, but a {cell['type']})")
    report.update(paired=paired, zero=[gate_bits[key]["select"] for key in zero_keys],
                  free=[gate_bits[key]["select"] for key in free_keys], labels=[], zero_labels=[])
    if report["unnamed"] or report["alone"] or report["different"] or report["unmatched"]:
        return None, report

    load_count = 0
    for side, module, bits in (("gate", gate, gate_bits), ("gold", gold, gold_bits)):
        fresh = 1 + max([bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
                        + [1])
        extra = {}

        # Compare a latch's data only while the latch is open, since it holds otherwise
        def cut_pins(key):
            nonlocal fresh
            cell = module["cells"][bits[key]["cell"]]
            found = []
            for pin, bit in pins(cell, bits[key]["offset"]):
                if pin == "D" and cell["type"] == "$dlatch":
                    open_high = int(cell["parameters"]["EN_POLARITY"], 2) == 1
                    data, closed = ([bit], ["0"]) if open_high else (["0"], [bit])
                    extra[f"$cut$open${fresh}"] = {
                        "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": format(1, "032b")},
                        "attributes": {}, "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                        "connections": {"A": closed, "B": data, "S": cell["connections"]["EN"], "Y": [fresh]}}
                    bit = fresh
                    fresh += 1
                found.append((pin, bit))
            return found

        now, pin_bits, loads, free_now = [], [], [], []
        for key in paired:
            if key not in zero_keys:
                now.append(bits[key]["bit"])
            for pin, bit in cut_pins(key):
                pin_bits.append(bit)
                if side == "gold":
                    report["labels"].append(f"{gold_bits[key]['select']}.{pin}")
        if side == "gate":
            for key in zero_keys:
                for pin, bit in cut_pins(key):
                    if pin in DATA_PINS:
                        loads.append(bit)
                        report["zero_labels"].append(f"{gate_bits[key]['select']}.{pin}")
            load_count = len(loads)
        else:
            loads = ["0"] * load_count
        for key in free_keys:
            if side == "gate":
                free_now.append(bits[key]["bit"])
            else:
                free_now.append(fresh)
                fresh += 1

        # Drop the cells, then tie the bits held at 0 wherever they are read
        tied = {bits[key]["bit"] for key in zero_keys if key in bits}
        for key in bits:
            module["cells"].pop(bits[key]["cell"], None)
        module["cells"].update(extra)
        substitute = lambda signal: ["0" if bit in tied else bit for bit in signal]
        for cell in module["cells"].values():
            cell["connections"] = {pin: substitute(signal) for pin, signal in cell["connections"].items()}
        for net in module["netnames"].values():
            net["bits"] = substitute(net["bits"])
        for port in module["ports"].values():
            port["bits"] = substitute(port["bits"])
        pin_bits = substitute(pin_bits)
        loads = substitute(loads)
        for name, direction, signal in (("state_now", "input", now), ("state_pins", "output", pin_bits),
                                        ("free_now", "input", free_now), ("zero_loads", "output", loads)):
            if signal:
                module["ports"][name] = {"direction": direction, "bits": signal}
                module["netnames"][name] = {"bits": signal, "attributes": {}}
    return modules, report


def run_sby(sby_file, timeout):
    # Run one proof and read its verdict
    log = sby_file.with_suffix(".log")
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            subprocess.run(["sby", "-f", str(sby_file)], cwd=sby_file.parent, stdout=handle,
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


def differing_pins(trace, labels, zero_labels):
    # Name the outputs and register pins whose gold and gate values differ
    names, values, scope = {}, {}, []
    for line in trace.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and "u_miter" in scope:
            # A dot in a port name opens a scope of its own in the trace
            names[words[3]] = ".".join(scope[scope.index("u_miter") + 1:] + [words[4]])
        elif words[0].startswith("b") and len(words) == 2:
            values.setdefault(words[1], words[0][1:])
        elif words[0][0] in "01xz" and not words[0].startswith("$"):
            values.setdefault(words[0][1:], words[0][0])
    last = {name: values[code] for code, name in names.items() if code in values}
    found = []
    for name in sorted(last):
        other = "gate_" + name[5:]
        if not name.startswith("gold_") or other not in last or last[name] == last[other]:
            continue
        if name in ("gold_state_pins", "gold_zero_loads"):
            titles = labels if name == "gold_state_pins" else [f"{label} (held at 0)" for label in zero_labels]
            gold_bits = last[name].rjust(len(titles), "0")[::-1]
            gate_bits = last[other].rjust(len(titles), "0")[::-1]
            found += [titles[index] for index in range(len(titles)) if gold_bits[index] != gate_bits[index]][:8]
        else:
            found.append(name[5:])
    return found


def wrapper_ports(inputs):
    declarations = "".join(f"  logic {bounds + ' ' if bounds else ''}{name};\n" for bounds, name in inputs)
    connections = "\n".join(f"    .in_{name} ({name})," for _, name in inputs)
    return declarations, connections


def prove_pair(folder, prefix, files, golden_texts, candidate_texts, say, zero=(), free=False, inputs=(),
               assumptions=(), clocks=(), timeout=1200, cover_depth=12):
    """Prove gold and gate equal register by register, then cover clock edges; True on a pass."""
    # Read both sides once, with every enable and synchronous reset as logic in front of its flop
    probe = folder / "probe.ys"
    probe.write_text(prefix + "\ndffunmap\nopt_clean\nwrite_json probe.json\n")
    result = subprocess.run(["yosys", "-q", "-s", str(probe)], cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        say(f"FAIL (reading the design: {result.stderr.strip()[-400:]})")
        return False
    design = json.loads((folder / "probe.json").read_text())
    modules, report = cut_state(design["modules"], golden_texts, candidate_texts, zero, free)
    say(f"{len(report['paired'])} register and latch bits paired by name, {len(report['free'])} candidate bits free, "
        f"{len(report['zero'])} held at 0")
    for kind, selects in (("held at 0 and must load 0", report["zero"]), ("free, without a partner", report["free"])):
        groups = {}
        for select in selects:
            name = select.rsplit("[", 1)[0]
            groups[name] = groups.get(name, 0) + 1
        for name, count in sorted(groups.items()):
            say(f"  {kind}: {name} ({count} bit{'s' if count > 1 else ''})")
    if modules is None:
        for side, name in report["unnamed"][:5]:
            say(f"  the {side}'s register bit {name} has no name")
        for side, name in report["alone"][:10]:
            say(f"  no partner for the {side}'s {name}")
        for name in report["different"][:10]:
            say(f"  register cells differ at {name}")
        for entry in report["unmatched"]:
            say(f"  no register matches {entry}, which is to be held at 0")
        say(f"FAIL ({len(report['unnamed'])} unnamed, {len(report['alone'])} without a partner, "
            f"{len(report['different'])} of another kind, {len(report['unmatched'])} unmatched)")
        return False
    (folder / "cut.json").write_text(json.dumps({"creator": design.get("creator", ""), "modules": modules}))

    # Prove one step from any shared state, which with equal starts covers every later step
    declarations, connections = wrapper_ports(inputs)
    lines = "\n".join(f"    assume ({assumption});" for assumption in assumptions)
    (folder / "step_check.sv").write_text(STEP_CHECK.format(declarations=declarations, connections=connections,
                                                            assumptions=lines))
    step_file = folder / "step.sby"
    step_file.write_text(STEP_SBY.format(folder=folder))
    say(f"proving one step over {len(report['labels'])} register pins")
    verdict, notes, seconds = run_sby(step_file, timeout)
    for note in notes:
        say(f"  {note}")
    trace = folder / "step" / "engine_0" / "trace.vcd"
    if verdict == "FAIL" and trace.exists():
        say(f"  differing: {', '.join(differing_pins(trace, report['labels'], report['zero_labels'])) or 'none named'}")
    say(f"proof {verdict} in {seconds:.0f} s")
    if verdict != "PASS" or not report["paired"]:
        return False

    # Reach clock edges of the uncut pair under the same input assumptions
    clock_inputs = [("", clock) for clock in clocks if clock not in [name for _, name in inputs]]
    declarations, connections = wrapper_ports(list(inputs) + clock_inputs)
    clocks_low = "\n".join(f"      assume (!{clock});" for clock in clocks)
    (folder / "cover_check.sv").write_text(COVER_CHECK.format(declarations=declarations, connections=connections,
                                                              clocks_low=clocks_low, assumptions=lines,
                                                              first_clock=clocks[0]))
    cover_file = folder / "cover.sby"
    cover_file.write_text(COVER_SBY.format(depth=cover_depth, prefix=prefix,
                                           files="\n".join(list(files) + [str(folder / "cover_check.sv")])))
    verdict, notes, seconds = run_sby(cover_file, timeout)
    for note in notes:
        say(f"  {note}")
    if verdict != "PASS":
        say(f"cover {verdict} in {seconds:.0f} s")
        return False
    say(f"three clock edges covered in {seconds:.0f} s")
    return True
