#!/usr/bin/env python3
"""Idle clk_dsp cycles of the workload run."""

import argparse
import collections
import json
import os
import pathlib
import re
import shutil
import statistics
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import power_breakdown  # noqa: E402

DEROTATOR = "vologda_cfo_tb.dut.u_derotator"
DUT = "vologda_cfo_tb.dut."
KEY_SIGNALS = ("clk", "valid_stages", "send_valid", "dsp_valid", "dsp_start")
# Units whose registers run on clk_dsp, and the read side of the delay line
DSP_UNITS = ("u_derotator", "u_phasor", "u_delay_line", "u_read_align")
# Registers of u_read_align that run on clk_adc
ADC_REGISTERS = re.compile(r"^u_read_align\.(write_\w+|u_pointer_sync\.stage1_reg|u_running_sync\.stage1_reg)")
PERIOD_NS = 0.714

TRACE_CONFIG = """`verilator_config
tracing_off -scope "*"
tracing_on -scope "vologda_cfo_tb.dut.u_derotator" -levels 3
tracing_on -scope "vologda_cfo_tb.dut.u_phasor" -levels 3
tracing_on -scope "vologda_cfo_tb.dut.u_delay_line" -levels 2
tracing_on -scope "vologda_cfo_tb.dut.u_read_align" -levels 1
"""

DUMP_MODULE = """module idle_dump;
  string file;
  initial begin
    if (!$value$plusargs("idle_vcd=%s", file))
      file = "idle.vcd";
    $dumpfile(file);
    $dumpvars(0);
  end
endmodule
bind vologda_cfo_tb idle_dump u_idle_dump();
"""

CELL_MODELS = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v")


class IdleError(Exception):
    pass


