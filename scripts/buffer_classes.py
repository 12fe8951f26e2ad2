#!/usr/bin/env python3
"""Hold, repair and tie cells of a routed netlist by what they serve."""

import argparse
import collections
import json
import pathlib
import re
import sys

BUFFER_CELL = re.compile(r"^(BUF|INV|HB)")
KINDS = {
    "hold": re.compile(r"^hold\d+$"),
    "repair": re.compile(r"^rebuffer\d+$"),
    "slew": re.compile(r"^load_slew\d+$"),
    # An ECO's own cells: hold cells on ports and new scan links, and the cells of its
    # repair, which the ECO renames whatever the repair had called them
    "eco_hold": re.compile(r"^eco_(hold_\w+|link_\d+)$"),
    "eco_repair": re.compile(r"^eco_repair_\d+$"),
}
TIE_CELL = re.compile(r"^TIE(HI|LO)")
# Clock and mode pins, which start no data path
QUIET_PORTS = {"clk_adc", "clk_dsp", "clk_cfg", "scan_clk", "test_mode", "scan_en"}
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


class NetlistError(Exception):
    pass


def read_lef_pins(paths):
    """Return {cell: {pin: direction}} and the set of block cells."""
    pins = {}
    blocks = set()
    for path in paths:
        cell = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                pins[cell] = {}
            elif words[0] == "CLASS" and cell and words[1] == "BLOCK":
                blocks.add(cell)
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                pins[cell][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = pin = None
    if not pins:
        raise NetlistError("no cells in the LEF files")
    return pins, blocks


def read_netlist(path, lef_pins):
    """Return the ports {name: direction} and the instances [(cell, name, {pin: net})]."""
    text = pathlib.Path(path).read_text()
    match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not match or "endmodule" not in text:
        raise NetlistError(f"{path}: no module")
    body = text[match.end():text.rindex("endmodule")]
    ports = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            width = re.match(r"(input|output|inout)\s*\[(\d+):(\d+)\]\s*(\S+)", statement)
            if width:
                high, low = int(width.group(2)), int(width.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{width.group(4)}[{bit}]"] = words[0]
            else:
                ports[words[1]] = words[0]
            continue
        if words[0] in ("wire", "assign"):
            if words[0] == "assign":
                raise NetlistError(f"{path}: assign statements are not read: {statement[:60]}")
            continue
        cell = words[0]
        if cell not in lef_pins:
            raise NetlistError(f"{path}: cell {cell} is not in the LEF files")
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not head:
            raise NetlistError(f"{path}: cannot read '{statement[:60]}'")
        name = head.group(2).lstrip("\\")
        connections = {}
        for pin, expression in CONNECTION.findall(head.group(3)):
            expression = expression.strip()
            if expression.startswith("{"):
                if not expression.endswith("}"):
                    raise NetlistError(f"{path}: cannot read the bus on {name}/{pin}")
                bits = [bit.strip().lstrip("\\") for bit in expression[1:-1].split(",")]
                for index, net in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = net
            elif expression:
                connections[pin] = expression.lstrip("\\")
        instances.append((cell, name, connections))
    if not instances:
        raise NetlistError(f"{path}: no instances")
    return ports, instances


class Design:
    def __init__(self, ports, instances, lef_pins, blocks):
        self.ports = ports
        self.cells = {}
        self.pins = {}
        self.blocks = blocks
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.load_pins = set()
        self.cones = {}
        self.end_sets = {}
        for name, direction in ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for cell, name, connections in instances:
            self.cells[name] = cell
            self.pins[name] = connections
            for pin, net in connections.items():
                direction = lef_pins[cell].get(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                    self.load_pins.add((name, pin))

    def is_buffer(self, name):
        cell = self.cells.get(name, "")
        return bool(BUFFER_CELL.match(cell)) and set(self.pins[name]) == {"A", "Y"}

    def sinks(self, name):
        """Pins that a buffer reaches through buffers and inverters."""
        found = []
        pending = [self.pins[name]["Y"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load != "port" and self.is_buffer(load):
                    pending.append(self.pins[load]["Y"])
                else:
                    found.append((load, pin))
        return found

    def source(self, name):
        """Driver that reaches a buffer through buffers and inverters."""
        net = self.pins[name].get("A")
        for _ in range(1000):
            driver = self.driver.get(net)
            if driver is None:
                return ("none", "")
            inst, pin = driver
            if inst == "port" or not self.is_buffer(inst):
                return driver
            net = self.pins[inst]["A"]
        return ("none", "")

    def clock_of_net(self, net):
        """Clock port that a clock net comes from, through buffers, gates and the muxes' A1."""
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None:
                return ""
            inst, pin = driver
            if inst == "port":
                return pin
            cell = self.cells[inst]
            follow = "CLK" if cell.startswith("ICG") else "A1" if cell.startswith("AO22") else "A"
            if not (cell.startswith(("ICG", "AO22")) or self.is_buffer(inst)):
                return ""
            net = self.pins[inst].get(follow)
        return ""

    def domain(self, inst, pin=""):
        """Functional clock of a register or of a macro pin."""
        if inst == "port":
            return "port"
        cell = self.cells[inst]
        if cell in self.blocks:
            clock_pin = "rclk" if pin.startswith("r") else "wclk"
        else:
            clock_pin = "CLK"
        return self.clock_of_net(self.pins[inst].get(clock_pin, ""))

    def cone(self, net):
        """Start points behind a net through logic: input ports and register or macro domains."""
        if net in self.cones:
            return self.cones[net]
        self.cones[net] = frozenset()
        driver = self.driver.get(net)
        starts = set()
        if driver is not None:
            inst, pin = driver
            cell = "" if inst == "port" else self.cells[inst]
            if inst == "port":
                if pin not in QUIET_PORTS:
                    starts.add(("port", pin))
            elif cell in self.blocks:
                starts.add(("macro", self.domain(inst, "rclk")))
            elif cell.startswith(("SDFH", "DFF")):
                starts.add(("register", self.domain(inst)))
            elif not TIE_CELL.match(cell):
                for input_pin, input_net in self.pins[inst].items():
                    if input_pin != pin and self.loads_pin(inst, input_pin):
                        starts |= self.cone(input_net)
        self.cones[net] = frozenset(starts)
        return self.cones[net]

    def ends(self, net):
        """Clock domains of the registers, macro pins and output ports that a net reaches."""
        if net in self.end_sets:
            return self.end_sets[net]
        self.end_sets[net] = frozenset()
        found = set()
        for inst, pin in self.loads.get(net, []):
            cell = "" if inst == "port" else self.cells[inst]
            if inst == "port":
                found.add("port")
            elif cell in self.blocks or cell.startswith(("SDFH", "DFF", "ICG")):
                found.add(self.domain(inst, pin))
            else:
                for output_pin, output_net in self.pins[inst].items():
                    if (inst, output_pin) not in self.load_pins and output_net in self.driver:
                        found |= self.ends(output_net)
        self.end_sets[net] = frozenset(found)
        return self.end_sets[net]

    def loads_pin(self, inst, pin):
        return (inst, pin) in self.load_pins

    def sink_kind(self, sink):
        inst, pin = sink
        if inst == "port":
            return "output port"
        cell = self.cells[inst]
        if cell in self.blocks:
            return "macro input"
        if cell.startswith("ICG"):
            return "clock gate " + ("enable" if pin == "ENA" else "test enable" if pin == "SE" else pin)
        if cell.startswith("SDFH"):
            return {"SI": "scan input", "SE": "scan enable", "D": "register data"}.get(pin, "register " + pin)
        if cell.startswith("DFF"):
            return "register data" if pin == "D" else "register set or reset"
        return "logic"

    def source_kind(self, driver):
        inst, pin = driver
        if inst == "port":
            return "input port"
        if inst == "none":
            return "undriven"
        cell = self.cells[inst]
        if cell in self.blocks:
            return "macro output"
        if cell.startswith(("SDFH", "DFF")):
            return "register"
        return "logic"


def buffer_class(design, name):
    """Classify a buffer by the paths that it lies on: their start points and end pins."""
    if not design.is_buffer(name):
        return "gates added by the repair, not buffers"
    sinks = design.sinks(name)
    kinds = {design.sink_kind(sink) for sink in sinks}
    starts = design.cone(design.pins[name]["A"])
    ports = sorted({re.sub(r"(_|\[).*", "", start[1]) for start in starts if start[0] == "port"})
    if "macro input" in kinds:
        return "macro inputs"
    if "output port" in kinds:
        return "ports, outputs"
    if ports:
        return f"ports, inputs ({' '.join(port + '_*' for port in ports)})"
    start_domains = {start[1] for start in starts if start[0] in ("register", "macro")}
    end_domains = set(design.ends(design.pins[name]["Y"]))
    if start_domains and end_domains and not start_domains & end_domains:
        return "crossings"
    if kinds == {"scan input"}:
        return "scan shift paths"
    if kinds and all(kind.startswith("clock gate") for kind in kinds):
        return "clock gate enables"
    if kinds == {"register set or reset"}:
        return "asynchronous set and reset"
    if "macro output" in {design.source_kind(design.source(name))}:
        return "macro outputs"
    return "functional paths"


def tie_class(design, name):
    """Name what a tie cell holds: the macro pin group or the kind of pin."""
    sinks = []
    for net in design.pins[name].values():
        sinks.extend(design.loads.get(net, []))
    if not sinks:
        return "nothing"
    classes = set()
    for sink in sinks:
        kind = design.sink_kind(sink)
        if kind == "macro input":
            inst, pin = sink
            group = re.sub(r"\[\d+\]$", "", pin)
            classes.add(f"macro {design.cells[inst]} {group}")
        else:
            classes.add(kind)
    return " and ".join(sorted(classes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, action="append", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, help="JSON file of the counts")
    arguments = parser.parse_args()

    try:
        for path in [arguments.netlist, *arguments.lef]:
            if not path.is_file():
                raise NetlistError(f"{path}: no such file")
        print(f"buffer_classes: reading {len(arguments.lef)} LEF files")
        lef_pins, blocks = read_lef_pins(arguments.lef)
        print(f"buffer_classes: reading {arguments.netlist}")
        ports, instances = read_netlist(arguments.netlist, lef_pins)
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"buffer_classes: FAIL: {error}")
        return 1
    design = Design(ports, instances, lef_pins, blocks)
    print(f"buffer_classes: {len(instances)} instances, {len(ports)} port bits")

    counts = {"generated_by": "scripts/buffer_classes.py", "netlist": str(arguments.netlist)}
    for kind, pattern in KINDS.items():
        names = sorted(name for name in design.cells if pattern.match(name))
        classes = collections.Counter(buffer_class(design, name) for name in names)
        cells = collections.Counter(design.cells[name].split("_ASAP7")[0] for name in names)
        counts[kind] = {"total": len(names), "classes": dict(classes.most_common()), "cells": dict(cells.most_common())}
        print(f"buffer_classes: {kind}: {len(names)} cells ({', '.join(f'{n} {c}' for c, n in cells.most_common())})")
        for label, number in classes.most_common():
            print(f"buffer_classes:   {label}: {number}")

    ties = sorted(name for name, cell in design.cells.items() if TIE_CELL.match(cell))
    classes = collections.Counter(
        f"{design.cells[name][:5]} {tie_class(design, name)}" for name in ties)
    counts["tie"] = {"total": len(ties), "classes": dict(classes.most_common())}
    print(f"buffer_classes: tie: {len(ties)} cells")
    for label, number in classes.most_common():
        print(f"buffer_classes:   {label}: {number}")

    if counts["hold"]["total"] + counts["repair"]["total"] + counts["tie"]["total"] == 0:
        print("buffer_classes: FAIL: no hold, repair or tie cell found")
        return 1
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(json.dumps(counts, indent=1) + "\n")
        print(f"buffer_classes: counts in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
