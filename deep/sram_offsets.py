#!/usr/bin/env python3
"""Compare each SRAM clock pin's arrival with the registers' mean arrival, against its planned offset."""

import argparse
import re
import sys


def stop(text):
    print(f"FAIL SRAM clock offsets: {text}")
    sys.exit(1)


def planned_offsets(settings):
    text = open(settings).read()
    block = re.search(r"set sram_clock_offsets \{(.*?)\}", text, re.S)
    tolerance = re.search(r"set sram_clock_tolerance ([0-9.]+)", text)
    if not block or not tolerance:
        stop(f"no sram_clock_offsets or sram_clock_tolerance in {settings}")
    offsets = dict((master, float(value)) for master, value in re.findall(r"(\S+)\s+([-0-9.]+)", block.group(1)))
    if not offsets:
        stop(f"the sram_clock_offsets of {settings} are empty")
    return offsets, float(tolerance.group(1))


def sram_masters(layout, masters):
    found = {}
    with open(layout) as lines:
        for line in lines:
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match and match.group(2) in masters:
                found[match.group(1).replace("\\", "")] = match.group(2)
    return found


def read_report(path):
    mean = None
    srams = {}
    clock = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("== "):
                clock = line[3:].strip()
            elif clock == "core_clk" and line.startswith("Register clock pins"):
                match = re.search(r"/ ([-0-9.]+) / ([-0-9.]+) ns", line)
                if not match:
                    stop(f"unreadable line in {path}: {line.strip()}")
                mean = float(match.group(1))
            elif clock == "core_clk":
                match = re.match(r"  ([-0-9.]+)  (\S+)/A_CLK$", line)
                if match:
                    srams[match.group(2)] = float(match.group(1))
    if mean is None or not srams:
        stop(f"no core_clk register mean or no SRAM clock pins in {path}")
    return mean, srams


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="flow settings with sram_clock_offsets")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, for the SRAM masters")
    parser.add_argument("--report", required=True, help="clock latency report of the corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--judge", action="store_true", help="fail where an offset is beyond the tolerance")
    args = parser.parse_args()

    offsets, tolerance = planned_offsets(args.settings)
    masters = sram_masters(args.layout, offsets)
    mean, srams = read_report(args.report)
    if set(srams) != set(masters):
        stop(f"the report lists {len(srams)} SRAM clock pins, the layout has {len(masters)} SRAMs")
    print(f"SRAM clock offsets at the {args.corner} corner, against the registers' mean arrival {mean:.3f} ns")
    print(f"{'SRAM':48s} {'arrival':>8s} {'ahead':>8s} {'planned':>8s}")
    misses = []
    for name in sorted(srams):
        ahead = mean - srams[name]
        planned = offsets[masters[name]]
        print(f"{name:48s} {srams[name]:8.3f} {ahead:8.3f} {planned:8.2f}")
        if abs(ahead - planned) > tolerance:
            misses.append(f"{name} {ahead:.3f} ns against {planned:.2f}")
    if args.judge and misses:
        stop(f"{len(misses)} SRAM clocks beyond {tolerance:.2f} ns of their plan: {'; '.join(misses)}")
    if args.judge:
        print(f"PASS every SRAM clock pin within {tolerance:.2f} ns of its planned offset at the {args.corner} corner")
    else:
        print(f"SRAM clock offsets: {len(misses)} beyond {tolerance:.2f} ns of their plan at the {args.corner} corner, not judged there")


if __name__ == "__main__":
    main()
