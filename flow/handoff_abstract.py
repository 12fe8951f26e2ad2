#!/usr/bin/env python3
# Abstract against the routed layout

import argparse
import re
import sys
from collections import defaultdict


# Turn a shape of a placed pin or cell into die coordinates
def place(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        px, py = {
            'N': (px, py), 'S': (-px, -py), 'W': (-py, px), 'E': (py, -px),
            'FN': (-px, py), 'FS': (px, -py), 'FW': (py, px), 'FE': (-py, -px),
        }[orient]
        corners.append((px, py))
    xs = [c[0] for c in corners]
    ys = [c[1] for c in corners]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


def grow(box, rect):
    if box is None:
        return rect
    return (min(box[0], rect[0]), min(box[1], rect[1]), max(box[2], rect[2]), max(box[3], rect[3]))


# Read the routing layers and their widths, the vias and the masters of the LEF files
def read_lefs(paths, units):
    routing = {}
    via_layers = defaultdict(set)
    masters = {}
    for path in paths:
        layer = kind = None
        via = master = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) == 2 and master is None and via is None:
                layer, kind = words[1], None
            elif words[0] == 'TYPE' and layer:
                kind = words[1]
                if kind == 'ROUTING':
                    routing.setdefault(layer, 0)
            elif words[0] == 'WIDTH' and layer and kind == 'ROUTING' and not routing.get(layer):
                routing[layer] = round(float(words[1]) * units)
            elif words[0] == 'END' and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == 'VIA' and len(words) >= 2:
                via = words[1]
            elif via and words[0] == 'LAYER':
                via_layers[via].add(words[1])
            elif via and words[0] == 'END' and words[1:2] == [via]:
                via = None
            elif words[0] == 'MACRO':
                master = words[1]
                masters[master] = {'size': (0, 0), 'layers': set()}
            elif master and words[0] == 'SIZE':
                masters[master]['size'] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif master and words[0] == 'LAYER':
                masters[master]['layers'].add(words[1])
            elif master and words[0] == 'END' and words[1:2] == [master]:
                master = None
    return routing, via_layers, masters


# Read the abstract: size, pin shapes and obstructions in database units
def read_abstract(path, units):
    size = None
    pins = defaultdict(set)
    obstructions = defaultdict(list)
    pin = layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[0] == 'SIZE':
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == 'PIN':
            pin = words[1]
            pins[pin]
        elif words[0] == 'OBS':
            in_obs, pin = True, None
        elif words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            rect = tuple(round(float(value) * units) for value in words[-4:])
            if in_obs:
                obstructions[layer].append(rect)
            elif pin:
                pins[pin].add((layer, rect))
        elif words[0] == 'END' and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == 'END' and words[1:2] == [pin]:
            pin = None
    return size, pins, obstructions


