#!/usr/bin/env python3
# Check of the hand-off views

import argparse
import bisect
import fnmatch
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
SUPPLY_PINS = ("VDD", "VSS")
EDGE_SLACK = 0.001

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def digest(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()


# LEF

def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    section = layer = pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": None, "direction": None, "shapes": [], "antenna": []}
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "END" and section == "pin" and words[1:] == [pin]:
                section = None
            elif section == "pin" and words[0] in ("USE", "DIRECTION"):
                pins[pin][words[0].lower()] = words[1]
            elif section == "pin" and words[0].startswith("ANTENNA"):
                pins[pin]["antenna"].append(" ".join(words))
            elif section and words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif section and words[0] == "RECT":
                try:
                    rect = tuple(float(value) for value in words[1:5])
                except ValueError:
                    stop(f"{path}:{number}: unreadable RECT")
                if section == "pin":
                    pins[pin]["shapes"].append((layer, rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
    if size is None or not pins:
        stop(f"{path}: no SIZE or no pins")
    return size, pins, obstructions


def open_area(rects, box):
    # Sweep the block in slabs between rectangle edges and add up what no rectangle covers
    xs = sorted({box[0], box[2]} | {x for rect in rects for x in (rect[0], rect[2]) if box[0] < x < box[2]})
    area = 0.0
    gaps = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= middle <= rect[2])
        reached = box[1]
        for low, high in spans + [(box[3], box[3])]:
            if low > reached:
                area += (right - left) * (low - reached)
                gaps.append((left, reached, right, low))
            reached = max(reached, high)
    return area, gaps


def edge_of(rect, size):
    width, height = size
    edges = []
    if rect[0] <= EDGE_SLACK:
        edges.append("West")
    if rect[2] >= width - EDGE_SLACK:
        edges.append("East")
    if rect[1] <= EDGE_SLACK:
        edges.append("South")
    if rect[3] >= height - EDGE_SLACK:
        edges.append("North")
    return edges


def check_wiring(layout):
    # The abstract takes TopMetal1 from the supply nets alone, so signal wiring there would be missed
    counts = {"signal": 0, "supply": 0}
    section = None
    with open(layout) as lines:
        for line in lines:
            if line.startswith(("NETS", "SPECIALNETS")):
                section = "signal" if line.startswith("NETS") else "supply"
            elif line.startswith("END"):
                section = None
            elif section == "signal" and re.search(r"\bTopMetal[12]\b", line):
                counts["signal"] += 1
            elif section == "supply" and re.search(rf"\b{FREE_LAYER}\b", line):
                counts["supply"] += 1
    print(f"Obstructions: {counts['signal']} signal wires on {SUPPLY_LAYER} or {FREE_LAYER} and "
          f"{counts['supply']} supply wires on {FREE_LAYER} in {layout}")
    if counts["signal"] or counts["supply"]:
        fail(f"the final DEF has wiring above {SIGNAL_LAYERS[-1]} that the abstract does not show")


def check_reference(size, pins, obstructions, path):
    # A change that keeps the abstract lets the chip keep its own layout, and only antenna figures may move
    print("== abstract against the earlier release")
    reference_size, reference_pins, reference_obstructions = read_lef(path)
    if size != reference_size:
        fail(f"the block is {size[0]} x {size[1]} um, {path} gives {reference_size[0]} x {reference_size[1]} um")
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    common = sorted(set(pins) & set(reference_pins))
    if missing:
        fail(f"{len(missing)} pins of {path} are missing, the first {missing[0]}")
    if extra:
        fail(f"{len(extra)} pins are not in {path}, the first {extra[0]}")

    def outline(pin):
        return pin["use"], pin["direction"], sorted(pin["shapes"])

    moved = [name for name in common if outline(pins[name]) != outline(reference_pins[name])]
    print(f"Pins: {len(common)} pins compared with {path}, {len(moved)} differ in use, direction or shapes")
    if moved:
        fail(f"{len(moved)} pins differ from {path}: {' '.join(moved[:10])}")

    layers = sorted(set(obstructions) | set(reference_obstructions))
    changed = [layer for layer in layers
               if sorted(obstructions.get(layer, [])) != sorted(reference_obstructions.get(layer, []))]
    rectangles = sum(len(rects) for rects in obstructions.values())
    print(f"Obstructions: {rectangles} rectangles on {len(layers)} layers compared with {path}, "
          f"{len(changed)} layers differ")
    if changed:
        fail(f"the obstructions on {', '.join(changed)} differ from {path}")

    figures = [name for name in common if sorted(pins[name]["antenna"]) != sorted(reference_pins[name]["antenna"])]
    print(f"Antenna: figures of {len(figures)} of {len(common)} pins differ from {path}"
          + (f": {' '.join(figures)}" if figures else ""))
    for name in figures:
        before = antenna_figures(reference_pins[name])
        after = antenna_figures(pins[name])
        changes = [f"{key} {before.get(key, 'none')} to {after.get(key, 'none')}"
                   for key in sorted(set(before) | set(after)) if before.get(key) != after.get(key)]
        print(f"Antenna: {name}: {', '.join(changes)}")


def antenna_figures(pin):
    # Key each figure by its name and layer
    figures = {}
    for line in pin["antenna"]:
        words = line.split()
        key = " ".join(words[:1] + words[2:])
        figures[key] = " ".join(filter(None, [figures.get(key), " ".join(words[1:2])]))
    return figures


# Integration notes

def read_tables(path):
    sections = {}
    with open(path) as document:
        lines = document.read().splitlines()
    title = None
    number = 0
    while number < len(lines):
        line = lines[number]
        if number + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[number + 1]) and line.strip():
            title = line.strip()
            sections.setdefault(title, [])
            number += 2
            continue
        if title and re.fullmatch(r"=+( +=+)+ *", line):
            spans = [match.span() for match in re.finditer(r"=+", line)]
            rows = []
            number += 1
            borders = 1
            while number < len(lines) and borders < 3:
                row = lines[number]
                if re.fullmatch(r"=+( +=+)+ *", row):
                    borders += 1
                elif row.strip():
                    cells = []
                    for index, (start, _) in enumerate(spans):
                        stop_at = spans[index + 1][0] if index + 1 < len(spans) else len(row)
                        cells.append(row[start:stop_at].strip())
                    rows.append(cells)
                number += 1
            sections[title].append(rows)
            continue
        number += 1
    return sections


def find_table(sections, title, header):
    for rows in sections.get(title, []):
        if rows and rows[0][: len(header)] == header:
            return rows[1:]
    stop(f"no table with the columns {', '.join(header)} in the section {title} of the integration notes")


def check_pins(size, pins, sections):
    print("== pins on the edges")
    patterns = {}
    for edge, ports in find_table(sections, "Pins", ["Edge", "Ports"]):
        names = re.findall(r"``([^`]+)``", ports)
        if not names:
            stop(f"no port names in the row {edge} of the pin table")
        patterns[edge] = names
    layers = {}
    counts = {}
    for edge, layer, count in find_table(sections, "Hand-off views", ["Edge", "Pin layer", "Pins"]):
        layers[edge] = layer
        counts[edge] = int(count)
    if set(layers) != set(patterns):
        fail(f"the pin table names the edges {sorted(patterns)}, the layer table {sorted(layers)}")

    matched = {(edge, pattern): 0 for edge, names in patterns.items() for pattern in names}
    found = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        owners = [(edge, pattern) for edge, names in patterns.items() for pattern in names
                  if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern)]
        if len(owners) != 1:
            fail(f"pin {name} matches {len(owners)} rows of the pin table")
            continue
        edge = owners[0][0]
        matched[owners[0]] += 1
        sides = {side for _, rect in pin["shapes"] for side in edge_of(rect, size) or ["none"]}
        used = {layer for layer, _ in pin["shapes"]}
        if sides != {edge}:
            fail(f"pin {name} lies on {', '.join(sorted(sides))}, the notes put it on {edge}")
        if used != {layers.get(edge)}:
            fail(f"pin {name} is on {', '.join(sorted(used))}, the notes put the {edge} pins on {layers.get(edge)}")
        for layer in used:
            found[(edge, layer)] = found.get((edge, layer), 0) + 1
    for (edge, pattern), count in matched.items():
        if count == 0:
            fail(f"no pin matches {pattern} of the {edge} row")
    for edge in patterns:
        seen = found.get((edge, layers.get(edge)), 0)
        print(f"Pins: {edge:5} {layers.get(edge)} {seen:4} pins, notes {counts.get(edge)}")
        if seen != counts.get(edge):
            fail(f"{seen} pins on {layers.get(edge)} on the {edge} edge, the notes give {counts.get(edge)}")
    for (edge, layer), count in sorted(found.items()):
        if layer != layers.get(edge):
            print(f"Pins: {edge:5} {layer} {count:4} pins on the wrong layer")


