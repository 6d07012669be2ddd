#!/usr/bin/env python3
# Faults for the probes

"""Put one known fault into a prefixed copy of the RTL, so that a probe can show that the side-by-side
runs catch it. Every edit must match its text exactly once."""

import argparse
import re
import sys
from pathlib import Path


def edit(path, old, new, count=1):
    text = path.read_text()
    found = len(re.findall(old, text, re.MULTILINE))
    if found != count:
        sys.exit(f'FAIL break_copy: expected {count} matches of {old!r} in {path}, found {found}')
    path.write_text(re.sub(old, new, text, flags=re.MULTILINE))


def flip_decision(folder, prefix):
    """Invert bit 0 of merger_decision in the cycle of the third decision word."""
    top = folder / f'{prefix}vertex_selector.sv'
    edit(top, r'^(\s*\.merger_decision\s+)\(merger_decision\),$', r'\1(decision_word),')
    edit(top, r'^(\s*// Scan chains are stitched after placement)$',
         '  logic [15:0] decision_word;\n'
         '  logic [7:0]  decision_words;\n\n'
         '  always_ff @(posedge core_clk or negedge core_rst_sync_n)\n'
         '    if (!core_rst_sync_n)\n'
         "      decision_words <= '0;\n"
         '    else if (merger_decision_valid && decision_words != 8\'hFF)\n'
         '      decision_words <= decision_words + 1;\n\n'
         "  assign merger_decision = decision_word ^ 16'(merger_decision_valid && decision_words == 8'd2);\n\n"
         r'\1')


def counter_event_gate(folder, prefix):
    """Enable the clock gate of each counter's high half by the counter's event instead of its carry.
    On an RTL without that gate, let the high half move only in a cycle with an event."""
    counters = folder / f'{prefix}vs_counters.sv'
    if 'u_high_gate' in counters.read_text():
        edit(counters, r'(u_high_gate \(\n\s*\.clk\s*\(clk\),\n\s*\.enable\s*)\(carry\[index\]\),',
             r"\1(step[index] != 2'd0),")
    else:
        edit(counters, r'^(\s*)(count\[index\]\[31:16\] <= count\[index\]\[31:16\] \+ 16\'\(carry\[index\]\);)$',
             r'\1if (step[index] != 0)\n\1  \2')


def queue_write_gate(folder, prefix):
    """Enable the clock of the queue's write pointer only on two candidates in one cycle, which one
    lane never gives, so that the pointer stands still."""
    queue = folder / f'{prefix}vs_candidate_queue.sv'
    edit(queue, r"(u_write_gate \(\n\s*\.clk\s*\(clk\),\n\s*\.enable\s*)\(taken != 2'd0\),", r'\1(taken[1]),')


FAULTS = {'flip-decision': flip_decision, 'counter-event-gate': counter_event_gate, 'queue-write-gate': queue_write_gate}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('fault', choices=sorted(FAULTS))
    parser.add_argument('folder', help='folder of the prefixed copy')
    parser.add_argument('prefix', help='prefix of its module names')
    args = parser.parse_args()

    FAULTS[args.fault](Path(args.folder), args.prefix)
    print(f'break_copy: {args.fault} written into {args.folder}')


if __name__ == '__main__':
    main()
