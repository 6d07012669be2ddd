#!/usr/bin/env python3
# Patched copy of the sources

"""Copy the 1.0 sources into a folder, apply the patches of the changes there in order and write a
design file whose paths point into that copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ['rtl', 'tb', 'model', 'tests', 'doc', 'design.json']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('patches', nargs='+', metavar='PATCH', help='patches for patch -p1, from the project root, in order')
    parser.add_argument('folder', help='folder of the patched copy, emptied first')
    parser.add_argument('design', help='design file to write, with paths from the project root')
    args = parser.parse_args()

    # Copy the sources
    folder = Path(args.folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in SOURCES:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, folder / name, ignore=shutil.ignore_patterns('__pycache__'))
        else:
            shutil.copy2(source, folder / name)

    # Apply each patch, which must fit exactly
    for name in args.patches:
        patch = Path(name).resolve()
        result = subprocess.run(['patch', '-p1', '--forward', '--batch', '--fuzz=0', '--no-backup-if-mismatch',
                                 '-i', str(patch)], cwd=folder, capture_output=True, text=True)
        print(result.stdout, end='')
        if result.returncode != 0 or '.rej' in result.stdout or 'offset' in result.stdout:
            print(result.stderr, end='', file=sys.stderr)
            sys.exit(f'FAIL the patch {name} does not apply cleanly to the sources before it')

    # Point the design file into the copy
    design = json.loads((folder / 'design.json').read_text())
    prefix = folder.as_posix().rstrip('/') + '/'

    def moved(path):
        return prefix + path

    design['files'] = [moved(path) for path in design['files']]
    design['inc'] = [moved(path) for path in design['inc']]
    bench = design['bench']
    bench['files'] = [moved(path) for path in bench['files']]
    bench['inc'] = [moved(path) for path in bench['inc']]
    bench['data'] = [moved(path) for path in bench['data']]
    # The testbench reads its case files from the project root unless told otherwise
    bench['plusargs'] = [f'{entry} +case_root={prefix}tests/cases' for entry in bench['plusargs']]
    design['spec'] = moved(design['spec'])
    design['model'] = moved(design['model'])
    Path(args.design).write_text(json.dumps(design, indent=2) + '\n')
    print(f'Sources: patched copy in {folder}, design file {args.design}')


if __name__ == '__main__':
    main()
