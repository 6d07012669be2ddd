#!/usr/bin/env python3
# Testbench runs on another RTL

"""Run the testbench of one design file on the RTL files of another release or of a broken copy, and
judge each run: it must pass, or fail with every error line matching the pattern given for it."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ERROR_LINE = re.compile(r'^ERROR at [0-9.]+ ns: (.*)$')
ERROR_COUNT = re.compile(r'^BENCH \w+: (\d+) errors$')
MACRO = re.compile(r'^\s*(RM_IHPSG13_\w+)\s+\w+\s*\(', re.MULTILINE)
RUN_SECONDS = 600


def kit_models(rtl_files):
    """Kit models of the SRAM macros that the RTL instantiates, and the behavioral core they share."""
    names = set()
    for name in rtl_files:
        names.update(MACRO.findall(Path(name).read_text()))
    if not names:
        sys.exit('FAIL no SRAM macro found in the RTL, so no kit model can be listed')
    kit = Path(os.environ.get('PDK_ROOT', '/opt/pdk')) / 'ihp-sg13g2/libs.ref/sg13g2_sram/verilog'
    models = [kit / 'RM_IHPSG13_1P_core_behavioral_bm_bist.v'] + [kit / f'{name}.v' for name in sorted(names)]
    for path in models:
        if not path.is_file():
            sys.exit(f'FAIL kit model {path} is missing')
    return [str(path) for path in models], sorted(names)


def judge(log, returncode, pattern):
    """Return (as it must, message) for one run; pattern is None for a run that must pass."""
    if not log.is_file():
        return False, 'no log'
    lines = log.read_text(errors='replace').splitlines()
    errors = [match.group(1) for match in map(ERROR_LINE.match, lines) if match]
    passed = returncode == 0 and any(line.startswith('BENCH PASS') for line in lines)
    failed = any('BENCH FAIL' in line for line in lines)
    last = (lines[-1:] or ['(empty log)'])[0].strip()

    if pattern is None:
        if passed and not failed and not errors:
            return True, 'passed'
        first = errors[0] if errors else last
        return False, f'must pass, exit code {returncode}: {first}'

    if passed:
        return False, 'must fail, but passed'
    if not failed or not errors:
        return False, f'must fail with errors matching {pattern!r}, but ended otherwise (exit code {returncode}): {last}'
    counts = [int(match.group(1)) for match in map(ERROR_COUNT.match, lines) if match]
    if counts != [len(errors)]:
        return False, f'{len(errors)} error lines printed, but the bench counted {counts or "none"}, so not every error can be judged'
    others = [line for line in errors if not re.search(pattern, line)]
    if others:
        return False, f'failed, but not only as it must: {others[0]}'
    return True, f'failed as it must, {len(errors)} errors such as: {errors[0]}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--bench-design', required=True, help='design file whose testbench, runs and cases are used')
    parser.add_argument('--rtl', required=True, nargs='+', help='RTL files to run it on, package first')
    parser.add_argument('--out', required=True, help='build folder of this check')
    parser.add_argument('--simulate', required=True, help='simulation hook: FILELIST TOP PLUSARGS...')
    parser.add_argument('--tests', nargs='+', help='runs to do, every run of the design file by default')
    parser.add_argument('--fail', action='append', default=[], metavar='RUN=PATTERN',
                        help='a run that must fail, with every error line matching PATTERN')
    parser.add_argument('--title', default='bench', help='name of the check in the closing line')
    args = parser.parse_args()

    out = Path(args.out)
    (out / 'logs').mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.bench_design).read_text())
    bench = design['bench']

    must_fail = {}
    for entry in args.fail:
        name, separator, pattern = entry.partition('=')
        if not separator or not pattern:
            sys.exit(f'FAIL --fail {entry!r} is not RUN=PATTERN')
        must_fail[name] = pattern

    # Runs of the design file, in its order
    runs = []
    for entry in bench['plusargs']:
        match = re.search(r'\+test=(\w+)', entry)
        if not match:
            sys.exit(f'FAIL no +test= in the run {entry!r} of {args.bench_design}')
        if args.tests is None or match.group(1) in args.tests:
            runs.append((match.group(1), entry.split()))
    listed = [name for name, _ in runs]
    for name in (args.tests or []) + list(must_fail):
        if name not in listed:
            sys.exit(f'FAIL the run {name} is not among the runs of {args.bench_design}: {" ".join(listed)}')

    # File list: the RTL, the clock gate cell model of the bench's sources, the kit's SRAM models, the bench
    for name in args.rtl:
        if not Path(name).is_file():
            sys.exit(f'FAIL RTL file {name} is missing')
    source_root = Path(design['files'][0]).parent.parent
    cell_model = source_root / 'tests/models/sg13g2_slgcp_1.sv'
    if not cell_model.is_file():
        sys.exit(f'FAIL {cell_model} is missing')
    models, macros = kit_models(args.rtl)
    files = (['-DFUNCTIONAL'] + [f'+incdir+{folder}' for folder in bench['inc']] + args.rtl + [str(cell_model)]
             + models + bench['files'])
    file_list = out / 'bench.f'
    file_list.write_text('\n'.join(files) + '\n')
    print(f'{args.title}: bench of {args.bench_design} on {len(args.rtl)} RTL files from {Path(args.rtl[-1]).parent}, '
          f'macros {" ".join(macros)}', flush=True)

    failed = 0
    for name, plusargs in runs:
        log = out / 'logs' / f'{name}.log'
        start = time.monotonic()
        with log.open('w') as stream:
            try:
                result = subprocess.run([args.simulate, str(file_list), bench['top']] + plusargs, stdout=stream,
                                        stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
                returncode = result.returncode
            except subprocess.TimeoutExpired:
                returncode = None
        if returncode is None:
            ok, message = False, f'no verdict within {RUN_SECONDS} s'
        else:
            ok, message = judge(log, returncode, must_fail.get(name))
        print(f'{"PASS" if ok else "FAIL"} run {name} ({time.monotonic() - start:.1f} s): {message}', flush=True)
        if not ok:
            failed += 1
            print(f'  log {log}')
    print(f'{args.title}: {len(runs) - failed} passed, {failed} failed')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
