#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

DOMAIN_CLOCKS = {"clk_adc", "clk_dsp", "clk_cfg"}
CHAIN_LIMIT = 420
CHANNEL_MIN = 14.0
FLUSH = 0.05


def read_lef_cells(paths):
    cells = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def def_statements(lines):
    statement = []
    for line in lines:
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            yield statement
            statement = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set)}
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                body = []
                for inner in lines:
                    if inner.startswith("END " + section):
                        break
                    body.append(inner)
                for statement in def_statements(body):
                    read_statement(design, section, statement)
    return design


def read_statement(design, section, words):
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        status = orient = None
        x = y = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
        design["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    elif section == "PINS":
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "layer": None, "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["x"], pin["y"] = float(words[index + 2]), float(words[index + 3])
        design["pins"][name] = pin
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        routed_layers = set()
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                routed_layers.add(words[position + 1])
        design["nets"][words[1]] = {"connections": connections, "layers": routed_layers}
    elif section == "SPECIALNETS":
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and position + 1 < len(words):
                design["special_layers"][words[1]].add(words[position + 1])


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def check_spares(design, cells, settings, net_of, check):
    # Spare modules: alike, fixed, every input on the module's own tie within reach, outputs open
    components = design["components"]
    dbu = design["dbu"]
    reach = float(settings.get("SPARE_TIE_REACH", "nan"))
    modules = defaultdict(list)
    for name in components:
        match = re.match(r"(spare_\d+)_", name)
        if match:
            modules[match.group(1)].append(name)
    sizes = {len(members) for members in modules.values()}
    spare_faults = []
    for module, members in sorted(modules.items()):
        ties = [name for name in members if components[name]["master"].startswith("TIELO")]
        if len(ties) != 1:
            spare_faults.append(f"{module} has {len(ties)} tie cells")
            continue
        tie = components[ties[0]]
        tie_net = net_of.get((ties[0], "L"))
        for name in members:
            part = components[name]
            if part["status"] not in ("FIRM", "FIXED"):
                spare_faults.append(f"{name} is {part['status']}")
            for pin, direction in cells[part["master"]]["pins"].items():
                net_name = net_of.get((name, pin))
                if direction == "INPUT" and net_name != tie_net:
                    spare_faults.append(f"{name}/{pin} is on {net_name}, not the module's tie")
                elif direction == "OUTPUT" and name != ties[0] and net_name is not None:
                    spare_faults.append(f"{name}/{pin} drives {net_name}")
            distance = (abs(part["x"] - tie["x"]) + abs(part["y"] - tie["y"])) / dbu
            if not distance <= reach:
                spare_faults.append(f"{name} lies {distance:.1f} um from its tie")
    if len(sizes) > 1:
        spare_faults.append(f"modules hold {sorted(sizes)} cells")
    contents = {module: sorted((name[len(module) + 1:], components[name]["master"]) for name in members)
                for module, members in modules.items()}
    unlike = [module for module, content in contents.items() if content != contents[min(contents)]]
    if unlike:
        spare_faults.append(f"{len(unlike)} modules differ from {min(contents)} in their cells, first {sorted(unlike)[0]}")
    spare_cells = sum(len(members) for members in modules.values())
    check.report("spare modules", modules and not spare_faults,
                 f"{len(modules)} modules, {spare_cells} cells, ties within {reach:.1f} um; {spare_faults[:4] or 'no faults'}")



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--legal", action="store_true", help="the DEF is legalized, so cells are held to the keep-outs too")
    parser.add_argument("--spares-only", action="store_true", help="check only the spare modules, as on a routed layout")
    args = parser.parse_args()

    for path in (args.def_path, args.config, args.pdn):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: missing {path}")
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(args.platform, "lef", "fakeregfile_*.lef"))
    if not lefs:
        sys.exit(f"check_floorplan: no LEF under {args.platform}")

    print(f"check_floorplan: reading {args.def_path}", flush=True)
    cells = read_lef_cells(lefs)
    design = read_def(args.def_path)
    settings = read_make_settings(args.config)
    dbu = design["dbu"]
    check = Check()

    components = design["components"]
    unknown = sorted({part["master"] for part in components.values() if part["master"] not in cells})
    if unknown:
        sys.exit(f"check_floorplan: masters without LEF: {unknown[:5]}")

    # Only the spares, as on the routed layout that an ECO starts from
    if args.spares_only:
        net_of = {(instance, pin): net_name for net_name, net in design["nets"].items()
                  for instance, pin in net["connections"]}
        check_spares(design, cells, settings, net_of, check)
        return finish(check)

    # Core and outline
    core_lx = min(row[0] for row in design["rows"]) / dbu
    core_ux = max(row[2] for row in design["rows"]) / dbu
    core_ly = min(row[1] for row in design["rows"]) / dbu
    row_height = cells[next(iter(part["master"] for part in components.values()
                                  if cells[part["master"]]["class"] == "CORE"))]["size"][1]
    core_uy = max(row[1] for row in design["rows"]) / dbu + row_height
    core_width, core_height = core_ux - core_lx, core_uy - core_ly
    die_width, die_height = design["die"][2] / dbu, design["die"][3] / dbu
    ratio = core_width / core_height
    check.report("outline", 1.8 <= ratio <= 2.2,
                 f"core {core_width:.2f} x {core_height:.2f} um (ratio {ratio:.2f}), die {die_width:.2f} x {die_height:.2f} um")

    # Utilization of cells, taps and macros
    target = float(settings.get("FLOOR_PLACED_UTILIZATION", settings.get("FLOOR_UTILIZATION", "nan"))) * 100
    area = sum(cells[part["master"]]["size"][0] * cells[part["master"]]["size"][1] for part in components.values())
    utilization = 100 * area / (core_width * core_height)
    check.report("utilization", abs(utilization - target) <= 1.5,
                 f"{utilization:.1f}% against {target:.0f}% (cells, taps and macros over the core)")

    unplaced = [name for name, part in components.items() if part["status"] is None]
    check.report("placed", not unplaced, f"{len(unplaced)} unplaced instances")

    # Macros: orientation, flush with an edge, channels
    macros = {name: part for name, part in components.items() if cells[part["master"]]["class"].startswith("BLOCK")}
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "2"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "2"))
    boxes = {}
    for name, part in macros.items():
        width, height = cells[part["master"]]["size"]
        lx, ly = part["x"] / dbu, part["y"] / dbu
        boxes[name] = (lx, ly, lx + width, ly + height)
    bad_orient = [name for name, part in macros.items() if part["orient"] not in ("N", "FN")]
    check.report("macro orientation", not bad_orient and len(macros) == 11,
                 f"{len(macros)} macros, not R0 or MY: {bad_orient or 'none'}")

    delay = {name: box for name, box in boxes.items() if macros[name]["master"] == "fakeregfile_128x64"}
    bins = {name: box for name, box in boxes.items() if macros[name]["master"] == "fakeregfile_64x64"}
    north = [name for name, box in delay.items() if abs(box[3] - core_uy) <= FLUSH]
    south = [name for name, box in delay.items() if abs(box[1] - core_ly) <= FLUSH]
    check.report("delay-line rows", len(north) == 5 and len(south) == 4 and len(delay) == 9,
                 f"{len(north)} flush north, {len(south)} flush south of {len(delay)}")
    bins_north = [name for name, box in bins.items() if abs(box[3] - core_uy) <= FLUSH]
    west_of_delay = all(box[2] < min(b[0] for b in delay.values()) for box in bins.values()) if delay else False
    check.report("bin macros", len(bins_north) == 2 and west_of_delay,
                 f"{len(bins_north)} of {len(bins)} flush north, west of the delay line: {west_of_delay}")

    # Each macro's pin edge must face a channel, and a slice's banks one channel
    def pin_edge(name):
        box = boxes[name]
        return box[0] if macros[name]["orient"] == "N" else box[2]

    crowded = []
    for name, box in boxes.items():
        edge = pin_edge(name)
        facing_west = macros[name]["orient"] == "N"
        for other, other_box in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            gap = edge - other_box[2] if facing_west else other_box[0] - edge
            if 0 <= gap < CHANNEL_MIN + 2 * halo_x or (other_box[0] < edge < other_box[2]):
                crowded.append(name)
    check.report("macro channels", not crowded, f"pin edges without a channel of {CHANNEL_MIN + 2 * halo_x:.0f} um: {crowded or 'none'}")
    slices = defaultdict(list)
    for name in delay:
        match = re.search(r"g_slice\D*(\d+)\D*g_bank\D*(\d+)", name)
        if match:
            slices[match.group(1)].append(pin_edge(name))
    spread = {key: max(edges) - min(edges) for key, edges in slices.items()}
    check.report("slice channels", len(slices) == 3 and all(len(edges) == 3 for edges in slices.values())
                 and all(value <= CHANNEL_MIN + 10.0 for value in spread.values()),
                 "pin edges of each slice within " + ", ".join(f"{value:.1f}" for _, value in sorted(spread.items())) + " um")

    # Keep-outs: no row, and once legalized no cell, inside a macro's halo
    def inside_halo(lx, ly, ux, uy):
        return any(lx < box[2] + halo_x - 1e-3 and ux > box[0] - halo_x + 1e-3 and
                   ly < box[3] + halo_y - 1e-3 and uy > box[1] - halo_y + 1e-3 for box in boxes.values())

    rows_inside = sum(inside_halo(row[0] / dbu, row[1] / dbu, row[2] / dbu, row[1] / dbu + row_height)
                      for row in design["rows"])
    cells_inside = 0
    if args.legal:
        for name, part in components.items():
            if name not in macros:
                width, height = cells[part["master"]]["size"]
                lx, ly = part["x"] / dbu, part["y"] / dbu
                cells_inside += inside_halo(lx, ly, lx + width, ly + height)
    check.report("keep-outs", rows_inside == 0 and cells_inside == 0,
                 f"{rows_inside} rows" + (f" and {cells_inside} cells" if args.legal else "")
                 + f" within {halo_x:g} x {halo_y:g} um of a macro")

    # Pins by side and lane
    def side(pin):
        x, y = pin["x"] / dbu, pin["y"] / dbu
        if x <= 0.5:
            return "west"
        if x >= die_width - 0.5:
            return "east"
        if y <= 0.5:
            return "south"
        if y >= die_height - 0.5:
            return "north"
        return "inside"

    def wanted_side(name):
        if name.startswith("adc_") or name in ("clk_adc", "rst_adc_n"):
            return "west"
        if name.startswith("dsp_") or name in ("clk_dsp", "rst_dsp_n"):
            return "east"
        return "south"

    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = [name for name, pin in pins.items() if pin["x"] is None or side(pin) != wanted_side(name)]
    check.report("pin sides", not misplaced, f"{len(pins)} pins, on the wrong side: {misplaced[:8] or 'none'}")
    delay_lx = min(box[0] for box in delay.values()) if delay else 0.0
    east_of_delay = [name for name, pin in pins.items() if wanted_side(name) == "south" and pin["x"] is not None
                     and pin["x"] / dbu > delay_lx]
    check.report("south pins", not east_of_delay, f"east of the delay line at {delay_lx:.1f} um: {east_of_delay[:8] or 'none'}")
    for bus, clock in (("adc_data", "clk_adc"), ("dsp_data", "clk_dsp")):
        bits = [(pins[name]["y"], int(re.search(r"\[(\d+)\]", name).group(1)))
                for name in pins if name.startswith(bus + "[") and pins[name]["y"] is not None]
        lanes = [(bit % 96) // 12 for _, bit in sorted(bits, reverse=True)]
        ordered = lanes == sorted(lanes) and len(lanes) == 192
        middle = abs(pins[clock]["y"] / dbu - die_height / 2) <= 0.1 * die_height if clock in pins else False
        check.report(f"{bus} lanes", ordered and middle,
                     f"lanes north to south in order: {ordered}, {clock} mid-edge: {middle}")

    # Routing layers: signals on M1 to M7, supply straps on M8 and M9
    with open(args.pdn) as handle:
        pdn_text = handle.read()
    strap_layers = set(re.findall(r"add_pdn_stripe[^\n]*-layer\s+(M\d)", pdn_text))
    supply_layers = set().union(*design["special_layers"].values()) if design["special_layers"] else set()
    signal_layers = set().union(*(net["layers"] for net in design["nets"].values())) | {pin["layer"] for pin in pins.values()}
    high_signal = sorted(layer for layer in signal_layers if layer and re.fullmatch(r"M\d", layer) and int(layer[1:]) > 7)
    layers_ok = (settings.get("MAX_ROUTING_LAYER") == "M7" and settings.get("MIN_ROUTING_LAYER") in ("M1", "M2")
                 and {"M8", "M9"} <= strap_layers and {"M8", "M9"} <= supply_layers and not high_signal)
    check.report("routing layers", layers_ok,
                 f"signals {settings.get('MIN_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')}, signal shapes above M7: "
                 f"{high_signal or 'none'}, supply layers {sorted(supply_layers)}")

    # Scan chains
    drivers = {}
    loads = defaultdict(list)
    port_of_net = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                port_of_net.setdefault(net_name, []).append(pin)
                continue
            direction = cells[components[instance]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net_name] = (instance, pin)
            else:
                loads[net_name].append((instance, pin))
    net_of = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            net_of[(instance, pin)] = net_name

    def is_buffer(instance):
        return re.match(r"(BUF|HB)", components[instance]["master"]) is not None

    clock_memo = {}

    def clock_ports(net_name, depth=0):
        if net_name in clock_memo:
            return clock_memo[net_name]
        clock_memo[net_name] = set()
        found = set(port_of_net.get(net_name, []))
        driver = drivers.get(net_name)
        if driver and depth < 200:
            instance = driver[0]
            master = components[instance]["master"]
            pins_of = cells[master]["pins"]
            if master.startswith("ICG"):
                inputs = ["CLK"]
            elif master.startswith(("DFF", "SDF", "ASYNC")) or cells[master]["class"].startswith("BLOCK"):
                inputs = []
            else:
                inputs = [pin for pin, direction in pins_of.items() if direction == "INPUT"]
            for pin in inputs:
                if (instance, pin) in net_of:
                    found |= clock_ports(net_of[(instance, pin)], depth + 1)
        clock_memo[net_name] = found
        return found

    def domain(instance):
        ports = clock_ports(net_of.get((instance, "CLK"), "")) & DOMAIN_CLOCKS
        return next(iter(ports)) if len(ports) == 1 else None

    def following_si(net_name):
        """Scan inputs reached from a net through buffers."""
        reached = []
        pending = [net_name]
        while pending:
            current = pending.pop()
            for instance, pin in loads.get(current, []):
                if pin == "SI":
                    reached.append(instance)
                elif is_buffer(instance) and pin == "A" and (instance, "Y") in net_of:
                    pending.append(net_of[(instance, "Y")])
        return reached

    def reaches_port(net_name):
        pending = [net_name]
        ports = []
        while pending:
            current = pending.pop()
            ports += port_of_net.get(current, [])
            for instance, pin in loads.get(current, []):
                if is_buffer(instance) and pin == "A" and (instance, "Y") in net_of:
                    pending.append(net_of[(instance, "Y")])
        return ports

    scan_flops = {name for name, part in components.items()
                  if part["master"].startswith("SDFH") and not name.startswith("spare_")}
    scan_in = sorted((name for name in pins if name.startswith("scan_in[")), key=lambda n: int(re.search(r"\d+", n).group()))
    scan_out = {name for name in pins if name.startswith("scan_out[")}
    chained = set()
    problems = []
    lengths = []
    for port in scan_in:
        net_name = next((net for net, names in port_of_net.items() if port in names), None)
        members = []
        while net_name is not None:
            following = [instance for instance in following_si(net_name) if instance in scan_flops]
            if len(following) != 1:
                ends = [name for name in reaches_port(net_name) if name in scan_out]
                if following or not ends:
                    problems.append(f"{port} breaks after {len(members)} flops")
                elif ends[0] != port.replace("scan_in", "scan_out"):
                    problems.append(f"{port} ends at {ends[0]}")
                break
            flop = following[0]
            if flop in chained:
                problems.append(f"{port} meets {flop} twice")
                break
            chained.add(flop)
            members.append(flop)
            net_name = net_of.get((flop, "QN"))
        lengths.append(len(members))
        domains = {domain(flop) for flop in members}
        if len(domains) != 1 or None in domains:
            problems.append(f"{port} spans clocks {sorted(map(str, domains))}")
        if members and "stage1_reg" in members[-1]:
            problems.append(f"{port} ends on synchronizer stage {members[-1]}")
        if len(members) > CHAIN_LIMIT:
            problems.append(f"{port} holds {len(members)} flops")
    missing = len(scan_flops - chained)
    check.report("scan chains", not problems and missing == 0 and len(scan_in) == len(scan_out) and scan_in,
                 f"K = {len(scan_in)}, {len(chained)} of {len(scan_flops)} scan flops chained, lengths "
                 f"{min(lengths, default=0)} to {max(lengths, default=0)}; {problems[:4] or 'no faults'}")

    check_spares(design, cells, settings, net_of, check)

    return finish(check)


def finish(check):
    if check.failures:
        print(f"check_floorplan: {check.failures} checks failed", flush=True)
        return 1
    print("check_floorplan: all checks passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
