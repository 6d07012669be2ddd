#!/usr/bin/env python3
# Spare cell access and tie tree check

import argparse
import bisect
import heapq
import math
import re
import sys
import time
import traceback
from collections import Counter, defaultdict

# A path that gets 5 um from the pin has left the pin's own cell and the pin
# access area of the cells beside it (a row is 3.78 um, ten Metal3 tracks are
# 4.2 um). Further out the router can detour freely, so a longer search would
# measure congestion rather than pin access.
ESCAPE_UM = 5.0

# Via1 positions are also tried between the Metal2 tracks, every 20 nm and at
# most twelve a side, because most input pins of the library lie between two
# tracks and the router reaches them off track. As for the router, the via
# centre must lie on the pin and the via's Metal1 may reach past it.
SAMPLE_UM = 0.02
SAMPLES_PER_AXIS = 12

BIN_UM = 2.0
WINDOW_CELL_UM = 20.0
WINDOW_MARGIN_UM = 2.0

SPARE_NAME = re.compile(r'spare_g(\d+)_')
ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class ParseError(Exception):
    pass


# geometry

def place(rect, x, y, orient, width, height):
    x0, y0, x1, y1 = rect
    if orient == 'N':
        box = (x0, y0, x1, y1)
    elif orient == 'S':
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == 'FN':
        box = (width - x1, y0, width - x0, y1)
    elif orient == 'FS':
        box = (x0, height - y1, x1, height - y0)
    elif orient == 'W':
        box = (height - y1, x0, height - y0, x1)
    elif orient == 'E':
        box = (y0, width - x1, y1, width - x0)
    elif orient == 'FW':
        box = (height - y1, width - x1, height - y0, width - x0)
    elif orient == 'FE':
        box = (y0, x0, y1, x1)
    else:
        raise ParseError(f'unknown orientation {orient}')
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def turn(rect, orient):
    x0, y0, x1, y1 = rect
    if orient == 'N':
        return rect
    if orient == 'S':
        return (-x1, -y1, -x0, -y0)
    if orient == 'W':
        return (-y1, x0, -y0, x1)
    if orient == 'E':
        return (y0, -x1, y1, -x0)
    if orient == 'FN':
        return (-x1, y0, -x0, y1)
    if orient == 'FS':
        return (x0, -y1, x1, -y0)
    if orient == 'FW':
        return (-y1, -x1, -y0, -x0)
    if orient == 'FE':
        return (y0, x0, y1, x1)
    raise ParseError(f'unknown orientation {orient}')


def shift(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def contains(outer, inner):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and outer[2] >= inner[2] and outer[3] >= inner[3])


def bounds(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects),
            max(r[2] for r in rects), max(r[3] for r in rects))


class Joiner:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        root = item
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[item] != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def join(self, a, b):
        first, second = self.find(a), self.find(b)
        if first == second:
            return False
        self.parent[first] = second
        return True


# read LEF

def drop_comment(line):
    quoted = False
    for i, c in enumerate(line):
        if c == '"':
            quoted = not quoted
        elif c == '#' and not quoted:
            return line[:i]
    return line


class Stream:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as f:
            for line in f:
                if '#' in line:
                    line = drop_comment(line)
                self.tokens.extend(TOKEN.findall(line))
        self.position = 0

    def done(self):
        return self.position >= len(self.tokens)

    def next(self):
        if self.done():
            raise ParseError(f'{self.path}: file ends inside a statement')
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return None if self.done() else self.tokens[self.position]

    def statement(self, first):
        words = [first]
        while True:
            token = self.next()
            if token == ';':
                return words
            words.append(token)


def lef_rect(words, path):
    if words and words[0].upper() == 'MASK':
        words = words[2:]
    if len(words) < 4:
        raise ParseError(f'{path}: short RECT')
    x0, y0, x1, y1 = (float(v) for v in words[:4])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def skip_block(stream, name):
    while True:
        word = stream.next()
        if word.upper() == 'END':
            if stream.next() == name:
                return
        else:
            stream.statement(word)


def read_geometry(stream, owner):
    shapes = []
    layer = None
    odd = None
    while True:
        word = stream.next()
        key = word.upper()
        if key == 'END':
            return shapes, odd
        words = stream.statement(word)
        if key == 'LAYER':
            layer = words[1]
        elif key == 'RECT':
            shapes.append((layer, lef_rect(words[1:], stream.path)))
        elif key in ('POLYGON', 'PATH', 'VIA'):
            odd = f'{owner} has {key} geometry, which this check does not read'


def spacing_table(words):
    if len(words) < 3 or words[1].upper() != 'PARALLELRUNLENGTH':
        return None
    i = 2
    runs = []
    while i < len(words) and words[i].upper() != 'WIDTH':
        runs.append(float(words[i]))
        i += 1
    rows = []
    while i < len(words):
        if words[i].upper() != 'WIDTH':
            return None
        values = [float(v) for v in words[i + 2:i + 2 + len(runs)]]
        if len(values) != len(runs):
            return None
        rows.append((float(words[i + 1]), values))
        i += 2 + len(runs)
    return (runs, rows) if rows else None


def generated_via(rule, number):
    for key in ('CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE'):
        if key not in rule:
            raise ParseError(f'generated via without {key}')
    if 'PATTERN' in rule:
        raise ParseError('generated via with a cut PATTERN')
    cut_width, cut_height = (number(v) for v in rule['CUTSIZE'][:2])
    bottom, cut, top = rule['LAYERS'][:3]
    space_x, space_y = (number(v) for v in rule['CUTSPACING'][:2])
    bottom_x, bottom_y, top_x, top_y = (number(v) for v in rule['ENCLOSURE'][:4])
    rows, columns = (int(v) for v in rule.get('ROWCOL', ['1', '1'])[:2])
    origin_x, origin_y = (number(v) for v in rule.get('ORIGIN', ['0', '0'])[:2])
    offsets = [number(v) for v in rule.get('OFFSET', ['0', '0', '0', '0'])[:4]]
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    left, low = -width / 2, -height / 2
    shapes = []
    for r in range(rows):
        for c in range(columns):
            x = left + c * (cut_width + space_x)
            y = low + r * (cut_height + space_y)
            shapes.append((cut, (x, y, x + cut_width, y + cut_height)))
    shapes.append((bottom, (left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                            left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1])))
    shapes.append((top, (left - top_x + offsets[2], low - top_y + offsets[3],
                         left + width + top_x + offsets[2], low + height + top_y + offsets[3])))
    return [(layer, shift(rect, origin_x, origin_y)) for layer, rect in shapes]


class Layer:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.kind = None
        self.direction = None
        self.width = None
        self.spacing = None
        self.table = None
        self.odd_table = False

    def required(self, width, run):
        value = self.spacing or 0.0
        if self.table:
            runs, rows = self.table
            row = rows[0][1]
            for limit, values in rows:
                if width >= limit - 1e-9:
                    row = values
            column = 0
            for j, limit in enumerate(runs):
                if run >= limit - 1e-9:
                    column = j
            value = max(value, row[column])
        return value

    def largest(self):
        values = [self.spacing or 0.0]
        if self.table:
            values += [v for _, row in self.table[1] for v in row]
        return max(values)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = 'SIGNAL'
        self.shapes = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []
        self.odd = None


