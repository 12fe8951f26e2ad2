#!/usr/bin/env python3
"""Utilization, SLVT share, instance count, insertion delay and skew."""

import argparse
import concurrent.futures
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


def run_openroad(task, layout, settings, log, threads, timeout, extra=None, label="", spef=None):
    # Run the Tcl script on one layout and collect its figures
    # Make exports its command-line variables, MEASURE_SPEF among them, so the inherited MEASURE_ names are
    # dropped: a session must see a SPEF only where it was given one.
    environment = {name: value for name, value in os.environ.items() if not name.startswith("MEASURE_")}
    environment.update(MEASURE_TASK=task, MEASURE_DEF=str(layout), MEASURE_LEFS=" ".join(settings["lefs"]),
                       QT_QPA_PLATFORM="offscreen")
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

    # Refuse a SPEF that names nets or pins the layout lacks
    # The SPEF reader only warns on them, with the file's name in each warning.
    if spef is not None:
        complaints = [line for line in output.splitlines() if line.startswith("[WARNING") and str(spef) in line]
        if complaints:
            return None, (f"{spef} names what the layout lacks ({len(complaints)} warnings, the first "
                          f"'{complaints[0]}'), log in {log}")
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
    parser.add_argument("--routed-def", type=pathlib.Path, help="routed layout that sign-off extracted")
    parser.add_argument("--spef-ss", type=pathlib.Path, help="sign-off's SPEF of the routed layout at SS")
    parser.add_argument("--spef-ff", type=pathlib.Path, help="sign-off's SPEF of the routed layout at FF")
    parser.add_argument("--macros", type=pathlib.Path, default=ROOT / "build/macros",
                        help="folder of the macros' run-time Liberty, read with the SPEF")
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
    parasitics = {}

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
        # Insertion delay and skew at both corners, on the clock-tree layout with estimated wires and, where
        # sign-off's SPEF is given, on the routed layout with it
        # The routed figures then carry the limits, and the estimate stays as a figure only.
        routed = any(path is not None for path in (arguments.routed_def, arguments.spef_ss, arguments.spef_ff))
        corners = ("SS", "FF")
        domains = ("adc", "dsp")
        kit = arguments.platform / "lib" / "NLDM"

        def corner_libraries(corner, macros):
            libs = [kit / name.format(vt=vt, corner=corner) for vt in ("L", "R", "SL") for name in LIBRARIES]
            libs += [macros / name for name in MACROS]
            missing = [lib for lib in libs if not lib.is_file()]
            return [str(lib) for lib in libs], (f"no Liberty {missing[0]}" if missing else "")

        sessions = {}
        runs = {}
        common = {"MEASURE_SDC": str(arguments.sdc.resolve()),
                  "MEASURE_PARASITICS": str(arguments.parasitics.resolve()),
                  "MEASURE_CLOCK_DOMAINS": str(arguments.clock_domains.resolve()),
                  "PLATFORM_DIR": str(arguments.platform)}
        estimate = arguments.cts_def is not None and arguments.cts_def.is_file()
        if not estimate and not routed:
            runs.update({(corner, "placement_estimate"): (None, f"no clock-tree layout {arguments.cts_def}")
                         for corner in corners})
        elif not estimate:
            print(f"measure: no clock-tree layout {arguments.cts_def or 'given'}, "
                  "so no placement estimate beside the routed figures")
        if estimate:
            print(f"measure: clock trees of {arguments.cts_def} at SS and FF, wires estimated from placement")
            for corner in corners:
                libs, problem = corner_libraries(corner, arguments.platform / "lib" / "NLDM")
                if problem:
                    runs[(corner, "placement_estimate")] = (None, problem)
                    continue
                sessions[(corner, "placement_estimate")] = dict(
                    layout=arguments.cts_def, spef=None, label=f"{corner} placement estimate ",
                    extra=dict(common, MEASURE_LIBS=" ".join(libs), MEASURE_LABEL=f"{corner}_placement_estimate"))
        if routed:
            print(f"measure: clock trees of {arguments.routed_def} at SS and FF, with sign-off's SPEF")
            spefs = {"SS": arguments.spef_ss, "FF": arguments.spef_ff}
            for corner in corners:
                libs, problem = corner_libraries(corner, arguments.macros)
                spef = spefs[corner]
                if arguments.routed_def is None or not arguments.routed_def.is_file():
                    problem = f"no routed layout {arguments.routed_def}"
                elif spef is None:
                    problem = f"no SPEF given for {corner}"
                elif not spef.is_file() or spef.stat().st_size == 0:
                    problem = f"no SPEF {spef}"
                if problem:
                    runs[(corner, "signoff_spef")] = (None, problem)
                    continue
                spef = spef.resolve()
                sessions[(corner, "signoff_spef")] = dict(
                    layout=arguments.routed_def, spef=spef, label=f"{corner} signoff SPEF ",
                    extra=dict(common, MEASURE_LIBS=" ".join(libs), MEASURE_LABEL=f"{corner}_signoff_spef",
                               MEASURE_SPEF=str(spef)))

        # Run the sessions side by side within the threads given
        def work(key, session):
            corner, wires = key
            runs[key] = run_openroad("clock", session["layout"], settings,
                                     arguments.out / f"clock_{corner.lower()}_{wires}.log", per_session,
                                     arguments.timeout, session["extra"], session["label"], session["spef"])

        if sessions:
            parallel = min(len(sessions), arguments.threads)
            per_session = max(1, arguments.threads // parallel)
            with concurrent.futures.ThreadPoolExecutor(max_workers=parallel) as pool:
                for future in [pool.submit(work, key, session) for key, session in sessions.items()]:
                    future.result()

        # Judge the routed figures corner by corner
        if routed:
            for domain in domains:
                for corner in corners:
                    figures, problem = runs[(corner, "signoff_spef")]
                    for figure, limit in (("insertion", arguments.insertion_max), ("skew", arguments.skew_max)):
                        key = f"{figure}_{domain}_{corner}_signoff_spef"
                        sources[key] = str(arguments.routed_def)
                        parasitics[key] = str(spefs[corner])
                        if figures is None or key not in figures:
                            verdicts.broken(key, problem or "no figure")
                            continue
                        verdicts.judge(key, figures[key], f"at most {limit:g} ps", figures[key] <= limit, " ps")
                        verdicts.results[key]["corner"] = corner
                    if figures is None:
                        continue
                    earliest = figures.get(f"macro_earliest_{domain}_{corner}_signoff_spef")
                    latest = figures.get(f"macro_latest_{domain}_{corner}_signoff_spef")
                    key = f"macro_clock_{domain}_{corner}_signoff_spef"
                    if earliest is None or latest is None:
                        print(f"measure: {key}: no macro clock pin sees clk_{domain}, figure only")
                        continue
                    print(f"measure: {key} = {earliest:g} to {latest:g} ps, out of the skew: figure only")
                    verdicts.results[key] = {"earliest": earliest, "latest": latest, "result": "figure only",
                                             "corner": corner}
                    sources[key] = str(arguments.routed_def)
                    parasitics[key] = str(spefs[corner])

        # Keep the estimate as figures beside the routed ones
        if routed and estimate:
            for domain in domains:
                for corner in corners:
                    figures, problem = runs[(corner, "placement_estimate")]
                    for figure in ("insertion", "skew"):
                        key = f"{figure}_{domain}_{corner}_placement_estimate"
                        sources[key] = str(arguments.cts_def)
                        parasitics[key] = "placement estimate"
                        if figures is None or key not in figures:
                            verdicts.broken(key, problem or "no figure")
                            continue
                        print(f"measure: {key} = {figures[key]:g} ps: figure only")
                        verdicts.results[key] = {"value": figures[key], "result": "figure only", "corner": corner}

        # Judge the estimate where no SPEF is given
        if not routed:
            for domain in domains:
                for kind, figure, limit in (("insertion_delay", "insertion", arguments.insertion_max),
                                            ("clock_skew", "skew", arguments.skew_max)):
                    key = f"{kind}_{domain}"
                    sources[key] = str(arguments.cts_def)
                    parasitics[key] = "placement estimate"
                    values = {}
                    for corner in corners:
                        figures, problem = runs[(corner, "placement_estimate")]
                        name = f"{figure}_{domain}_{corner}_placement_estimate"
                        if figures is None or name not in figures:
                            verdicts.broken(key, f"{corner}: {problem or 'no figure'}")
                            break
                        values[corner] = figures[name]
                        print(f"measure: {name} = {values[corner]:g} ps")
                    else:
                        worst = max(values.values())
                        verdicts.judge(key, worst, f"at most {limit:g} ps at SS and FF on the placement estimate",
                                       worst <= limit, " ps")
                        verdicts.results[key]["corners"] = values

    # Write the figures
    for key, source in sources.items():
        if key in verdicts.results:
            verdicts.results[key]["layout"] = source
            if key in parasitics:
                verdicts.results[key]["parasitics"] = parasitics[key]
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
