#!/usr/bin/env python3
"""Saturating counter run on RTL or on a flat netlist."""

import argparse
import importlib.util
import json
import os
import pathlib
import re
import shlex
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests/saturation/saturation_tb.sv"
KIT_CELLS = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v")

# Counters in the bench's order, by their registers in the design
COUNTERS = (
    ("ADC_BURSTS", "u_ingress.burst_count"),
    ("ADC_MISSING", "u_burst_table.missing_count"),
    ("ADC_SPACING", "u_ingress.spacing_errors"),
    ("DSP_BURSTS", "u_derotator.burst_count"),
    ("DSP_SLIPS", "u_read_align.slip_count"),
)
FLOP_CELL = re.compile(r"^(DFFHQNx\d|SDFHx\d)_ASAP7_75t_(R|L|SL)$")


def load_runner():
    # Share the simulation runner of the reset check
    spec = importlib.util.spec_from_file_location("sim_runner", ROOT / "tests/xcheck/run.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def rtl_presets():
    # Force each register and let it go, so that it keeps the value until its next edge
    lines = ["module saturation_presets;", "", "  logic [15:0] held;", "",
             "  task automatic note_reset_state();", "  endtask", "",
             "  task automatic preset(input int counter, input logic [15:0] value);",
             "    held = value;", "    case (counter)"]
    for index, (_, register) in enumerate(COUNTERS):
        path = f"saturation_tb.dut.{register}"
        lines += [f"      {index}: begin", f"        force {path} = held;", "        #0.001;",
                  f"        release {path};", "      end"]
    lines += ["    endcase", "  endtask", ""]
    # Count the cycles in which two missing completions meet ADC_MISSING at 0xFFFE
    table = "saturation_tb.dut.u_burst_table"
    lines += ["  int doubles = 0;", "",
              f"  always @(posedge {table}.completion_clk)",
              f"    if (!{table}.rst && {table}.missing_now == 2'd2 && {table}.missing_count == 16'hFFFE)",
              "      doubles++;", "",
              "  function automatic int double_completions();", "    return doubles;", "  endfunction", "",
              "endmodule", ""]
    return "\n".join(lines)


def netlist_flops(text):
    # Find the flip-flop of every counter bit by its instance name
    flops = {}
    pattern = re.compile(r"^\s*(\w+)\s+\\(u_\w+\.\w+)\[(\d+)\](\S*)\s", re.M)
    registers = {register: name for name, register in COUNTERS}
    for match in pattern.finditer(text):
        cell, register, bit, suffix = match.groups()
        if register not in registers:
            continue
        if not FLOP_CELL.match(cell):
            raise SystemExit(f"saturation: BROKEN ({register}[{bit}] is a {cell}, not a known flip-flop)")
        key = (register, int(bit))
        if key in flops:
            raise SystemExit(f"saturation: BROKEN (two flip-flops hold {register}[{bit}])")
        flops[key] = f"\\{register}[{bit}]{suffix} "
    for _, register in COUNTERS:
        bits = sorted(bit for name, bit in flops if name == register)
        if bits != list(range(16)):
            raise SystemExit(f"saturation: BROKEN ({register} has flip-flops for bits {bits}, not 0 to 15)")
    return flops


def netlist_presets(flops):
    # Load a value into each flip-flop's state through a clock pulse of its own
    # The state is the cell's inverted output, and the stored polarity of each bit
    # is read from its state after reset, when every counter holds 0.
    lines = ["module saturation_presets;", "",
             "  logic [15:0] reset_state [5];", "  logic [15:0] target;", "",
             "  task automatic note_reset_state();"]
    for index, (name, register) in enumerate(COUNTERS):
        for bit in range(16):
            lines.append(f"    reset_state[{index}][{bit}] = saturation_tb.dut.{flops[register, bit]}.QN;")
    for index, (name, _) in enumerate(COUNTERS):
        lines.append(f"    $display(\"{name} flip-flop outputs after reset: %h\", reset_state[{index}]);")
    lines += ["  endtask", "",
              "  task automatic preset(input int counter, input logic [15:0] value);",
              "    if ($isunknown(reset_state[counter]))",
              "      $display(\"saturation: FAIL (no known flip-flop state after reset to preset from)\");",
              "    target = reset_state[counter] ^ value;", "    case (counter)"]
    for index, (_, register) in enumerate(COUNTERS):
        cells = [f"saturation_tb.dut.{flops[register, bit]}" for bit in range(16)]
        lines.append(f"      {index}: begin")
        lines += [f"        force {cell}.int_fwire_d = target[{bit}];" for bit, cell in enumerate(cells)]
        lines += [f"        force {cell}.delayed_CLK = 1'b0;" for cell in cells]
        lines.append("        #0.001;")
        lines += [f"        force {cell}.delayed_CLK = 1'b1;" for cell in cells]
        lines.append("        #0.001;")
        lines += [f"        release {cell}.delayed_CLK;" for cell in cells]
        lines.append("        #0.001;")
        lines += [f"        release {cell}.int_fwire_d;" for cell in cells]
        lines.append("      end")
    lines += ["    endcase", "  endtask", "",
              "  // The netlist has no net that shows two completions at once",
              "  function automatic int double_completions();", "    return -1;", "  endfunction", "",
              "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--command", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--library", required=True, help="file-list line of a cell library, with {file}")
    parser.add_argument("--cells", default="",
                        help="cell model files, separated by spaces (the kit's clock cells for RTL)")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "design.json")
    parser.add_argument("--netlist", type=pathlib.Path, help="flat netlist that replaces the RTL")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("plusargs", nargs="*")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    runner = load_runner()
    build = arguments.build
    build.mkdir(parents=True, exist_ok=True)

    # Collect the design and write the presets
    description = json.loads(arguments.design.read_text())
    macros = [ROOT / "macros" / f"{macro}.sv" for macro in description.get("macros", [])]
    presets = (build / "saturation_presets.sv").resolve()
    cells = [pathlib.Path(cell) for cell in arguments.cells.split()]
    if arguments.netlist:
        if not arguments.netlist.is_file():
            print(f"saturation: BROKEN (no netlist {arguments.netlist})")
            return 1
        print(f"saturation: reading {arguments.netlist}")
        flops = netlist_flops(arguments.netlist.read_text())
        print(f"saturation: {len(flops)} counter flip-flops found, {len(COUNTERS)} counters of 16 bits")
        presets.write_text(netlist_presets(flops))
        sources = macros + [arguments.netlist.resolve()]
    else:
        print(f"saturation: RTL of {arguments.design}")
        presets.write_text(rtl_presets())
        sources = runner.design_files(arguments.design, ROOT)
        if not cells:
            kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
            cells = [kit / name for name in KIT_CELLS]
    missing = [str(path) for path in sources + cells + [BENCH] if not path.is_file()]
    if missing:
        print(f"saturation: BROKEN (missing {', '.join(missing)})")
        return 1
    if not cells:
        print("saturation: BROKEN (no cell models given)")
        return 1

    # Write the file list and simulate
    file_list = build / "files.f"
    lines = [arguments.library.format(file=cell.resolve()) for cell in cells]
    lines += [str(path) for path in sources] + [str(presets), str(BENCH)]
    file_list.write_text("\n".join(lines) + "\n")
    print(f"saturation: {len(sources)} design files, {len(cells)} cell model files, log in {build / 'sim.log'}")
    command = [word.format(files=file_list, top="saturation_tb")
               for word in shlex.split(arguments.command)] + arguments.plusargs
    returncode, output = runner.run_simulator(command, build / "sim.log", arguments.timeout)
    result = runner.outcome("saturation", returncode, output)

    if result == "broken":
        reason = output[-1] if returncode is None else f"exit {returncode}"
        print(f"saturation: BROKEN (the run ended without a verdict: {reason})")
        return 1
    if arguments.expect == "pass":
        return 0 if result == "pass" else 1
    if result == "fail":
        print("saturation: the bench failed on the wrapping counters, as it must")
        return 0
    print("saturation: the bench passed on the wrapping counters")
    return 1


if __name__ == "__main__":
    sys.exit(main())