def check_obstructions(size, pins, obstructions):
    print("== obstructions")
    block = (0.0, 0.0) + size
    for layer in SIGNAL_LAYERS:
        rects = obstructions.get(layer, [])
        area, gaps = open_area(rects, block)
        print(f"Obstructions: {layer:9} {len(rects):6} rectangles, {area:10.1f} um2 open")
        if area > 0.0:
            largest = max(gaps, key=lambda gap: (gap[2] - gap[0]) * (gap[3] - gap[1]))
            fail(f"{layer} is open over {area:.1f} um2 of the block, the largest gap is {largest}")

    straps = []
    for name in SUPPLY_PINS:
        if name not in pins:
            fail(f"no supply pin {name}")
            continue
        shapes = pins[name]["shapes"]
        columns = [rect for layer, rect in shapes if layer == SUPPLY_LAYER]
        if len(columns) != len(shapes):
            fail(f"{name} has {len(shapes) - len(columns)} shapes off {SUPPLY_LAYER}")
        straps += [(name, rect) for rect in columns]
        print(f"Obstructions: {name} has {len(columns)} {SUPPLY_LAYER} straps")
    outside = [rect for rect in obstructions.get(SUPPLY_LAYER, [])
               if not any(strap[0] <= rect[0] and rect[2] <= strap[2] for _, strap in straps)]
    print(f"Obstructions: {SUPPLY_LAYER} {len(obstructions.get(SUPPLY_LAYER, []))} rectangles, "
          f"{len(outside)} of them off the supply straps")
    if outside:
        fail(f"{len(outside)} {SUPPLY_LAYER} obstructions lie off the supply straps, the first {outside[0]}")
    columns = sorted(rect for _, rect in straps)
    if columns:
        gaps = [right[0] - left[2] for left, right in zip(columns, columns[1:])]
        narrowest = min(gaps) if gaps else 0.0
        print(f"Obstructions: {SUPPLY_LAYER} straps {narrowest:.2f} um apart at the narrowest")
    signal_tops = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")
                   and any(layer not in SIGNAL_LAYERS for layer, _ in pin["shapes"])]
    if signal_tops:
        fail(f"{len(signal_tops)} signal pins have shapes above {SIGNAL_LAYERS[-1]}, the first {signal_tops[0]}")
    known = SIGNAL_LAYERS + [SUPPLY_LAYER]
    others = {layer for layer in obstructions if layer not in known}
    others |= {layer for pin in pins.values() for layer, _ in pin["shapes"] if layer not in known}
    if others:
        fail(f"shapes on {', '.join(sorted(others))}, where the block must have none")
    else:
        print(f"Obstructions: no shapes on {FREE_LAYER} or on other layers")


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]$]+|[(){}:;,]')


