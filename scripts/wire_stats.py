#!/usr/bin/env python3
"""Signal wire length and vias by layer of a routed DEF"""

import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(text):
    print(f"FAIL wire stats: {text}")
    sys.exit(1)


def stats(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not section:
        fail(f"no units or NETS section in {path}")
    scale = float(units.group(1))
    vias = dict(re.findall(r"^\s*-\s+(\S+)\s.*?\+\s*(?:RECT|POLYGON)\s+(\S+)", text, re.M))
    length = {}
    cuts = {}
    nets = 0
    for statement in section.group(1).split(";"):
        if "ROUTED" not in statement:
            continue
        nets += 1
        for part in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            body = part[part.index(layer) + len(layer):]
            points = []
            previous = None
            for match in POINT.finditer(body):
                x = previous[0] if match.group(1) == "*" else int(match.group(1))
                y = previous[1] if match.group(2) == "*" else int(match.group(2))
                previous = (x, y)
                points.append(previous)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                length[layer] = length.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / scale
            tail = POINT.sub(" ", body).split()
            for token in tail:
                if token in ("RECT", "MASK", "VIRTUAL") or re.fullmatch(r"-?\d+", token):
                    continue
                if token.startswith("Via") or token.startswith("via") or "_" in token or token in vias:
                    cuts[token] = cuts.get(token, 0) + 1
    return nets, length, cuts


def main():
    if len(sys.argv) != 2:
        fail("usage: wire_stats.py LAYOUT.def")
    nets, length, cuts = stats(sys.argv[1])
    if not length:
        fail(f"no routed wire in {sys.argv[1]}")
    by_cut = {}
    for name, count in cuts.items():
        match = re.match(r"(?i)(via\d|topvia\d)", name)
        key = match.group(1) if match else name
        by_cut[key] = by_cut.get(key, 0) + count
    print(f"Wires: {nets} routed nets in {sys.argv[1]}")
    for layer in sorted(length):
        print(f"Wires: {layer:10} {length[layer]:12.0f} um")
    print(f"Wires: total      {sum(length.values()):12.0f} um")
    for name in sorted(by_cut):
        print(f"Vias: {name:10} {by_cut[name]:9d}")
    print(f"Vias: total      {sum(by_cut.values()):9d}")


if __name__ == "__main__":
    main()
