#!/usr/bin/env python3
"""Scan shift check on a stitched netlist."""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
STITCH_LINE = re.compile(r"scan_stitch: chain scan_in\[(\d+)\] to scan_out\[(\d+)\], (\w+), (\d+) flops")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_INPUT = re.compile(r"scan_in\[(\d+)\]")


def read_stitch_report(path):
    # Take each chain's length from the flow's stitching lines
    chains = {}
    for line in path.read_text().splitlines():
        match = STITCH_LINE.search(line)
        if match:
            scan_in, scan_out, domain, length = match.groups()
            if scan_in != scan_out:
                raise SystemExit(f"scan: the report joins scan_in[{scan_in}] to scan_out[{scan_out}]")
            chains[int(scan_in)] = (domain, int(length))
    return chains


def read_output_pins(cell_files):
    # Find each cell's output pins in its model
    outputs = {}
    for path in cell_files:
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", path.read_text(), re.M | re.S):
            outputs[match.group(1)] = set(re.findall(r"^\s*output\s+(?:reg\s+)?(\w+)", match.group(2), re.M))
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.text = text = path.read_text()
        self.instances = {}
        self.driver = {}
        position = 0
        for statement in text.split(";"):
            start = position
            position += len(statement) + 1
            match = STATEMENT.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cell, name = match.group(1), match.group(2).rstrip()
            pins = {pin: net.rstrip() for pin, net in CONNECTION.findall(match.group(3))}
            self.instances[name] = (cell, pins, start, position)
            for pin in outputs.get(cell, ()):
                if pins.get(pin):
                    self.driver[pins[pin]] = (name, pin)

    def trace(self, chain):
        # Walk back from scan_out through buffers, inverters and scan flops to a scan input
        net = f"scan_out[{chain}]"
        flops = []
        inverters = 0
        steps = 0
        while not SCAN_INPUT.fullmatch(net):
            steps += 1
            if steps > len(self.instances):
                return None, 0, "the chain loops"
            if net not in self.driver:
                return None, 0, f"{net} has no driver"
            name, pin = self.driver[net]
            cell, pins, _, _ = self.instances[name]
            if cell.startswith("SDFH") and pin == "QN":
                flops.append(name)
                net = pins.get("SI", "")
            elif PASSING.match(cell) or INVERTING.match(cell):
                inverters += bool(INVERTING.match(cell))
                net = pins.get("A", "")
            else:
                return None, 0, f"{net} comes from {cell} {name}"
        flops.reverse()
        source = int(SCAN_INPUT.fullmatch(net).group(1))
        return flops, inverters, "" if source == chain else f"it starts at {net}"

    def reconnect(self, name, pin, net):
        # Give one pin of an instance another net, in the text
        cell, pins, start, end = self.instances[name]
        statement = self.text[start:end]
        old = re.compile(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(pins[pin])))
        if len(old.findall(statement)) != 1:
            raise SystemExit(f"scan: can't find .{pin} of {name}")
        # An escaped name ends at white space
        text = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
        return old.sub(lambda _: text, statement), start, end


