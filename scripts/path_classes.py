#!/usr/bin/env python3
# Worst paths by class

import argparse
import re
import sys
from pathlib import Path

CLASSES = ["ports", "SRAM pins", "lane", "crossings", "other"]
REQUIRED = ["ports", "SRAM pins", "lane"]
MERGER_ADDRESS = re.compile(r"^u_queue\.g_bank\[\d+\]\.u_bank\.u_sram\.u_macro/A_ADDR\[\d+\]$")
MERGER_OUTPUTS = ["merger_candidate", "merger_candidate_valid", "merger_decision", "merger_decision_valid"]
LANE = re.compile(r"^(g_lane\[\d+\])\.")


class Failure(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")


def read_facts(path):
    """Slack, port, SRAM pin, clock sink and port delay rows of one sta.tsv."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    facts = {"slack": [], "ports": set(), "macro_pins": set(), "clocks": {}, "periods": {}, "masters": {}}
    ended = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") \
                        or not fields[5] or not fields[6]:
                    raise Failure(f"{where}: slack row does not parse: {line.strip()}")
                side, check, is_port, slack, end, start = fields[1:]
                facts["slack"].append({"side": side, "check": check, "end_is_port": is_port == "1",
                                       "slack": number(slack, where), "end": end, "start": start})
            elif kind == "port":
                if len(fields) < 6:
                    raise Failure(f"{where}: port row does not parse: {line.strip()}")
                facts["ports"].add(fields[1])
            elif kind == "macro_pin":
                if len(fields) != 2:
                    raise Failure(f"{where}: macro pin row does not parse: {line.strip()}")
                facts["macro_pins"].add(fields[1])
            elif kind == "sink":
                if len(fields) != 4:
                    raise Failure(f"{where}: sink row does not parse: {line.strip()}")
                number(fields[3], where)
                facts["clocks"][instance_of(fields[2])] = fields[1]
            elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = [word[len("clocks:"):] for word in fields if word.startswith("clocks:")]
                ports = [word[len("ports:"):] for word in fields if word.startswith("ports:")]
                if len(clock) != 1 or len(ports) != 1:
                    raise Failure(f"{where}: port delay row does not parse: {line.strip()}")
                facts["clocks"][ports[0]] = clock[0]
            elif kind == "cell":
                if len(fields) < 3:
                    raise Failure(f"{where}: cell row does not parse: {line.strip()}")
                number(fields[2], where)
                for instance in fields[3:]:
                    facts["masters"][instance] = fields[1]
            elif kind == "sdc" and len(fields) > 1 and fields[1] == "create_clock":
                if len(fields) != 7 or fields[2] != "-name" or fields[4] != "-period":
                    raise Failure(f"{where}: clock row does not parse: {line.strip()}")
                facts["periods"][fields[3]] = number(fields[5], where)
            elif kind == "end":
                ended = True
    if not ended:
        raise Failure(f"{path} has no end row, so it is cut short")
    if not facts["slack"] or not facts["ports"] or not facts["clocks"]:
        raise Failure(f"{path} holds no slack, port or clock sink rows")
    return facts


def read_paths(path):
    """Full paths of a report_checks file: start, end, their clocks, the pin reached and the times."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    paths = []
    text = path.read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)\s+\((.*?)\)", block, re.S)
        end = re.search(r"^Endpoint: (\S+)\s+\((.*?)\)", block, re.S | re.M)
        arrival = re.search(r"^\s+(-?[\d.]+)\s+data arrival time", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and arrival and slack):
            raise Failure(f"{path}: a path from '{block.splitlines()[0]}' does not parse")
        pin = None
        lines = block[:arrival.start()].splitlines()
        for line in reversed(lines):
            found = re.search(r"[\^v] (\S+) \(", line)
            if found:
                pin = found.group(1)
                break
        external = re.search(r"^\s+(-?[\d.]+)\s+(-?[\d.]+) [\^v] input external delay", block, re.M)
        paths.append({
            "start": start.group(1), "start_clock": clock_of_text(start.group(2)),
            "end": end.group(1), "end_clock": clock_of_text(end.group(2)), "pin": pin,
            "arrival": float(arrival.group(1)), "slack": float(slack.group(1)),
            "input_delay": float(external.group(1)) if external else None,
            "external": float(external.group(2)) if external else None,
        })
    return paths


def clock_of_text(text):
    found = re.search(r"clocked by (\S+)", text)
    return found.group(1) if found else None


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def clock_of(name, facts, sram_clocks):
    if name in facts["ports"]:
        return facts["clocks"].get(name)
    instance = instance_of(name)
    if instance in facts["clocks"]:
        return facts["clocks"][instance]
    return sram_clocks.get(instance)