def simulate(root, out, threads):
    """Build the bench with a trace of the clk_dsp datapath and run the workload."""
    verilator = shutil.which("verilator")
    if verilator is None:
        raise IdleError("verilator is not on PATH")
    design = json.loads((root / "design.json").read_text())
    if "FLOW_HOME" not in os.environ:
        raise IdleError("FLOW_HOME is not set, so the kit's cell models can't be found")
    flow_home = pathlib.Path(os.environ["FLOW_HOME"])
    cells = [flow_home / "platforms/asap7/verilog/stdcell" / name for name in CELL_MODELS]
    for path in cells:
        if not path.is_file():
            raise IdleError(f"{path}: cell model missing")
    sim = out / "sim"
    sim.mkdir(parents=True, exist_ok=True)
    (sim / "trace.vlt").write_text(TRACE_CONFIG)
    (sim / "dump.sv").write_text(DUMP_MODULE)
    vcd = out / "workload.vcd"

    # Build as sign-off builds the bench, with the trace added
    command = [verilator, "--binary", "--timing", "--trace", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-j", str(threads), "--Mdir", str(sim / "obj"), "--top-module", design["bench"]["top"],
               "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "-Itb", "-Irtl", "-I."]
    for path in cells:
        command += ["-v", str(path)]
    command += [str(sim / "trace.vlt"), *design["files"], *sorted(str(path.relative_to(root)) for path in
                                                                   (root / "macros").glob("*.sv")),
                *design["bench"]["files"], str(sim / "dump.sv")]
    print(f"idle_cycles: building the bench in {sim}/obj")
    with open(sim / "build.log", "w") as log:
        status = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise IdleError(f"the bench did not build (status {status}), see {sim}/build.log")

    # Run the workload as sign-off runs it
    print("idle_cycles: running +test=workload")
    run = [str(sim / "obj/bench"), "+verilator+seed+1", "+test=workload", f"+period_ns={PERIOD_NS}",
           f"+idle_vcd={vcd}"]
    with open(sim / "run.log", "w") as log:
        status = subprocess.run(run, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = (sim / "run.log").read_text().splitlines()
    if status != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise IdleError(f"the workload run did not pass (status {status}), see {sim}/run.log")
    return vcd


def read_vcd(path):
    """Yield ('var', scope, name, width, code) for each variable, then (time, [(code, value)]) for each instant."""
    if not path.is_file():
        raise IdleError(f"{path}: no trace")
    scope = []
    defined = False
    time = None
    changes = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text:
                continue
            if not defined:
                fields = text.split()
                if fields[0] == "$scope" and len(fields) >= 3:
                    scope.append(fields[2])
                elif fields[0] == "$upscope":
                    if not scope:
                        raise IdleError(f"{path}:{number}: $upscope outside any scope")
                    scope.pop()
                elif fields[0] == "$var":
                    if len(fields) < 6 or fields[-1] != "$end" or not fields[2].isdigit():
                        raise IdleError(f"{path}:{number}: unparsed line")
                    yield ("var", ".".join(scope), fields[4], int(fields[2]), fields[3])
                elif fields[0] == "$enddefinitions":
                    defined = True
                continue
            if text[0] == "#":
                if time is not None:
                    yield (time, changes)
                try:
                    time = int(text[1:])
                except ValueError:
                    raise IdleError(f"{path}:{number}: unparsed line") from None
                changes = []
            elif text[0] in "01xzXZ":
                changes.append((text[1:], text[0]))
            elif text[0] in "bB":
                value, _, code = text[1:].partition(" ")
                if not code:
                    raise IdleError(f"{path}:{number}: unparsed line")
                changes.append((code, value))
            elif text.startswith("$"):
                # $dumpvars and $end around the initial values
                continue
            else:
                raise IdleError(f"{path}:{number}: unparsed line")
    if not defined:
        raise IdleError(f"{path}: no $enddefinitions, not a whole trace")
    if time is None:
        raise IdleError(f"{path}: no value changes")
    yield (time, changes)


def read_burst_count(path):
    lines = path.read_text().splitlines()
    fields = lines[0].split() if lines else []
    if len(fields) != 2 or fields[0] != "count" or not fields[1].isdigit():
        raise IdleError(f"{path}: no burst count on its first line")
    return int(fields[1])


def as_int(value, what):
    if any(character not in "01" for character in value):
        raise IdleError(f"{what} takes the value {value}, which the two-state simulator never gives")
    return int(value, 2)


def count_cycles(path):
    """Classify every clk_dsp edge as busy or idle and count toggles of every traced net by class."""
    codes = {}
    groups = {}
    group_bits = collections.Counter()
    values = {}
    edges = []
    toggles = collections.defaultdict(lambda: [0, 0])
    key_codes = {}
    idle_now = True
    for item in read_vcd(path):
        if item[0] == "var":
            _, scope, name, width, code = item
            if scope == DEROTATOR and name in KEY_SIGNALS:
                key_codes[name] = code
            if code in codes:
                continue
            full = f"{scope}.{name}"
            group = re.sub(r"\[\d+\]|\(\d+\)", "[]", full.removeprefix(DUT))
            codes[code] = width
            groups[code] = group
            group_bits[group] += width
            continue
        if len(key_codes) != len(KEY_SIGNALS):
            missing = sorted(set(KEY_SIGNALS) - set(key_codes))
            raise IdleError(f"{path}: {', '.join(missing)} not traced in {DEROTATOR}")
        time, changes = item
        before = {name: values.get(code) for name, code in key_codes.items()}
        clock_code = key_codes["clk"]
        new_clock = next((value for code, value in changes if code == clock_code), None)
        rose = before["clk"] == "0" and new_clock == "1"
        if rose:
            state = {name: as_int(before[name], name) for name in KEY_SIGNALS if name != "clk"
                     if before[name] is not None}
            if len(state) != len(KEY_SIGNALS) - 1:
                raise IdleError(f"{path}: a clk_dsp edge at {time} before the derotator flags have values")
            idle_now = state["valid_stages"] == 0 and state["send_valid"] == 0 and state["dsp_valid"] == 0
            edges.append((time, idle_now, state["dsp_valid"] and state["dsp_start"]))
        for code, value in changes:
            if code not in codes:
                raise IdleError(f"{path}: change of undeclared variable {code} at {time}")
            old = values.get(code)
            values[code] = value
            if old is None or code == clock_code or not edges:
                continue
            if "x" in value.lower() or "z" in value.lower() or "x" in old.lower() or "z" in old.lower():
                raise IdleError(f"{groups[code]} takes an unknown value at {time}")
            toggles[groups[code]][1 if idle_now else 0] += bin(int(old, 2) ^ int(value, 2)).count("1")
    if not edges:
        raise IdleError(f"{path}: no clk_dsp edge in the trace")
    return edges, toggles, group_bits


def runs_of(edges):
    """Return [(first edge, length, idle)] for each run of equal class."""
    runs = []
    for index, (_, idle, _) in enumerate(edges):
        if runs and runs[-1][2] == idle:
            runs[-1][1] += 1
        else:
            runs.append([index, 1, idle])
    return [tuple(run) for run in runs]


def dsp_registers(rows, activity):
    """Return [(group, cell, internal W, output toggles a cycle)] of the clk_dsp registers."""
    registers = []
    for instance, cell, internal, _switching, _leakage, _total in rows:
        unit = instance.split(".")[0]
        if unit not in DSP_UNITS or not power_breakdown.REGISTER_CELL.match(cell):
            continue
        if ADC_REGISTERS.match(instance):
            continue
        output = activity.get(f"{instance}.QN", activity.get(f"{instance}.Q"))
        if output is None:
            raise IdleError(f"{instance}: no activity on its output")
        registers.append((power_breakdown.register_group(instance), cell, internal,
                          output * PERIOD_NS * 1e-9))
    if not registers:
        raise IdleError("no clk_dsp register in the power table")
    return registers


def clock_power(registers):
    """Fit internal = clock + slope * toggles for each cell and return the clock part in W."""
    samples = collections.defaultdict(list)
    for _group, cell, internal, toggles in registers:
        samples[cell].append((toggles, internal))
    drive = collections.defaultdict(list)
    for cell, points in samples.items():
        drive[re.sub(r"_ASAP7_75t_\w+$", "", cell)] += points
    fits = {}
    notes = []

    def fit(points):
        toggles = [point[0] for point in points]
        if len(points) < 10 or max(toggles) - min(toggles) < 0.2:
            return None
        slope, intercept = statistics.linear_regression(toggles, [point[1] for point in points])
        return intercept if intercept > 0 else None

    for cell, points in samples.items():
        intercept = fit(points)
        if intercept is None:
            intercept = fit(drive[re.sub(r"_ASAP7_75t_\w+$", "", cell)])
            notes.append(f"{cell}: {len(points)} registers, clock part fitted over its drive strength")
        if intercept is None:
            raise IdleError(f"{cell}: too few registers to fit its clock part")
        fits[cell] = intercept
    return fits, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--vcd", help="trace of the workload run (default: simulate into OUT/workload.vcd)")
    parser.add_argument("--power", help="sign-off run folder with power/ and activity/, for the saving")
    parser.add_argument("--root", default=str(pathlib.Path(__file__).resolve().parent.parent),
                        help="source tree to simulate (default: this checkout)")
    parser.add_argument("--bursts", help="burst list of the workload (default: ROOT/tests/cases/workload.bursts)")
    parser.add_argument("--threads", type=int, default=2, help="threads for the simulator build")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    root = pathlib.Path(arguments.root).resolve()
    bursts_file = pathlib.Path(arguments.bursts) if arguments.bursts else root / "tests/cases/workload.bursts"

    try:
        vcd = pathlib.Path(arguments.vcd) if arguments.vcd else simulate(root, out, arguments.threads)
        print(f"idle_cycles: reading {vcd}")
        edges, toggles, group_bits = count_cycles(vcd)
        expected = read_burst_count(bursts_file)
        if arguments.power:
            print(f"idle_cycles: reading the power tables of {arguments.power}")
            rows = power_breakdown.read_power(pathlib.Path(arguments.power) / "power/instances.tsv")
            activity = power_breakdown.read_activity(pathlib.Path(arguments.power) / "activity/activity.tcl")
            registers = dsp_registers(rows, activity)
            fits, notes = clock_power(registers)
    except (OSError, ValueError, IdleError, power_breakdown.BreakdownError) as error:
        print(f"idle_cycles: FAIL {error}")
        return 1

    # Share and runs of idle edges
    total = len(edges)
    idle = sum(1 for _, flag, _ in edges if flag)
    bursts = sum(1 for *_, start in edges if start)
    runs = runs_of(edges)
    busy_runs = [run for run in runs if not run[2]]
    if bursts != expected or not busy_runs or not runs[-1][2]:
        print(f"idle_cycles: FAIL {bursts} bursts left in the trace against {expected} in {bursts_file}, "
              f"or the trace ends before the traffic has drained")
        return 1
    first = busy_runs[0][0]
    last = busy_runs[-1][0] + busy_runs[-1][1] - 1
    inner = [run for run in runs if run[2] and first < run[0] < last]
    inner_idle = sum(run[1] for run in inner)
    lines = [f"Trace {vcd}",
             f"clk_dsp edges {total}, idle {idle} ({100.0 * idle / total:.2f}%), busy {total - idle}",
             f"bursts leaving {bursts}",
             f"traffic from edge {first} to edge {last} ({last - first + 1} edges), "
             f"idle inside it {inner_idle} ({100.0 * inner_idle / (last - first + 1):.2f}%)",
             "", f"{'run':<6}{'first edge':>11}{'edges':>8}{'ns':>11}"]
    for first_edge, length, flag in runs:
        lines.append(f"{'idle' if flag else 'busy':<6}{first_edge:>11}{length:>8}{edges[first_edge][0] / 1000.0:>11.1f}")
    if inner:
        lengths = sorted(run[1] for run in inner)
        lines.append(f"gaps between bursts: {len(lengths)}, {lengths[0]} to {lengths[-1]} edges, "
                     f"median {statistics.median(lengths)}")
    else:
        lines.append("gaps between bursts: none")

    # Toggles of the traced nets in idle and busy edges
    lines += ["", "Toggles a bit a cycle of the traced nets, busy and idle edges",
              f"{'net':<62}{'bits':>6}{'busy':>9}{'idle':>9}"]
    busy_edges = total - idle
    for group in sorted(toggles, key=lambda name: -toggles[name][0]):
        bits = group_bits[group]
        busy_rate = toggles[group][0] / (bits * busy_edges) if busy_edges else 0.0
        idle_rate = toggles[group][1] / (bits * idle) if idle else 0.0
        lines.append(f"{group[:61]:<62}{bits:>6}{busy_rate:>9.4f}{idle_rate:>9.4f}")

    summary = {"vcd": str(vcd), "edges": total, "idle_edges": idle, "idle_share": idle / total,
               "bursts": bursts, "runs": [list(run) for run in runs], "gaps_between_bursts": [run[1] for run in inner]}

    # Clock part of the clk_dsp registers and what the idle edges cost them
    if arguments.power:
        table = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for group, cell, internal, _toggles in registers:
            table[group][0] += 1
            table[group][1] += internal
            table[group][2] += min(fits[cell], internal)
        lines += ["", f"clk_dsp registers of {arguments.power}, internal power and its clock part",
                  f"{'group':<62}{'regs':>6}{'mW':>8}{'clock mW':>10}{'share':>7}{'idle mW':>9}"]
        units = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for group, (count, internal, clock) in sorted(table.items(), key=lambda item: -item[1][1]):
            unit = group.split(".")[0]
            units[unit][0] += count
            units[unit][1] += internal
            units[unit][2] += clock
            lines.append(f"{group[:61]:<62}{count:>6}{internal * 1e3:>8.3f}{clock * 1e3:>10.3f}"
                         f"{clock / internal:>7.2f}{clock * idle / total * 1e3:>9.3f}")
        lines += ["", f"{'unit':<62}{'regs':>6}{'mW':>8}{'clock mW':>10}{'share':>7}{'idle mW':>9}"]
        for unit, (count, internal, clock) in sorted(units.items()):
            lines.append(f"{unit:<62}{count:>6}{internal * 1e3:>8.3f}{clock * 1e3:>10.3f}"
                         f"{clock / internal:>7.2f}{clock * idle / total * 1e3:>9.3f}")
        lines += [f"clock part per cell (uW): " + ", ".join(f"{cell} {watts * 1e6:.3f}"
                                                           for cell, watts in sorted(fits.items()))]
        lines += [f"note: {note}" for note in notes]
        summary["units_mw"] = {unit: {"registers": values[0], "internal": values[1] * 1e3,
                                      "clock": values[2] * 1e3, "idle_clock": values[2] * idle / total * 1e3}
                               for unit, values in units.items()}

    (out / "idle_cycles.txt").write_text("\n".join(lines) + "\n")
    (out / "idle_cycles.json").write_text(json.dumps(summary, indent=1) + "\n")
    print("\n".join(lines[:4]))
    print(f"idle_cycles: tables in {out}/idle_cycles.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
