#!/usr/bin/env python3
"""Functional ECO: the register cones that a patched netlist changes."""

import argparse
import fnmatch
import gzip
import json
import pathlib
import random
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)
FLOP = re.compile(r"^(DFFHQN|DFFASRHQN|SDFH)x(\d)_ASAP7_75t_(L|R|SL)$")
PATTERN_WORDS = 16
WORD = 64


# Read the kit's Liberty for pin directions and functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def block_at(text, brace):
    # Return the text inside the braces that open at index brace
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise SystemExit("eco_cones: unbalanced Liberty group")


# Turn a Liberty function into a Python expression over 64-bit words
def compile_function(function, mask):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", expression)
    return compile(f"({expression}) & {mask}", function, "eval")


class Netlist:
    def __init__(self, path, cells):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
        module = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        if module is None:
            raise SystemExit(f"eco_cones: no module in {path}")
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for statement in module.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in (n.strip() for n in names.split(",")):
                    if not name:
                        continue
                    bits = [name] if high is None else [f"{name}[{b}]" for b in range(int(low), int(high) + 1)]
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"eco_cones: {path} has an assign statement, which the ECO cannot copy")
            match = STATEMENT.match(statement)
            if match is None:
                raise SystemExit(f"eco_cones: cannot read statement in {path}: {statement[:80]}")
            master, name, body = match.groups()
            name = clean(name)
            pins = connections(body)
            if master not in cells:
                raise SystemExit(f"eco_cones: cell {master} of {name} is not in the Liberty")
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if direction(cells, master, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)


def connections(body):
    # Read .PIN(NET) and .PIN({NET, ...}) connections, buses as PIN[BIT]
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        depth = 1
        index = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        value = body[match.end():index - 1].strip()
        if value.startswith("{"):
            bits = [clean(bit) for bit in value.strip("{} \n").split(",")]
            for offset, bit in enumerate(bits):
                pins[f"{match.group(1)}[{len(bits) - 1 - offset}]"] = bit
        else:
            pins[match.group(1)] = clean(value)
    return pins


def direction(cells, master, pin):
    pins = cells[master]["pins"]
    entry = pins.get(pin) or pins.get(pin.split("[")[0]) or ("", None)
    return entry[0]


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def kind_of(cells, master):
    if master.startswith("fakeregfile"):
        return "macro"
    if master.startswith("ICG"):
        return "gate"
    if cells[master]["sequential"]:
        return "flop"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


# Endpoints: every register D pin, gate enable, macro input and output port
def endpoints(netlist, cells):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        kind = kind_of(cells, master)
        if kind == "flop":
            for pin in ("D",):
                if pin in pins:
                    points[f"{name}/{pin}"] = pins[pin]
        elif kind in ("gate", "macro"):
            for pin, net in pins.items():
                if direction(cells, master, pin) == "input" and pin not in ("CLK", "clk"):
                    points[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        points[port] = port
    return points


# Leaves: register outputs, macro outputs, gate outputs, input ports and ties
def is_leaf(netlist, cells, net):
    name, pin = netlist.driver.get(net, (None, None))
    if name is None:
        raise SystemExit(f"eco_cones: net {net} has no driver")
    if name == "":
        return True
    return kind_of(cells, netlist.instances[name][0]) != "logic"


def cone(netlist, cells, net, seen):
    # Collect the logic gates behind a net, stopping at leaves
    stack = [net]
    leaves = set()
    gates = []
    while stack:
        current = stack.pop()
        if not current or current in seen:
            continue
        seen.add(current)
        if is_leaf(netlist, cells, current):
            leaves.add(current)
            continue
        name, _ = netlist.driver[current]
        gates.append(name)
        master, pins = netlist.instances[name]
        for pin, source in pins.items():
            if direction(cells, master, pin) == "input":
                stack.append(source)
    return gates, leaves


def leaf_key(netlist, cells, net):
    # Name a leaf by what drives it, which both netlists share
    name, pin = netlist.driver[net]
    if name == "":
        return f"port:{net}"
    master = netlist.instances[name][0]
    if kind_of(cells, master) == "tie":
        return "tie:" + ("1" if master.startswith("TIEHI") else "0")
    return f"pin:{name}/{pin}"


class Evaluator:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << WORD) - 1
        self.compiled = {}
        self.values = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            function = self.cells[master]["pins"][pin][1]
            if function is None:
                raise SystemExit(f"eco_cones: {master}/{pin} has no function")
            self.compiled[key] = compile_function(function, self.mask)
        return self.compiled[key]

    def value(self, net, leaves):
        # Evaluate a net from leaf values, without recursion
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if is_leaf(self.netlist, self.cells, current):
                self.values[current] = leaves(leaf_key(self.netlist, self.cells, current))
                stack.pop()
                continue
            name, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            missing = [source for pin, source in pins.items()
                       if direction(self.cells, master, pin) == "input"
                       and source not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: self.values[source] for pin, source in pins.items()
                      if direction(self.cells, master, pin) == "input"}
            for pin in self.cells[master]["pins"]:
                inputs.setdefault(pin, 0)
            self.values[current] = eval(self.function(master, out_pin), {}, {"p": inputs})
            stack.pop()
        return self.values[net]


