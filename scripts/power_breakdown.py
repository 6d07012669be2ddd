#!/usr/bin/env python3
# Power breakdown of sign-off runs

import argparse
import collections
import json
import math
import os
import re
import statistics
import sys

BANK_FLOPS = 8
GATING_DUTY = 2 / 3
LEAF_TARGET = 8


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def read_lef(path):
    sizes = {}
    outputs = collections.defaultdict(set)
    macro = pin = None
    for line in open(need(path)):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = float(words[1]) * float(words[3])
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[macro].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = pin = None
    if not sizes:
        raise Failure(f"no cell sizes in {path}")
    return sizes, outputs


def read_def(path):
    cells = {}
    nets = {}
    section = None
    declared = {}
    net = None
    text = ""
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
            section = words[0]
            declared[section] = int(words[1])
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            cells[words[1].replace("\\", "")] = words[2]
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "")
                text = " ".join(words[2:])
            elif net is not None:
                text += " " + line.strip()
            else:
                continue
            end = re.search(r"(^|\s)[+;]", text)
            if end:
                head = text[:end.start()]
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
                    raise Failure(f"{path}:{number}: unparsed connections of net {net}")
                nets[net] = [(instance.replace("\\", ""), pin) for instance, pin in pairs]
                net = None
    for section, count in (("COMPONENTS", len(cells)), ("NETS", len(nets))):
        if declared.get(section) != count:
            raise Failure(f"{path}: {count} {section} read, {declared.get(section)} declared")
    return cells, nets


def read_power(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise Failure(f"{path}:{number}: total {total} is not the sum of its parts")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(run):
    path = need(os.path.join(run, "activity", "activity.tcl"))
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    trailer = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("foreach {objects setter}"):
            trailer = True
        if trailer:
            continue
        match = pattern.match(line)
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError):
            raise Failure(f"{path}:{number}: unparsed line {line!r}")
    return activity


def read_sram_clock_energy(run):
    energy = {}
    folder = os.path.join(run, "power")
    if not os.path.isdir(folder):
        raise Failure(f"missing folder {folder}")
    names = sorted(name for name in os.listdir(folder) if re.match(r"macro\d*\.lib$", name))
    for name in names:
        text = open(os.path.join(folder, name)).read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text)
        clock = re.search(r"pin\s*\(\s*A_CLK\s*\)(.*?)\n\s*bus\s*\(", text, re.S)
        if not cell or not clock:
            raise Failure(f"{name}: no cell or no A_CLK pin")
        states = {}
        for block in re.finditer(r'when\s*:\s*"([^"]+)";(.*?)rise_power.*?values\s*\(\s*"?([-\d.]+)"?\s*\);'
                                 r'.*?fall_power.*?values\s*\(\s*"?([-\d.]+)"?\s*\);', clock.group(1), re.S):
            state = tuple(not re.search(r"!\s*" + pin + r"\b", block.group(1))
                          for pin in ("A_MEN", "A_WEN", "A_REN"))
            states[state] = (float(block.group(3)) + float(block.group(4))) * 1e-12
        if len(states) != 8:
            raise Failure(f"{name}: {len(states)} A_CLK power states, 8 expected")
        energy[cell.group(1)] = states
    if not energy:
        raise Failure(f"no SRAM Liberty in {folder}")
    return energy


