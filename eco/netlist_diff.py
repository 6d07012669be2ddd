#!/usr/bin/env python3
# Functional difference between the routed 1.0 netlist and a new synthesis

"""Find the cells that the routed netlist needs so that it matches a new synthesis, and write them
as edits for the layout.

Both netlists are simulated on the same random words at every register output, macro output and
input port. A sink (a register or clock gate input, a macro input, an output port) whose value
differs is changed. The edit first tries to re-drive a single old net with the new logic, where the
new net reduces to that old net when every new register holds 0, and keeps each such substitution
only if every sink then agrees. What is still wrong is rebuilt from the new synthesis, reusing every
old net of the same value, and old cells that drive nothing any more are removed.

Agreement on random words is a filter, not a proof: the sign-off equivalence check proves the
result.
"""

import argparse
import hashlib
import json
import math
import random
import re
import sys
from collections import defaultdict

WIDTH = 32768
MASK = (1 << WIDTH) - 1
CLOCK_FANOUT = 8
# Values with fewer ones, or zeros, than this are not trusted to tell nets apart
RARE = 64


# Liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            kind = 'comb'
            if re.search(r'\b(ff|latch|ff_bank|latch_bank)\s*\(', body) or 'statetable' in body:
                kind = 'seq'
            if 'clock_gating_integrated_cell' in body:
                kind = 'gate'
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                depth = 1
                pin_index = pin_start
                while depth:
                    char = body[pin_index]
                    if char == '{':
                        depth += 1
                    elif char == '}':
                        depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            cells[name] = {'kind': kind, 'pins': pins}
    return cells


def compile_function(expression, inputs):
    text = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b1\b', 'MASK', re.sub(r'\b0\b', 'ZERO', text))
    code = compile(text, expression, 'eval')
    return code