def changed_endpoints(old, new, cells, declared, seed):
    # The plan names the registers whose cones change. Random leaf values must
    # find no other endpoint that differs, and every new endpoint is copied.
    old_points = endpoints(old, cells)
    new_points = endpoints(new, cells)
    missing = sorted(set(old_points) - set(new_points))
    if missing:
        raise SystemExit(f"eco_cones: the patched netlist lost endpoints, such as {missing[:5]}")
    shared = {point: net for point, net in new_points.items() if point in old_points}
    changed = {point: "new" for point in new_points if point not in old_points}
    for point in shared:
        if any(fnmatch.fnmatchcase(point[:-2], pattern) for pattern in declared) and point.endswith("/D"):
            changed[point] = "declared"
    unused = [pattern for pattern in declared
              if not any(fnmatch.fnmatchcase(point[:-2], pattern) for point in changed)]
    if unused:
        raise SystemExit(f"eco_cones: no register matches {unused}")

    rng = random.Random(seed)
    leaf_values = {}
    word_index = 0

    def leaves(key):
        if key == "tie:1":
            return (1 << WORD) - 1
        if key == "tie:0":
            return 0
        if key not in leaf_values:
            leaf_values[key] = [rng.getrandbits(WORD) for _ in range(PATTERN_WORDS)]
        return leaf_values[key][word_index]

    seen = set()
    for word_index in range(PATTERN_WORDS):
        old_eval = Evaluator(old, cells)
        new_eval = Evaluator(new, cells)
        for point in sorted(shared):
            if new_eval.value(new_points[point], leaves) == old_eval.value(old_points[point], leaves):
                continue
            if changed.get(point) != "declared":
                raise SystemExit(f"eco_cones: {point} changes, and the plan does not name it")
            seen.add(point)
    quiet = sorted(point for point, reason in changed.items() if reason == "declared" and point not in seen)
    for point in quiet:
        print(f"eco_cones: note: random values did not change {point}, which the plan names")
    return changed, old_points, new_points


def clock_source(netlist, cells, net):
    # Follow a clock net back through buffers to the cell or port that drives it
    for _ in range(32):
        name, pin = netlist.driver.get(net, (None, None))
        if name is None:
            raise SystemExit(f"eco_cones: clock net {net} has no driver")
        if name == "":
            return f"port:{net}"
        master, pins = netlist.instances[name]
        if not re.match(r"^(BUF|HB)", master):
            return f"pin:{name}/{pin}"
        net = pins["A"]
    raise SystemExit(f"eco_cones: clock net {net} runs through too many buffers")