def classes_of(row, facts, sram_clocks):
    start, end = row["start"], row["end"]
    found = []
    if row["end_is_port"] or end in facts["ports"] or start in facts["ports"]:
        found.append("ports")
    if start in facts["macro_pins"] or end in facts["macro_pins"]:
        found.append("SRAM pins")
    start_lane, end_lane = LANE.match(start), LANE.match(end)
    if start_lane and end_lane and start_lane.group(1) == end_lane.group(1):
        found.append("lane")
    start_clock, end_clock = clock_of(start, facts, sram_clocks), clock_of(end, facts, sram_clocks)
    if start_clock and end_clock and start_clock != end_clock:
        found.append("crossings")
    if not found:
        found.append("other")
    unknown = [instance_of(name) for name, clock in ((start, start_clock), (end, end_clock)) if clock is None]
    return found, unknown


def bus_of(port):
    return port.split("[", 1)[0]


def table(rows):
    """Aligned lines of a table whose first row is the heading, with numbers to the right."""
    columns = list(zip(*rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    numeric = [all(re.fullmatch(r"-?[\d.]+", cell) for cell in column[1:]) for column in columns]
    return ["  " + "  ".join(cell.rjust(width) if right else cell.ljust(width)
                             for cell, width, right in zip(row, widths, numeric)).rstrip() for row in rows]


def corner_folder(mode_dir, prefix):
    found = sorted(path for path in mode_dir.glob(prefix + "_*") if path.is_dir())
    if len(found) != 1:
        raise Failure(f"expected one {prefix} corner in {mode_dir}, found {len(found)}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths by class from a sign-off output folder")
    parser.add_argument("folder", type=Path, help="sign-off output of the design (holds timing/)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=10, help="paths listed in each class")
    parser.add_argument("--each", action="store_true", help="list every merger output port")
    arguments = parser.parse_args()

    # Find the corners
    mode_dir = arguments.folder / "timing" / arguments.mode
    if not mode_dir.is_dir():
        raise Failure(f"missing {mode_dir}")
    setup_dir = corner_folder(mode_dir, "slow")
    hold_dir = corner_folder(mode_dir, "fast")
    print(f"Path classes: setup from {setup_dir.name}, hold from {hold_dir.name}", file=sys.stderr)

    # Read the endpoint rows and the full paths
    setup_facts = read_facts(setup_dir / "sta.tsv")
    hold_facts = read_facts(hold_dir / "sta.tsv")
    setup_paths = read_paths(setup_dir / "setup.rpt")
    hold_paths = read_paths(hold_dir / "hold.rpt")
    if not setup_paths or not hold_paths:
        raise Failure("setup.rpt or hold.rpt holds no path")
    print(f"Path classes: {len(setup_facts['slack'])} and {len(hold_facts['slack'])} endpoint rows, "
          f"{len(setup_paths)} and {len(hold_paths)} full paths", file=sys.stderr)

    # Take the SRAM clocks from the full paths, the only place that names them
    sram_clocks = {}
    for path in setup_paths + hold_paths + read_paths(setup_dir / "hold.rpt") + read_paths(hold_dir / "setup.rpt"):
        for name, clock in ((path["start"], path["start_clock"]), (path["end"], path["end_clock"])):
            if clock and any(pin.startswith(name + "/") for pin in setup_facts["macro_pins"]):
                sram_clocks[name] = clock

    out = [f"Worst paths by class, {arguments.mode} mode, setup at {setup_dir.name}, hold at {hold_dir.name}",
           f"Source: {arguments.folder}",
           "Each row is the worst path to one endpoint. A path can fall in several classes, and other holds the rest.",
           ""]

    # Report merger_read into the queue SRAM addresses
    address_pins = sorted(pin for pin in setup_facts["macro_pins"] if MERGER_ADDRESS.match(pin))
    if not address_pins:
        raise Failure("no queue SRAM address pins among the macro pins")
    out.append("Merger read to the queue SRAM address pins (a dash where a worse startpoint hides merger_read)")
    rows = [("pin", "setup", "hold", "worse startpoint")]
    hidden = {"max": 0, "min": 0}
    best = {"max": None, "min": None}
    for pin in address_pins:
        row = [pin]
        notes = []
        for side, facts, word in (("max", setup_facts, "setup"), ("min", hold_facts, "hold")):
            found = [entry for entry in facts["slack"] if entry["side"] == side and entry["end"] == pin]
            if len(found) != 1:
                raise Failure(f"{len(found)} {side} slack rows for {pin}")
            entry = found[0]
            if entry["start"] == "merger_read":
                row.append(f"{entry['slack']:.3f}")
                if best[side] is None or entry["slack"] < best[side][0]:
                    best[side] = (entry["slack"], pin)
            else:
                row.append("-")
                notes.append(f"{word} {entry['slack']:.3f} from {entry['start']}")
                hidden[side] += 1
        rows.append(tuple(row + ["; ".join(notes)]))
    out += table(rows)
    for side, word in (("max", "setup"), ("min", "hold")):
        if best[side]:
            out.append(f"  Worst {word} slack from merger_read: {best[side][0]:.3f} ns at {best[side][1]}")
        if hidden[side]:
            out.append(f"  {hidden[side]} of {len(address_pins)} pins show another startpoint for {word}, so "
                       f"merger_read's own {word} slack there is not in the output")
    inside = [path for path in setup_paths if path["start"] == "merger_read" and path["pin"] in address_pins]
    if "core_clk" not in setup_facts["periods"]:
        raise Failure("no period of core_clk")
    for path in sorted(inside, key=lambda path: path["slack"]):
        if path["external"] is None:
            raise Failure(f"no input external delay in the path from merger_read to {path['pin']}")
        share = setup_facts["periods"]["core_clk"] - path["input_delay"]
        out.append(f"  Delay in the block to {path['pin']}: {path['arrival'] - path['external']:.3f} ns of a "
                   f"{share:.3f} ns share (slack {path['slack']:.3f} ns, full path in setup.rpt)")
    if len(inside) < len(address_pins):
        out.append(f"  setup.rpt holds the full path of {len(inside)} of {len(address_pins)} pins. "
                   f"scripts/merger_path.tcl times every pin with the layout's own parasitics.")
    out.append("")

    # Report the merger outputs
    rows = [("port", "setup", "bit", "hold", "bit", "setup from")]
    each = [("port", "setup", "hold")]
    for bus in MERGER_OUTPUTS:
        slacks = {}
        for side, facts in (("max", setup_facts), ("min", hold_facts)):
            for entry in facts["slack"]:
                if entry["side"] == side and entry["end_is_port"] and bus_of(entry["end"]) == bus:
                    slacks.setdefault(entry["end"], {})[side] = entry
        if not slacks:
            raise Failure(f"no slack rows for the output {bus}")
        missing = [port for port, sides in slacks.items() if len(sides) != 2]
        if missing:
            raise Failure(f"{missing[0]} lacks a setup or a hold row")
        worst_setup = min(slacks.values(), key=lambda sides: sides["max"]["slack"])["max"]
        worst_hold = min(slacks.values(), key=lambda sides: sides["min"]["slack"])["min"]
        rows.append((f"{bus} ({len(slacks)})", f"{worst_setup['slack']:.3f}", worst_setup["end"],
                     f"{worst_hold['slack']:.3f}", worst_hold["end"], worst_setup["start"]))
        for port in sorted(slacks, key=lambda name: [int(part) if part.isdigit() else part
                                                     for part in re.split(r"(\d+)", name)]):
            each.append((port, f"{slacks[port]['max']['slack']:.3f}", f"{slacks[port]['min']['slack']:.3f}"))
    out.append("Merger outputs, worst bit of each port (bits in parentheses)")
    out += table(rows)
    if arguments.each:
        out += table(each)
    out.append("")

    # Sort the endpoint rows into classes
    unjudged = 0
    unclocked = set()
    for side, facts, word in (("max", setup_facts, "setup"), ("min", hold_facts, "hold")):
        members = {name: [] for name in CLASSES}
        for entry in facts["slack"]:
            if entry["side"] != side:
                continue
            found, unknown = classes_of(entry, facts, sram_clocks)
            unjudged += bool(unknown)
            unclocked.update(unknown)
            for name in found:
                members[name].append(entry)
        for name in CLASSES:
            entries = sorted(members[name], key=lambda entry: entry["slack"])
            if not entries:
                if name in REQUIRED:
                    raise Failure(f"the {name} class has no {word} paths")
                out.append(f"{word.capitalize()}, {name}: none")
                out.append("")
                continue
            rows = [("slack", "check", "startpoint", "endpoint")]
            rows += [(f"{entry['slack']:.3f}", entry["check"], entry["start"], entry["end"])
                     for entry in entries[:arguments.count]]
            out.append(f"{word.capitalize()}, {name}: {len(entries)} endpoints, worst {arguments.count}")
            out += table(rows)
            out.append("")
    if unjudged:
        groups = {}
        for name in unclocked:
            kind = "port" if name in setup_facts["ports"] else setup_facts["masters"].get(name, "unknown cell")
            groups.setdefault(kind, []).append(name)
        parts = []
        for kind, names in sorted(groups.items(), key=lambda item: -len(item[1])):
            listed = ", ".join(sorted(names)) if len(names) <= 4 else f"{len(names)} instances"
            parts.append(f"{kind} ({listed})")
        out.append(f"{unjudged} paths are not judged as crossings, because the output gives no clock at one end:")
        out += [f"  {part}" for part in parts]
    print("\n".join(out).rstrip())


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL path classes: {failure}", file=sys.stderr)
        sys.exit(1)