def damage(netlist, traces, kind):
    # Cut one link or cross two chains in a copy of the netlist
    chains = sorted(traces, key=lambda chain: -len(traces[chain][0]))
    first, second = chains[0], chains[1]
    flops = traces[first][0]
    middle = len(traces[second][0]) // 2
    edits = []
    if kind == "cut":
        # Feed a middle flop from its predecessor's scan input, which drops the predecessor
        skipped = flops[middle - 1]
        new_net = netlist.instances[skipped][1]["SI"]
        edits.append(netlist.reconnect(flops[middle], "SI", new_net))
        print(f"scan: damage: chain {first}, {flops[middle]} now skips {skipped}")
    else:
        # Swap the scan inputs of two flops at the same place in two chains
        other = traces[second][0][middle]
        net_first = netlist.instances[flops[middle]][1]["SI"]
        net_other = netlist.instances[other][1]["SI"]
        edits.append(netlist.reconnect(flops[middle], "SI", net_other))
        edits.append(netlist.reconnect(other, "SI", net_first))
        print(f"scan: damage: {flops[middle]} (chain {first}) and {other} (chain {second}) swap scan inputs")
    text = netlist.text
    for replacement, start, end in sorted(edits, key=lambda edit: -edit[1]):
        text = text[:start] + replacement + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--stitch-report", required=True, type=pathlib.Path,
                        help="flow log with the stitching lines")
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--command", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--library", required=True, help="file-list line of a cell library, with {file}")
    parser.add_argument("--cells", required=True, help="cell model files, separated by spaces")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "design.json")
    parser.add_argument("--damage", choices=("cut", "cross"), help="break a copy of the netlist first")
    parser.add_argument("--timeout", type=float, default=60.0)
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    build = arguments.build
    build.mkdir(parents=True, exist_ok=True)

    # Read the stitching report and the netlist
    for path in (arguments.netlist, arguments.stitch_report):
        if not path.is_file():
            print(f"scan: BROKEN (no {path})")
            return 1
    report = read_stitch_report(arguments.stitch_report)
    if not report:
        print(f"scan: BROKEN (no stitching lines in {arguments.stitch_report})")
        return 1
    cell_files = [pathlib.Path(name) for name in arguments.cells.split()]
    outputs = read_output_pins(cell_files)
    print(f"scan: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, outputs)
    ports = set(re.findall(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", netlist.text, re.M))
    chains = int(ports.pop()) + 1 if len(ports) == 1 else 0
    if chains != len(report) or set(report) != set(range(chains)):
        print(f"scan: BROKEN (the netlist has {chains} scan outputs, the report {len(report)} chains)")
        return 1

    # Trace every chain for its inversions
    def trace_all(netlist):
        traces = {}
        for chain in range(chains):
            flops, inverters, problem = netlist.trace(chain)
            if problem:
                print(f"scan: chain {chain} in {netlist.path.name}: {problem}")
            traces[chain] = (flops, inverters, problem)
        return traces

    traces = trace_all(netlist)
    simulated = arguments.netlist
    if arguments.damage:
        if any(problem for _, _, problem in traces.values()):
            print("scan: BROKEN (the netlist must trace cleanly before it is damaged)")
            return 1
        simulated = build / "damaged.v"
        simulated.write_text(damage(netlist, traces, arguments.damage))
        netlist = Netlist(simulated, outputs)
        traces = trace_all(netlist)

    # Write the chain table: length from the report, inversions from the netlist
    # A chain that can't be traced is taken as flops alone, and the shift shows what it does.
    faults = 0
    words = []
    for chain in range(chains):
        _, length = report[chain]
        flops, inverters, problem = traces[chain]
        inversions = length if flops is None else len(flops) + inverters
        if problem or len(flops) != length:
            faults += 1
        if flops is not None and len(flops) != length:
            print(f"scan: chain {chain} holds {len(flops)} flops in the netlist, {length} in the stitching report")
        words += [f"{length:x}", f"{inversions:x}"]
    table = build / "chains.hex"
    table.write_text("\n".join(words) + "\n")
    lengths = [length for _, length in report.values()]
    domains = [domain for domain, _ in report.values()]
    shares = ", ".join(f"{domain} {domains.count(domain)}" for domain in sorted(set(domains)))
    print(f"scan: {chains} chains ({shares}) of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(traces[chain][1] for chain in traces)} inverters between them")

    # Simulate with the shared runner
    command = [sys.executable, str(ROOT / "tests/xcheck/run.py"),
               "--name", "scan", "--bench", str(ROOT / "tests/scan/scan_tb.sv"), "--top", "scan_tb",
               "--build", str(build), "--command", arguments.command, "--library", arguments.library,
               "--cells", arguments.cells, "--design", str(arguments.design),
               "--netlist", str(simulated), "--timeout", str(arguments.timeout),
               "--set", f"SCAN_CHAINS={chains}",
               "--expect", "fail" if arguments.damage else "pass",
               f"+chains={table.resolve()}", "+shift_only"]
    result = subprocess.run(command).returncode
    if result == 0 and faults and not arguments.damage:
        print(f"scan: FAIL ({faults} chains differ from the stitching report)")
        return 1
    return result


if __name__ == "__main__":
    sys.exit(main())
