#!/usr/bin/env python3
"""Wire resistance and capacitance per layer, fitted to an extracted layout"""

import argparse
import pathlib
import re
import sys
import time

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
# Nets shorter than this carry mostly pin-access metal, which no per-um figure describes.
SHORTEST_UM = 1.0


class InputError(Exception):
    pass


def via_cuts(lef_paths, def_path):
    # Map each via name to its cut layer, from the technology LEF and the DEF's own vias
    cuts = {}
    for path in lef_paths:
        name = None
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "VIA":
                name = fields[1]
            elif name and len(fields) >= 2 and fields[0] == "LAYER" and fields[1].rstrip(";") in CUTS:
                cuts[name] = fields[1].rstrip(";")
            elif name and fields[:1] == ["END"]:
                name = None
    with def_path.open() as stream:
        inside = False
        for line in stream:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                layers = [field for field in fields if field in CUTS]
                if layers:
                    cuts[fields[1]] = layers[0]
    return cuts


def read_def(path, cuts):
    # Sum each routed net's wire length by layer (um) and its vias by cut layer
    nets = {}
    units = None
    inside = False
    statement = []
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                if statement:
                    raise InputError(f"{path}:{number}: net statement without ';'")
                inside = False
                break
            elif inside:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    name, net = parse_net(" ".join(statement), cuts, path, number)
                    nets[name] = net
                    statement = []
    if units is None:
        raise InputError(f"{path} has no UNITS DISTANCE line")
    if inside or not nets:
        raise InputError(f"{path} has no complete NETS section")
    for net in nets.values():
        net["length"] = {layer: length / units for layer, length in net["length"].items()}
    return nets


