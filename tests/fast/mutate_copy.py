#!/usr/bin/env python3
# Broken copies of the 1.4 RTL

"""Copy RTL files into a folder and make one known change of the 1.4 function there, so that a run can
show that the 1.4 testbench fails on it. Every edit must match its text exactly as often as expected."""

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


def timeout(cycles):
    """Stream-loss time-out at another number of cycles."""
    def change(folder):
        edit(folder / 'vs_pkg.sv', r'^(\s*localparam int LOSS_TIMEOUT\s*=\s*)3584;', rf'\g<1>{cycles};', 1)
    return change


def id_0102(folder):
    """ID of release 1.2L."""
    edit(folder / 'vs_ahb_regs.sv', r"^(\s*localparam logic \[7:0\] RELEASE_MINOR\s*=\s*)8'd4;", r"\g<1>8'd2;", 1)


MUTANTS = {'timeout-3583': timeout(3583), 'timeout-3585': timeout(3585), 'id-0102': id_0102}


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
