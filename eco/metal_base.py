#!/usr/bin/env python3
# Metal-only change: connections and wire trimming on the routed layout

"""Apply a list of pin connections to a routed DEF without touching its cells, and prepare the
routing of the changed nets.

A net that only gains pins keeps its wires, and its new pins are routed to its nearest old pin.
A net that loses a pin loses the wires that lead to that pin on the layers that the change may
alter, back to the first via up to a held layer; its new pins are routed to the pins it keeps.
A net whose wires on the alterable layers join the lost pin to a kept pin is routed again whole,
which is refused when it has wires on a held layer."""

import argparse
import json
import re
import sys
from collections import defaultdict

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)')


def plain(name):
    return name.replace('\\', '')


# Technology and cells
def read_lef(paths):
    widths, vias, macros = {}, {}, {}
    order = []
    for path in paths:
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if lines[index][:1].isspace():
                index += 1
                continue
            if words[:1] == ['PROPERTYDEFINITIONS']:
                while index < len(lines) and lines[index].split()[:2] != ['END', 'PROPERTYDEFINITIONS']:
                    index += 1
            elif words[:1] == ['LAYER'] and len(words) == 2:
                name = words[1]
                if name not in order:
                    order.append(name)
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ['END', name]:
                    inner = lines[index].split()
                    if inner[:1] == ['WIDTH'] and len(inner) >= 2 and name not in widths:
                        widths[name] = round(float(inner[1].rstrip(';')) * 1000)
                    index += 1
            elif words[:1] and words[0].upper() == 'VIA' and len(words) >= 2:
                name = words[1]
                shapes, layer = [], None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ['END', name]:
                    inner = lines[index].replace(';', ' ').split()
                    if inner[:1] == ['LAYER']:
                        layer = inner[1]
                    elif inner[:1] == ['RECT']:
                        box = [round(float(value) * 1000) for value in inner[1:5]]
                        shapes.append((layer, box))
                    index += 1
                vias[name] = shapes
            elif words[:1] == ['MACRO']:
                name = words[1]
                size, pins, pin, layer = None, defaultdict(list), None, None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ['END', name]:
                    inner = lines[index].replace(';', ' ').split()
                    if inner[:1] == ['SIZE']:
                        size = (round(float(inner[1]) * 1000), round(float(inner[3]) * 1000))
                    elif inner[:1] == ['PIN']:
                        pin = inner[1]
                    elif inner[:1] == ['OBS']:
                        pin = None
                    elif inner[:1] == ['LAYER']:
                        layer = inner[1]
                    elif inner[:1] == ['RECT'] and pin:
                        box = [round(float(value) * 1000) for value in inner[1:5]]
                        pins[pin].append((layer, box))
                    index += 1
                macros[name] = (size, dict(pins))
            index += 1
    return widths, vias, macros, order


def place_box(box, origin, orient, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient == 'N':
        points = [(x0, y0), (x1, y1)]
    elif orient == 'FS':
        points = [(x0, height - y0), (x1, height - y1)]
    elif orient == 'S':
        points = [(width - x0, height - y0), (width - x1, height - y1)]
    elif orient == 'FN':
        points = [(width - x0, y0), (width - x1, y1)]
    else:
        sys.exit(f'FAIL orientation {orient} is not handled')
    xs = [origin[0] + point[0] for point in points]
    ys = [origin[1] + point[1] for point in points]
    return [min(xs), min(ys), max(xs), max(ys)]


# Routing statements of a net and their shapes
def statement_shapes(text, widths, vias):
    words = text.split()
    layer = words[0]
    points, last = [], None
    for match in POINT.finditer(text):
        x = last[0] if match.group(1) == '*' else int(match.group(1))
        y = last[1] if match.group(2) == '*' else int(match.group(2))
        last = (x, y)
        points.append(last)
    tail = POINT.sub(' ', text).split()[1:]
    tail = [word for word in tail if word not in ('TAPER', ';')]
    shapes = []
    if 'RECT' in tail:
        offsets = [int(value) for value in re.search(r'RECT\s*\(([^)]*)\)', text).group(1).split()]
        x, y = points[0]
        shapes.append((layer, [x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]]))
        return shapes
    half = widths[layer] // 2
    for start, end in zip(points, points[1:]):
        shapes.append((layer, [min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                               max(start[0], end[0]) + half, max(start[1], end[1]) + half]))
    if tail:
        if len(tail) != 1 or tail[0] not in vias:
            sys.exit(f'FAIL routing statement not understood: {text}')
        x, y = points[-1]
        for via_layer, box in vias[tail[0]]:
            shapes.append((via_layer, [x + box[0], y + box[1], x + box[2], y + box[3]]))
    elif len(points) < 2:
        sys.exit(f'FAIL routing statement not understood: {text}')
    return shapes


