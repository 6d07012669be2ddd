#!/usr/bin/env python3
"""Draw the routing congestion map of a global route as a PNG and give its figures.

The map comes from the picture tool's dump of its routing congestion heat map (one row per routing
cell: x0, y0, x1, y1 in um and the use of its capacity in percent). The SRAMs, whose boxes the
floorplan log gives, are drawn grey and left out of the figures, because their inside has no
routing capacity for signals on the lower layers. The spare groups, from the spare stage's list of
group boxes, are drawn as white frames.

Usage: congestion_map.py MAP_CSV FLOORPLAN_LOG SPARE_GROUPS OUT_PNG
"""

import csv
import re
import struct
import sys
import zlib

SCALE = 4  # pixels per routing cell


def colour(value):
    """Blue at 0%, green at 50%, yellow at 80%, red at 100% and above."""
    stops = [(0.0, (20, 30, 90)), (50.0, (30, 160, 60)), (80.0, (240, 220, 40)), (100.0, (220, 30, 30))]
    if value >= stops[-1][0]:
        return stops[-1][1]
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[0][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    map_file, floorplan_log, groups_file, out_file = sys.argv[1:]

    macros = []
    with open(floorplan_log) as handle:
        for line in handle:
            match = re.match(r"Macro (\S+) \S+ at ([0-9.]+) ([0-9.]+) to ([0-9.]+) ([0-9.]+)", line)
            if match:
                macros.append((match.group(1), *(float(v) for v in match.groups()[1:])))
    if len(macros) != 6:
        sys.exit(f"FAIL congestion map: {len(macros)} SRAMs in {floorplan_log}, not 6")

    groups = []
    with open(groups_file) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            try:
                groups.append(tuple(float(v) for v in fields[1:5]))
            except (ValueError, IndexError):
                sys.exit(f"FAIL congestion map: line {number} of {groups_file} does not parse: {line.strip()}")
    if not groups:
        sys.exit(f"FAIL congestion map: no spare groups in {groups_file}")

    cells = []
    with open(map_file) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[0] != "x0":
            sys.exit(f"FAIL congestion map: {map_file} has no header line")
        for number, row in enumerate(reader, start=2):
            try:
                x0, y0, x1, y1, value = (float(v) for v in row)
            except ValueError:
                sys.exit(f"FAIL congestion map: line {number} of {map_file} does not parse: {row}")
            cells.append((x0, y0, x1, y1, value))
    if not cells:
        sys.exit(f"FAIL congestion map: no routing cells in {map_file}")

    def in_macro(x, y):
        return any(mx0 <= x <= mx1 and my0 <= y <= my1 for _, mx0, my0, mx1, my1 in macros)

    xs = sorted({c[0] for c in cells})
    ys = sorted({c[1] for c in cells})
    column = {x: i for i, x in enumerate(xs)}
    line = {y: i for i, y in enumerate(ys)}
    width, height = len(xs) * SCALE, len(ys) * SCALE
    pixels = [[40] * (3 * width) for _ in range(height)]
    outside = []
    for x0, y0, x1, y1, value in cells:
        if in_macro((x0 + x1) / 2, (y0 + y1) / 2):
            rgb = (110, 110, 110)
        else:
            rgb = colour(value)
            outside.append((value, x0, y0, x1, y1))
        i, j = column[x0], len(ys) - 1 - line[y0]
        for dy in range(SCALE):
            row = pixels[j * SCALE + dy]
            for dx in range(SCALE):
                k = 3 * (i * SCALE + dx)
                row[k:k + 3] = rgb
    # Frame each spare group on the grid of routing cells
    def pixel_x(x):
        return min(range(len(xs)), key=lambda i: abs(xs[i] - x)) * SCALE

    def pixel_y(y):
        return (len(ys) - min(range(len(ys)), key=lambda j: abs(ys[j] - y))) * SCALE - 1

    for gx0, gy0, gx1, gy1 in groups:
        px0, px1 = pixel_x(gx0), pixel_x(gx1)
        py0, py1 = pixel_y(gy1), pixel_y(gy0)
        for px in range(px0, px1 + 1):
            for py in (py0, py1):
                pixels[py][3 * px:3 * px + 3] = (255, 255, 255)
        for py in range(py0, py1 + 1):
            for px in (px0, px1):
                pixels[py][3 * px:3 * px + 3] = (255, 255, 255)
    write_png(out_file, width, height, pixels)

    outside.sort(reverse=True)
    count = len(outside)
    print(f"Congestion map: {count} routing cells outside the SRAMs, {len(cells) - count} over them, "
          f"picture {out_file} ({width} x {height} pixels, blue 0%, green 50%, yellow 80%, red 100%, "
          f"{len(groups)} spare groups framed white)")
    for limit in (50, 70, 80, 90, 100):
        share = sum(1 for c in outside if c[0] >= limit)
        print(f"Congestion map: {share} cells ({100.0 * share / count:.2f}%) at or above {limit}%")
    average = sum(c[0] for c in outside) / count
    print(f"Congestion map: mean use {average:.1f}%")
    for value, x0, y0, x1, y1 in outside[:5]:
        print(f"Congestion map: {value:.1f}% at {x0:.1f} {y0:.1f} to {x1:.1f} {y1:.1f}")


if __name__ == "__main__":
    main()