def parse_net(text, cuts, path, number):
    # Walk one net's routing statements, point to point
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{path}:{number}: can't read net statement '{text[:60]}'")
    name = tokens[1].replace("\\", "")
    net = {"length": {}, "vias": {}, "use": "SIGNAL", "ndr": False, "routed": False}
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        index += 1
    layer, last, routing = None, None, False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            routing = keyword == "ROUTED"
            if keyword == "USE":
                net["use"] = tokens[index + 2]
            elif keyword == "NONDEFAULTRULE":
                net["ndr"] = True
            elif keyword not in ("ROUTED", "SOURCE", "WEIGHT", "PROPERTY"):
                raise InputError(f"{path}:{number}: net {name} has '+ {keyword}', which this script does not read")
            net["routed"] |= routing
            index += 2
            layer, last = (tokens[index], None) if routing else (None, None)
            index += 1 if routing else 0
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            layer, last = tokens[index + 1], None
            index += 2
        elif token in ("TAPER", "VIRTUAL"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            index += 7
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or layer not in LAYERS:
                raise InputError(f"{path}:{number}: net {name}: can't read point '{' '.join(values)}' on {layer}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                net["length"][layer] = net["length"].get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
        elif token == ";":
            index += 1
        elif token in cuts:
            cut = cuts[token]
            net["vias"][cut] = net["vias"].get(cut, 0) + 1
            index += 1
        else:
            raise InputError(f"{path}:{number}: net {name}: unknown routing word '{token}'")
    return name, net


def read_spef(path):
    # Take each net's total capacitance (fF, coupling included) and summed resistance (kohm)
    names, totals = {}, {}
    c_scale = r_scale = None
    current, section = None, None
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                c_scale = unit(line, {"PF": 1e3, "FF": 1.0}, path, number)
            elif line.startswith("*R_UNIT"):
                r_scale = unit(line, {"OHM": 1e-3, "KOHM": 1.0}, path, number)
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or c_scale is None or r_scale is None:
                    raise InputError(f"{path}:{number}: D_NET line without units before it")
                current = fields[1]
                totals[current] = [float(fields[2]) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CONN", "*CAP", "*END")):
                section = None
                if line.startswith("*END"):
                    current = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) != 4:
                    raise InputError(f"{path}:{number}: can't read resistor '{line.strip()}'")
                totals[current][1] += float(fields[3]) * r_scale
            elif current is None and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
    if not totals:
        raise InputError(f"{path} has no D_NET")
    return {names.get(key, key.replace("\\", "")): value for key, value in totals.items()}


def unit(line, scales, path, number):
    fields = line.split()
    if len(fields) != 3 or fields[2] not in scales or float(fields[1]) != 1:
        raise InputError(f"{path}:{number}: units '{line.strip()}' that this script does not take")
    return scales[fields[2]]


def fit(matrix, target):
    # Least squares and its quality figures
    values, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    predicted = matrix @ values
    residual = target - predicted
    quality = {
        "r2": 1 - float(residual @ residual) / float(((target - target.mean()) ** 2).sum()),
        "rms_relative": float(numpy.sqrt(numpy.mean((residual / target) ** 2))),
        "total_ratio": float(predicted.sum() / target.sum()),
        "nets": len(target),
    }
    return values, quality


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True, help="routed DEF")
    parser.add_argument("--spef", type=pathlib.Path, required=True, help="extraction of the same layout")
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True, help="technology LEF with the vias")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--tcl", type=pathlib.Path, help="write the fitted settings here")
    parser.add_argument("--table", type=pathlib.Path, help="write each net's lengths and extraction here")
    arguments = parser.parse_args()
    began = time.monotonic()

    # Check the inputs before reading any
    missing = [path for path in [arguments.def_path, arguments.spef, *arguments.lef]
               if not path.is_file() or path.stat().st_size == 0]
    if missing:
        for path in missing:
            print(f"rc_fit: FAIL, missing {path}")
        return 1

    # Read the routing and the extraction
    try:
        cuts = via_cuts(arguments.lef, arguments.def_path)
        print(f"rc_fit: {len(cuts)} vias mapped to cut layers", flush=True)
        nets = read_def(arguments.def_path, cuts)
        print(f"rc_fit: {len(nets)} nets in {arguments.def_path}, "
              f"{sum(net['routed'] for net in nets.values())} routed, {time.monotonic() - began:.0f} s", flush=True)
        extracted = read_spef(arguments.spef)
        print(f"rc_fit: {len(extracted)} nets in {arguments.spef}, {time.monotonic() - began:.0f} s", flush=True)
    except (OSError, UnicodeDecodeError, ValueError, InputError) as error:
        print(f"rc_fit: FAIL, {error}")
        return 1

    # Pair the routed nets with their extraction
    routed = {name for name, net in nets.items() if net["routed"] and net["use"] in ("SIGNAL", "CLOCK")}
    unmatched = sorted(routed - extracted.keys())
    if unmatched:
        print(f"rc_fit: FAIL, {len(unmatched)} routed nets are not in the SPEF, first {unmatched[0]}")
        return 1
    others = [layer for name in routed for layer in nets[name]["length"] if layer not in arguments.layers]
    if others:
        print(f"rc_fit: note, {len(others)} wires on layers outside the fit ({', '.join(sorted(set(others)))})")

    # Fit per layer on default-rule signal nets, and one figure each for signal and clock nets
    columns = arguments.layers
    vias = [cut for cut in CUTS if any(nets[name]["vias"].get(cut) for name in routed)]
    chosen = [name for name in sorted(routed)
              if nets[name]["use"] == "SIGNAL" and not nets[name]["ndr"]
              and sum(nets[name]["length"].values()) >= SHORTEST_UM and extracted[name][0] > 0]
    clocks = [name for name in sorted(routed)
              if nets[name]["use"] == "CLOCK" and sum(nets[name]["length"].values()) >= SHORTEST_UM]
    if len(chosen) < 100 * len(columns) or not clocks:
        print(f"rc_fit: FAIL, {len(chosen)} signal and {len(clocks)} clock nets are too few to fit")
        return 1
    lengths = numpy.array([[nets[name]["length"].get(layer, 0.0) for layer in columns] for name in chosen])
    counts = numpy.array([[nets[name]["vias"].get(cut, 0) for cut in vias] for name in chosen], dtype=float)
    capacitance = numpy.array([extracted[name][0] for name in chosen])
    resistance = numpy.array([extracted[name][1] for name in chosen])
    empty = [layer for layer, total in zip(columns, lengths.sum(axis=0)) if total < 1000]
    if empty:
        print(f"rc_fit: FAIL, too little wire to fit on {', '.join(empty)}")
        return 1
    c_layer, c_quality = fit(lengths, capacitance)
    r_both, r_quality = fit(numpy.hstack([lengths, counts]), resistance)
    r_layer, r_via = r_both[:len(columns)], r_both[len(columns):]
    if (c_layer <= 0).any() or (r_layer <= 0).any():
        print(f"rc_fit: FAIL, a fitted value is not positive: C {c_layer}, R {r_layer}")
        return 1
    total_length = lengths.sum(axis=1, keepdims=True)
    c_signal, c_signal_quality = fit(total_length, capacitance)
    r_signal, r_signal_quality = fit(total_length, resistance)
    clock_length = numpy.array([[sum(nets[name]["length"].values())] for name in clocks])
    c_clock, c_clock_quality = fit(clock_length, numpy.array([extracted[name][0] for name in clocks]))
    r_clock, r_clock_quality = fit(clock_length, numpy.array([extracted[name][1] for name in clocks]))

    # Report the values and the fit quality
    print(f"rc_fit: {len(chosen)} signal nets of at least {SHORTEST_UM} um, {len(clocks)} clock nets")
    print(f"rc_fit: {'layer':>5} {'wire um':>10} {'C fF/um':>9} {'R kohm/um':>10}")
    for layer, total, c_value, r_value in zip(columns, lengths.sum(axis=0), c_layer, r_layer):
        print(f"rc_fit: {layer:>5} {total:10.0f} {c_value:9.5f} {r_value:10.5f}")
    for cut, count, value in zip(vias, counts.sum(axis=0), r_via):
        print(f"rc_fit: {cut:>5} {count:10.0f} vias, {value * 1000:.1f} ohm each")
    for label, quality in [("C by layer", c_quality), ("R by layer and via", r_quality),
                           ("C signal", c_signal_quality), ("R signal", r_signal_quality),
                           ("C clock", c_clock_quality), ("R clock", r_clock_quality)]:
        print(f"rc_fit: fit {label}: R2 {quality['r2']:.4f}, rms of the relative error {quality['rms_relative']:.3f}, "
              f"fitted total {quality['total_ratio']:.4f} of the extraction, {quality['nets']} nets")
    print(f"rc_fit: signal wire {c_signal[0]:.5f} fF/um {r_signal[0]:.5f} kohm/um, "
          f"clock wire {c_clock[0]:.5f} fF/um {r_clock[0]:.5f} kohm/um")

    # Write the settings and the per-net table
    if arguments.tcl:
        lines = [f"set_layer_rc -layer {layer} -resistance {r_value:.5E} -capacitance {c_value:.5E}"
                 for layer, c_value, r_value in zip(columns, c_layer, r_layer)]
        lines.append(f"set_wire_rc -signal -resistance {r_signal[0]:.5E} -capacitance {c_signal[0]:.5E}")
        lines.append(f"set_wire_rc -clock -resistance {r_clock[0]:.5E} -capacitance {c_clock[0]:.5E}")
        arguments.tcl.write_text("\n".join(lines) + "\n")
        print(f"rc_fit: settings in {arguments.tcl}")
    if arguments.table:
        with arguments.table.open("w") as stream:
            stream.write("\t".join(["net", "use", *columns, *vias, "c_ff", "r_kohm"]) + "\n")
            for name in sorted(routed):
                net = nets[name]
                row = [name, net["use"].lower() + ("_ndr" if net["ndr"] else "")]
                row += [f"{net['length'].get(layer, 0.0):.3f}" for layer in columns]
                row += [str(net["vias"].get(cut, 0)) for cut in vias]
                row += [f"{extracted[name][0]:.5f}", f"{extracted[name][1]:.5f}"]
                stream.write("\t".join(row) + "\n")
        print(f"rc_fit: per-net table in {arguments.table}")
    print(f"rc_fit: done in {time.monotonic() - began:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