def parse_liberty(path):
    with open(path) as liberty:
        text = liberty.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                node["attrs"][name] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"][name] = values
            else:
                raise ValueError(f"{path}: unexpected {tokens[position]} after {name}")
        return node

    try:
        root = group("root", [])
    except (IndexError, ValueError) as error:
        stop(f"{path}: cannot parse ({error})")
    libraries = [node for node in root["groups"] if node["kind"] == "library"]
    if len(libraries) != 1:
        stop(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


class Table:
    def __init__(self, node, templates):
        template = templates.get(node["args"][0] if node["args"] else "scalar", {})
        self.variables = [template.get(f"variable_{index}") for index in (1, 2)]
        self.axes = []
        for index in (1, 2):
            axis = node["attrs"].get(f"index_{index}", template.get(f"index_{index}"))
            if axis is not None:
                self.axes.append(numbers(axis))
        self.values = numbers(node["attrs"]["values"])

    def at(self, **point):
        if not self.axes:
            return self.values[0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, point[self.variables[0]])
        columns = len(self.axes[1])
        rows = [self.values[row * columns:(row + 1) * columns] for row in range(len(self.axes[0]))]
        across = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in rows]
        return interpolate(self.axes[0], across, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    left, right = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - left) / (right - left)


def templates_of(library):
    return {node["args"][0]: node["attrs"] for node in library["groups"] if node["kind"] == "lu_table_template"}