# Macros: pin directions from their LEF
def read_lef_pins(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                macros[name] = {}
            elif words[0] == 'PIN' and name:
                pin = words[1]
            elif words[0] == 'DIRECTION' and name and pin:
                macros[name][pin] = words[1].lower()
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


# Structural Verilog of one flat module
def unescape(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    ports = {}
    for match in re.finditer(r'\b(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);', text):
        direction = match.group(1)
        for name in match.group(5).split(','):
            name = unescape(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    insts = {}
    body = text[text.index(');') + 2:]
    statement = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_\[\]$.]*)\s*\((.*?)\)\s*;', re.S)
    for match in statement.finditer(body):
        master = match.group(1)
        if master in ('input', 'output', 'wire', 'module', 'assign'):
            continue
        name = unescape(match.group(2))
        connections = {}
        for pin in re.finditer(r'\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', match.group(3), re.S):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith('{'):
                items = [unescape(item) for item in value[1:-1].split(',') if item.strip()]
                width = len(items)
                for position, item in enumerate(items):
                    connections[f'{pin.group(1)}[{width - 1 - position}]'] = item
            else:
                connections[pin.group(1)] = unescape(value)
        insts[name] = [master, connections]
    return ports, insts


# Placements of the routed layout
def read_def_locations(path):
    locations = {}
    units = 1000
    in_components = False
    pending = None
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        if line.startswith('COMPONENTS'):
            in_components = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if not in_components:
            continue
        words = line.split()
        if words and words[0] == '-':
            pending = words[1].replace('\\', '')
        if pending and '(' in words:
            index = words.index('(')
            locations[pending] = (int(words[index + 1]) / units, int(words[index + 2]) / units)
            pending = None
    return locations


def variable(key):
    seed = hashlib.sha256(key.encode()).digest()
    return random.Random(seed).getrandbits(WIDTH)


class Design:
    """A flat netlist with drivers, loads and simulated values"""

    def __init__(self, ports, insts, library, macros):
        self.ports = ports
        self.insts = insts
        self.library = library
        self.macros = macros

    def pin_direction(self, master, pin):
        cell = self.library.get(master)
        if cell:
            base = pin.split('[')[0]
            entry = cell['pins'].get(pin) or cell['pins'].get(base)
            return entry[0] if entry else 'input'
        macro = self.macros.get(master, {})
        return macro.get(pin, macro.get(pin.split('[')[0], 'input'))

    def kind(self, master):
        cell = self.library.get(master)
        if cell is None:
            return 'macro'
        return cell['kind']

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.insts.items():
            for pin, net in connections.items():
                if self.pin_direction(master, pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
            else:
                self.loads[port].append(('port', port))

    def simulate(self, forced=None, preset=None):
        forced = forced or {}
        values = dict(preset or {})
        compiled = {}
        for net, (inst, pin) in self.driver.items():
            if inst == 'port' and net not in values:
                values[net] = forced.get(pin, variable('port:' + pin))
        stack = []

        def source_value(inst, pin):
            key = f'{inst}/{pin}'
            if key in forced:
                return forced[key]
            return variable(key)

        def evaluate(net):
            if net in values:
                return
            stack.append(net)
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in self.driver:
                    values[current] = 0
                    stack.pop()
                    continue
                inst, pin = self.driver[current]
                master, connections = self.insts[inst]
                kind = self.kind(master)
                if kind != 'comb':
                    if kind == 'seq' and pin.endswith('_N'):
                        values[current] = MASK ^ source_value(inst, pin[:-2])
                    else:
                        values[current] = source_value(inst, pin)
                    stack.pop()
                    continue
                function = self.library[master]['pins'][pin][1]
                names = re.findall(r'[A-Za-z_][A-Za-z0-9_]*', function)
                missing = [connections[name] for name in names
                           if name in connections and connections[name] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                arguments = {name: values.get(connections.get(name), 0) for name in names}
                arguments['MASK'] = MASK
                arguments['ZERO'] = 0
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function, names)
                values[current] = eval(compiled[key], {}, arguments) & MASK
                stack.pop()

        for net in list(self.driver):
            evaluate(net)
        for net in self.loads:
            if net not in values:
                evaluate(net)
        return values

    def sinks(self):
        """Every pin whose value the design's function depends on, by key"""
        result = {}
        for name, (master, connections) in self.insts.items():
            kind = self.kind(master)
            if kind == 'comb':
                continue
            for pin, net in connections.items():
                if self.pin_direction(master, pin) != 'output':
                    result[f'{name}/{pin}'] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                result['port:' + port] = port
        return result


# Sources of a net's cone
def cone_sources(design, net):
    seen = set()
    sources = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current not in design.driver:
            continue
        inst, pin = design.driver[current]
        if inst == 'port':
            sources.add('port:' + pin)
            continue
        master, connections = design.insts[inst]
        if design.kind(master) != 'comb':
            sources.add(inst)
            continue
        for input_pin, input_net in connections.items():
            if design.pin_direction(master, input_pin) != 'output':
                stack.append(input_net)
    return sources


def cone_nets(design, net, stop):
    """Nets of a net's combinational cone, inputs first, stopping at nets that stop() accepts"""
    order = []
    seen = set()
    stack = [(net, False)]
    while stack:
        current, done = stack.pop()
        if done:
            order.append(current)
            continue
        if current in seen:
            continue
        seen.add(current)
        stack.append((current, True))
        if stop(current) or current not in design.driver:
            continue
        inst, pin = design.driver[current]
        if inst == 'port':
            continue
        master, connections = design.insts[inst]
        if design.kind(master) != 'comb':
            continue
        for input_pin, input_net in connections.items():
            if design.pin_direction(master, input_pin) != 'output':
                stack.append((input_net, False))
    return order


def fanout_nets(design, nets):
    """Every net that a change on the given nets reaches through combinational cells"""
    reached = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for inst, pin in design.loads.get(net, []):
            if inst == 'port':
                continue
            master, connections = design.insts[inst]
            if design.kind(master) != 'comb':
                continue
            for output_pin, output_net in connections.items():
                if design.pin_direction(master, output_pin) == 'output':
                    stack.append(output_net)
    return reached


class Edit:
    """The old netlist with new cells, moved pins and removed cells"""

    def __init__(self, old, new, scan_swap, ignore):
        self.old = old
        self.new = new
        self.scan_swap = scan_swap
        self.ignore = ignore
        self.work = Design(old.ports, {name: [master, dict(connections)] for name, (master, connections)
                                       in old.insts.items()}, old.library, old.macros)
        self.created = {}
        self.new_nets = set()
        self.moved = {}
        self.substitutions = []
        self.count = 0
        self.taken = set(old.driver) | set(old.loads) | set(old.insts)
        self.realized = {}
        self.new_only = {name for name, (master, _) in new.insts.items()
                         if new.kind(master) != 'comb' and name not in old.insts}
        self.new_values = new.simulate()
        reduced = {}
        for name in self.new_only:
            master, connections = new.insts[name]
            for pin in connections:
                if new.pin_direction(master, pin) == 'output':
                    reduced[f'{name}/{pin.removesuffix("_N")}'] = 0
        self.reduced_values = new.simulate(forced=reduced)
        self.reduced_ones = new.simulate(forced={key: MASK for key in reduced})
        self.refresh()

    def refresh(self):
        self.work.index()
        self.values = self.work.simulate()
        self.by_value = defaultdict(list)
        for net, value in self.values.items():
            if net in self.work.driver:
                self.by_value[value].append(net)

    def fresh(self, hint, kind):
        if hint and hint not in self.taken:
            self.taken.add(hint)
            return hint
        while True:
            self.count += 1
            name = f'eco_{kind}_{self.count}'
            if name not in self.taken:
                self.taken.add(name)
                return name

    def mismatches(self):
        """Sinks of the new netlist whose value the edited netlist does not give"""
        new_sinks = self.new.sinks()
        work_sinks = self.work.sinks()
        wrong = []
        for key, net in new_sinks.items():
            if any(re.fullmatch(pattern, key) for pattern in self.ignore):
                continue
            if key not in work_sinks or self.values.get(work_sinks[key]) != self.new_values[net]:
                wrong.append(key)
        return wrong

    # Old nets that carry a new net's value
    def matches(self, new_net, exclude=()):
        value = self.new_values[new_net]
        # A net that only seems constant on the random words may hide a rare case, such as a read of a
        # register in the cycle after its write, so only a tie cell's net matches a constant
        if value in (0, MASK) and not self.tied(new_net):
            return []
        # Likewise a net that is 1, or 0, on only a few words is too weak a witness: copy it instead
        ones = bin(value).count('1')
        if min(ones, WIDTH - ones) < RARE and value not in (0, MASK):
            return []
        return [net for net in self.by_value.get(value, []) if net not in exclude]

    def tied(self, new_net):
        inst, pin = self.new.driver.get(new_net, (None, None))
        if inst in (None, 'port'):
            return False
        master = self.new.insts[inst][0]
        return self.new.library.get(master, {}).get('pins', {}).get(pin, (None, None))[1] in ('0', '1')

    # Build a new net in the edited netlist, copying cells of the new synthesis where no old net has its value
    def realize(self, new_net, exclude=frozenset()):
        if new_net in self.realized:
            return self.realized[new_net]
        found = self.matches(new_net, exclude)
        if found:
            self.realized[new_net] = ('match', found)
            return self.realized[new_net]
        inst, pin = self.new.driver[new_net]
        if inst == 'port':
            raise RuntimeError(f'input {pin} has no net in the old netlist')
        master, connections = self.new.insts[inst]
        kind = self.new.kind(master)
        if kind == 'comb':
            name = self.fresh('eco_' + inst.strip('_') if inst.startswith('_') else inst, 'cell')
        else:
            name = self.fresh(inst, 'cell')
            master = self.scan_swap.get(master, master)
        net = self.fresh(new_net if not new_net.startswith('_') else None, 'net')
        self.new_nets.add(net)
        self.realized[new_net] = ('net', net)
        cell = {'master': master, 'pins': {}, 'source': inst}
        self.created[name] = cell
        for cell_pin, cell_net in connections.items():
            if self.new.pin_direction(self.new.insts[inst][0], cell_pin) == 'output':
                if cell_net == new_net:
                    cell['pins'][cell_pin] = ('net', net)
                continue
            cell['pins'][cell_pin] = self.realize(cell_net, exclude) if kind == 'comb' else ('later', cell_net)
        return self.realized[new_net]

    def install(self):
        """Put the created cells and moved pins into the working netlist, taking the first match"""
        for name, cell in self.created.items():
            connections = {}
            for pin, entry in cell['pins'].items():
                if entry[0] == 'net':
                    connections[pin] = entry[1]
                elif entry[0] == 'match':
                    connections[pin] = entry[1][0]
            self.work.insts[name] = [cell['master'], connections]
        for (inst, pin), entry in self.moved.items():
            self.work.insts[inst][1][pin] = entry[1] if entry[0] == 'net' else entry[1][0]

    def create_registers(self):
        """Create every register, clock gate and macro of the new synthesis that the old netlist lacks"""
        for name in sorted(self.new_only):
            master, connections = self.new.insts[name]
            for pin, net in connections.items():
                if self.new.pin_direction(master, pin) == 'output':
                    self.realize(net)
        while True:
            pending = [(name, pin, entry[1]) for name, cell in self.created.items()
                       for pin, entry in cell['pins'].items() if entry[0] == 'later']
            if not pending:
                break
            for name, pin, net in pending:
                self.created[name]['pins'][pin] = self.realize(net)

    def substitute(self, wrong, log, least=1):
        """Re-drive single old nets with new logic where that mends sinks and breaks none"""
        new_sinks = self.new.sinks()
        candidates = []
        seen = set()
        for key in wrong:
            if key not in new_sinks or key not in self.work.sinks():
                continue
            for net in cone_nets(self.new, new_sinks[key], lambda net: bool(self.matches(net))):
                if net in seen or self.matches(net):
                    continue
                seen.add(net)
                for reduced in (self.reduced_values, self.reduced_ones):
                    value = reduced.get(net)
                    ones = bin(value).count('1') if value is not None else 0
                    if min(ones, WIDTH - ones) < RARE or value not in self.by_value:
                        continue
                    candidates.append((net, value))
        log.append(f'substitution candidates: {len(candidates)}')
        current = set(self.mismatches())
        work_sinks = self.work.sinks()
        wrong_nets = {work_sinks[key] for key in current if key in work_sinks}
        for net, value in candidates:
            if self.matches(net):
                continue
            for old_net in list(self.by_value.get(value, [])):
                loads = [load for load in self.work.loads.get(old_net, []) if load[0] != 'port']
                if not loads or len(loads) != len(self.work.loads.get(old_net, [])):
                    continue
                # Try only a net whose cone reaches enough of the sinks that still differ
                if len(fanout_nets(self.work, [old_net]) & wrong_nets) < least:
                    continue
                for inst, pin in loads:
                    self.work.insts[inst][1][pin] = '__trial__'
                self.work.index()
                saved = self.values
                reached = fanout_nets(self.work, ['__trial__'])
                preset = {key: value for key, value in saved.items() if key not in reached}
                preset['__trial__'] = self.new_values[net]
                self.values = self.work.simulate(preset=preset)
                trial = set(self.mismatches())
                self.values = saved
                for inst, pin in loads:
                    self.work.insts[inst][1][pin] = old_net
                self.work.index()
                if trial < current and len(current - trial) >= least:
                    outputs = [output_net for inst, _ in loads
                               for pin_name, output_net in self.work.insts[inst][1].items()
                               if self.work.pin_direction(self.work.insts[inst][0], pin_name) == 'output']
                    exclude = frozenset(fanout_nets(self.work, outputs))
                    self.realized = {key: value for key, value in self.realized.items() if value[0] == 'net'}
                    entry = self.realize(net, exclude)
                    for load in loads:
                        self.moved[load] = entry
                    self.install()
                    self.refresh()
                    current = set(self.mismatches())
                    work_sinks = self.work.sinks()
                    wrong_nets = {work_sinks[key] for key in current if key in work_sinks}
                    self.substitutions.append((old_net, net, len(loads)))
                    log.append(f'substituted old net {old_net} ({len(loads)} loads) by new net {net}: '
                               f'{len(current)} sinks still differ')
                    break
        return sorted(current)

    def cost(self, new_net, cap):
        """Cells that realizing a new net would copy, counted up to a cap"""
        seen = set()
        stack = [new_net]
        count = 0
        while stack and count < cap:
            net = stack.pop()
            if net in seen or net in self.realized or self.matches(net):
                continue
            seen.add(net)
            count += 1
            inst, _ = self.new.driver.get(net, ('port', None))
            if inst == 'port':
                continue
            master, connections = self.new.insts[inst]
            if self.new.kind(master) != 'comb':
                continue
            stack.extend(input_net for input_pin, input_net in connections.items()
                         if self.new.pin_direction(master, input_pin) != 'output')
        return count

    def patch(self, wrong, log, limit):
        """Mend a sink whose new value only adds to or only takes from its old value by one gate after its
        old net, fed by the cheapest net of the new cone that supplies the difference"""
        new_sinks = self.new.sinks()
        patched = 0
        for key in wrong:
            work_sinks = self.work.sinks()
            if key not in work_sinks or key.startswith('port:'):
                continue
            old_net = work_sinks[key]
            old_value = self.values[old_net]
            target = self.new_values[new_sinks[key]]
            if old_value & ~target & MASK == 0:
                forms = {'sg13g2_or2_1': lambda d: old_value | d, 'sg13g2_nand2b_1': lambda d: old_value | (MASK ^ d)}
            elif target & ~old_value & MASK == 0:
                forms = {'sg13g2_and2_1': lambda d: old_value & d, 'sg13g2_nor2b_1': lambda d: old_value & (MASK ^ d)}
            else:
                continue
            best = None
            for net in cone_nets(self.new, new_sinks[key], lambda net: False):
                value = self.new_values[net]
                for master, form in forms.items():
                    if form(value) == target:
                        cost = self.cost(net, limit)
                        if best is None or cost < best[0]:
                            best = (cost, master, net)
            if best is None or best[0] >= limit:
                continue
            cost, master, net = best
            entry = self.realize(net)
            inst, pin = key.split('/', 1)
            name = self.fresh(None, 'patch')
            output = self.fresh(None, 'net')
            self.new_nets.add(output)
            pins = {'sg13g2_or2_1': ('A', 'B'), 'sg13g2_and2_1': ('A', 'B'),
                    'sg13g2_nand2b_1': ('A_N', 'B'), 'sg13g2_nor2b_1': ('B_N', 'A')}[master]
            output_pin = 'X' if master in ('sg13g2_or2_1', 'sg13g2_and2_1') else 'Y'
            self.created[name] = {'master': master, 'source': None,
                                  'pins': {pins[0]: ('net', old_net), pins[1]: entry, output_pin: ('net', output)}}
            self.moved[(inst, pin)] = ('net', output)
            self.install()
            self.refresh()
            patched += 1
            log.append(f'patched {key} with {master} after old net {old_net}, {cost} cells copied')
        return sorted(self.mismatches()), patched

    def rebuild(self, wrong):
        """Copy the cones of the sinks that still differ from the new synthesis"""
        new_sinks = self.new.sinks()
        work_sinks = self.work.sinks()
        self.realized = {key: value for key, value in self.realized.items() if value[0] == 'net'}
        for key in wrong:
            if key not in work_sinks:
                continue
            inst, pin = key.split('/', 1) if not key.startswith('port:') else (None, None)
            if inst is None:
                raise RuntimeError(f'output {key} differs and the edit does not re-drive ports')
            self.moved[(inst, pin)] = self.realize(new_sinks[key])

    def sweep(self, dead_before):
        """Remove old cells whose outputs no longer reach anything"""
        removed = []
        while True:
            self.work.index()
            found = []
            for name, (master, connections) in self.work.insts.items():
                if name in self.created or name in dead_before or self.work.kind(master) != 'comb':
                    continue
                outputs = [net for pin, net in connections.items()
                           if self.work.pin_direction(master, pin) == 'output']
                if not outputs:
                    continue
                if all(not [load for load in self.work.loads.get(net, [])
                            if load[0] == 'port' or not self.work.insts[load[0]][0].startswith('sg13g2_antenna')]
                       for net in outputs):
                    found.append(name)
            if not found:
                break
            for name in found:
                master, connections = self.work.insts[name]
                for pin, net in connections.items():
                    if self.work.pin_direction(master, pin) == 'output':
                        for load in self.work.loads.get(net, []):
                            if load[0] != 'port' and load[0] not in found and load[0] in self.work.insts:
                                removed.append(load[0])
                                del self.work.insts[load[0]]
                del self.work.insts[name]
                removed.append(name)
        self.work.index()
        return removed


def dead_cells(design):
    dead = set()
    for name, (master, connections) in design.insts.items():
        if design.kind(master) != 'comb':
            continue
        outputs = [net for pin, net in connections.items() if design.pin_direction(master, pin) == 'output']
        if outputs and all(not design.loads.get(net) for net in outputs):
            dead.add(name)
    return dead


# Places of the new cells and the choice among old nets of the same value
class Layout:
    def __init__(self, edit, locations, old):
        self.edit = edit
        self.work = edit.work
        self.locations = locations
        self.old = old

    def place(self):
        work = self.work
        work.index()
        created = self.edit.created
        where = {}
        for _ in range(40):
            changed = False
            for name in created:
                points = []
                for pin, net in work.insts[name][1].items():
                    ends = [work.driver.get(net)] + work.loads.get(net, [])
                    for end in ends:
                        if not end or end[0] in ('port', name):
                            continue
                        point = where.get(end[0]) or self.locations.get(end[0])
                        if point:
                            points.append(point)
                if points:
                    point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                    if where.get(name) != point:
                        where[name] = point
                        changed = True
            if not changed:
                break
        missing = [name for name in created if name not in where]
        if missing:
            raise RuntimeError(f'no place found for {len(missing)} new cells, such as {missing[0]}')
        self.where = where
        return where

    def point(self, inst):
        return self.where.get(inst) or self.locations.get(inst)

    def choose(self):
        """Take for each pin the nearest old net of the value it needs"""
        work = self.work
        edit = self.edit
        load_count = defaultdict(int)
        for net, loads in work.loads.items():
            load_count[net] = len(loads)
        choices = []
        for name, cell in edit.created.items():
            for pin, entry in cell['pins'].items():
                if entry[0] == 'match':
                    choices.append((name, pin, entry))
        for (inst, pin), entry in edit.moved.items():
            if entry[0] == 'match':
                choices.append((inst, pin, entry))
        chosen = 0
        for inst, pin, entry in choices:
            needed = edit.values[entry[1][0]]
            members = [net for net in edit.by_value[needed] if net in work.driver]
            here = self.point(inst)
            clock = pin in ('CLK', 'A_CLK')
            best = None
            for net in members:
                driver = work.driver[net]
                if driver[0] == 'port':
                    distance = 1000.0
                else:
                    there = self.point(driver[0])
                    if not there:
                        continue
                    distance = abs(there[0] - here[0]) + abs(there[1] - here[1])
                    if work.insts[driver[0]][0].startswith('sg13g2_dlygate'):
                        distance += 500.0
                if clock:
                    sinks = [load for load in work.loads.get(net, []) if load[0] != 'port'
                             and work.kind(work.insts[load[0]][0]) == 'comb']
                    if load_count[net] >= CLOCK_FANOUT:
                        distance += 5000.0
                    if sinks:
                        distance += 300.0
                elif load_count[net] >= 16:
                    distance += 200.0
                if best is None or distance < best[0]:
                    best = (distance, net)
            if best is None:
                raise RuntimeError(f'no old net for {inst}/{pin}')
            old_net = work.insts[inst][1].get(pin)
            if old_net != best[1]:
                if old_net:
                    load_count[old_net] -= 1
                work.insts[inst][1][pin] = best[1]
                load_count[best[1]] += 1
                chosen += 1
        work.index()
        return chosen


# Scan chains: new flops go in after the nearest flop of a chain of their clock
def read_chains(path):
    chains = {}
    clocks = {}
    for line in open(path):
        words = line.split()
        if words[0] == 'chain':
            chains[int(words[1])] = []
            clocks[int(words[1])] = words[2]
        else:
            chains[int(words[0])].append(words[2])
    return chains, clocks


def clock_root(design, net):
    """The clock port behind a clock pin's net, through buffers and clock gates"""
    for _ in range(200):
        driver = design.driver.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == 'port':
            return pin
        master, connections = design.insts[inst]
        net = connections.get('CLK') if design.kind(master) == 'gate' else connections.get('A')
        if net is None:
            return None
    return None


def stitch(edit, layout, chains, clocks, core_chains, scan_enable):
    work = edit.work
    work.index()
    flops = [name for name, cell in edit.created.items() if 'SCD' in work.insts[name][1] or
             'SCD' in edit.old.library.get(cell['master'], {}).get('pins', {})]
    enable_value = variable('port:' + scan_enable)
    enables = [net for net in edit.by_value[enable_value] if net in work.driver]
    added = defaultdict(int)
    log = []
    for name in sorted(flops):
        master, connections = work.insts[name]
        clock = clock_root(edit.new, edit.new.insts[edit.created[name]['source']][1]['CLK'])
        here = layout.point(name)
        options = [index for index, chain_clock in clocks.items() if chain_clock == clock]
        if not options:
            raise RuntimeError(f'no scan chain on clock {clock} for {name}')
        if clock != 'fabric_clk':
            shortest = min(len(chains[index]) for index in options)
            options = [index for index in options if len(chains[index]) <= shortest]
        best = None
        for index in options:
            for position, flop in enumerate(chains[index][:-1]):
                there = layout.point(flop)
                if there is None:
                    continue
                distance = abs(there[0] - here[0]) + abs(there[1] - here[1])
                if best is None or distance < best[0]:
                    best = (distance, index, position)
        _, index, position = best
        successor = chains[index][position + 1]
        shift_net = work.insts[successor][1]['SCD']
        out_net = connections['Q'] if 'Q' in connections else None
        if out_net is None:
            out_net = edit.fresh(name.split('$')[0] + '_q', 'net')
            edit.new_nets.add(out_net)
            connections['Q'] = out_net
        connections['SCD'] = shift_net
        work.insts[successor][1]['SCD'] = out_net
        edit.moved[(successor, 'SCD')] = ('net', out_net)
        edit.created[name]['pins']['SCD'] = ('net', shift_net)
        nearest = min(enables, key=lambda net: (abs(layout.point(work.driver[net][0])[0] - here[0]) +
                                                abs(layout.point(work.driver[net][0])[1] - here[1]))
                      if work.driver[net][0] != 'port' else 1e9)
        connections['SCE'] = nearest
        edit.created[name]['pins']['SCE'] = ('net', nearest)
        chains[index].insert(position + 1, name)
        added[index] += 1
        log.append(f'scan: {name} into chain {index} after {chains[index][position]}')
    work.index()
    return added, log


def split_clocks(edit, layout, buffer_master):
    """Give a new clock gate with more sinks than the fanout limit a buffer for each group of sinks"""
    work = edit.work
    work.index()
    log = []
    for name, cell in list(edit.created.items()):
        if work.kind(cell['master']) != 'gate':
            continue
        net = work.insts[name][1]['GCLK']
        sinks = sorted(work.loads.get(net, []), key=lambda load: layout.point(load[0]))
        if len(sinks) <= CLOCK_FANOUT:
            continue
        groups = math.ceil(len(sinks) / CLOCK_FANOUT)
        size = math.ceil(len(sinks) / groups)
        for group in range(groups):
            members = sinks[group * size:(group + 1) * size]
            buffer = edit.fresh(f'{name.rsplit(".", 1)[0]}.eco_clock_buffer_{group}', 'cell')
            branch = edit.fresh(f'{name.rsplit(".", 1)[0]}.eco_clock_net_{group}', 'net')
            edit.new_nets.add(branch)
            edit.created[buffer] = {'master': buffer_master, 'pins': {'A': ('net', net), 'X': ('net', branch)},
                                    'source': None}
            work.insts[buffer] = [buffer_master, {'A': net, 'X': branch}]
            points = [layout.point(load[0]) for load in members]
            layout.where[buffer] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            for inst, pin in members:
                work.insts[inst][1][pin] = branch
            log.append(f'clock: {buffer} drives {len(members)} sinks of {name}')
    work.index()
    return log


def tcl_name(name):
    """A name as the database holds it, with the brackets of bus bits escaped, in Tcl braces"""
    return '{' + name.replace('[', '\\[').replace(']', '\\]') + '}'


def write_tcl(path, edit, layout, removed, old):
    work = edit.work
    lines = ['# Generated by eco/netlist_diff.py from the 1.0 netlist and the new synthesis; do not edit', '',
             'set block [ord::get_db_block]', 'set db [ord::get_db]',
             'set dbu [$block getDbUnitsPerMicron]', '']
    lines.append('# Create the new nets')
    used = set()
    for name in edit.created:
        used.update(work.insts[name][1].values())
    for (inst, pin), _ in edit.moved.items():
        if inst in work.insts:
            used.add(work.insts[inst][1][pin])
    for net in sorted(edit.new_nets & used):
        lines.append(f'odb::dbNet_create $block {tcl_name(net)}')
    lines.append('')
    lines.append('# Create and place the new cells')
    for name, cell in edit.created.items():
        x, y = layout.where[name]
        lines.append(f'set inst [odb::dbInst_create $block [$db findMaster {cell["master"]}] {tcl_name(name)}]')
        lines.append(f'$inst setLocation [expr {{round({x:.3f} * $dbu)}}] [expr {{round({y:.3f} * $dbu)}}]')
        lines.append('$inst setPlacementStatus PLACED')
        for pin, net in sorted(work.insts[name][1].items()):
            lines.append(f'[$inst findITerm {pin}] connect [$block findNet {tcl_name(net)}]')
    lines.append('')
    lines.append('# Move the pins of old cells to their new nets')
    for (inst, pin), _ in sorted(edit.moved.items()):
        if inst not in work.insts or inst in edit.created:
            continue
        net = work.insts[inst][1][pin]
        if old.insts.get(inst, [None, {}])[1].get(pin) == net:
            continue
        lines.append(f'set iterm [[$block findInst {tcl_name(inst)}] findITerm {pin}]')
        lines.append('$iterm disconnect')
        lines.append(f'$iterm connect [$block findNet {tcl_name(net)}]')
    lines.append('')
    lines.append('# Lists for the layout script')
    touched = set()
    for (inst, pin), _ in edit.moved.items():
        if inst in work.insts:
            touched.add(work.insts[inst][1][pin])
            previous = old.insts.get(inst, [None, {}])[1].get(pin)
            if previous:
                touched.add(previous)
    for name in removed:
        touched.update(old.insts[name][1].values())
    moved = [f'{inst}/{pin}' for (inst, pin) in sorted(edit.moved) if inst not in edit.created]
    lines.append('set eco_new_cells {' + ' '.join(tcl_name(name) for name in edit.created) + '}')
    lines.append('set eco_removed_cells {' + ' '.join(tcl_name(name) for name in removed) + '}')
    lines.append('set eco_moved_pins {' + ' '.join(tcl_name(name) for name in moved) + '}')
    lines.append('set eco_touched_nets {' + ' '.join(tcl_name(name) for name in sorted(touched)) + '}')
    lines.append('')
    lines.append('# Remove the old cells that drive nothing any more')
    nets = set()
    for name in removed:
        nets.update(old.insts[name][1].values())
        lines.append(f'odb::dbInst_destroy [$block findInst {tcl_name(name)}]')
    lines.append('')
    lines.append('# Remove the nets that are left without pins')
    for net in sorted(nets):
        lines.append(f'set net [$block findNet {tcl_name(net)}]')
        lines.append('if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} '
                     '{ odb::dbNet_destroy $net }')
    open(path, 'w').write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='netlist of the routed layout')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed layout')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro-lef', nargs='*', default=[])
    parser.add_argument('--chains', required=True, help='scan chain order of the routed layout')
    parser.add_argument('--scan-swap', nargs='+', required=True, help='pairs of plain and scan flop masters')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--clock-buffer', default='sg13g2_buf_8')
    parser.add_argument('--ignore', nargs='*', default=[r'port:scan_out\[\d+\]'],
                        help='sinks that scan changes, as regular expressions')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--chains-out', required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = read_liberty(args.liberty)
    macros = read_lef_pins(args.macro_lef)
    old = Design(*read_netlist(args.old), library, macros)
    new = Design(*read_netlist(args.new), library, macros)
    old.index()
    new.index()
    if set(old.ports) != set(new.ports):
        raise SystemExit('FAIL the two netlists have different ports')
    print(f'ECO diff: old netlist {len(old.insts)} cells, new synthesis {len(new.insts)} cells', flush=True)
    swap = dict(zip(args.scan_swap[0::2], args.scan_swap[1::2]))
    log = []

    edit = Edit(old, new, swap, args.ignore)
    wrong = edit.mismatches()
    # Every sink that a new register reaches changes, even where the random words do not show it
    sources = []
    for name in edit.new_only:
        master, connections = new.insts[name]
        sources.extend(net for pin, net in connections.items() if new.pin_direction(master, pin) == 'output')
    reached = fanout_nets(new, sources)
    for key, net in new.sinks().items():
        if net in reached and key not in wrong and not any(re.fullmatch(pattern, key) for pattern in args.ignore):
            wrong.append(key)
    changed = [key for key in wrong if key in edit.work.sinks()]
    added = [key for key in wrong if key not in edit.work.sinks()]
    print(f'ECO diff: {len(changed)} old sinks differ, {len(added)} sinks are new', flush=True)
    log.append(f'old sinks that differ: {len(changed)}')
    log.extend('  ' + key for key in changed)
    dead_before = dead_cells(old)

    remaining = edit.substitute(changed, log, least=2)
    remaining, patched = edit.patch([key for key in remaining if key in edit.work.sinks()], log, limit=8)
    print(f'ECO diff: {patched} sinks patched by one gate after their old net', flush=True)
    edit.create_registers()
    edit.rebuild([key for key in remaining if key in edit.work.sinks()])
    edit.install()
    edit.refresh()
    wrong = edit.mismatches()
    if wrong:
        raise SystemExit(f'FAIL {len(wrong)} sinks still differ after the edit, such as {wrong[:5]}')
    removed = edit.sweep(dead_before)
    edit.refresh()

    layout = Layout(edit, read_def_locations(args.def_file), old)
    layout.place()
    chosen = layout.choose()
    edit.refresh()
    log.extend(split_clocks(edit, layout, args.clock_buffer))
    chains, clocks = read_chains(args.chains)
    stitched, scan_log = stitch(edit, layout, chains, clocks, None, args.scan_enable)
    log.extend(scan_log)
    edit.refresh()
    wrong = edit.mismatches()
    if wrong:
        raise SystemExit(f'FAIL {len(wrong)} sinks differ after placement and scan, such as {wrong[:5]}')

    write_tcl(args.tcl, edit, layout, removed, old)
    with open(args.chains_out, 'w') as handle:
        for index in sorted(chains):
            handle.write(f'chain {index} {clocks[index]} {len(chains[index])}\n')
            for position, flop in enumerate(chains[index]):
                handle.write(f'{index} {position} {flop}\n')
    masters = defaultdict(int)
    for cell in edit.created.values():
        masters[cell['master']] += 1
    moved_old = sorted(f'{inst}/{pin}' for inst, pin in edit.moved if inst not in edit.created)
    report = {
        'cells_added': len(edit.created),
        'registers_added': sorted(name for name, cell in edit.created.items() if edit.work.kind(cell['master']) == 'seq'),
        'clock_gates_added': sorted(name for name, cell in edit.created.items() if edit.work.kind(cell['master']) == 'gate'),
        'masters_added': dict(sorted(masters.items())),
        'cells_removed': sorted(removed),
        'removed_masters': dict(sorted(defaultdict(int, {m: sum(1 for r in removed if old.insts[r][0] == m)
                                                          for m in {old.insts[r][0] for r in removed}}).items())),
        'substitutions': [{'old_net': o, 'new_net': n, 'loads': l} for o, n, l in edit.substitutions],
        'old_pins_moved': moved_old,
        'pins_on_old_nets': chosen,
        'scan_added': {str(index): count for index, count in sorted(stitched.items())},
        'chain_lengths': {str(index): len(chains[index]) for index in sorted(chains)},
        'log': log,
    }
    json.dump(report, open(args.report, 'w'), indent=1)
    print(f'ECO diff: {len(edit.created)} cells added ({len(report["registers_added"])} registers, '
          f'{len(report["clock_gates_added"])} clock gates), {len(removed)} removed, '
          f'{len(edit.substitutions)} old nets re-driven, {len(moved_old)} old pins moved')
    print('ECO diff: every sink of the new synthesis agrees on random words')


if __name__ == '__main__':
    main()
