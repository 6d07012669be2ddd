#!/usr/bin/env python3
# 1.2L with another time-out

"""Copy the RTL of a design file with the stream-loss time-out of its package set to another number of
cycles, and write a design file that points into the copy and keeps the original's bench. Side by side
with 1.4, such a copy shows whether the runs that part by design differ in the time-out alone."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

TIMEOUT = re.compile(r'^(\s*localparam int LOSS_TIMEOUT\s*=\s*)(\d+);', re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('design', help='design file whose RTL is copied')
    parser.add_argument('cycles', type=int, help='time-out of the copy in core cycles')
    parser.add_argument('folder', help='folder of the copy, emptied first')
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    folder = Path(args.folder)
    if folder.exists():
        shutil.rmtree(folder)
    (folder / 'rtl').mkdir(parents=True)

    # Copy the RTL and change the one constant
    edits = 0
    copied = []
    for name in design['files']:
        source = Path(name)
        if not source.is_file():
            sys.exit(f'FAIL timeout_copy: {name} of {args.design} is missing')
        target = folder / 'rtl' / source.name
        text, count = TIMEOUT.subn(rf'\g<1>{args.cycles};', source.read_text())
        if count:
            old = TIMEOUT.search(source.read_text()).group(2)
            print(f'timeout_copy: LOSS_TIMEOUT {old} -> {args.cycles} in {source.name}')
        edits += count
        target.write_text(text)
        copied.append(target.as_posix())
    if edits != 1:
        sys.exit(f'FAIL timeout_copy: expected one LOSS_TIMEOUT in the RTL of {args.design}, found {edits}')

    # Take the clock gate model along, which the runs find beside the RTL folder
    model = Path(design['files'][0]).parent.parent / 'tests/models/sg13g2_slgcp_1.sv'
    if not model.is_file():
        sys.exit(f'FAIL timeout_copy: {model} is missing')
    (folder / 'tests/models').mkdir(parents=True)
    shutil.copy2(model, folder / 'tests/models' / model.name)

    design['files'] = copied
    (folder / 'design.json').write_text(json.dumps(design, indent=2) + '\n')
    print(f'timeout_copy: {len(copied)} files of {args.design} with a time-out of {args.cycles} cycles in {folder}')


if __name__ == '__main__':
    main()