def view_pins(library):
    templates = templates_of(library)
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    if len(cells) != 1:
        stop(f"the view holds {len(cells)} cells")
    pins = {}
    nodes = list(cells[0]["groups"])
    while nodes:
        node = nodes.pop()
        if node["kind"] == "bus":
            nodes += node["groups"]
            continue
        if node["kind"] != "pin":
            continue
        arcs = []
        for timing in node["groups"]:
            if timing["kind"] != "timing":
                continue
            tables = {table["kind"]: Table(table, templates) for table in timing["groups"]}
            arcs.append((timing["attrs"].get("related_pin"), timing["attrs"].get("timing_type"), tables))
        pins[node["args"][0]] = {
            "direction": node["attrs"].get("direction"),
            "capacitance": float(node["attrs"].get("capacitance", 0.0)),
            "arcs": arcs,
        }
    return pins


def driver(library, cell_name, pin_name):
    templates = templates_of(library)
    for cell in library["groups"]:
        if cell["kind"] == "cell" and cell["args"] == [cell_name]:
            for pin in cell["groups"]:
                if pin["kind"] == "pin" and pin["args"] == [pin_name]:
                    timing = [group for group in pin["groups"] if group["kind"] == "timing"][0]
                    return {table["kind"]: Table(table, templates) for table in timing["groups"]}
    stop(f"no {cell_name}/{pin_name} in the cell Liberty")


def drive(tables, load):
    # The timer counts a driving cell's delay above its delay into no load, from an ideal input edge
    delays = []
    for capacitance in (load, 0.0):
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
        delays.append(max(tables[kind].at(**point) for kind in ("cell_rise", "cell_fall")))
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
    slew = max(tables[kind].at(**point) for kind in ("rise_transition", "fall_transition"))
    return delays[0] - delays[1], slew


# Sign-off facts

def read_facts(path):
    facts = {"period": {}, "uncertainty": {}, "reference": {}, "input": {}, "output": {}, "driver": {},
             "load": {}, "ports": {}, "ends": {}, "starts": {}, "derate": {"-early": 1.0, "-late": 1.0},
             "bounded": set()}
    rows = []
    with open(path) as table:
        for line in table:
            rows.append(line.rstrip("\n").split("\t"))
    ports = {row[1]: row for row in rows if row[0] == "port" and len(row) > 5}
    for number, row in enumerate(rows, 1):
        try:
            read_fact(facts, ports, row)
        except (IndexError, ValueError):
            stop(f"{path}:{number}: unreadable line")
    if not facts["period"] or not facts["ports"] or not facts["reference"]:
        stop(f"{path}: no clocks, ports or reference latencies")
    return facts


