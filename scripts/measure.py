#!/usr/bin/env python3
"""Utilization, SLVT share, instance count, insertion delay and skew."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import threading

ROOT = pathlib.Path(__file__).resolve().parents[1]
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]
LIBRARIES = ["asap7sc7p5t_AO_{vt}VT_{corner}_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
             "asap7sc7p5t_OA_{vt}VT_{corner}_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz",
             "asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib"]
MACROS = ["fakeregfile_128x64.lib", "fakeregfile_64x64.lib"]
FIGURE = re.compile(r"^measure: figure (\w+) (\S+)$")


def run_openroad(task, layout, settings, log, threads, timeout, extra=None, label=""):
    # Run the Tcl script on one layout and collect its figures
    environment = dict(os.environ, MEASURE_TASK=task, MEASURE_DEF=str(layout),
                       MEASURE_LEFS=" ".join(settings["lefs"]), QT_QPA_PLATFORM="offscreen")
    environment.update(extra or {})
    command = [settings["openroad"], "-exit", "-no_splash", "-no_init", "-threads", str(threads),
               str(ROOT / "scripts/measure.tcl")]
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, env=environment)
    except FileNotFoundError:
        return None, f"{command[0]} not found"
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    output, _ = process.communicate()
    timed_out = not timer.is_alive()
    timer.cancel()
    log.write_text(output)
    figures = {}
    for line in output.splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        elif line.startswith("measure: "):
            print(f"  {label}{line}")
    if timed_out:
        return None, f"stopped after {timeout:.0f} s, log in {log}"
    if process.returncode != 0:
        errors = [line for line in output.splitlines() if "Error" in line or "ERROR" in line]
        return None, (errors[-1] if errors else f"exit {process.returncode}") + f", log in {log}"
    return figures, ""


class Verdicts:
    def __init__(self):
        self.results = {}
        self.failed = []

    def judge(self, key, value, target, passed, unit=""):
        word = "PASS" if passed else "FAIL"
        print(f"measure: {key} = {value:g}{unit}, target {target}: {word}")
        self.results[key] = {"value": value, "target": target, "result": word}
        if not passed:
            self.failed.append(key)

    def broken(self, key, reason):
        print(f"measure: {key}: FAIL (can't measure: {reason})")
        self.results[key] = {"value": None, "result": "broken", "reason": reason}
        self.failed.append(key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--gp-def", type=pathlib.Path, help="layout at global placement")
    parser.add_argument("--def", dest="layout", type=pathlib.Path, help="latest placed or routed layout")
    parser.add_argument("--cts-def", type=pathlib.Path, help="layout with the clock trees built")
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "constraints/vologda_cfo.sdc")
    parser.add_argument("--parasitics", type=pathlib.Path, default=ROOT / "flow/parasitics.tcl")
    parser.add_argument("--clock-domains", type=pathlib.Path, default=ROOT / "flow/clock_domains.tcl")
    parser.add_argument("--only", choices=("layout", "clock"), help="measure one group")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0)
    parser.add_argument("--utilization-target", type=float, default=54.0)
    parser.add_argument("--utilization-tolerance", type=float, default=1.5)
    parser.add_argument("--slvt-max", type=float, default=28.0)
    parser.add_argument("--instances-plan", type=int, default=64000)
    parser.add_argument("--instances-tolerance", type=float, default=5.0)
    parser.add_argument("--insertion-max", type=float, default=350.0)
    parser.add_argument("--skew-max", type=float, default=80.0)
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    arguments.out.mkdir(parents=True, exist_ok=True)
    settings = {"openroad": arguments.openroad,
                "lefs": [str(arguments.platform / "lef" / name) for name in LEFS]}
    verdicts = Verdicts()
    sources = {}

    def readable(key, path):
        if path is None or not path.is_file():
            verdicts.broken(key, f"no layout {path}")
            return False
        return True

    if arguments.only in (None, "layout"):
        # Utilization at global placement
        print(f"measure: utilization of {arguments.gp_def}")
        if readable("utilization_gp", arguments.gp_def):
            figures, problem = run_openroad("layout", arguments.gp_def, settings,
                                            arguments.out / "layout_gp.log", arguments.threads, arguments.timeout)
            sources["utilization_gp"] = str(arguments.gp_def)
            if figures is None or "utilization_pct" not in figures:
                verdicts.broken("utilization_gp", problem or "no figure")
            else:
                value = figures["utilization_pct"]
                verdicts.judge("utilization_gp", value,
                               f"{arguments.utilization_target:g}% within {arguments.utilization_tolerance:g} points",
                               abs(value - arguments.utilization_target) <= arguments.utilization_tolerance, "%")

        # SLVT share and instance count on the latest layout
        print(f"measure: cell counts of {arguments.layout}")
        if readable("slvt_share", arguments.layout):
            figures, problem = run_openroad("layout", arguments.layout, settings,
                                            arguments.out / "layout.log", arguments.threads, arguments.timeout)
            sources["slvt_share"] = sources["instances"] = str(arguments.layout)
            if figures is None or "slvt_pct" not in figures:
                verdicts.broken("slvt_share", problem or "no figure")
                verdicts.broken("instances", problem or "no figure")
            else:
                verdicts.judge("slvt_share", figures["slvt_pct"], f"at most {arguments.slvt_max:g}% of standard cells",
                               figures["slvt_pct"] <= arguments.slvt_max, "%")
                plan = arguments.instances_plan
                verdicts.judge("instances", int(figures["instances"]),
                               f"planned {plan} routed, within {arguments.instances_tolerance:g}%",
                               abs(figures["instances"] - plan) <= plan * arguments.instances_tolerance / 100)

    if arguments.only in (None, "clock"):
        # Insertion delay and skew at both corners, side by side
        print(f"measure: clock trees of {arguments.cts_def} at SS and FF")
        keys = [f"{kind}_{domain}" for kind in ("insertion_delay", "clock_skew") for domain in ("adc", "dsp")]
        if arguments.cts_def is None or not arguments.cts_def.is_file():
            for key in keys:
                verdicts.broken(key, f"no clock-tree layout {arguments.cts_def}")
        else:
            libraries = arguments.platform / "lib" / "NLDM"
            runs = {}

            def work(corner, extra):
                runs[corner] = run_openroad("clock", arguments.cts_def, settings,
                                            arguments.out / f"clock_{corner.lower()}.log",
                                            max(1, arguments.threads // 2), arguments.timeout, extra, f"{corner} ")

            workers = []
            for corner in ("SS", "FF"):
                libs = [str(libraries / name.format(vt=vt, corner=corner)) for vt in ("L", "R", "SL") for name in LIBRARIES]
                libs += [str(libraries / name) for name in MACROS]
                missing = [lib for lib in libs if not pathlib.Path(lib).is_file()]
                if missing:
                    runs[corner] = (None, f"no Liberty {missing[0]}")
                    continue
                extra = {"MEASURE_LIBS": " ".join(libs), "MEASURE_SDC": str(arguments.sdc.resolve()),
                         "MEASURE_PARASITICS": str(arguments.parasitics.resolve()),
                         "MEASURE_CLOCK_DOMAINS": str(arguments.clock_domains.resolve()),
                         "PLATFORM_DIR": str(arguments.platform)}
                workers.append(threading.Thread(target=work, args=(corner, extra)))
                workers[-1].start()
            for worker in workers:
                worker.join()
            for domain in ("adc", "dsp"):
                for kind, figure, limit in (("insertion_delay", "insertion", arguments.insertion_max),
                                            ("clock_skew", "skew", arguments.skew_max)):
                    key = f"{kind}_{domain}"
                    sources[key] = str(arguments.cts_def)
                    values = {}
                    for corner in ("SS", "FF"):
                        figures, problem = runs[corner]
                        if figures is None or f"{figure}_{domain}" not in figures:
                            verdicts.broken(key, f"{corner}: {problem or 'no figure'}")
                            break
                        values[corner] = figures[f"{figure}_{domain}"]
                        print(f"measure: {key} at {corner} = {values[corner]:g} ps")
                    else:
                        worst = max(values.values())
                        verdicts.judge(key, worst, f"at most {limit:g} ps at SS and FF", worst <= limit, " ps")
                        verdicts.results[key]["corners"] = values

    # Write the figures
    for key, source in sources.items():
        if key in verdicts.results:
            verdicts.results[key]["layout"] = source
    figures_file = arguments.out / "figures.json"
    figures_file.write_text(json.dumps(verdicts.results, indent=2) + "\n")
    print(f"measure: figures in {figures_file}")
    if verdicts.failed:
        print(f"measure: FAIL ({', '.join(verdicts.failed)})")
        return 1
    print("measure: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
