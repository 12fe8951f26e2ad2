#!/usr/bin/env python3
"""Build and run the datapath unit testbenches in Verilator."""

import argparse
import os
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
CELL_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_INVBUF_RVT_TT_201020.v")

# Bench name, whether it needs the kit's cell models, and the runs with their plusargs
BENCHES = (
    ("tb_side_ring", True, [[]]),
    ("tb_read_align", True, [[]]),
    ("tb_derotation", True, [[]]),
    ("tb_top", True, [["+dsp_phase=0.37"], ["+dsp_phase=0.71"],
                      ["+case=slip_forward", "+dsp_phase=0.21"],
                      ["+case=slip_backward", "+dsp_phase=0.53"],
                      ["+case=dsp_reset", "+dsp_phase=0.29"]]),
)


def build(bench, with_cells, build_dir, rtl):
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
               "--top-module", bench, "-Mdir", str(build_dir / bench),
               str(HERE / f"{bench}.sv"), "-y", str(rtl), "-y", str(ROOT / "macros")]
    if with_cells:
        cells = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
        for name in CELL_MODELS:
            command += ["-v", str(cells / name)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
    return result.returncode == 0


def run(bench, plusargs, build_dir):
    result = subprocess.run([str(build_dir / bench / f"V{bench}")] + plusargs,
                            capture_output=True, text=True, timeout=60)
    output = result.stdout + result.stderr
    passed = result.returncode == 0 and f"PASS {bench}" in output
    for line in output.splitlines():
        if not line.startswith("- "):
            print(f"  {line}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build/unit/datapath"),
                        help="folder for the simulator's build")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL under test")
    parser.add_argument("benches", nargs="*", help="benches to run (all by default)")
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 1
    if "FLOW_HOME" not in os.environ:
        print("FAIL: FLOW_HOME is not set, so the kit's cell models cannot be found")
        return 1
    build_dir = pathlib.Path(arguments.build)
    build_dir.mkdir(parents=True, exist_ok=True)

    failures = []
    for bench, with_cells, runs in BENCHES:
        if arguments.benches and bench not in arguments.benches:
            continue
        print(f"building {bench}", flush=True)
        if not build(bench, with_cells, build_dir, arguments.rtl):
            failures.append(f"{bench} (build)")
            continue
        for plusargs in runs:
            label = " ".join([bench] + plusargs)
            print(f"running {label}", flush=True)
            if not run(bench, plusargs, build_dir):
                failures.append(label)

    if failures:
        print("FAIL: " + ", ".join(failures))
        return 1
    print("PASS: datapath unit benches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