def read_fact(facts, ports, row):
    kind = row[0]
    if kind == "clock":
        facts["period"][row[1]] = float(row[2])
    elif kind == "reference":
        facts["reference"][row[1]] = float(row[3])
    elif kind == "port":
        facts["ports"][row[1]] = {"direction": row[2], "tied": row[3] == "1", "constant": row[4] == "1",
                                  "clock": row[5] == "1"}
    elif kind == "slack" and row[1] == "max":
        slack = float(row[4])
        if row[3] == "1":
            facts["ends"][row[5]] = min(facts["ends"].get(row[5], slack), slack)
        if row[6] in ports and ports[row[6]][2] == "input":
            facts["starts"][row[6]] = min(facts["starts"].get(row[6], slack), slack)
    elif kind == "sdc":
        command = row[1]
        targets = [word.split(":", 1)[1] for word in row[2:] if word.startswith("ports:")]
        if command == "set_clock_uncertainty" and "-setup" in row:
            facts["uncertainty"][row[-1]] = float(row[row.index("-setup") + 1])
        elif command in ("set_input_delay", "set_output_delay") and "-min" not in row:
            clock = row[row.index("-clock") + 1].split(":", 1)[1]
            side = "input" if command == "set_input_delay" else "output"
            for port in targets:
                facts[side].setdefault(port, {})[clock] = float(row[2])
        elif command == "set_driving_cell":
            for port in targets:
                facts["driver"][port] = (row[row.index("-lib_cell") + 1], row[row.index("-pin") + 1])
        elif command == "set_timing_derate":
            side = "-early" if "-early" in row else "-late"
            facts["derate"][side] = float(row[-1])
        elif command == "set_max_delay" and "-through" in row:
            # A bound between two clocks through a port lives in the constraints view, not in the arcs
            clocks = [word for word in row[2:] if word.startswith("clocks:")]
            if len(set(clocks)) == 2:
                facts["bounded"].update(targets)
        elif command == "set_load":
            # write_sdc gives loads in fF
            for port in targets:
                facts["load"][port] = float(row[3]) / 1000.0


def check_timing(views, top, out, modes, corners, layout, tolerance, kit, constraints_name, output_pessimism=0.0):
    print("== timing views against the sign-off run")
    report_path = os.path.join(out, "report.json")
    if not os.path.exists(report_path):
        fail(f"no sign-off report {report_path}, so the timing views are not compared")
        return
    with open(report_path) as report:
        inputs = json.load(report).get("inputs", {})
    # The run of a changed layout also read the start layout, so match the path itself
    layouts = [value for key, value in inputs.items() if os.path.normpath(key) == os.path.normpath(layout)]
    if layouts != [digest(layout)]:
        fail(f"the sign-off run in {out} is of another layout than {layout}")

    for mode in modes:
        constraints = os.path.join(views, f"{top}_{mode}.sdc")
        known = inputs.get(constraints_name.format(top=top, mode=mode))
        if known != digest(constraints):
            fail(f"the sign-off run used other {mode} constraints than {constraints}")
        for corner in corners:
            view = os.path.join(views, f"{top}_{mode}_{corner}.lib")
            found = glob.glob(os.path.join(out, "timing", mode, f"{corner}_*", "sta.tsv"))
            if not os.path.exists(view):
                fail(f"no view {view}")
                continue
            if len(found) != 1:
                fail(f"{len(found)} sign-off timing runs of {mode} at {corner} in {out}")
                continue
            compare(view, found[0], mode, corner, tolerance, kit, output_pessimism)