class Library:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.defaults = set()
        self.macros = {}
        self.grid = None

    def layer(self, name):
        layer = self.layers.get(name)
        if layer is None:
            raise ParseError(f'layer {name} is not in the LEF files')
        return layer

    def read(self, path):
        stream = Stream(path)
        while not stream.done():
            word = stream.next()
            key = word.upper()
            if key == 'END':
                name = stream.next()
                if name.upper() != 'LIBRARY':
                    raise ParseError(f'{path}: END {name} outside a block')
                return
            if key in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'CLEARANCEMEASURE',
                       'USEMINSPACING', 'NOWIREEXTENSIONATPIN', 'FIXEDMASK', 'MAXVIASTACK'):
                stream.statement(word)
            elif key == 'MANUFACTURINGGRID':
                self.grid = float(stream.statement(word)[1])
            elif key in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING'):
                skip_block(stream, word)
            elif key in ('VIARULE', 'SITE', 'NONDEFAULTRULE'):
                skip_block(stream, stream.next())
            elif key == 'BEGINEXT':
                while stream.next().upper() != 'ENDEXT':
                    pass
            elif key == 'LAYER':
                self.read_layer(stream)
            elif key == 'VIA':
                self.read_via(stream)
            elif key == 'MACRO':
                self.read_macro(stream)
            else:
                raise ParseError(f'{path}: unknown LEF statement {word}')

    def read_layer(self, stream):
        name = stream.next()
        layer = self.layers.get(name)
        if layer is None:
            layer = self.layers[name] = Layer(name, len(self.order))
            self.order.append(name)
        while True:
            word = stream.next()
            key = word.upper()
            if key == 'END':
                if stream.next() != name:
                    raise ParseError(f'{stream.path}: layer {name} is not closed')
                return
            words = stream.statement(word)
            if key == 'TYPE':
                layer.kind = words[1].upper()
            elif key == 'DIRECTION':
                layer.direction = words[1].upper()
            elif key == 'WIDTH':
                layer.width = float(words[1])
            elif key == 'SPACING' and len(words) == 2:
                layer.spacing = max(layer.spacing or 0.0, float(words[1]))
            elif key == 'SPACINGTABLE':
                table = spacing_table(words)
                if table is None:
                    layer.odd_table = True
                else:
                    layer.table = table

    def read_via(self, stream):
        name = stream.next()
        while (stream.peek() or '').upper() in ('DEFAULT', 'GENERATED'):
            if stream.next().upper() == 'DEFAULT':
                self.defaults.add(name)
        shapes = []
        rule = {}
        layer = None
        while True:
            word = stream.next()
            key = word.upper()
            if key == 'END':
                if stream.next() != name:
                    raise ParseError(f'{stream.path}: via {name} is not closed')
                break
            words = stream.statement(word)
            if key == 'LAYER':
                layer = words[1]
            elif key == 'RECT':
                shapes.append((layer, lef_rect(words[1:], stream.path)))
            elif key == 'POLYGON':
                shapes.append((layer, None))
            elif key in ('VIARULE', 'CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE', 'ROWCOL',
                         'ORIGIN', 'OFFSET', 'PATTERN'):
                rule[key] = words[1:]
        if rule:
            shapes = generated_via(rule, float)
        self.vias[name] = shapes

    def read_macro(self, stream):
        name = stream.next()
        macro = Macro(name)
        while True:
            word = stream.next()
            key = word.upper()
            if key == 'END':
                if stream.next() != name:
                    raise ParseError(f'{stream.path}: macro {name} is not closed')
                break
            if key == 'PIN':
                self.read_pin(stream, macro)
            elif key == 'OBS':
                shapes, odd = read_geometry(stream, f'macro {name}')
                macro.obstructions.extend(shapes)
                macro.odd = macro.odd or odd
            elif key == 'DENSITY':
                read_geometry(stream, f'macro {name}')
            else:
                words = stream.statement(word)
                if key == 'SIZE':
                    macro.size = (float(words[1]), float(words[3]))
                elif key == 'ORIGIN':
                    macro.origin = (float(words[1]), float(words[2]))
        self.macros[name] = macro

    def read_pin(self, stream, macro):
        name = stream.next()
        pin = Pin(name)
        while True:
            word = stream.next()
            key = word.upper()
            if key == 'END':
                if stream.next() != name:
                    raise ParseError(f'{stream.path}: pin {name} of {macro.name} is not closed')
                break
            if key == 'PORT':
                shapes, odd = read_geometry(stream, f'pin {name} of {macro.name}')
                pin.shapes.extend(shapes)
                macro.odd = macro.odd or odd
            else:
                words = stream.statement(word)
                if key == 'DIRECTION':
                    pin.direction = words[1].upper()
                elif key == 'USE':
                    pin.use = words[1].upper()
        macro.pins[name] = pin


# read DEF

def def_statements(path):
    pending = []
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if not pending and words[0] == 'END':
                yield words
                continue
            if ';' not in words:
                pending.extend(words)
                continue
            for word in words:
                if word == ';':
                    yield pending
                    pending = []
                else:
                    pending.append(word)
    if pending:
        raise ParseError(f'{path}: file ends inside a statement')


def point(words, i, last):
    # return the point at words[i] == '(' with its extension and the next index
    if words[i + 3] == ')':
        extension, following = None, i + 4
    elif words[i + 4] == ')':
        extension, following = int(words[i + 3]), i + 5
    else:
        raise ParseError(f'bad point near {" ".join(words[i:i + 5])}')
    x = last[0] if words[i + 1] == '*' else int(words[i + 1])
    y = last[1] if words[i + 2] == '*' else int(words[i + 2])
    return (x, y), extension, following


def segment(start, end, width, start_extension, end_extension):
    low = width // 2
    high = width - low
    (xa, ya), (xb, yb) = start, end
    if ya == yb:
        if xa <= xb:
            return (xa - start_extension, ya - low, xb + end_extension, ya + high)
        return (xb - end_extension, ya - low, xa + start_extension, ya + high)
    if xa == xb:
        if ya <= yb:
            return (xa - low, ya - start_extension, xa + high, yb + end_extension)
        return (xa - low, yb - end_extension, xa + high, ya + start_extension)
    raise ParseError(f'diagonal wire from {start} to {end}')


def box_of(words, i):
    # return the rectangle of '( x y ) ( x y )' at words[i] and the next index
    if words[i] != '(' or words[i + 3] != ')' or words[i + 4] != '(' or words[i + 7] != ')':
        raise ParseError(f'bad rectangle near {" ".join(words[i:i + 8])}')
    x0, y0, x1, y1 = int(words[i + 1]), int(words[i + 2]), int(words[i + 5]), int(words[i + 6])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), i + 8