def read_duty(path):
    banks, proposals, srams = {}, {}, {}
    for number, line in enumerate(open(need(path)), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "bank" and len(fields) == 6:
                loads, changes, cycles = map(int, fields[3:])
                banks[fields[1]] = (fields[2], loads / cycles, changes / cycles, cycles)
            elif fields[0] == "proposed" and len(fields) == 5:
                proposals[fields[1]] = (fields[2], int(fields[3]) / int(fields[4]), int(fields[4]))
            elif fields[0] == "sram" and len(fields) == 12:
                counts = list(map(int, fields[2:]))
                if sum(counts[:9]) != counts[9]:
                    raise ValueError
                srams[fields[1]] = {(bool(index & 4), bool(index & 2), bool(index & 1)): count / counts[9]
                                    for index, count in enumerate(counts[:8])}
            else:
                raise ValueError
        except (ValueError, ZeroDivisionError):
            raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not banks:
        raise Failure(f"{path}: no bank counts")
    return banks, proposals, srams


def read_total(run):
    path = need(os.path.join(run, "report.json"))
    try:
        return json.load(open(path))["figures"]["power_mw"] * 1e-3
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{path}: no figures.power_mw")


def register_name(instance):
    name = re.sub(r"\$_\w+_$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(instance):
    parts = instance.split(".")[:-1]
    if not parts:
        return "top"
    if parts[0] == "u_front_end" or parts[0].startswith("g_"):
        return ".".join(parts[:2])
    return parts[0]


def cell_kind(cell):
    if cell.startswith("RM_IHPSG13_"):
        return "SRAM"
    if not cell.startswith("sg13g2_"):
        raise Failure(f"unknown cell {cell}")
    if "dfrbp" in cell:
        return "flop"
    if "lgcp" in cell:
        return "clock gate"
    if "dlygate" in cell:
        return "hold delay cell"
    if re.search(r"_(fill|decap|tie|antenna)", cell):
        return "tie, fill, antenna"
    if re.match(r"sg13g2_(buf|inv)_", cell):
        return "buffer, inverter"
    return "logic"


def driver_map(cells, nets, outputs):
    drivers = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and pin in outputs.get(cells.get(instance), ()):
                drivers[instance].append(net)
    return drivers


def trace_clock(port, cells, nets, outputs, drivers):
    # Walk from the port through buffers and gates, one level per stage
    if port not in nets:
        raise Failure(f"no net {port} in the DEF")
    buffers, gates, sinks = {}, {}, []
    front = [(port, 0, None)]
    while front:
        following = []
        for net, level, gate in front:
            for instance, pin in nets.get(net, []):
                if instance == "PIN" or pin in outputs.get(cells[instance], ()):
                    continue
                cell = cells[instance]
                kind = cell_kind(cell)
                if kind == "buffer, inverter":
                    buffers[instance] = {"level": level, "gate": gate, "parent": net, "loads": []}
                    following += [(output, level + 1, gate) for output in drivers[instance]]
                elif kind == "clock gate" and pin == "CLK":
                    gates[instance] = {"level": level, "gate": gate, "parent": net}
                    following += [(output, level + 1, instance) for output in drivers[instance]]
                elif kind == "tie, fill, antenna":
                    continue
                else:
                    sinks.append((instance, pin, kind, net, level, gate))
        front = following

    # Give each buffer its loads
    by_net = collections.defaultdict(lambda: {"sinks": [], "gates": [], "children": []})
    for sink in sinks:
        by_net[sink[3]]["sinks"].append(sink)
    for name, gate in gates.items():
        by_net[gate["parent"]]["gates"].append(name)
    for name, child in buffers.items():
        by_net[child["parent"]]["children"].append(name)
    for instance, info in buffers.items():
        for field in ("sinks", "gates", "children"):
            info[field] = [load for net in drivers[instance] for load in by_net[net][field]]
    return buffers, gates, sinks


def analyse(label, run, def_path, lef, duty):
    sizes, outputs = lef
    cells, nets = read_def(def_path)
    power = read_power(run)
    activity = read_activity(run)
    sram_energy = read_sram_clock_energy(run)
    banks_measured, proposals, sram_states = duty
    total = sum(row[4] for row in power.values())
    reported = read_total(run)
    print(f"{label}: {len(power)} instances, {total * 1e3:.3f} mW, {reported * 1e3:.3f} mW in the run's report")
    if abs(total - reported) > 1e-6:
        raise Failure(f"{label}: instances add up to {total * 1e3:.4f} mW, the report has {reported * 1e3:.4f} mW")
    if set(power) != set(cells):
        missing = sorted(set(cells) ^ set(power))[:3]
        raise Failure(f"{label}: the DEF and the power table list different instances, e.g. {missing}")
    result = {}
    mw = lambda watts: watts * 1e3

    def pin_activity(pin):
        if pin not in activity:
            raise Failure(f"{label}: no activity for pin {pin}")
        return activity[pin]

    # Trace both clock trees
    drivers = driver_map(cells, nets, outputs)
    trees = {}
    for port in ("core_clk", "fabric_clk"):
        if port not in activity:
            raise Failure(f"{label}: no activity for {port}")
        trees[port] = trace_clock(port, cells, nets, outputs, drivers)
    clock_buffers = {name: info for tree in trees.values() for name, info in tree[0].items()}
    untraced = [name for name, cell in cells.items()
                if re.match(r"clk(buf|load)", name) and name not in clock_buffers]
    untraced += [name for name, cell in cells.items()
                 if cell_kind(cell) == "clock gate" and not any(name in tree[1] for tree in trees.values())]
    if untraced:
        raise Failure(f"{label}: {len(untraced)} clock buffers or gates off both traced trees, e.g. {untraced[0]}")
    print(f"{label}: traced {len(clock_buffers)} clock buffers")

    # Power by unit
    units = collections.defaultdict(lambda: collections.Counter())
    for instance, (cell, *_, watts) in power.items():
        unit = "clock tree" if instance in clock_buffers else unit_of(instance)
        kind = cell_kind(cell)
        units[unit]["cells"] += 0 if kind == "tie, fill, antenna" else 1
        units[unit][kind if kind in ("flop", "SRAM", "clock gate") else "other"] += mw(watts)
        units[unit]["total"] += mw(watts)
    result["units"] = {unit: dict(values) for unit, values in sorted(units.items(), key=lambda item: -item[1]["total"])}

    # Power by cell kind
    kinds = collections.defaultdict(lambda: collections.Counter())
    for instance, (cell, *_, watts) in power.items():
        if instance in clock_buffers:
            kind = f"clock buffer, level {clock_buffers[instance]['level']}"
        else:
            kind = cell_kind(cell)
        kinds[kind]["cells"] += 1
        kinds[kind]["power"] += mw(watts)
    result["kinds"] = {kind: dict(values) for kind, values in sorted(kinds.items())}
    for table in ("units", "kinds"):
        added = sum(row.get("total", row.get("power")) for row in result[table].values())
        if abs(added - mw(total)) > 1e-6:
            raise Failure(f"{label}: the {table} add up to {added:.4f} mW, not {mw(total):.4f}")

    # Clock trees
    result["clocks"] = {}
    for port, (buffers, gates, sinks) in trees.items():
        clock_rate = activity[port][0]
        levels = collections.defaultdict(lambda: collections.Counter())
        for name, info in buffers.items():
            row = levels[info["level"]]
            row["buffers"] += 1
            row["behind a gate"] += info["gate"] is not None
            row["area"] += sizes[cells[name]]
            row["power"] += mw(power[name][4])
            for sink in info["sinks"]:
                row[{"flop": "flop sinks", "SRAM": "SRAM sinks"}.get(sink[2], "other sinks")] += 1
            row["gate sinks"] += len(info["gates"])
        leaves = {name: info for name, info in buffers.items() if not info["children"] and not info["gates"]}
        fanouts = [len(info["sinks"]) for info in leaves.values()]
        histogram = collections.Counter(min(fanout, LEAF_TARGET + 1) for fanout in fanouts)
        small = {name: info for name, info in leaves.items() if len(info["sinks"]) <= 3}

        # Merge small leaves of one gated clock into leaves of eight
        removed_power = 0.0
        by_domain = collections.defaultdict(list)
        for name, info in small.items():
            by_domain[info["gate"]].append(name)
        for names in by_domain.values():
            needed = math.ceil(sum(len(buffers[name]["sinks"]) for name in names) / LEAF_TARGET)
            spare = sorted(names, key=lambda name: len(buffers[name]["sinks"]))[:len(names) - needed]
            removed_power += sum(power[name][1] + power[name][3] for name in spare)
        small_power = sum(power[name][4] for name in small)
        result["clocks"][port] = {
            "rate": clock_rate,
            "levels": {level: dict(row) for level, row in sorted(levels.items())},
            "gates": len(gates),
            "leaves": len(leaves),
            "leaf power": mw(sum(power[name][4] for name in leaves)),
            "leaf sinks": sum(fanouts),
            "histogram": {("over 8" if bin > LEAF_TARGET else str(bin)): histogram.get(bin, 0)
                          for bin in range(0, LEAF_TARGET + 2)},
            "median leaf fanout": statistics.median(fanouts) if fanouts else 0,
            "small leaves": len(small),
            "small leaf power": mw(small_power),
            "small leaf power filled": mw(small_power - removed_power),
        }

    # Clock gates
    core_buffers, core_gates, core_sinks = trees["core_clk"]
    gate_rows = {}
    for port, (buffers, gates, sinks) in trees.items():
        for name, info in gates.items():
            enable = pin_activity(f"{name}.GATE")
            gated = pin_activity(f"{name}.GCLK")
            flops = [sink[0] for sink in sinks if sink[5] == name and sink[2] == "flop"]
            tree_buffers = [buffer for buffer, binfo in buffers.items() if binfo["gate"] == name]
            gate_rows[name] = {
                "clock": port,
                "enable duty": enable[1],
                "clock fraction": gated[0] / activity[port][0],
                "flops": len(flops),
                "flop power": mw(sum(power[flop][4] for flop in flops)),
                "tree power": mw(sum(power[buffer][4] for buffer in tree_buffers)),
                "gate power": mw(power[name][4]),
            }
    result["gates"] = dict(sorted(gate_rows.items(), key=lambda item: -item[1]["flop power"]))

    # Ungated banks of core_clk
    core_rate = activity["core_clk"][0]
    cycle_rate = core_rate / 2
    ungated = [sink[0] for sink in core_sinks if sink[2] == "flop" and sink[5] is None]
    clocked = {sink[0] for tree in trees.values() for sink in tree[2] if sink[2] == "flop"}
    stray = [name for name, (cell, *_) in power.items() if cell_kind(cell) == "flop" and name not in clocked
             and activity.get(f"{name}.CLK", (0, 0))[0] > 0]
    if stray:
        raise Failure(f"{label}: {len(stray)} clocked flops off both traced trees, e.g. {stray[0]}")
    full_rate = [name for name in clocked if pin_activity(f"{name}.CLK")[0] >= 0.999 * core_rate]
    if set(ungated) != set(full_rate):
        raise Failure(f"{label}: {len(ungated)} flops hang on core_clk without a gate, "
                      f"but {len(full_rate)} toggle at its full rate")
    banks = collections.defaultdict(list)
    for flop in ungated:
        banks[register_name(flop)].append(flop)
    bank_rows = {}
    for bank, flops in sorted(banks.items(), key=lambda item: -sum(power[flop][4] for flop in item[1])):
        if len(flops) < BANK_FLOPS:
            continue
        if bank not in banks_measured:
            raise Failure(f"{label}: no load duty measured for bank {bank}")
        mode, load_duty, change_duty, cycles = banks_measured[bank]
        bank_rows[bank] = {
            "flops": len(flops),
            "power": mw(sum(power[flop][4] for flop in flops)),
            "q toggles per cycle": statistics.mean(pin_activity(f"{flop}.Q")[0] for flop in flops) / cycle_rate,
            "load duty": load_duty,
            "every cycle": mode == "every_cycle",
            "change duty": change_duty,
        }
    result["ungated"] = {"flops": len(ungated), "power": mw(sum(power[flop][4] for flop in ungated))}
    result["banks"] = bank_rows

    # Clock-pin power of one flop, and what a new gate costs
    quiet = collections.defaultdict(list)
    for flop in ungated:
        if pin_activity(f"{flop}.Q")[0] < 1e-3 * cycle_rate:
            quiet[power[flop][0]].append(power[flop][4])
    if not quiet:
        raise Failure(f"{label}: no quiet full-rate flops to take the clock-pin power from")
    fallback = statistics.median(value for values in quiet.values() for value in values)
    clock_pin = {cell: statistics.median(values) for cell, values in quiet.items()}
    free_leaves = [name for name, info in core_buffers.items()
                   if info["gate"] is None and not info["children"] and not info["gates"]]
    leaf_share = (sum(power[name][4] for name in free_leaves)
                  / max(1, sum(len(core_buffers[name]["sinks"]) for name in free_leaves)))
    core_gate_rows = [row for name, row in gate_rows.items() if row["clock"] == "core_clk"]
    gate_fit = statistics.linear_regression([row["clock fraction"] for row in core_gate_rows],
                                            [row["gate power"] * 1e-3 for row in core_gate_rows])
    busy = [row for row in core_gate_rows if row["clock fraction"] >= 0.05 and row["flops"]]
    if not busy:
        raise Failure(f"{label}: no busy clock gate to take the cost of a gated tree from")
    tree_rate = statistics.median(row["tree power"] * 1e-3 / (row["flops"] * row["clock fraction"]) for row in busy)
    result["gating basis"] = {
        "clock-pin power per flop": {cell: value * 1e6 for cell, value in clock_pin.items()},
        "leaf power per sink, free-running": leaf_share * 1e6,
        "gated tree power per flop at full rate": tree_rate * 1e6,
        "gate power at duty 0": gate_fit.intercept * 1e6,
        "gate power added per unit duty": gate_fit.slope * 1e6,
    }

    # Gating saves the pin and leaf power while off, and costs a gate and a gated tree
    def gating_saving(flops, duty, gates=1):
        pins = sum(clock_pin.get(power[flop][0], fallback) for flop in flops)
        tree = len(flops) * (leaf_share - tree_rate * duty)
        return mw(pins * (1 - duty) + tree - gates * (gate_fit.intercept + gate_fit.slope * duty))

    measures = []
    for bank, row in bank_rows.items():
        flops = banks[bank]
        if not row["every cycle"] and row["load duty"] < GATING_DUTY:
            measures.append({"measure": f"gate {bank}", "duty": row["load duty"], "flops": len(flops),
                             "saving": gating_saving(flops, row["load duty"]), "kind": "gate on the RTL enable"})
        elif bank in proposals:
            enable, proposed_duty, part_cycles = proposals[bank]
            parts = part_cycles // banks_measured[bank][3]
            measures.append({"measure": f"gate {bank} on {enable}", "duty": proposed_duty, "flops": len(flops),
                             "saving": gating_saving(flops, proposed_duty, parts), "kind": "gate on a new enable"})
        elif row["change duty"] < GATING_DUTY:
            measures.append({"measure": f"gate {bank} when it changes", "duty": row["change duty"], "flops": len(flops),
                             "saving": gating_saving(flops, row["change duty"]), "kind": "bound, no enable designed"})

    # SRAM clock power, under the sign-off's independent pins and under the measured states
    sram_rows = {}
    for name, (cell, internal, *_ ) in power.items():
        if cell_kind(cell) != "SRAM":
            continue
        if cell not in sram_energy or name not in sram_states:
            raise Failure(f"{label}: no A_CLK power table or no measured states for {name}")
        energy = sram_energy[cell]
        rate = pin_activity(f"{name}.A_CLK")[0] / 2
        enable, write, read = (pin_activity(f"{name}.{pin}")[1] for pin in ("A_MEN", "A_WEN", "A_REN"))
        measured = sram_states[name]
        read_cycles = sum(share for state, share in measured.items() if state[0] and not state[1])

        def independent(read_duty):
            chance = lambda flag, duty: duty if flag else 1 - duty
            return rate * sum(chance(m, enable) * chance(w, write) * chance(r, read_duty) * joules
                              for (m, w, r), joules in energy.items())

        following = collections.Counter()
        for (m, w, r), share in measured.items():
            following[(m, w, m and not w)] += share
        sram_rows[name] = {
            "internal": mw(internal),
            "clock, independent": mw(independent(read)),
            "clock, independent, read enable on reads": mw(independent(read_cycles)),
            "clock, measured": mw(rate * sum(share * energy[state] for state, share in measured.items())),
            "clock, measured, read enable on reads": mw(rate * sum(share * energy[state] for state, share in following.items())),
            "enable duty, sign-off": enable,
            "enable duty, measured": sum(share for state, share in measured.items() if state[0]),
        }
    for name, row in sram_rows.items():
        if name.startswith("u_queue."):
            measures.append({"measure": f"read enable on reads, {name}", "duty": None, "flops": None,
                             "saving": row["clock, measured"] - row["clock, measured, read enable on reads"],
                             "saving in the sign-off model": row["clock, independent"] - row["clock, independent, read enable on reads"],
                             "kind": "SRAM read enable"})
    result["srams"] = sram_rows

    # Hold delay cells, by the pin they end on
    hold = {name for name, (cell, *_) in power.items() if cell_kind(cell) == "hold delay cell"}
    destinations = collections.defaultdict(lambda: collections.Counter())
    for name in hold:
        current = name
        for _ in range(100):
            loads = [(instance, pin) for net in drivers[current] for instance, pin in nets[net]
                     if instance != "PIN" and pin not in outputs.get(cells[instance], ())]
            if len(loads) == 1 and cell_kind(cells[loads[0][0]]) in ("hold delay cell", "buffer, inverter"):
                current = loads[0][0]
                continue
            break
        ends = sorted({f"{register_name(instance) if cell_kind(cells[instance]) == 'flop' else cells[instance]}.{pin}"
                       for instance, pin in loads}) or ["(no load)"]
        destination = ", ".join(ends[:2]) + (" and more" if len(ends) > 2 else "")
        destinations[destination]["cells"] += 1
        destinations[destination]["power"] += mw(power[name][4])
    result["hold"] = {"cells": len(hold), "power": mw(sum(power[name][4] for name in hold)),
                      "destinations": dict(sorted(destinations.items(), key=lambda item: -item[1]["power"])[:10])}
    measures.append({"measure": "hold delay cells", "duty": None, "flops": None, "saving": result["hold"]["power"],
                     "kind": "upper bound, needs timing"})
    for port, clock in result["clocks"].items():
        measures.append({"measure": f"fill {port} leaves of 1 to 3 sinks to {LEAF_TARGET}", "duty": None, "flops": None,
                         "saving": clock["small leaf power"] - clock["small leaf power filled"], "kind": "clock tree"})
    result["measures"] = measures
    result["total"] = mw(total)
    return result


def number(value, digits=3):
    if value is None:
        return ""
    if isinstance(value, bool):
        return "yes" if value else "no"
    if isinstance(value, int):
        return str(value)
    return f"{value:.{digits}f}"


def tables_of(result):
    tables = []
    units = result["units"]
    tables.append(("Power by unit (mW)", "unit", ["cells", "flops", "SRAMs", "clock gates", "other", "total"], True,
                   {unit: [row.get("cells", 0), row.get("flop", 0.0), row.get("SRAM", 0.0), row.get("clock gate", 0.0),
                           row.get("other", 0.0), row["total"]] for unit, row in units.items()}))
    kinds = result["kinds"]
    tables.append(("Power by cell kind (mW)", "kind", ["cells", "share %", "power"], True,
                   {kind: [int(row["cells"]), 100 * row["power"] / result["total"], row["power"]]
                    for kind, row in kinds.items()}))
    for port, clock in result["clocks"].items():
        columns = ["buffers", "behind a gate", "flop sinks", "gate sinks", "SRAM sinks", "area um2", "power mW"]
        tables.append((f"Clock tree of {port} by level", "level", columns, True,
                       {str(level): [int(row.get("buffers", 0)), int(row.get("behind a gate", 0)), int(row.get("flop sinks", 0)),
                                     int(row.get("gate sinks", 0)), int(row.get("SRAM sinks", 0)), row.get("area", 0.0),
                                     row.get("power", 0.0)] for level, row in clock["levels"].items()}))
        figures = {f"leaves with {bin} sinks": [count] for bin, count in clock["histogram"].items()}
        figures.update({
            "clock gates": [clock["gates"]],
            "leaves": [clock["leaves"]],
            "sinks on leaves": [clock["leaf sinks"]],
            "median leaf fanout": [float(clock["median leaf fanout"])],
            "leaf power mW": [clock["leaf power"]],
            "leaves with 1 to 3 sinks": [clock["small leaves"]],
            "their power mW": [clock["small leaf power"]],
            "their power if filled to 8, mW": [clock["small leaf power filled"]],
        })
        tables.append((f"Leaf buffers of {port}", "figure", ["value"], True, figures))
    tables.append(("Clock gates", "gate", ["clock", "enable duty", "clock fraction", "flops", "flops mW", "tree mW", "gate mW"], False,
                   {gate: [row["clock"], row["enable duty"], row["clock fraction"], row["flops"], row["flop power"],
                           row["tree power"], row["gate power"]] for gate, row in result["gates"].items()}))
    ungated = result["ungated"]
    tables.append((f"Ungated banks of core_clk ({ungated['flops']} flops, {ungated['power']:.3f} mW in all)", "register",
                   ["flops", "mW", "Q toggles per cycle", "load duty", "loads every cycle", "change duty"], False,
                   {bank: [row["flops"], row["power"], row["q toggles per cycle"], row["load duty"], row["every cycle"],
                           row["change duty"]] for bank, row in result["banks"].items()}))
    basis = dict(result["gating basis"])
    figures = {f"clock-pin power of {cell}": [value] for cell, value in basis.pop("clock-pin power per flop").items()}
    figures.update({figure: [value] for figure, value in basis.items()})
    tables.append(("Basis of the gating estimates (uW)", "figure", ["value"], False, figures))
    tables.append(("SRAM clock power (mW)", "instance",
                   ["internal", "enable duty", "measured duty", "clock, independent", "clock, measured",
                    "independent, reads only", "measured, reads only"], False,
                   {name: [row["internal"], row["enable duty, sign-off"], row["enable duty, measured"], row["clock, independent"],
                           row["clock, measured"], row["clock, independent, read enable on reads"],
                           row["clock, measured, read enable on reads"]] for name, row in result["srams"].items()}))
    hold = result["hold"]
    tables.append((f"Hold delay cells by load ({hold['cells']} cells, {hold['power']:.3f} mW, first ten)", "load",
                   ["cells", "mW"], False,
                   {load: [int(row["cells"]), row["power"]] for load, row in hold["destinations"].items()}))
    tables.append(("Measures", "measure", ["kind", "duty", "flops", "saving mW", "sign-off model mW"], False,
                   {row["measure"]: [row["kind"], row["duty"], row["flops"], row["saving"], row.get("saving in the sign-off model")]
                    for row in result["measures"]}))
    return tables


def rst(title, key, columns, rows):
    header = [key] + columns
    body = [[row] + [value if isinstance(value, str) else number(value) for value in values] for row, values in rows.items()]
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    return "\n".join(lines + [rule, ""])


def main():
    parser = argparse.ArgumentParser(description="Break down the power of one or two sign-off runs.")
    parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("LABEL", "RUN", "DEF"),
                        help="label, sign-off run folder and routed DEF of a layout (once or twice)")
    parser.add_argument("--duty", required=True, help="table of the load-duty probe")
    parser.add_argument("--out", required=True, help="folder for power_breakdown.tsv and .json")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"))
    args = parser.parse_args()
    if len(args.layout) > 2:
        parser.error("at most two layouts")
    try:
        lef = read_lef(args.lef)
        duty = read_duty(args.duty)
        results = {}
        for label, run, def_path in args.layout:
            print(f"{label}: reading {run} and {def_path}")
            results[label] = analyse(label, run, def_path, lef, duty)
    except Failure as error:
        print(f"FAIL: {error}")
        return 1

    # Print shared tables side by side and the rest per layout
    labels = list(results)
    per_layout = {label: tables_of(result) for label, result in results.items()}
    records = []
    for index, (title, key, columns, shared, _) in enumerate(per_layout[labels[0]]):
        if shared or len(labels) == 1:
            merged = {}
            for label in labels:
                for row, values in per_layout[label][index][4].items():
                    merged.setdefault(row, [""] * len(columns) * len(labels))
                    start = labels.index(label) * len(columns)
                    merged[row][start:start + len(columns)] = values
            heads = columns if len(labels) == 1 else [f"{column} {label}" for label in labels for column in columns]

            # Add the change of the last column between two layouts
            if len(labels) == 2:
                heads = heads + [f"change of {columns[-1]}"]
                for values in merged.values():
                    before, after = values[len(columns) - 1], values[-1]
                    numeric = all(isinstance(value, (int, float)) for value in (before, after))
                    values.append(after - before if numeric else "")
            print(rst(title, key, heads, merged))
        else:
            for label in labels:
                title_of, _, _, _, rows = per_layout[label][index]
                print(rst(f"{title_of}, {label}", key, columns, rows))
        for label in labels:
            for row, values in per_layout[label][index][4].items():
                records += [(title, row, column, label, value) for column, value in zip(columns, values)]

    os.makedirs(args.out, exist_ok=True)
    tsv = os.path.join(args.out, "power_breakdown.tsv")
    with open(tsv, "w") as output:
        output.write("table\trow\tcolumn\tlayout\tvalue\n")
        for title, row, column, label, value in records:
            output.write(f"{title}\t{row}\t{column}\t{label}\t{value if isinstance(value, str) else number(value, 6)}\n")
    with open(os.path.join(args.out, "power_breakdown.json"), "w") as output:
        json.dump(results, output, indent=1, default=str)
    print(f"power breakdown: wrote {tsv} and power_breakdown.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