def compare(view, facts_path, mode, corner, tolerance, kit, output_pessimism=0.0):
    facts = read_facts(facts_path)
    full_corner = os.path.basename(os.path.dirname(facts_path))
    cells = parse_liberty(os.path.join(kit, f"sg13g2_stdcell_{full_corner}.lib"))
    pins = view_pins(parse_liberty(view))
    early = facts["derate"]["-early"]
    late = facts["derate"]["-late"]
    drivers = {}

    def port_drive(port):
        cell = facts["driver"].get(port)
        if cell is None:
            return 0.0, 0.0
        if cell not in drivers:
            drivers[cell] = driver(cells, *cell)
        return drive(drivers[cell], pins[port]["capacitance"] + facts["load"].get(port, 0.0))

    clock_drive = {clock: port_drive(clock) for clock in facts["period"]}
    compared = []
    skipped = {"clocks or constants": 0, "without budget": 0, "without path": 0, "start no path at sign-off": 0,
               "bounded across the clocks at sign-off": 0}
    for port, fact in sorted(facts["ports"].items()):
        if fact["clock"] or fact["constant"] or fact["tied"]:
            skipped["clocks or constants"] += 1
            continue
        if port not in pins:
            fail(f"{mode} {corner}: port {port} is missing from the view")
            continue
        direction = fact["direction"]
        budgets = facts[direction].get(port, {})
        signoff = facts["ends" if direction == "output" else "starts"].get(port)
        kinds = ("rising_edge",) if direction == "output" else ("setup_rising",)
        expected = []
        for clock, budget in budgets.items():
            arcs = [tables for related, kind, tables in pins[port]["arcs"] if related == clock and kind in kinds]
            if not arcs:
                continue
            period = facts["period"][clock] - facts["uncertainty"].get(clock, 0.0)
            reference = facts["reference"][clock]
            clock_delay, clock_slew = clock_drive[clock]
            if direction == "output":
                # The reference latency is the midpoint of early and late, which with the reconvergence credit
                # stands for the early capture at the reference register
                point = {"input_net_transition": clock_slew,
                         "total_output_net_capacitance": facts["load"].get(port, 0.0)}
                figure = max(table.at(**point) for tables in arcs for kind, table in tables.items()
                             if kind in ("cell_rise", "cell_fall"))
                slack = period + reference - budget - late * clock_delay - figure
                # The reconvergence credit covers only the clock path that the launching register shares
                # with the reference register, so sign-off may take up to the early reference latency
                floor = slack - reference * (1 - early / ((early + late) / 2))
            else:
                data_delay, data_slew = port_drive(port)
                point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
                figure = max(table.at(**point) for tables in arcs for kind, table in tables.items()
                             if kind in ("rise_constraint", "fall_constraint"))
                launch = reference * late / ((early + late) / 2)
                slack = period - budget - launch - late * data_delay + early * clock_delay - figure
                floor = slack
            expected.append((slack, clock, figure, budget, floor))
        if not budgets:
            skipped["without budget"] += 1
        elif not expected and signoff is None:
            skipped["without path"] += 1
        elif not expected:
            fail(f"{mode} {corner}: {port} has a sign-off slack of {signoff:.3f} ns and no arc in the view")
        elif signoff is None:
            skipped["start no path at sign-off"] += 1
        elif direction == "input" and port in facts["bounded"] and min(expected)[0] - signoff > tolerance:
            skipped["bounded across the clocks at sign-off"] += 1
        else:
            slack, clock, figure, budget, floor = min(expected)
            # An output within the credit's range counts as agreeing at the range's nearer end
            difference = slack - signoff
            if direction == "output" and floor - tolerance <= signoff < slack:
                difference = min(difference, max(floor - signoff, 0.0))
            compared.append((difference, port, direction, clock, figure, budget, slack, signoff))

    outputs = [entry for entry in compared if entry[2] == "output"]
    inputs = [entry for entry in compared if entry[2] == "input"]
    # The sign-off facts give an input's slack only at the ends where it is the worst start, so a view slack
    # below that figure is expected where another start is worse at the input's own worst end
    covered = [entry for entry in inputs if entry[0] >= -tolerance]
    print(f"Timing {mode} {corner}: {len(outputs)} outputs and {len(inputs)} inputs compared, "
          + ", ".join(f"{count} {reason}" for reason, count in skipped.items() if count))
    for clock, (delay, slew) in sorted(clock_drive.items()):
        print(f"Timing {mode} {corner}: {clock} port driven with {delay:.3f} ns and a slew of {slew:.3f} ns")
    for label, entries in (("outputs", outputs), ("inputs", covered)):
        if not entries:
            fail(f"{mode} {corner}: no {label} compared")
            continue
        difference, port, direction, clock, figure, budget, slack, signoff = max(entries, key=lambda entry: abs(entry[0]))
        figure_name = "clock to output" if direction == "output" else "setup"
        print(f"Timing {mode} {corner}: {label} worst difference {difference:+.3f} ns at {port} ({figure_name} "
              f"{figure:.3f} ns, budget {budget:.3f} ns on {clock}, slack {slack:.3f} ns from the view, "
              f"{signoff:.3f} ns at sign-off)")
    hidden = sorted((entry for entry in inputs if entry[0] < -tolerance), key=lambda entry: entry[0])
    if hidden:
        print(f"Timing {mode} {corner}: {len(hidden)} inputs have less slack in the view than on the paths that "
              f"sign-off lists from them, the most {hidden[0][0]:+.3f} ns at {hidden[0][1]}")
    if len(covered) < len(inputs) / 2:
        fail(f"{mode} {corner}: only {len(covered)} of {len(inputs)} inputs agree with the sign-off run")
    # An output that the view gives less slack than sign-off, by no more than the allowance, is safe for the chip
    pessimistic = [entry for entry in outputs if -tolerance - output_pessimism <= entry[0] < -tolerance]
    if pessimistic:
        worst = min(pessimistic, key=lambda entry: entry[0])
        print(f"Timing {mode} {corner}: {len(pessimistic)} outputs have less slack in the view than at sign-off, "
              f"within the allowance of {output_pessimism:.3f} ns, the most {worst[0]:+.3f} ns at {worst[1]}")
    beyond = [entry for entry in outputs if abs(entry[0]) > tolerance and entry not in pessimistic]
    beyond += [entry for entry in inputs if entry[0] > tolerance]
    for entry in sorted(beyond, key=lambda entry: -abs(entry[0]))[:10]:
        fail(f"{mode} {corner}: {entry[1]} differs by {entry[0]:+.3f} ns from the sign-off slack of {entry[7]:.3f} ns")
    if len(beyond) > 10:
        fail(f"{mode} {corner}: {len(beyond) - 10} more ports differ by more than {tolerance:.3f} ns")


