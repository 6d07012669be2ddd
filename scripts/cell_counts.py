#!/usr/bin/env python3
"""Cells of a final netlist by kind"""

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def kind(master, name):
    name = name.lstrip("\\")
    if master.startswith("RM_IHPSG13"):
        return "SRAMs"
    if name.startswith("spare_g"):
        return "spare ties" if "tielo" in master or "tiehi" in master else "spares"
    if re.match(r"sg13g2_(fill|decap)", master):
        return "fillers"
    if master.startswith("sg13g2_antenna"):
        return "diodes"
    if re.match(r"sg13g2_tie", master):
        return "ties"
    if name.startswith("clkbuf") or name.startswith("eco_clock"):
        return "clock buffers"
    if master.startswith("sg13g2_dlygate") or re.match(r"(hold|merger_hold|eco_hold)", name):
        return "hold cells"
    if re.match(r"sg13g2_buf_", master):
        return "buffers"
    return "logic"


def main():
    if len(sys.argv) != 2:
        print("FAIL cell counts: usage: cell_counts.py NETLIST.v")
        sys.exit(1)
    counts = {}
    for master, name in INSTANCE.findall(open(sys.argv[1]).read()):
        label = kind(master, name)
        counts[label] = counts.get(label, 0) + 1
    if not counts:
        print(f"FAIL cell counts: no instance in {sys.argv[1]}")
        sys.exit(1)
    print(f"Cells of {sys.argv[1]}")
    for label in ("logic", "buffers", "hold cells", "clock buffers", "ties", "spares", "spare ties", "diodes",
                  "fillers", "SRAMs"):
        print(f"Cells: {label:14} {counts.get(label, 0):7d}")


if __name__ == "__main__":
    main()
