#!/usr/bin/env python3
"""Power of a sign-off run by cell class, unit and register group."""

import argparse
import collections
import json
import pathlib
import re
import sys

CLOCK_HZ = 1.0 / 0.714e-9
REGISTER_CELL = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
DELAY_CELL = re.compile(r"^HB\d")
ECO_CELL = re.compile(r"^eco_repair_\d+$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
# Instance names that the flow gives its own cells
CLASSES = (
    ("clock tree", re.compile(r"^(clkbuf_|clkload|.*_root_buffer$|scan_clk_|.*_(wclk|rclk)$)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load_slew|gate_sizing|wire|max_(cap|length|slew))\d*")),
    ("port buffers", re.compile(r"^(input|output)")),
)
HELD_TOGGLES = 0.01


class BreakdownError(Exception):
    pass


def read_power(path):
    """Return [(instance, cell, internal, switching, leakage, total)] in watts."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise BreakdownError(f"{path}: not a per-instance power table")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise BreakdownError(f"{path}:{number}: unparsed line")
        try:
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
        except ValueError as error:
            raise BreakdownError(f"{path}:{number}: {error}") from error
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_activity(path):
    """Return {instance.pin: transitions per second}."""
    activity = {}
    # The file ends with the commands that apply the table, which are skipped
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise BreakdownError(f"{path}:{number}: unparsed line")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = float(match.group(2))
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def cell_class(instance, cell, macros):
    if cell in macros:
        return "macros (table)"
    if FILL_CELL.match(cell):
        return "fill and taps"
    # Spare modules, their ties included: leakage alone, and in an ECO level the power of the spares it used
    if instance.startswith("spare_"):
        return "spare cells"
    if TIE_CELL.match(cell):
        return "ties"
    if GATE_CELL.match(cell):
        return "clock gates"
    if REGISTER_CELL.match(cell):
        return "registers"
    # Count the ECO stage's cells with the flow's: delay cells mend hold, the rest slew and setup
    if ECO_CELL.match(instance):
        return "hold buffers" if DELAY_CELL.match(cell) else "repair buffers"
    for name, pattern in CLASSES:
        if pattern.match(instance):
            return name
    return "logic"


def register_group(instance):
    group = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"\[\d+\]", "[]", group)


def breakdown(rows, activity, macros):
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    missing = []
    for instance, cell, internal, _switching, _leakage, total in rows:
        kind = cell_class(instance, cell, macros)
        classes[kind][0] += 1
        classes[kind][1] += total
        classes[kind][2] += internal
        unit = instance.split(".")[0] if "." in instance else "top"
        if kind == "registers":
            units[unit][0] += 1
            units[unit][1] += total
            group = groups[register_group(instance)]
            clock = activity.get(f"{instance}.CLK")
            output = activity.get(f"{instance}.QN", activity.get(f"{instance}.Q"))
            if clock is None or output is None:
                missing.append(instance)
                continue
            group[0] += 1
            group[1] += total
            group[2] += clock / (2 * CLOCK_HZ)
            group[3] += output / CLOCK_HZ
        elif kind == "logic":
            units[unit][2] += 1
            units[unit][3] += total
    if missing:
        raise BreakdownError(f"{len(missing)} registers have no activity, the first {missing[0]}")
    if not groups:
        raise BreakdownError("no registers in the power table")
    return classes, units, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder (holds power/ and activity/)")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--groups", type=int, default=40, help="register groups to list")
    arguments = parser.parse_args()

    run = pathlib.Path(arguments.run)
    out = pathlib.Path(arguments.out)
    try:
        print(f"power_breakdown: reading {run}")
        report = json.loads((run / "report.json").read_text())
        figures = report.get("figures", {})
        if "power_mw" not in figures or "macro_power_mw" not in figures:
            raise BreakdownError(f"{run}/report.json: no power figures")
        rows = read_power(run / "power/instances.tsv")
        activity = read_activity(run / "activity/activity.tcl")
        macros = {cell for _, cell, *_ in rows if cell.startswith("fakeregfile")}
        classes, units, groups = breakdown(rows, activity, macros)
    except (OSError, ValueError, BreakdownError) as error:
        print(f"power_breakdown: FAIL {error}")
        return 1

    table_mw = sum(row[5] for row in rows) * 1e3
    lines = [f"Power by class, sign-off run {run}",
             f"total {figures['power_mw']:.2f} mW, macros {figures['macro_power_mw']:.2f} mW "
             f"(estimates and their table rows), instance table {table_mw:.2f} mW", "",
             f"{'class':<22}{'cells':>8}{'mW':>9}{'internal mW':>13}"]
    for name, (count, total, internal) in sorted(classes.items(), key=lambda item: -item[1][1]):
        lines.append(f"{name:<22}{count:>8}{total * 1e3:>9.3f}{internal * 1e3:>13.3f}")
    lines += ["", "Registers and logic by unit", f"{'unit':<22}{'registers':>10}{'mW':>9}{'logic':>8}{'mW':>9}"]
    for name, (registers, register_w, logic, logic_w) in sorted(units.items(), key=lambda item: -(item[1][1] + item[1][3])):
        lines.append(f"{name:<22}{registers:>10}{register_w * 1e3:>9.3f}{logic:>8}{logic_w * 1e3:>9.3f}")
    lines += ["", f"Register groups, the {arguments.groups} largest, with clock edges and output toggles per cycle",
              f"{'group':<66}{'regs':>6}{'mW':>8}{'uW each':>9}{'edges':>7}{'toggles':>9}"]
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    for name, (count, total, edges, toggles) in ranked[:arguments.groups]:
        lines.append(f"{name[:65]:<66}{count:>6}{total * 1e3:>8.3f}{total / count * 1e6:>9.2f}"
                     f"{edges / count:>7.3f}{toggles / count:>9.4f}")
    held = [(name, values) for name, values in ranked
            if values[3] / values[0] < HELD_TOGGLES and values[2] / values[0] > 0.5]
    held_w = sum(values[1] for _, values in held)
    held_registers = sum(values[0] for _, values in held)
    lines += ["", f"Held groups: clocked in more than half the cycles, output toggling in fewer than "
              f"{HELD_TOGGLES} of them", f"{held_registers} registers in {len(held)} groups, {held_w * 1e3:.3f} mW"]
    for name, (count, total, edges, toggles) in held[:arguments.groups]:
        lines.append(f"{name[:65]:<66}{count:>6}{total * 1e3:>8.3f}{edges / count:>7.3f}{toggles / count:>9.4f}")

    out.mkdir(parents=True, exist_ok=True)
    (out / "breakdown.txt").write_text("\n".join(lines) + "\n")
    summary = {
        "power_mw": figures["power_mw"],
        "macro_power_mw": figures["macro_power_mw"],
        "classes_mw": {name: values[1] * 1e3 for name, values in classes.items()},
        "units_register_mw": {name: values[1] * 1e3 for name, values in units.items()},
        "held_registers": held_registers,
        "held_mw": held_w * 1e3,
    }
    (out / "breakdown.json").write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")
    print("\n".join(lines[:len(classes) + 4]))
    spare_rows = [row for row in rows if row[0].startswith("spare_")]
    spare_leakage = sum(row[4] for row in spare_rows)
    spare_dynamic = sum(row[2] + row[3] for row in spare_rows)
    print(f"power_breakdown: spare cells {len(spare_rows)}, leakage {spare_leakage * 1e6:.3f} uW, "
          f"internal and switching {spare_dynamic * 1e6:.3f} uW")
    print(f"power_breakdown: {held_registers} held registers take {held_w * 1e3:.3f} mW; "
          f"tables in {out}/breakdown.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