def write_tcl(path, netlist, cells, description, args):
    # Write the edits as calls of the ECO stage's procedures
    new_flops = {flop["name"]: flop for flop in description["new_registers"]}
    net_names = {}

    def reference(net):
        if net in description["leaves"]:
            key = description["leaves"][net]
            if key.startswith("pin:") and key[4:].rsplit("/", 1)[0] in new_flops:
                return "net " + net_names.setdefault(net, f"eco_net_{len(net_names)}")
            return key.replace(":", " ", 1)
        return "net " + net_names.setdefault(net, f"eco_net_{len(net_names)}")

    lines = [
        "# Edits of the functional ECO",
        f"# Generated by scripts/eco_cones.py from {args.new} against {args.old}. Do not edit.",
        "",
    ]
    for index, gate in enumerate(description["gates"]):
        master, pins = gate["master"], gate["pins"]
        pairs = []
        for pin, net in sorted(pins.items()):
            if not net:
                continue
            if direction(cells, master, pin) == "output":
                pairs.append(f"{{{pin} {{net {net_names.setdefault(net, f'eco_net_{len(net_names)}')}}}}}")
            else:
                pairs.append(f"{{{pin} {{{reference(net)}}}}}")
        lines.append(f"eco_cell eco_{index} {master} {{{' '.join(pairs)}}}")
    for flop in description["new_registers"]:
        pins = flop["pins"]
        size, vt = FLOP.match(flop["master"]).group(2, 3)
        output = net_names.setdefault(pins["QN"], f"eco_net_{len(net_names)}")
        lines.append(f"eco_flop {{{flop['name']}}} SDFHx{size}_ASAP7_75t_{vt} {{{reference(pins['D'])}}} "
                     f"{output} {{{clock_source(netlist, cells, pins['CLK']).replace(':', ' ', 1)}}}")
    for flop in description["changed_registers"]:
        net = description["ends"][flop + "/D"]
        lines.append(f"eco_rewire {{{flop}}} {{{reference(net)}}}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the frozen design")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="JSON description of the patch")
    parser.add_argument("--tcl", required=True, help="edit script for the layout database")
    parser.add_argument("--changed", required=True, help="registers whose cones the patch replaces, one pattern a line")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    print(f"eco_cones: {len(old.instances)} cells before, {len(new.instances)} after")

    declared = [line.split("#")[0].strip() for line in pathlib.Path(args.changed).read_text().splitlines()]
    declared = [line for line in declared if line]
    changed, old_points, new_points = changed_endpoints(old, new, cells, declared, args.seed)

    # Copy the cones of the changed register inputs
    # A gate with two outputs, such as a full adder, is reached once by each
    seen = set()
    gates = []
    leaves = set()
    for point in sorted(changed):
        cone_gates, cone_leaves = cone(new, cells, new_points[point], seen)
        gates += cone_gates
        leaves |= cone_leaves
    gates = list(dict.fromkeys(gates))

    new_flops = sorted(point[:-2] for point, reason in changed.items() if reason == "new")
    changed_flops = sorted(point[:-2] for point, reason in changed.items() if reason != "new")
    for flop in new_flops:
        master = new.instances[flop][0]
        if not FLOP.match(master) or master.startswith("DFFASRHQN"):
            raise SystemExit(f"eco_cones: new register {flop} is a {master}, which has no scan twin")

    # Describe the leaves by what drives them in the frozen design
    leaf_map = {}
    for net in sorted(leaves):
        key = leaf_key(new, cells, net)
        if key.startswith("pin:"):
            inst = key[4:].rsplit("/", 1)[0]
            if inst not in old.instances and inst not in new_flops:
                raise SystemExit(f"eco_cones: leaf {key} is neither in the frozen design nor new")
        leaf_map[net] = key

    description = {
        "changed_registers": changed_flops,
        "new_registers": [{"name": flop, "master": new.instances[flop][0],
                           "pins": new.instances[flop][1]} for flop in new_flops],
        "gates": [{"name": gate, "master": new.instances[gate][0], "pins": new.instances[gate][1]}
                  for gate in gates],
        "leaves": leaf_map,
        "ends": {point: new_points[point] for point in sorted(changed)},
    }
    pathlib.Path(args.out).write_text(json.dumps(description, indent=1, sort_keys=True) + "\n")
    write_tcl(pathlib.Path(args.tcl), new, cells, description, args)
    print(f"eco_cones: {len(changed_flops)} registers with a new cone, {len(new_flops)} new registers, "
          f"{len(gates)} gates to copy, {len(leaf_map)} leaves")
    for flop in changed_flops:
        print(f"eco_cones: changed {flop}")
    for flop in new_flops:
        print(f"eco_cones: new {flop}")


if __name__ == "__main__":
    main()
