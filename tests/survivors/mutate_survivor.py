#!/usr/bin/env python3
# Survivor copies of the RTL

"""Copy the RTL files of a design file into a folder, make one of the mutants that outlived the 1.3
or 1.4 testbench there, and list the copy in files.f. Every edit must match its text exactly as often
as expected."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path


def edit(path, old, new, count):
    text = path.read_text()
    found = len(re.findall(old, text, re.MULTILINE))
    if found != count:
        sys.exit(f'FAIL mutate_survivor: expected {count} matches of {old!r} in {path}, found {found}')
    path.write_text(re.sub(old, new, text, flags=re.MULTILINE))
    print(f'mutate_survivor: {found} edits of {old!r} in {path.name}')


def carry_stuck(folder):
    """u_counters.carry[1], the carry of OVERFLOW, stuck at 0."""
    edit(folder / 'vs_counters.sv', r'^(\s*carry\[index\] <= )low_sum\[16\];$',
         r"\g<1>(index == 1) ? 1'b0 : low_sum[16];", 1)


def overflow_stuck(folder):
    """Bit 6 of entry_overflow cleared by every record clock without an end token."""
    edit(folder / 'vs_decision.sv',
         r'^(\s*)(entry_count\[end_entry\] <= final_count;\n)(\s*)end$',
         r"\1\2\3end else begin\n\1entry_overflow[6] <= 1'b0;\n\3end", 1)


def overflow_inverted(folder):
    """Bit 6 of entry_overflow inverted by every record clock without a push."""
    edit(folder / 'vs_decision.sv',
         r"^(\s*)(entry_count\[tail\] <= 7'd0;\n)(\s*)end$",
         r'\1\2\3end else begin\n\1entry_overflow[6] <= ~entry_overflow[6];\n\3end', 1)


def release_unreset(folder):
    """head_release of the track file without its reset."""
    path = folder / 'vs_track_file.sv'
    edit(path, r"^\s*head_release <= 1'b0;\n", '', 1)
    edit(path, r'^\s*head_release <= \(load & ~issue\) \| \(issue & final_issue\);\n', '', 1)
    edit(path, r'^(\s*// Follow the reads to the capture registers)$',
         '  always_ff @(posedge clk) begin\n'
         '    head_release <= (load & ~issue) | (issue & final_issue);\n'
         '  end\n\n'
         r'\1', 1)


def unreset(path, register, source, anchor):
    """Move a register out of its reset block into a block of its own on the same clock."""
    edit(path, rf"^[ \t]*{register}\s*<= 1'b0;\n", '', 1)
    edit(path, rf'^[ \t]*{register}\s*<= {source};\n', '', 1)
    edit(path, rf'^([ \t]*{anchor})$',
         '  always_ff @(posedge clk) begin\n'
         f'    {register} <= {source};\n'
         '  end\n\n'
         r'\1', 1)


def bound_unreset(folder):
    """bound_valid of the veto without its reset."""
    unreset(folder / 'vs_veto.sv', 'bound_valid', 'capture_valid', r'// Compare against every loaded track in one pass')


def end_unreset(folder):
    """stage8_end_valid of the lane without its reset."""
    unreset(folder / 'vs_solver_lane.sv', 'stage8_end_valid', 'stage7_end_valid',
            r'always_ff @\(posedge stage_clk\[8\]\) begin')


def write_unreset(folder):
    """write_enable0 of the track file without its reset."""
    unreset(folder / 'vs_track_file.sv', 'write_enable0', 'capture_enable0',
            r'always_ff @\(posedge clk\) begin\n\s*capture_index <= read_index;')


MUTANTS = {
    'carry-stuck': carry_stuck,
    'overflow-stuck': overflow_stuck,
    'overflow-inverted': overflow_inverted,
    'release-unreset': release_unreset,
    'bound-unreset': bound_unreset,
    'end-unreset': end_unreset,
    'write-unreset': write_unreset,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('mutant', choices=sorted(MUTANTS))
    parser.add_argument('design', help='design file whose RTL is copied')
    parser.add_argument('folder', help='folder of the copy, emptied first')
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    folder = Path(args.folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # Copy the RTL under the same names
    copies = []
    for name in design['files']:
        source = Path(name)
        if not source.is_file():
            sys.exit(f'FAIL mutate_survivor: {name} of {args.design} is missing')
        target = folder / source.name
        if target.exists():
            sys.exit(f'FAIL mutate_survivor: two files of {args.design} are named {source.name}')
        shutil.copy2(source, target)
        copies.append(target.as_posix())

    MUTANTS[args.mutant](folder)

    (folder / 'files.f').write_text('\n'.join(copies) + '\n')
    print(f'mutate_survivor: {args.mutant} written into {folder}')


if __name__ == '__main__':
    main()
