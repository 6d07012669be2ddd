#!/usr/bin/env python3
# SRAM read enables for the equivalence checker

"""Copy a netlist with the A_REN pin of every SRAM macro driven by A_REN and A_MEN. The macro reads
A_REN only while A_MEN is high, and the equivalence checker compares macros at their pins, so a
change of A_REN while the macro is off is a difference to it but not to the macro."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r'^\s*(RM_IHPSG13_1P_\w+)\s+(\S+)\s*\(')
PIN = re.compile(r'^(\s*)\.(A_REN|A_MEN)\((.*)\)(,?)\s*$')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--macros', type=int, required=True, help='number of macros that the netlist must hold')
    args = parser.parse_args()

    lines = Path(args.netlist).read_text().splitlines()
    result = []
    index = 0
    masked = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match:
            result.append(lines[index])
            index += 1
            continue

        # Collect the instance up to its closing line
        end = index
        while not lines[end].rstrip().endswith(');'):
            end += 1
        block = lines[index:end + 1]
        pins = {}
        for number, line in enumerate(block):
            pin = PIN.match(line)
            if pin:
                pins[pin.group(2)] = (number, pin)
        if set(pins) != {'A_REN', 'A_MEN'}:
            sys.exit(f'FAIL {match.group(2)} of {args.netlist} has no A_REN and A_MEN connections on lines of their own')

        # Drive A_REN from a new net, the old enable and the memory enable together
        number, pin = pins['A_REN']
        net = f'sram_read_enable_{masked}'
        result.append(f'  wire {net};')
        result.append(f'  assign {net} = ({pin.group(3)} ) & ({pins["A_MEN"][1].group(3)} );')
        block[number] = f'{pin.group(1)}.A_REN({net}){pin.group(4)}'
        result.extend(block)
        masked += 1
        index = end + 1

    if masked != args.macros:
        sys.exit(f'FAIL {args.netlist} holds {masked} SRAM macros, expected {args.macros}')
    Path(args.output).write_text('\n'.join(result) + '\n')
    print(f'Read enables of {masked} SRAM macros masked by their memory enables in {args.output}')


if __name__ == '__main__':
    main()