class Windows:
    def __init__(self, boxes, cell):
        self.boxes = boxes
        self.cell = cell
        self.index = defaultdict(list)
        for n, (x0, y0, x1, y1) in enumerate(boxes):
            for cx in range(x0 // cell, x1 // cell + 1):
                for cy in range(y0 // cell, y1 // cell + 1):
                    self.index[(cx, cy)].append(n)

    def pieces(self, rect):
        x0, y0, x1, y1 = rect
        cell = self.cell
        found = None
        for cx in range(x0 // cell, x1 // cell + 1):
            for cy in range(y0 // cell, y1 // cell + 1):
                for n in self.index.get((cx, cy), ()):
                    b = self.boxes[n]
                    if x0 <= b[2] and b[0] <= x1 and y0 <= b[3] and b[1] <= y1:
                        if found is None:
                            found = set()
                        found.add((max(x0, b[0]), max(y0, b[1]), min(x1, b[2]), min(y1, b[3])))
        return found


class Plane:
    def __init__(self, layer, dbu):
        self.layer = layer
        self.dbu = dbu
        self.cut = layer.kind == 'CUT'
        self.size = int(BIN_UM * dbu)
        self.rects = []
        self.owners = []
        self.keys = []
        self.extras = []
        self.bins = defaultdict(list)
        self.reach = int(math.ceil(layer.largest() * dbu)) + 1
        self.cache = {}

    def add(self, rect, owner, key, extra, pieces):
        index = len(self.rects)
        self.rects.append(rect)
        self.owners.append(owner)
        self.keys.append(key)
        self.extras.append(extra)
        self.reach = max(self.reach, extra + 1)
        size = self.size
        cells = set()
        for x0, y0, x1, y1 in pieces:
            for bx in range(x0 // size, x1 // size + 1):
                for by in range(y0 // size, y1 // size + 1):
                    cells.add((bx, by))
        for cell in cells:
            self.bins[cell].append(index)

    def blockers(self, rect):
        found = self.cache.get(rect)
        if found is not None:
            return found
        x0, y0, x1, y1 = rect
        reach, size, dbu = self.reach, self.size, self.dbu
        width = min(x1 - x0, y1 - y0)
        seen = set()
        found = []
        for bx in range((x0 - reach) // size, (x1 + reach) // size + 1):
            for by in range((y0 - reach) // size, (y1 + reach) // size + 1):
                for index in self.bins.get((bx, by), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    ox0, oy0, ox1, oy1 = self.rects[index]
                    dx = max(ox0 - x1, x0 - ox1, 0)
                    dy = max(oy0 - y1, y0 - oy1, 0)
                    if dx == 0 and dy == 0:
                        found.append((index, 0.0))
                        continue
                    distance = math.hypot(dx, dy)
                    if distance >= reach:
                        continue
                    if self.cut:
                        need = self.layer.spacing * dbu
                    else:
                        if dy == 0:
                            run = min(y1, oy1) - max(y0, oy0)
                        elif dx == 0:
                            run = min(x1, ox1) - max(x0, ox0)
                        else:
                            run = 0
                        wide = max(width, min(ox1 - ox0, oy1 - oy0))
                        need = self.layer.required(wide / dbu, run / dbu) * dbu
                    need = max(need, self.extras[index])
                    if distance < need - 1e-6:
                        found.append((index, distance))
        self.cache[rect] = found
        return found


class TieNet:
    def __init__(self, name, terminals, items, kinds):
        self.name = name
        self.terminals = list(dict.fromkeys(terminals))
        self.items = items
        self.kinds = kinds
        self.pins = {}
        self.nodes = set()
        self.edges = {}
        self.item_keys = defaultdict(set)
        self.settled = None
        self.hanging = None

    def build(self, layout):
        # Wires and vias join where their centre lines and points meet, as the
        # router joins them, and not where their pads merely overlap: a Via1 pad
        # often overlaps the next pin of the same tie net, which is no loop of
        # the routing. Each pin is one node.
        dbu = self.dbu = layout.dbu
        metals = layout.routing_names
        pin_rects = defaultdict(list)
        for terminal, shapes in self.pins.items():
            for layer, rect in shapes:
                if layer in metals:
                    pin_rects[layer].append((terminal, rect))

        def node(layer, x, y):
            for terminal, rect in pin_rects.get(layer, ()):
                if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                    return ('pin', terminal)
            return ('point', layer, x, y)

        # collect the centre lines and points
        lines = defaultdict(list)
        marks = []
        for k, kind in enumerate(self.kinds):
            if kind[0] == 'wire':
                _, layer, (xa, ya), (xb, yb) = kind
                if ya == yb and xa != xb:
                    lines[(layer, 'H', ya)].append((min(xa, xb), max(xa, xb), k))
                elif xa == xb and ya != yb:
                    lines[(layer, 'V', xa)].append((min(ya, yb), max(ya, yb), k))
                else:
                    marks.append((layer, xa, ya))
            elif kind[0] == 'via':
                marks += [(layer, kind[2][0], kind[2][1]) for layer in kind[3]]
            else:
                marks.append((kind[1], kind[2][0], kind[2][1]))
        merged = {}
        for key, spans in lines.items():
            runs = []
            for low, high, _ in sorted(spans):
                if runs and low <= runs[-1][1]:
                    runs[-1][1] = max(runs[-1][1], high)
                else:
                    runs.append([low, high])
            merged[key] = runs

        # split the lines at ends, points, crossings and pin edges
        splits = defaultdict(set)
        for key, spans in lines.items():
            for low, high, _ in spans:
                splits[key].update((low, high))
        for layer, x, y in marks:
            for key, position in (((layer, 'H', y), x), ((layer, 'V', x), y)):
                if any(low <= position <= high for low, high in merged.get(key, ())):
                    splits[key].add(position)
        horizontal = defaultdict(list)
        vertical = defaultdict(list)
        for (layer, direction, fixed), runs in merged.items():
            target = horizontal if direction == 'H' else vertical
            target[layer] += [(fixed, low, high) for low, high in runs]
        for layer in horizontal:
            for y, x0, x1 in horizontal[layer]:
                for x, y0, y1 in vertical.get(layer, ()):
                    if x0 <= x <= x1 and y0 <= y <= y1:
                        splits[(layer, 'H', y)].add(x)
                        splits[(layer, 'V', x)].add(y)
        for layer, entries in pin_rects.items():
            for _, rect in entries:
                for y, x0, x1 in horizontal.get(layer, ()):
                    if rect[1] <= y <= rect[3] and x0 <= rect[2] and rect[0] <= x1:
                        splits[(layer, 'H', y)].update((max(x0, rect[0]), min(x1, rect[2])))
                for x, y0, y1 in vertical.get(layer, ()):
                    if rect[0] <= x <= rect[2] and y0 <= rect[3] and rect[1] <= y1:
                        splits[(layer, 'V', x)].update((max(y0, rect[1]), min(y1, rect[3])))

        # make the edges
        self.nodes = {('pin', terminal) for terminal in self.terminals}
        for key, runs in merged.items():
            layer, direction, fixed = key
            positions = sorted(splits[key])
            for low, high in runs:
                inside = [p for p in positions if low <= p <= high]
                for a, b in zip(inside, inside[1:]):
                    if direction == 'H':
                        ends = (node(layer, a, fixed), node(layer, b, fixed))
                    else:
                        ends = (node(layer, fixed, a), node(layer, fixed, b))
                    edge = tuple(sorted(ends))
                    self.nodes.update(ends)
                    self.edges.setdefault(edge, None)
                    for span_low, span_high, k in lines[key]:
                        if span_low <= a and b <= span_high:
                            self.item_keys[k].add(edge)
        for k, kind in enumerate(self.kinds):
            if kind[0] == 'via':
                _, _, (x, y), layers, cut = kind
                ends = [node(layer, x, y) for layer in layers]
                edge = tuple(sorted(ends))
                self.nodes.update(ends)
                if self.edges.get(edge) is None:
                    self.edges[edge] = f'{cut} ({x / dbu:.3f}, {y / dbu:.3f})'
                self.item_keys[k].add(edge)
            elif kind[0] == 'patch' or kind[2] == kind[3]:
                spot = node(kind[1], kind[2][0], kind[2][1])
                self.nodes.add(spot)
                self.item_keys[k].add(spot)
        self.settled = self.prune({('pin', terminal) for terminal in self.terminals})

    def prune(self, keep, skip=frozenset()):
        # drop dead ends that reach no kept node
        adjacency = defaultdict(set)
        for edge in self.edges:
            u, v = edge
            if u != v and edge not in skip and u not in skip and v not in skip:
                adjacency[u].add(v)
                adjacency[v].add(u)
        alive = set(self.nodes) - skip
        degree = {n: len(adjacency[n]) for n in alive}
        queue = [n for n in alive if degree[n] <= 1 and n not in keep]
        while queue:
            n = queue.pop()
            if n not in alive:
                continue
            alive.discard(n)
            for m in adjacency[n]:
                if m in alive:
                    degree[m] -= 1
                    if degree[m] <= 1 and m not in keep:
                        queue.append(m)
        return alive

    def hang(self):
        # tie each dead end of the routed net to the node it hangs from
        adjacency = defaultdict(set)
        for u, v in self.edges:
            if u != v:
                adjacency[u].add(v)
                adjacency[v].add(u)
        hanging = {}
        for start in self.settled:
            stack = [start]
            while stack:
                n = stack.pop()
                for m in adjacency[n]:
                    if m not in self.settled and m not in hanging:
                        hanging[m] = start
                        stack.append(m)
        return hanging

    def removable(self, terminal, metals):
        # The tie's shapes on the pin go, as a metal change cuts them, and so
        # does every wire left leading nowhere. The rest of the tie stays.
        own = ('pin', terminal)
        shapes = [(layer, rect) for layer, rect in self.pins[terminal] if layer in metals]
        cut = {k for k, item in enumerate(self.items)
               if any(layer == pin_layer and touch(rect, pin_rect)
                      for layer, rect in item for pin_layer, pin_rect in shapes)}
        gone = {key for k in cut for key in self.item_keys.get(k, ()) if isinstance(key[0], tuple)} | {own}
        others = {('pin', t) for t in self.terminals} - {own}
        kept = self.prune(others, frozenset(gone))
        freed = (self.settled - kept) | {own}
        if self.hanging is None:
            self.hanging = self.hang()
        freed |= {n for n, start in self.hanging.items() if start in freed}
        for edge in self.edges:
            u, v = edge
            if edge in gone or (u == v and u == own) or (u != v and (u in freed or v in freed)):
                freed.add(edge)
        return cut | {k for k, keys in self.item_keys.items() if keys and keys <= freed}

    def rings(self):
        joiner = Joiner()
        tree = defaultdict(set)
        found = []
        for n in self.nodes:
            joiner.find(n)
        for edge in sorted(self.edges):
            u, v = edge
            if u == v:
                continue
            if not joiner.join(u, v):
                path = tree_path(tree, u, v)
                cycle = list(zip(path, path[1:])) + [(u, v)]
                labels = [self.edges.get(tuple(sorted(pair))) for pair in cycle]
                labels = [label for label in labels if label]
                labels += [f'pin {n[1][0]}/{n[1][1]}' for n in path if n[0] == 'pin']
                if not labels:
                    labels = [f'{u[1]} loop at ({u[2] / self.dbu:.3f}, {u[3] / self.dbu:.3f})']
                found.append(', '.join(labels))
            tree[u].add(v)
            tree[v].add(u)
        pieces = defaultdict(list)
        for n in self.nodes:
            pieces[joiner.find(n)].append(n)
        return found, list(pieces.values())


class Layout:
    def __init__(self, library):
        self.library = library
        self.dbu = None
        self.tracks = {}
        self.vias = {}
        self.via_metals = {}
        self.rules = {}
        self.components = {}
        self.cells = {}
        self.spares = {}
        self.ties = {}
        self.io_pins = {}
        self.pin_nets = {}
        self.tie_nets = {}
        self.windows = None
        self.planes = {}
        self.net_count = 0
        self.grid = 1
        self.metals = []
        self.cuts = []
        self.routing_names = set()

    def choose_layers(self):
        library = self.library
        routing = [name for name in library.order if library.layers[name].kind == 'ROUTING']
        if len(routing) < 3:
            raise ParseError('the technology LEF has fewer than three routing layers')
        self.routing_names = set(routing)
        self.metals = routing[:3]
        self.cuts = []
        for lower, upper in zip(self.metals, self.metals[1:]):
            low, high = library.layers[lower].index, library.layers[upper].index
            between = [name for name in library.order
                       if library.layers[name].kind == 'CUT' and low < library.layers[name].index < high]
            if len(between) != 1:
                raise ParseError(f'no single cut layer between {lower} and {upper}')
            self.cuts.append(between[0])
        for name in self.metals + self.cuts:
            layer = library.layers[name]
            if layer.kind == 'ROUTING' and (layer.width is None or layer.direction is None):
                raise ParseError(f'layer {name} has no WIDTH or DIRECTION')
            if layer.kind == 'ROUTING' and layer.table is None and layer.spacing is None:
                raise ParseError(f'layer {name} has no spacing rule that this check reads')
            if layer.kind == 'ROUTING' and layer.odd_table and layer.table is None:
                raise ParseError(f'layer {name} has a SPACINGTABLE form that this check does not read')
            if layer.kind == 'CUT' and layer.spacing is None:
                raise ParseError(f'cut layer {name} has no SPACING')
        if library.layers[self.metals[1]].direction != 'VERTICAL' or \
                library.layers[self.metals[2]].direction != 'HORIZONTAL':
            raise ParseError(f'{self.metals[1]} must be vertical and {self.metals[2]} horizontal')

    def read(self, path):
        self.choose_layers()
        statements = def_statements(path)
        finished = False
        for words in statements:
            key = words[0]
            if key in ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TECHNOLOGY', 'ROW', 'GCELLGRID',
                       'HISTORY', 'DIEAREA', 'COMPONENTMASKSHIFT'):
                continue
            if key == 'UNITS':
                self.set_units(int(words[3]))
            elif key == 'TRACKS':
                self.read_tracks(words)
            elif key == 'VIAS':
                self.section(statements, key, self.read_via)
            elif key == 'NONDEFAULTRULES':
                self.section(statements, key, self.read_rule)
            elif key == 'COMPONENTS':
                self.section(statements, key, self.read_component)
                self.find_spares()
            elif key == 'PINS':
                self.section(statements, key, self.read_io_pin)
            elif key == 'BLOCKAGES':
                self.section(statements, key, self.read_blockage)
            elif key == 'FILLS':
                self.section(statements, key, self.read_fill)
            elif key == 'SPECIALNETS':
                self.section(statements, key, self.read_special)
            elif key == 'NETS':
                self.section(statements, key, self.read_net)
            elif key in ('PROPERTYDEFINITIONS', 'REGIONS', 'GROUPS', 'SCANCHAINS', 'PINPROPERTIES', 'SLOTS'):
                self.section(statements, key, None)
            elif key == 'END' and words[1:2] == ['DESIGN']:
                finished = True
                break
            else:
                raise ParseError(f'{path}: DEF statement {" ".join(words[:3])} is not read by this check')
        if not finished:
            raise ParseError(f'{path}: no END DESIGN')
        if self.windows is None:
            raise ParseError(f'{path}: no COMPONENTS section')
        for tie in self.tie_nets.values():
            for component, pin in tie.terminals:
                tie.pins[(component, pin)] = self.pin_shapes(component, pin)
            tie.build(self)

    def section(self, statements, name, handler):
        for words in statements:
            if words[0] == 'END':
                if words[1:2] != [name]:
                    raise ParseError(f'END {" ".join(words[1:2])} inside {name}')
                return
            if handler is not None:
                handler(words)
        raise ParseError(f'DEF ends inside {name}')

    def need_windows(self, section):
        if self.windows is None:
            raise ParseError(f'{section} comes before COMPONENTS')

    # units, tracks, vias and rules

    def set_units(self, dbu):
        self.dbu = dbu
        for name in self.metals + self.cuts:
            self.planes[name] = Plane(self.library.layers[name], dbu)
        grid = self.library.grid or (1.0 / dbu)
        self.grid = max(1, round(grid * dbu))

    def read_tracks(self, words):
        axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
        if 'LAYER' not in words:
            raise ParseError('TRACKS without LAYER')
        for layer in words[words.index('LAYER') + 1:]:
            self.tracks[(layer, axis)] = (start, count, step)

    def read_via(self, words):
        name = words[1]
        rule = {}
        shapes = []
        i = 2
        while i < len(words):
            if words[i] != '+':
                raise ParseError(f'via {name}: unexpected {words[i]}')
            key = words[i + 1]
            j = i + 2
            while j < len(words) and words[j] != '+':
                j += 1
            arguments = words[i + 2:j]
            if key == 'RECT':
                rect, _ = box_of(arguments, 1)
                shapes.append((arguments[0], rect))
            elif key in ('POLYGON', 'MASK'):
                raise ParseError(f'via {name}: + {key} is not read by this check')
            else:
                rule[key] = arguments
            i = j
        if rule:
            shapes = [(layer, tuple(int(round(v)) for v in rect)) for layer, rect in generated_via(rule, int)]
        self.vias[name] = shapes

    def via(self, name):
        shapes = self.vias.get(name)
        if shapes is None:
            lef = self.library.vias.get(name)
            if lef is None:
                raise ParseError(f'via {name} is defined neither in the DEF nor in the LEF files')
            if any(rect is None for _, rect in lef):
                raise ParseError(f'via {name} has POLYGON shapes, which this check does not read')
            shapes = [(layer, tuple(int(round(v * self.dbu)) for v in rect)) for layer, rect in lef]
            self.vias[name] = shapes
        if name not in self.via_metals:
            metals = []
            for layer, _ in shapes:
                if self.library.layer(layer).kind == 'ROUTING' and layer not in metals:
                    metals.append(layer)
            if not any(self.library.layer(layer).kind == 'CUT' for layer, _ in shapes):
                raise ParseError(f'via {name} has no cut shape')
            self.via_metals[name] = sorted(metals, key=lambda layer: self.library.layers[layer].index)
        return shapes

    def read_rule(self, words):
        name = words[1]
        layers = {}
        i = 2
        while i < len(words):
            if words[i] == '+' and words[i + 1] == 'LAYER':
                layer = words[i + 2]
                width, spacing = None, 0
                j = i + 3
                while j < len(words) and words[j] != '+':
                    if words[j] == 'WIDTH':
                        width = int(words[j + 1])
                    elif words[j] == 'SPACING':
                        spacing = int(words[j + 1])
                    j += 1
                layers[layer] = (width, spacing)
                i = j
            else:
                i += 1
        self.rules[name] = layers

    def wire_width(self, layer, rule):
        default = int(round(self.library.layer(layer).width * self.dbu)) \
            if self.library.layer(layer).width is not None else None
        if rule is None:
            if default is None:
                raise ParseError(f'layer {layer} has no WIDTH')
            return default, 0
        entry = self.rules.get(rule)
        if entry is None:
            raise ParseError(f'non-default rule {rule} is not in the DEF')
        width, spacing = entry.get(layer, (None, 0))
        width = width or default
        if width is None:
            raise ParseError(f'layer {layer} has no WIDTH')
        return width, spacing

    # components and cells

    def read_component(self, words):
        name, macro = words[1], words[2]
        for i in range(3, len(words) - 6):
            if words[i] == '+' and words[i + 1] in ('PLACED', 'FIXED', 'COVER'):
                self.components[name] = (macro, int(words[i + 3]), int(words[i + 4]), words[i + 6])
                self.cell(macro)
                return
        raise ParseError(f'component {name} is not placed')

    def cell(self, name):
        cached = self.cells.get(name)
        if cached is not None:
            return cached
        macro = self.library.macros.get(name)
        if macro is None:
            raise ParseError(f'macro {name} is not in the LEF files')
        if macro.odd:
            raise ParseError(macro.odd)
        if macro.size is None:
            raise ParseError(f'macro {name} has no SIZE')
        dbu = self.dbu
        origin_x, origin_y = macro.origin

        def convert(layer, rect):
            self.library.layer(layer)
            return (layer, (round((rect[0] + origin_x) * dbu), round((rect[1] + origin_y) * dbu),
                            round((rect[2] + origin_x) * dbu), round((rect[3] + origin_y) * dbu)))

        pins = {pin: [convert(layer, rect) for layer, rect in entry.shapes] for pin, entry in macro.pins.items()}
        obstructions = [convert(layer, rect) for layer, rect in macro.obstructions]
        cached = (round(macro.size[0] * dbu), round(macro.size[1] * dbu), pins, obstructions, macro)
        self.cells[name] = cached
        return cached

    def pin_shapes(self, component, pin):
        if component == 'PIN':
            shapes = self.io_pins.get(pin)
            if shapes is None:
                raise ParseError(f'IO pin {pin} is not in the DEF')
            return shapes
        if component not in self.components:
            raise ParseError(f'component {component} is not in the DEF')
        macro, x, y, orient = self.components[component]
        width, height, pins, _, _ = self.cell(macro)
        if pin not in pins:
            raise ParseError(f'pin {pin} is not on macro {macro}')
        return [(layer, place(rect, x, y, orient, width, height)) for layer, rect in pins[pin]]

    def find_spares(self):
        members = defaultdict(list)
        for name, (macro_name, x, y, orient) in self.components.items():
            match = SPARE_NAME.match(name)
            if not match:
                continue
            macro = self.cell(macro_name)[4]
            signals = [p for p in macro.pins.values() if p.use not in ('POWER', 'GROUND')]
            group = int(match.group(1))
            if any(p.direction == 'INPUT' for p in signals):
                self.spares[name] = group
            elif any(p.direction == 'OUTPUT' for p in signals):
                self.ties[name] = group
            else:
                continue
            members[group].append(name)
        if not self.spares:
            raise ParseError('no spare cell (spare_gNN_...) in the DEF')
        margin = int((ESCAPE_UM + WINDOW_MARGIN_UM) * self.dbu)
        boxes = []
        for group, names in members.items():
            box = bounds([self.outline(name) for name in names])
            boxes.append((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
        self.windows = Windows(boxes, int(WINDOW_CELL_UM * self.dbu))

        # add the cells near the spares
        for name, (macro_name, x, y, orient) in self.components.items():
            width, height, pins, obstructions, _ = self.cell(macro_name)
            if not self.windows.pieces(place((0, 0, width, height), x, y, orient, width, height)):
                continue
            for pin, shapes in pins.items():
                for layer, rect in shapes:
                    self.add(layer, place(rect, x, y, orient, width, height), f'{name}/{pin}', ('pin', name, pin), 0)
            for layer, rect in obstructions:
                self.add(layer, place(rect, x, y, orient, width, height), f'{name} obstruction', ('obs', name), 0)

    def outline(self, name):
        macro, x, y, orient = self.components[name]
        width, height = self.cell(macro)[:2]
        return place((0, 0, width, height), x, y, orient, width, height)

    def add(self, layer, rect, owner, key, extra):
        plane = self.planes.get(layer)
        if plane is None:
            return
        pieces = self.windows.pieces(rect)
        if pieces:
            plane.add(rect, owner, key, extra, pieces)

    # pins, blockages and fills

    def read_io_pin(self, words):
        self.need_windows('PINS')
        name = words[1]
        ports = [[[], None]]
        i = 2
        while i < len(words):
            if words[i] != '+':
                raise ParseError(f'pin {name}: unexpected {words[i]}')
            key = words[i + 1]
            if key == 'PORT':
                ports.append([[], None])
                i += 2
            elif key == 'LAYER':
                layer = self.library.layer(words[i + 2]).name
                j = i + 3
                while words[j] != '(':
                    j += 1
                rect, i = box_of(words, j)
                ports[-1][0].append((layer, rect))
            elif key in ('PLACED', 'FIXED', 'COVER'):
                ports[-1][1] = (int(words[i + 3]), int(words[i + 4]), words[i + 6])
                i += 7
            elif key in ('POLYGON', 'VIA'):
                raise ParseError(f'pin {name}: + {key} is not read by this check')
            else:
                i += 2
                while i < len(words) and words[i] != '+':
                    i += 1
        shapes = []
        for port, placement in ports:
            if not port:
                continue
            if placement is None:
                raise ParseError(f'pin {name} has shapes but no placement')
            x, y, orient = placement
            shapes += [(layer, shift(turn(rect, orient), x, y)) for layer, rect in port]
        self.io_pins[name] = shapes
        for layer, rect in shapes:
            self.add(layer, rect, f'IO pin {name}', ('io', name), 0)

    def read_blockage(self, words):
        self.need_windows('BLOCKAGES')
        if words[1] == 'PLACEMENT':
            return
        if words[1] != 'LAYER':
            raise ParseError(f'blockage {" ".join(words[:3])} is not read by this check')
        layer = self.library.layer(words[2]).name
        extra = 0
        rects = []
        i = 3
        while i < len(words):
            if words[i] == 'RECT':
                rect, i = box_of(words, i + 1)
                rects.append(rect)
            elif words[i] == 'POLYGON':
                raise ParseError('blockage POLYGON is not read by this check')
            elif words[i] == '+' and words[i + 1] == 'SPACING':
                extra = int(words[i + 2])
                i += 3
            else:
                i += 1
        for rect in rects:
            self.add(layer, rect, f'{layer} blockage', ('blockage', layer, rect), extra)

    def read_fill(self, words):
        self.need_windows('FILLS')
        if words[1] != 'LAYER':
            raise ParseError(f'fill {" ".join(words[:3])} is not read by this check')
        layer = self.library.layer(words[2]).name
        i = 3
        while i < len(words):
            if words[i] == 'RECT':
                rect, i = box_of(words, i + 1)
                self.add(layer, rect, f'{layer} fill', ('fill', layer, rect), 0)
            elif words[i] == 'POLYGON':
                raise ParseError('fill POLYGON is not read by this check')
            else:
                i += 1

    # special nets

    def read_special(self, words):
        self.need_windows('SPECIALNETS')
        net = words[1]
        items = []
        i = 2
        n = len(words)
        while i < n and words[i] == '(':
            i = words.index(')', i) + 1
        while i < n:
            if words[i] != '+':
                raise ParseError(f'special net {net}: unexpected {words[i]}')
            key = words[i + 1]
            if key in ('ROUTED', 'FIXED', 'COVER'):
                i = self.special_routing(words, i + 2, net, items)
            elif key == 'SHIELD':
                i = self.special_routing(words, i + 3, net, items)
            elif key == 'RECT':
                layer = self.library.layer(words[i + 2]).name
                j = i + 3
                while words[j] != '(':
                    j += 1
                rect, i = box_of(words, j)
                items.append([(layer, rect)])
            elif key == 'VIA':
                name = words[i + 2]
                shapes = self.via(name)
                j = i + 3
                orient = 'N'
                if words[j] in ORIENTS:
                    orient = words[j]
                    j += 1
                last = None
                while j < n and words[j] == '(':
                    last, _, j = point(words, j, last)
                    items.append([(layer, shift(turn(rect, orient), *last)) for layer, rect in shapes])
                i = j
            elif key == 'POLYGON':
                raise ParseError(f'special net {net}: + POLYGON is not read by this check')
            else:
                i += 2
                while i < n and words[i] != '+':
                    i += 1
        for k, shapes in enumerate(items):
            for layer, rect in shapes:
                self.add(layer, rect, net, ('special', net, k), 0)

    def special_routing(self, words, i, net, items):
        n = len(words)
        while True:
            layer = self.library.layer(words[i]).name
            width = int(words[i + 1])
            i += 2
            while i < n and words[i] == '+' and words[i + 1] in ('SHAPE', 'MASK', 'STYLE'):
                if words[i + 1] == 'STYLE':
                    raise ParseError(f'special net {net}: STYLE wires are not read by this check')
                i += 3
            last = None
            while i < n and words[i] not in ('NEW', '+'):
                word = words[i]
                if word == '(':
                    position, extension, i = point(words, i, last[0] if last else None)
                    if last is not None:
                        # Special wires get no end extension, because the rails end exactly at the row edges.
                        items.append([(layer, segment(last[0], position, width, last[1] or 0, extension or 0))])
                    last = (position, extension)
                elif word == 'MASK':
                    i += 2
                else:
                    shapes = self.via(word)
                    i += 1
                    orient = 'N'
                    if i < n and words[i] in ORIENTS:
                        orient = words[i]
                        i += 1
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if i < n and words[i] == 'DO':
                        columns, rows = int(words[i + 1]), int(words[i + 3])
                        step_x, step_y = int(words[i + 5]), int(words[i + 6])
                        i += 7
                    if last is None:
                        raise ParseError(f'special net {net}: via {word} without a point')
                    x, y = last[0]
                    for c in range(columns):
                        for r in range(rows):
                            items.append([(via_layer, shift(turn(rect, orient), x + c * step_x, y + r * step_y))
                                          for via_layer, rect in shapes])
            if i < n and words[i] == 'NEW':
                i += 1
                continue
            return i

    # signal nets

    def read_net(self, words):
        self.need_windows('NETS')
        net = words[1]
        self.net_count += 1
        terminals = []
        i = 2
        n = len(words)
        while i < n and words[i] == '(':
            terminals.append((words[i + 1], words[i + 2]))
            i = words.index(')', i) + 1
        tie = any(component in self.ties for component, _ in terminals)
        for component, pin in terminals:
            if component in self.spares:
                self.pin_nets[(component, pin)] = net
        rule = None
        if 'NONDEFAULTRULE' in words:
            rule = words[words.index('NONDEFAULTRULE') + 1]
        items = []
        while i < n:
            if words[i] != '+':
                raise ParseError(f'net {net}: unexpected {words[i]}')
            key = words[i + 1]
            if key in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                i = self.routing(words, i + 2, rule, net, items)
            elif key in ('USE', 'NONDEFAULTRULE', 'SOURCE', 'WEIGHT', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'XTALK',
                         'FREQUENCY', 'SHIELDNET'):
                i += 3
            elif key == 'PROPERTY':
                i += 2
                while i < n and words[i] != '+':
                    i += 1
            else:
                raise ParseError(f'net {net}: + {key} is not read by this check')
        for k, (shapes, extra, _) in enumerate(items):
            for layer, rect in shapes:
                self.add(layer, rect, net, (net, k), extra)
        if tie:
            self.tie_nets[net] = TieNet(net, terminals, [entry[0] for entry in items], [entry[2] for entry in items])

    def routing(self, words, i, rule, net, items):
        n = len(words)
        while True:
            layer = self.library.layer(words[i]).name
            i += 1
            wire_rule = rule
            if i < n and words[i] == 'TAPER':
                wire_rule = None
                i += 1
            elif i < n and words[i] == 'TAPERRULE':
                wire_rule = words[i + 1]
                i += 2
            if i < n and words[i] == 'STYLE':
                raise ParseError(f'net {net}: STYLE wires are not read by this check')
            last = None
            drawn = False
            while i < n and words[i] not in ('NEW', '+'):
                word = words[i]
                if word == '(':
                    position, extension, i = point(words, i, last[0] if last else None)
                    if drawn:
                        width, extra = self.wire_width(layer, wire_rule)
                        half = width // 2
                        start_extension = half if last[1] is None else last[1]
                        end_extension = half if extension is None else extension
                        items.append(([(layer, segment(last[0], position, width, start_extension, end_extension))],
                                      extra, ('wire', layer, last[0], position)))
                    last = (position, extension)
                    drawn = True
                elif word == 'RECT':
                    if last is None or words[i + 1] != '(' or words[i + 6] != ')':
                        raise ParseError(f'net {net}: bad RECT')
                    dx0, dy0, dx1, dy1 = (int(v) for v in words[i + 2:i + 6])
                    x, y = last[0]
                    items.append(([(layer, (x + min(dx0, dx1), y + min(dy0, dy1),
                                            x + max(dx0, dx1), y + max(dy0, dy1)))], 0, ('patch', layer, (x, y))))
                    i += 7
                elif word == 'VIRTUAL':
                    position, extension, i = point(words, i + 1, last[0] if last else None)
                    last = (position, extension)
                elif word == 'MASK':
                    i += 2
                else:
                    shapes = self.via(word)
                    i += 1
                    orient = 'N'
                    if i < n and words[i] in ORIENTS:
                        orient = words[i]
                        i += 1
                    if last is None:
                        raise ParseError(f'net {net}: via {word} without a point')
                    x, y = last[0]
                    metals = self.via_metals[word]
                    cut = next(name for name, _ in shapes if self.library.layer(name).kind == 'CUT')
                    items.append(([(via_layer, shift(turn(rect, orient), x, y)) for via_layer, rect in shapes], 0,
                                  ('via', word, (x, y), metals, cut)))
                    if layer not in metals:
                        raise ParseError(f'net {net}: via {word} does not land on {layer}')
                    others = [m for m in metals if m != layer]
                    if others:
                        layer = others[0]
            if i < n and words[i] == 'NEW':
                i += 1
                continue
            return i


# check pin access

def minimal_vias(layout, bottom, cut, top):
    found = []
    for name in sorted(layout.library.defaults):
        shapes = layout.via(name)
        layers = {layer for layer, _ in shapes}
        cuts = [rect for layer, rect in shapes if layer == cut]
        if layers != {bottom, cut, top} or len(cuts) != 1:
            continue
        bottoms = [rect for layer, rect in shapes if layer == bottom]
        tops = [rect for layer, rect in shapes if layer == top]
        if len(bottoms) != 1 or len(tops) != 1:
            continue
        found.append((name, cuts[0], bottoms[0], tops[0]))
    if not found:
        raise ParseError(f'no single-cut DEFAULT via from {bottom} to {top} in the LEF files')
    unique = {}
    for entry in found:
        unique.setdefault(entry[1:], entry)
    found = list(unique.values())
    keep = []
    for a in found:
        dominated = any(b is not a and b[1] == a[1] and contains(a[2], b[2]) and contains(a[3], b[3])
                        for b in found)
        if not dominated:
            keep.append(a)
    return keep


class Access:
    def __init__(self, layout):
        self.layout = layout
        self.dbu = layout.dbu
        metal1, metal2, metal3 = layout.metals
        via1, via2 = layout.cuts
        self.metal1, self.metal2, self.metal3 = (layout.planes[name] for name in layout.metals)
        self.via1, self.via2 = (layout.planes[name] for name in layout.cuts)
        self.via1_shapes = minimal_vias(layout, metal1, via1, metal2)
        self.via2_shapes = minimal_vias(layout, metal2, via2, metal3)
        for layer, axis in ((metal2, 'X'), (metal3, 'Y')):
            if (layer, axis) not in layout.tracks:
                raise ParseError(f'the DEF has no {axis} TRACKS for {layer}')
        self.columns = layout.tracks[(metal2, 'X')]
        self.rows = layout.tracks[(metal3, 'Y')]
        self.half2 = int(round(layout.library.layers[metal2].width * self.dbu)) // 2
        self.half3 = int(round(layout.library.layers[metal3].width * self.dbu)) // 2
        self.escape = int(round(ESCAPE_UM * self.dbu))
        self.step = max(layout.grid, int(round(SAMPLE_UM * self.dbu)))

    def positions(self, tracks, low, high):
        start, count, step = tracks
        first = max(0, -(-(low - start) // step))
        last = min(count - 1, (high - start) // step)
        return [start + k * step for k in range(first, last + 1)]

    def samples(self, low, high, tracks):
        grid = self.layout.grid
        low = -(-low // grid) * grid
        high = high // grid * grid
        if low > high:
            return []
        values = {low, high, (low + high) // 2 // grid * grid}
        count = (high - low) // self.step
        stride = max(1, -(-count // SAMPLES_PER_AXIS))
        values.update(low + k * self.step for k in range(0, count + 1, stride))
        values.update(self.positions(tracks, low, high))
        return sorted(values)

    def clear(self, plane, rect, removable):
        return [(plane, index, gap) for index, gap in plane.blockers(rect) if plane.keys[index] not in removable]

    def via_problems(self, shapes, planes, x, y, removable):
        best = None
        for _, cut, bottom, top in shapes:
            problems = []
            for plane, rect in zip(planes, (top, cut, bottom)):
                problems = self.clear(plane, shift(rect, x, y), removable)
                if problems:
                    break
            if not problems:
                return []
            if best is None or len(problems) < len(best):
                best = problems
        return best

    def check(self, component, pin, removable):
        shapes = [rect for layer, rect in self.layout.pin_shapes(component, pin) if layer == self.metal1.layer.name]
        if not shapes:
            raise ParseError(f'pin {component}/{pin} has no {self.metal1.layer.name} shape')
        box = bounds(shapes)
        starts = []
        tally = Counter()
        closest = {}
        tried = set()
        planes = (self.metal2, self.via1, self.metal1)

        # refuse a pin under kept metal
        problems = [problem for rect in shapes for problem in self.clear(self.metal1, rect, removable)
                    if problem[2] == 0]
        if problems:
            self.count(problems, tally, closest)
            return False, 'the pin touches kept wiring', box, tally, closest

        # find the Via1 positions
        for rect in shapes:
            xs = self.samples(rect[0], rect[2], self.columns)
            ys = self.samples(rect[1], rect[3], self.rows)
            for x in xs:
                for y in ys:
                    if (x, y) in tried:
                        continue
                    tried.add((x, y))
                    problems = self.via_problems(self.via1_shapes, planes, x, y, removable)
                    if not problems:
                        starts.append((x, y))
                    else:
                        self.count(problems, tally, closest)
        if not starts:
            return False, 'no Via1 position clear of other shapes', box, tally, closest

        # search outwards on Metal2 and Metal3
        tally.clear()
        closest.clear()
        reached = self.search(starts, box, removable, tally, closest)
        if reached >= self.escape:
            return True, '', box, tally, closest
        return False, f'{len(starts)} Via1 positions, but no free path beyond ' \
                      f'{reached / self.dbu:.2f} um of {ESCAPE_UM} um', box, tally, closest

    def count(self, problems, tally, closest):
        for plane, index, gap in problems:
            name = (plane.layer.name, plane.owners[index])
            tally[name] += 1
            closest[name] = min(closest.get(name, gap), gap)

    def search(self, starts, box, removable, tally, closest):
        margin = self.escape + 2 * max(self.columns[2], self.rows[2])
        columns = sorted(set(self.positions(self.columns, box[0] - margin, box[2] + margin))
                         | {x for x, _ in starts})
        rows = self.positions(self.rows, box[1] - margin, box[3] + margin)
        row_set = set(rows)
        planes = (self.metal3, self.via2, self.metal2)
        heap = [(-self.distance(box, x, y), 0, x, y) for x, y in starts]
        heapq.heapify(heap)
        seen = set()
        best = 0
        half2, half3 = self.half2, self.half3
        while heap:
            negative, level, x, y = heapq.heappop(heap)
            if (level, x, y) in seen:
                continue
            seen.add((level, x, y))
            best = max(best, -negative)
            if best >= self.escape:
                return best
            moves = []
            if level == 0:
                below = bisect.bisect_left(rows, y)
                above = bisect.bisect_right(rows, y)
                for k in (below - 1, above):
                    if 0 <= k < len(rows):
                        other = rows[k]
                        rect = (x - half2, min(y, other) - half2, x + half2, max(y, other) + half2)
                        moves.append((0, x, other, self.metal2, rect))
            else:
                left = bisect.bisect_left(columns, x)
                right = bisect.bisect_right(columns, x)
                for k in (left - 1, right):
                    if 0 <= k < len(columns):
                        other = columns[k]
                        rect = (min(x, other) - half3, y - half3, max(x, other) + half3, y + half3)
                        moves.append((1, other, y, self.metal3, rect))
            for target_level, target_x, target_y, plane, rect in moves:
                if (target_level, target_x, target_y) in seen:
                    continue
                problems = self.clear(plane, rect, removable)
                if problems:
                    self.count(problems, tally, closest)
                else:
                    heapq.heappush(heap, (-self.distance(box, target_x, target_y), target_level, target_x, target_y))
            if y in row_set and (1 - level, x, y) not in seen:
                problems = self.via_problems(self.via2_shapes, planes, x, y, removable)
                if problems:
                    self.count(problems, tally, closest)
                else:
                    heapq.heappush(heap, (negative, 1 - level, x, y))
        return best

    @staticmethod
    def distance(box, x, y):
        return max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0)


def describe(tally, closest, dbu, net, count=3):
    parts = []
    for (layer, owner), _ in tally.most_common(count):
        own = ', its own tie kept for other pins' if owner == net else ''
        parts.append(f'{layer} of {owner}{own} {closest[(layer, owner)] / dbu:.3f} um away')
    return ', '.join(parts) if parts else 'no shape named'


def check_access(layout, out, note):
    access = Access(layout)
    dbu = layout.dbu
    groups = defaultdict(list)
    for name, group in layout.spares.items():
        groups[group].append(name)
    total = checked = in_use = 0
    failures = []
    retied = 0
    untied = []
    summary = []
    out(f'checking access of the spare input pins, escape {ESCAPE_UM} um on '
        f'{layout.metals[1]} and {layout.metals[2]}')
    for group in sorted(groups):
        counts = Counter()
        for component in sorted(groups[group]):
            macro = layout.cell(layout.components[component][0])[4]
            for pin in sorted(p.name for p in macro.pins.values()
                              if p.direction == 'INPUT' and p.use not in ('POWER', 'GROUND')):
                total += 1
                counts['inputs'] += 1
                net = layout.pin_nets.get((component, pin))
                removable = {('pin', component, pin)}
                tie = layout.tie_nets.get(net)
                if net is None:
                    untied.append((group, component, pin))
                elif tie is None:
                    in_use += 1
                    counts['in use'] += 1
                    continue
                else:
                    removable |= {(net, k) for k in tie.removable((component, pin), layout.routing_names)}
                checked += 1
                reached, reason, box, tally, closest = access.check(component, pin, removable)
                centre = ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
                place_text = f'g{group:02d} {component} {pin} at ({centre[0]:.3f}, {centre[1]:.3f}) um'
                if reached:
                    counts['reach'] += 1
                    continue

                # Try again without the pin's own tie. A metal change routes a tie that loses
                # a pin again, so only other nets can shut a pin in.
                if tie is not None and any(owner == net for _, owner in tally):
                    first = describe(tally, closest, dbu, net)
                    removable |= {(net, k) for k in range(len(tie.items))}
                    reached, reason, box, tally, closest = access.check(component, pin, removable)
                    if reached:
                        counts['retie'] += 1
                        retied += 1
                        note(f'RETIE {place_text}: reached once {net} is re-routed ({first})')
                        continue
                counts['shut'] += 1
                failures.append((group, component, pin))
                out(f'SHUT {place_text}: {reason} ({describe(tally, closest, dbu, net)})')
        line = f'group g{group:02d}: {counts["inputs"]} input pins, {counts["reach"]} reach {ESCAPE_UM} um'
        if counts['retie']:
            line += f', {counts["retie"]} once their tie is re-routed'
        line += f', {counts["shut"]} shut in'
        if counts['in use']:
            line += f', {counts["in use"]} in use'
        summary.append(line)
    for line in summary:
        out(line)
    if total == 0:
        return False, 'no spare input pin found', untied
    if failures:
        by_group = Counter(group for group, _, _ in failures)
        listed = ', '.join(f'g{group:02d} {count}' for group, count in sorted(by_group.items()))
        text = f'{len(failures)} of {checked} tied spare input pins shut in by other nets ({listed})'
        if retied:
            text += f'; {retied} others reach only once their own tie is re-routed'
        return False, text, untied
    text = f'{checked} tied spare input pins in {len(groups)} groups reach {ESCAPE_UM} um on ' \
           f'{layout.metals[1]} and {layout.metals[2]} clear of other nets'
    if retied:
        text += f', {retied} of them only once their own tie is re-routed'
    if in_use:
        text += f'; {in_use} pins in use not checked'
    return True, text, untied


# check tie trees

def tree_path(tree, start, end):
    previous = {start: None}
    queue = [start]
    for node in queue:
        if node == end:
            break
        for other in tree[node]:
            if other not in previous:
                previous[other] = node
                queue.append(other)
    path = []
    node = end
    while node is not None:
        path.append(node)
        node = previous.get(node)
    return path


def check_ties(layout, untied, out):
    out(f'checking the wiring of {len(layout.tie_nets)} tie nets')
    ringed = []
    opened = []
    for name in sorted(layout.tie_nets):
        rings, pieces = layout.tie_nets[name].rings()
        if rings:
            ringed.append(name)
            out(f'RING {name}: {len(rings)} ring{"s" if len(rings) > 1 else ""}')
            for ring in rings:
                out(f'    through {ring}')
        if len(pieces) > 1:
            opened.append(name)
            parts = []
            for piece in pieces:
                named = sorted(f'{n[1][0]}/{n[1][1]}' for n in piece if n[0] == 'pin')
                parts.append(', '.join(named) if named else 'wire without a pin')
            out(f'OPEN {name}: {len(pieces)} pieces: ' + ' | '.join(parts))
    for group, component, pin in untied:
        out(f'UNTIED g{group:02d} {component} {pin}: the input is on no net')
    if not layout.tie_nets:
        return False, 'no tie net of the spares found'
    if ringed or opened or untied:
        parts = []
        if ringed:
            parts.append(f'{len(ringed)} of {len(layout.tie_nets)} tie nets with rings ({", ".join(ringed)})')
        if opened:
            parts.append(f'{len(opened)} open ({", ".join(opened)})')
        if untied:
            parts.append(f'{len(untied)} spare inputs on no net')
        return False, '; '.join(parts)
    return True, f'{len(layout.tie_nets)} tie nets, each a connected tree'


def main():
    parser = argparse.ArgumentParser(description='Check spare pin access and tie net trees on a routed DEF.')
    parser.add_argument('--def', dest='layout', required=True, help='routed DEF')
    parser.add_argument('--lef', nargs='+', required=True, help='technology LEF, then cell and macro LEFs')
    parser.add_argument('--report', help='copy of the output')
    arguments = parser.parse_args()

    lines = []

    def out(text):
        print(text, flush=True)
        lines.append(text)

    def note(text):
        lines.append(text)

    started = time.time()
    status = 0
    try:
        library = Library()
        for path in arguments.lef:
            out(f'reading LEF {path}')
            library.read(path)
        out(f'reading DEF {arguments.layout}')
        layout = Layout(library)
        layout.read(arguments.layout)
        out(f'read in {time.time() - started:.1f} s: {len(layout.components)} components, '
            f'{layout.net_count} nets, {len(set(layout.spares.values()))} spare groups, '
            f'{len(layout.spares)} spare cells, {len(layout.ties)} tie cells')
        access_ok, access_text, untied = check_access(layout, out, note)
        ties_ok, ties_text = check_ties(layout, untied, out)
        out(f'{"PASS" if access_ok else "FAIL"} spare_access: {access_text}')
        out(f'{"PASS" if ties_ok else "FAIL"} tie_trees: {ties_text}')
        status = 0 if access_ok and ties_ok else 1
    except Exception as error:
        if not isinstance(error, (ParseError, OSError)):
            traceback.print_exc()
        message = f'{type(error).__name__}: {error}' if not isinstance(error, ParseError) else str(error)
        out(f'FAIL spare_access: could not run ({message})')
        out(f'FAIL tie_trees: could not run ({message})')
        status = 1
    out(f'finished in {time.time() - started:.1f} s')
    if arguments.report:
        with open(arguments.report, 'w') as f:
            f.write('\n'.join(lines) + '\n')
    return status


if __name__ == '__main__':
    sys.exit(main())