def touching(first, second):
    return (first[0] <= second[2] and second[0] <= first[2] and
            first[1] <= second[3] and second[1] <= first[3])


def joined(shapes, others):
    return any(layer == other_layer and touching(box, other_box)
               for layer, box in shapes for other_layer, other_box in others)


# DEF sections
class Layout:
    def __init__(self, path):
        self.lines = open(path).read().split('\n')
        self.components = {}
        self.nets = {}
        self.net_order = []
        self.nets_start = self.nets_end = None
        section = None
        entry = None
        for number, line in enumerate(self.lines):
            if line.startswith('COMPONENTS '):
                section = 'components'
                continue
            if line.startswith('END COMPONENTS'):
                section = None
                continue
            if line.startswith('NETS '):
                section = 'nets'
                self.nets_start = number
                continue
            if line.startswith('END NETS'):
                section = None
                self.nets_end = number
                continue
            if section == 'components':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)', line)
                if match:
                    self.components[plain(match.group(1))] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                                               match.group(5))
            elif section == 'nets':
                match = re.match(r'\s*-\s+(\S+)\s*(.*)$', line)
                if match:
                    name = plain(match.group(1))
                    entry = {'name': match.group(1), 'head': match.group(2), 'line': line, 'body': []}
                    self.nets[name] = entry
                    self.net_order.append(name)
                elif entry is not None and line.strip():
                    entry['body'].append(line)
        for entry in self.nets.values():
            self.split_entry(entry)

    @staticmethod
    def split_entry(entry):
        # Connections and properties come first, then one routing statement a line
        text = entry['head']
        body = list(entry['body'])
        while body and not re.match(r'\s*(\+ ROUTED|NEW)\s', body[0]):
            text += ' ' + body.pop(0).strip()
        entry['pins'] = [(plain(inst), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text.split('+')[0])]
        properties = text.split('+', 1)[1].strip() if '+' in text else ''
        entry['properties'] = '+ ' + properties.rstrip(' ;') if properties else ''
        entry['statements'] = []
        for line in body:
            match = re.match(r'\s*(?:\+ ROUTED|NEW)\s+(.*?)\s*(;)?\s*$', line)
            if not match:
                sys.exit(f'FAIL routing line not understood in net {entry["name"]}: {line}')
            entry['statements'].append(match.group(1).strip())


