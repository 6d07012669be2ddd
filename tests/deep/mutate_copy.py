#!/usr/bin/env python3
# Broken copies of the 1.3 RTL

"""Copy RTL files into a folder and make one known change of the 1.3 function there, so that a run can
show that the 1.3 testbench fails on it. Every edit must match its text exactly as often as expected."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def edit(path, old, new, count):
    text = path.read_text()
    found = len(re.findall(old, text, re.MULTILINE))
    if found != count:
        sys.exit(f'FAIL mutate_copy: expected {count} matches of {old!r} in {path}, found {found}')
    path.write_text(re.sub(old, new, text, flags=re.MULTILINE))
    print(f'mutate_copy: {found} edits of {old!r} in {path.name}')


def timeout_6143(folder):
    """Stream-loss time-out one cycle short."""
    edit(folder / 'vs_pkg.sv', r'^(\s*localparam int LOSS_TIMEOUT\s*=\s*)6144;', r'\g<1>6143;', 1)


def rings_16(folder):
    """Ring-full limits of 1.2L (14, 15 and 16 closed slots) in both ingest units, on the 32-slot rings."""
    for name in ['vs_cluster_ingest.sv', 'vs_track_ingest.sv']:
        path = folder / name
        edit(path, r"CLOSED_BITS'\(SLOTS - 2\)", "CLOSED_BITS'(14)", 2)
        edit(path, r"CLOSED_BITS'\(SLOTS - 1\)", "CLOSED_BITS'(15)", 2)
        edit(path, r"\(closed_count < CLOSED_BITS'\(SLOTS\)\)", "(closed_count < CLOSED_BITS'(16))", 1)


MUTANTS = {'timeout-6143': timeout_6143, 'rings-16': rings_16}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('mutant', choices=sorted(MUTANTS))
    parser.add_argument('folder', help='folder of the copy, emptied first')
    parser.add_argument('files', nargs='+', help='RTL files to copy')
    args = parser.parse_args()

    folder = Path(args.folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in args.files:
        if not Path(name).is_file():
            sys.exit(f'FAIL mutate_copy: {name} is missing')
        shutil.copy2(name, folder / Path(name).name)

    MUTANTS[args.mutant](folder)
    print(f'mutate_copy: {args.mutant} written into {folder}')


if __name__ == '__main__':
    main()