# Netlist

def check_netlist(views, top, build, hook, log):
    print("== netlist view against the RTL")
    netlist = os.path.join(views, f"{top}.v")
    stages = os.path.join(build, "synth", "stages")
    for path in (netlist, stages):
        if not os.path.exists(path):
            stop(f"no {path}")
    # The hook takes the build folder, for the synthesis stages that guide the proof, then the netlist
    # and a working folder of its own
    work = os.path.join(build, "views_equiv")
    print(f"Netlist: running {hook} on {netlist}")
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(hook) + [build, netlist, work], stdout=output,
                                stderr=subprocess.STDOUT).returncode
    with open(log) as output:
        lines = [line.strip() for line in output if line.strip()]
    print(f"Netlist: {lines[-1] if lines else 'no output'}, log in {log}")
    if status != 0:
        fail(f"the views netlist is not proven equal to the RTL (exit code {status})")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the notes and the sign-off run")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--top", default="vertex_selector")
    parser.add_argument("--notes", required=True, help="integration notes in reStructuredText")
    parser.add_argument("--reference-lef", help="abstract of an earlier release, whose pins and obstructions must stay")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF that the views come from")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--tolerance", type=float, default=0.05, help="ns")
    parser.add_argument("--output-pessimism", type=float, default=0.0,
                        help="ns beyond the tolerance by which an output may have less slack in the view than at sign-off")
    parser.add_argument("--constraints", default="constraints/{top}.{mode}.sdc",
                        help="constraint file of each mode that the sign-off run read, with {top} and {mode}")
    parser.add_argument("--kit-liberty", required=True, help="folder of the cell Liberty files")
    parser.add_argument("--equivalence", help="equivalence hook, which takes a build folder")
    parser.add_argument("--build", help="build folder with the synthesis stages")
    parser.add_argument("--equivalence-log", help="log of the equivalence run")
    args = parser.parse_args()
    if args.equivalence and not (args.build and args.equivalence_log):
        stop("--equivalence needs --build and --equivalence-log")

    lef = os.path.join(args.views, f"{args.top}.lef")
    size, pins, obstructions = read_lef(lef)
    print(f"Views: {lef}, {size[0]} x {size[1]} um, {len(pins)} pins")
    sections = read_tables(args.notes)
    check_pins(size, pins, sections)
    check_obstructions(size, pins, obstructions)
    if args.reference_lef:
        check_reference(size, pins, obstructions, args.reference_lef)
    check_wiring(args.layout)
    check_timing(args.views, args.top, args.signoff, args.modes, args.corners, args.layout, args.tolerance,
                 args.kit_liberty, args.constraints, args.output_pessimism)
    if args.equivalence:
        check_netlist(args.views, args.top, args.build, args.equivalence, args.equivalence_log)
    else:
        fail("no equivalence hook given, so the views netlist is not compared with the RTL")

    if failures:
        print(f"FAIL {len(failures)} findings")
        sys.exit(1)
    print("PASS views agree with the integration notes and the sign-off run")


if __name__ == "__main__":
    main()