def escape(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def write_entry(name, pins, properties, statements):
    head = f'    - {escape(plain(name))} ' + ' '.join(f'( {escape(inst)} {pin} )' for inst, pin in pins)
    lines = [head + (' ' + properties if properties else '')]
    for number, statement in enumerate(statements):
        lines.append(('      + ROUTED ' if number == 0 else '      NEW ') + statement)
    lines[-1] += ' ;'
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='technology LEF first, then cell LEFs')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--held-from', default='Via3', help='lowest layer whose shapes must stay')
    parser.add_argument('--out-def', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--plan-tcl', required=True, help='the nets to route and their pins, for the router')
    args = parser.parse_args()

    widths, vias, macros, order = read_lef(args.lef)
    held = set(order[order.index(args.held_from):])
    print(f'Metal: layers whose wires are never trimmed {", ".join(layer for layer in order if layer in held and layer.startswith(("Metal", "Via", "Top")))}')
    layout = Layout(args.layout)
    print(f'Metal: {len(layout.components)} components, {len(layout.nets)} nets in {args.layout}')

    # Read the connections
    edits = []
    for number, line in enumerate(open(args.edits), 1):
        words = line.split('#')[0].split()
        if not words:
            continue
        if len(words) != 3:
            sys.exit(f'FAIL {args.edits}:{number}: expected INSTANCE PIN NET')
        inst, pin, net = words
        if inst not in layout.components:
            sys.exit(f'FAIL {args.edits}:{number}: no instance {inst}')
        master = layout.components[inst][0]
        if pin not in macros[master][1]:
            sys.exit(f'FAIL {args.edits}:{number}: {master} has no pin {pin}')
        edits.append((inst, pin, net))

    pin_net = {}
    for name, entry in layout.nets.items():
        for pin in entry['pins']:
            pin_net[pin] = name

    def pin_shapes(inst, pin):
        master, origin, orient = layout.components[inst]
        size, pins = macros[master]
        return [(layer, place_box(box, origin, orient, size)) for layer, box in pins[pin]]

    # Move the pins
    lost, gained, created = defaultdict(list), defaultdict(list), []
    for inst, pin, net in edits:
        old = pin_net.get((inst, pin))
        if old == net:
            sys.exit(f'FAIL {inst}/{pin} is on {net} already')
        if old is not None:
            lost[old].append((inst, pin))
            layout.nets[old]['pins'].remove((inst, pin))
        if net not in layout.nets:
            layout.nets[net] = {'name': net, 'pins': [], 'properties': '+ USE SIGNAL', 'statements': []}
            layout.net_order.append(net)
            created.append(net)
        layout.nets[net]['pins'].append((inst, pin))
        gained[net].append((inst, pin))
        pin_net[(inst, pin)] = net
    print(f'Metal: {len(edits)} pins moved, {len(created)} nets created, {len(lost)} nets lose pins')

    # Trim the wires that led to the lost pins
    # A statement goes when the kept pins and every held shape stay joined without it; the walk
    # starts at the lost pin and stops at the first statement that must stay.
    plan, removed_layers = {}, defaultdict(int)
    for name in sorted(set(lost) | set(gained)):
        entry = layout.nets[name]
        shapes = [statement_shapes(text, widths, vias) for text in entry['statements']]
        movable = [not any(layer in held for layer, box in group) for group in shapes]
        kept_pins = [pin for pin in entry['pins'] if pin not in gained[name] and pin[0] != 'PIN']
        kept_shapes = [pin_shapes(*pin) for pin in kept_pins]
        neighbours = [[other for other in range(len(shapes)) if other != index and joined(shapes[index], shapes[other])]
                      for index in range(len(shapes))]

        def intact(removed):
            # Kept pins and held statements in one piece, through the statements left
            nodes = [('pin', number) for number in range(len(kept_pins))] + \
                    [('wire', index) for index in range(len(shapes)) if index not in removed and not movable[index]]
            if len(nodes) <= 1:
                return True
            left = [index for index in range(len(shapes)) if index not in removed]
            seen_wires, seen_pins = set(), set()
            frontier = []
            if kept_pins:
                seen_pins.add(0)
                frontier = [index for index in left if joined(shapes[index], kept_shapes[0])]
            else:
                frontier = [nodes[0][1]]
            seen_wires.update(frontier)
            while frontier:
                index = frontier.pop()
                for number, pin_box in enumerate(kept_shapes):
                    if number not in seen_pins and joined(shapes[index], pin_box):
                        seen_pins.add(number)
                for other in neighbours[index]:
                    if other not in removed and other not in seen_wires:
                        seen_wires.add(other)
                        frontier.append(other)
            return len(seen_pins) == len(kept_pins) and all(
                index in seen_wires for kind, index in nodes if kind == 'wire')

        remove = set()
        for inst, pin in lost.get(name, []):
            start = pin_shapes(inst, pin)
            frontier = [index for index, group in enumerate(shapes) if movable[index] and joined(group, start)]
            while frontier:
                index = frontier.pop(0)
                if index in remove or not movable[index] or any(joined(shapes[index], box) for box in kept_shapes):
                    continue
                if not intact(remove | {index}):
                    continue
                remove.add(index)
                frontier.extend(other for other in neighbours[index] if other not in remove)
        for index in sorted(remove):
            for layer, box in shapes[index]:
                removed_layers[layer] += 1
        anchors_from = [(text, group) for index, (text, group) in enumerate(zip(entry['statements'], shapes))
                        if index not in remove]
        entry['statements'] = [text for text, group in anchors_from]
        kept_wires = bool(entry['statements'])

        # Pins to route: the new ones, joined to the nearest kept wire on Metal2 or Metal3
        def centre(pin):
            boxes = [box for layer, box in pin_shapes(*pin)]
            return (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                    sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))

        route = list(gained.get(name, []))
        anchor = None
        if kept_wires and route:
            targets = [centre(pin) for pin in route]
            candidates = []
            for text, group in anchors_from:
                tail = [word for word in POINT.sub(' ', text).split()[1:] if word not in ('TAPER', ';')]
                if tail or len(group) != 1 or group[0][0] not in ('Metal2', 'Metal3'):
                    continue
                layer, box = group[0]
                # Take the middle micron, clear of the other old shapes
                horizontal = box[2] - box[0] > box[3] - box[1]
                low, high = (box[0], box[2]) if horizontal else (box[1], box[3])
                if high - low < 2000:
                    continue
                middle = (low + high) // 2
                part = [middle - 500, box[1], middle + 500, box[3]] if horizontal else \
                    [box[0], middle - 500, box[2], middle + 500]
                grown = [part[0] - 300, part[1] - 300, part[2] + 300, part[3] + 300]
                if any(other_layer == layer and touching(grown, other_box)
                       for other_text, other_group in anchors_from if other_text != text
                       for other_layer, other_box in other_group):
                    continue
                distance = min(max(part[0] - x, 0, x - part[2]) + max(part[1] - y, 0, y - part[3]) for x, y in targets)
                candidates.append((distance, layer, part))
            if candidates:
                distance, layer, box = min(candidates)
                anchor = [layer] + box
            elif all(movable):
                # Too little is left to join to: route the net again whole
                for text, group in anchors_from:
                    for layer, box in group:
                        removed_layers[layer] += 1
                remove = set(range(len(shapes)))
                entry['statements'] = []
                kept_wires = False
            else:
                sys.exit(f'FAIL net {name} keeps no wire on Metal2 or Metal3 to join its new pins to')
        if not kept_wires:
            route = list(entry['pins'])
        plan[name] = {'route_pins': [list(pin) for pin in route], 'anchor': anchor, 'kept_wires': kept_wires,
                      'removed_statements': len(remove), 'created': name in created}
        print(f'Metal: net {name}: {len(entry["pins"])} pins, {len(remove)} statements removed, '
              f'{len(entry["statements"])} kept, routing {len(route)} pins'
              f'{" to a wire on " + anchor[0] if anchor else ""}')

    # Write the layout with the new connections and without the trimmed wires
    output = layout.lines[:layout.nets_start]
    output.append(f'NETS {len(layout.net_order)} ;')
    for name in layout.net_order:
        entry = layout.nets[name]
        if name in plan or name in created:
            output.extend(write_entry(entry['name'], entry['pins'], entry['properties'], entry['statements'])
                          if entry['statements'] else
                          [f'    - {escape(entry["name"])} ' + ' '.join(f'( {escape(i)} {p} )' for i, p in entry['pins'])
                           + ' ' + entry['properties'] + ' ;'])
        else:
            output.append(entry['line'])
            output.extend(entry['body'])
    output.extend(layout.lines[layout.nets_end:])
    open(args.out_def, 'w').write('\n'.join(output))
    summary = {'nets': plan, 'removed_shapes_by_layer': dict(removed_layers), 'pins_moved': len(edits)}
    open(args.plan, 'w').write(json.dumps(summary, indent=1) + '\n')
    with open(args.plan_tcl, 'w') as handle:
        handle.write('# Generated by eco/metal_base.py from the pin connections of the change\n')
        handle.write('set route_plan [dict create]\n')
        handle.write('set route_anchor [dict create]\n')
        for name, item in plan.items():
            if not item['route_pins']:
                continue
            pins = ' '.join('{' + f'{inst} {pin}' + '}' for inst, pin in item['route_pins'])
            handle.write(f'dict set route_plan {{{name}}} {{{pins}}}\n')
            if item['anchor']:
                handle.write(f'dict set route_anchor {{{name}}} {{{" ".join(str(value) for value in item["anchor"])}}}\n')
    print(f'Metal: shapes removed by layer: {dict(sorted(removed_layers.items()))}')
    print(f'Metal: wrote {args.out_def} and {args.plan}')


if __name__ == '__main__':
    main()