# Read the layout: die, pin shapes, and the extent of each layer's wires, vias and cells
def read_layout(text, routing, via_layers, masters):
    die = tuple(int(value) for value in re.search(
        r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups())
    sections = {}
    for name in ('VIAS', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
        found = re.search(r'^%s \d+ ;(.*?)^END %s' % (name, name), text, re.S | re.M)
        sections[name] = found.group(1) if found else ''

    for statement in sections['VIAS'].split(';'):
        words = statement.split()
        if len(words) > 1:
            layers = re.search(r'\+ LAYERS (\S+) \S+ (\S+)', statement)
            via_layers[words[1]] |= set(layers.groups()) if layers else set(re.findall(r'\+ RECT (\S+)', statement))

    pins = defaultdict(set)
    extents = {}
    for statement in sections['PINS'].split(';'):
        words = statement.split()
        if len(words) < 2:
            continue
        shapes = []
        for port in statement.split('+ PORT') if '+ PORT' in statement else [statement]:
            rects = re.findall(r'\+ LAYER (\S+)(?: \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port)
            placed = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', port)
            if rects and placed:
                x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                shapes += [(layer, place(tuple(int(v) for v in rect), x, y, orient)) for layer, *rect in rects]
        pins[words[1]] = set(shapes)
        for layer, rect in shapes:
            extents[layer] = grow(extents.get(layer), rect)

    for statement in sections['COMPONENTS'].split(';'):
        placed = re.search(r'- \S+ (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', statement, re.S)
        if not placed:
            continue
        master = masters.get(placed.group(1))
        if master is None:
            sys.exit(f'abstract: no LEF gives the master {placed.group(1)}')
        width, height = master['size']
        if placed.group(4) in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x, y = int(placed.group(2)), int(placed.group(3))
        rect = (x, y, x + width, y + height)
        for layer in master['layers'] & set(routing):
            extents[layer] = grow(extents.get(layer), rect)

    # Wires grow by half their width, and vias count at their point on both metals
    segment = re.compile(r'(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW) (\S+)( \d+)?((?: \+ \S+ \S+)*)((?: \( [^)]* \))+)( \S+)?')
    point = re.compile(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)')
    for name in ('SPECIALNETS', 'NETS'):
        for found in segment.finditer(sections[name]):
            layer, width, _, points, via = found.groups()
            half = (int(width) if width else routing.get(layer, 0)) // 2
            x = y = None
            for px, py in point.findall(points):
                x = x if px == '*' else int(px)
                y = y if py == '*' else int(py)
                rect = (x - half, y - half, x + half, y + half)
                extents[layer] = grow(extents.get(layer), rect)
                if via and via.strip() in via_layers:
                    for metal in via_layers[via.strip()] & set(routing):
                        extents[metal] = grow(extents.get(metal), (x, y, x, y))
        for found in re.finditer(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', sections[name]):
            extents[found.group(1)] = grow(extents.get(found.group(1)), tuple(int(v) for v in found.groups()[1:]))
    return die, pins, extents


# Tell whether the union of rectangles covers a box, slab by slab
def covers(rects, box):
    rects = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
    rects = [r for r in rects if r[0] < r[2] and r[1] < r[3]]
    edges = sorted({box[0], box[2]} | {r[0] for r in rects} | {r[2] for r in rects})
    for left, right in zip(edges, edges[1:]):
        reach = box[1]
        for r in sorted((r for r in rects if r[0] <= left and r[2] >= right), key=lambda r: r[1]):
            if r[1] > reach:
                break
            reach = max(reach, r[3])
        if reach < box[3]:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--lef', required=True, help='abstract of the block')
    parser.add_argument('--lefs', nargs='+', required=True, help='technology, cell and macro LEF files')
    args = parser.parse_args()

    print(f'abstract: reading {args.layout}')
    text = open(args.layout).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    print(f'abstract: reading {args.lefs[0]} and {len(args.lefs) - 1} more LEF files')
    routing, via_layers, masters = read_lefs(args.lefs, units)
    die, layout_pins, extents = read_layout(text, routing, via_layers, masters)
    print(f'abstract: reading {args.lef}')
    size, abstract_pins, obstructions = read_abstract(args.lef, units)
    faults = []

    # Compare the outline
    if size != (die[2] - die[0], die[3] - die[1]):
        faults.append(f'size {size} differs from the die {die}')

    # Compare each pin's layers and shapes, in die coordinates
    origin = (die[0], die[1], die[0], die[1])
    for name in sorted(set(layout_pins) | set(abstract_pins)):
        layout = layout_pins.get(name)
        abstract = {(layer, tuple(v + o for v, o in zip(rect, origin))) for layer, rect in abstract_pins.get(name, ())}
        if layout is None:
            faults.append(f'pin {name} is in the abstract but not in the layout')
        elif name not in abstract_pins:
            faults.append(f'pin {name} is missing from the abstract')
        elif layout != abstract:
            faults.append(f'pin {name} has {sorted(abstract)} in the abstract, {sorted(layout)} in the layout')
    print(f'abstract: compared {len(layout_pins)} pins of the layout with {len(abstract_pins)} of the abstract')

    # Check that obstructions and pins cover every used routing layer over its extent
    for layer in sorted(routing, key=lambda name: list(routing).index(name)):
        if layer not in extents:
            continue
        box = extents[layer]
        rects = obstructions.get(layer, []) + [rect for shapes in abstract_pins.values()
                                               for pin_layer, rect in shapes if pin_layer == layer]
        rects = [tuple(v + o for v, o in zip(rect, origin)) for rect in rects]
        covered = covers(rects, box)
        extent = ' '.join(f'{value / units:g}' for value in box)
        print(f'abstract: {layer} used over ({extent}), {"covered" if covered else "NOT covered"}')
        if not covered:
            faults.append(f'{layer} is used over ({extent}) but the abstract does not cover it')

    for fault in faults[:20]:
        print(f'abstract: {fault}')
    if faults:
        print(f'abstract: FAIL, {len(faults)} faults in {args.lef}')
        return 1
    print(f'abstract: {args.lef} matches the layout')
    return 0


if __name__ == '__main__':
    sys.exit(main())
