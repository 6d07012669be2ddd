#!/usr/bin/env python3
# Antenna figures on the block's LEF pins

import argparse
import re
import sys

TOLERANCE = 0.0005


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_cells(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    cells[macro][pin] = {}
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    pin = None
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    figures = cells[macro][pin]
                    figures[words[0]] = figures.get(words[0], 0.0) + float(words[1])
    return cells


def read_def(path):
    components = {}
    pin_nets = {}
    nets = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            head = line.split(None, 1)[0] if line.strip() else ""
            if head in ("COMPONENTS", "PINS", "NETS"):
                section = head
                continue
            if head == "END":
                if section == "NETS":
                    break
                section = None
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+)", line)
                if found:
                    components[found.group(1)] = found.group(2)
            elif section == "PINS":
                found = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
                if found:
                    pin_nets[found.group(1)] = found.group(2)
            elif section == "NETS":
                found = re.match(r"\s*- (\S+)(.*)", line)
                if found:
                    net = found.group(1)
                    nets[net] = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
                elif net and line.lstrip().startswith("("):
                    nets[net] += re.findall(r"\( (\S+) (\S+) \)", line)
                else:
                    net = None
    return components, pin_nets, nets


def read_pins(lines):
    pins = {}
    pin = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = {"use_line": number, "use": None, "direction": None, "layer": None, "figures": {}}
        elif pin is None:
            continue
        elif words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
            pins[pin]["use_line"] = number
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "LAYER" and pins[pin]["layer"] is None and len(words) == 2:
            pins[pin]["layer"] = words[1]
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            # A figure given for each layer counts what that layer reaches, so the largest is the whole net's
            figures = pins[pin]["figures"]
            figures[words[0]] = max(figures.get(words[0], 0.0), float(words[1]))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Add antenna figures to the signal pins of a block's LEF")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the block")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF of the cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cells(args.cell_lef)
    components, pin_nets, nets = read_def(args.layout)
    with open(args.lef) as abstract:
        lines = abstract.read().splitlines()
    pins = read_pins(lines)
    print(f"Antenna: {len(cells)} cells, {len(components)} instances, {len(nets)} nets, {len(pins)} LEF pins")

    # Sum the figures of every cell pin on each port's net
    computed = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        net = pin_nets.get(name)
        if net is None or net not in nets:
            fail(f"{name}: no net in {args.layout}")
        gate = diffusion = 0.0
        for instance, terminal in nets[net]:
            if instance == "PIN":
                continue
            master = components.get(instance)
            figures = cells.get(master, {}).get(terminal)
            if not figures:
                fail(f"{name}: {instance}/{terminal} ({master}) has no antenna figure in the cell LEF")
            gate += figures.get("ANTENNAGATEAREA", 0.0)
            diffusion += figures.get("ANTENNADIFFAREA", 0.0)
        if diffusion == 0.0:
            fail(f"{name}: no diode or driver on net {net}")
        if pin["direction"] == "INPUT" and gate == 0.0:
            print(f"Antenna: {name} reaches no gate and carries only the diffusion of its diode")
        if pin["direction"] == "OUTPUT" and gate > 0.0:
            fail(f"{name}: output whose net reaches {gate:.4f} um2 of gate inside the block")
        computed[name] = {"ANTENNAGATEAREA": gate, "ANTENNADIFFAREA": diffusion}

    # Keep the figures that the abstract already gives if they agree, and add the missing ones
    insertions = {}
    kept = added = 0
    for name, figures in computed.items():
        pin = pins[name]
        new = []
        for kind in ("ANTENNADIFFAREA", "ANTENNAGATEAREA"):
            value = figures[kind]
            given = pin["figures"].get(kind)
            if given is not None:
                if abs(given - value) > TOLERANCE:
                    fail(f"{name}: the abstract gives {kind} {given:.4f}, the nets give {value:.4f}")
                kept += 1
            elif value > 0.0:
                if kind == "ANTENNAGATEAREA":
                    new.append("    ANTENNAMODEL OXIDE1 ;")
                new.append(f"    {kind} {value:.4f} LAYER {pin['layer']} ;")
                added += 1
        if new:
            insertions[pin["use_line"]] = new

    with open(args.out, "w") as out:
        out.write("# Antenna figures of the signal pins checked and completed by scripts/lef_antenna.py\n")
        out.write("# from the final DEF and the cell LEF\n")
        for number, line in enumerate(lines):
            out.write(line + "\n")
            for extra in insertions.get(number, []):
                out.write(extra + "\n")

    print(f"Antenna: {len(computed)} signal pins, {kept} figures agree with the abstract, {added} added")
    largest = sorted(computed, key=lambda name: -computed[name]["ANTENNAGATEAREA"])[:5]
    listed = ", ".join(f"{name} {computed[name]['ANTENNAGATEAREA']:.4f}" for name in largest)
    print(f"Antenna: largest gate areas (um2): {listed}")
    areas = {}
    for name, figures in computed.items():
        key = (pins[name]["direction"], round(figures["ANTENNADIFFAREA"], 4))
        areas[key] = areas.get(key, 0) + 1
    listed = ", ".join(f"{area:.4f} on {count} {direction.lower()}s" for (direction, area), count in sorted(areas.items()))
    print(f"Antenna: diffusion areas (um2): {listed}")
    print(f"Antenna: wrote {args.out}")


if __name__ == "__main__":
    main()
