#!/usr/bin/env python3
# Survivor tests on one release

"""Run one of the survivor tests on the RTL of a design file, or on a mutant copy of it, and judge the
run: it must pass, or fail with lines that all match the expected pattern."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
TESTS = HERE.parent
sys.path.insert(0, str(TESTS / 'deep'))
sys.path.insert(0, str(TESTS / 'lowpower'))
from run_bench import kit_models  # noqa: E402
from run_pair import write_deposit  # noqa: E402

PASS_LINES = {'wrap': r'^WRAP PASS', 'overflow': r'^SURVIVOR PASS OVERFLOW', 'drops': r'^SURVIVOR PASS DROPS',
              'reset': r'^SURVIVOR PASS RESET', 'stale': r'^SURVIVOR PASS STALE'}
FAILURE = re.compile(r'FAIL|%Error|: error:|^ERROR|^FATAL')
SUMMARY = re.compile(r'(SURVIVOR FAIL \w+: \d+ errors|WRAP FAIL: \d+ counter values differ from the expected ones)')
RUN_SECONDS = 600


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end='')
    if result.returncode != 0:
        print(result.stderr, end='')
        sys.exit(f'FAIL {" ".join(command)} exited with {result.returncode}')


def wrap_bench(out, period):
    """A copy of the counter wrap bench that runs the core clock at the period of the release."""
    source = TESTS / 'lowpower/counter_wrap_tb.sv'
    line = re.compile(r'^(\s*real\s+core_period\s*=\s*)[0-9.]+;$', re.MULTILINE)
    text = source.read_text()
    found = len(line.findall(text))
    if found != 1:
        sys.exit(f'FAIL expected one core_period line in {source}, found {found}')
    copy = out / source.name
    copy.write_text(line.sub(rf'\g<1>{period};', text))
    print(f'wrap bench copied with a core clock period of {period} ns into {copy}')
    return copy


def wrap_files(out, rtl, period):
    """Two prefixed copies of the same RTL under the side-by-side wrapper, and the counter presets."""
    design = out / 'wrap_design.json'
    design.write_text(json.dumps({'files': rtl}, indent=2) + '\n')
    files = []
    for prefix, folder in [('ref_', out / 'ref'), ('low_', out / 'low')]:
        run([sys.executable, str(TESTS / 'lowpower/prefix_copy.py'), str(design), prefix, str(folder)])
        files += (folder / 'files.f').read_text().split()
    write_deposit(out, [(out / 'ref', 'ref_', 'dut.u_ref'), (out / 'low', 'low_', 'dut.u_low')])
    benches = [TESTS / 'lowpower' / name for name in ['side_by_side.sv', 'random_stream.sv', 'ahb_source.sv']]
    benches.append(wrap_bench(out, period))
    return files, [f'+incdir+{out}'], [str(path) for path in benches], 'counter_wrap_tb', []


def case_files(test, rtl, period):
    benches = [TESTS / 'lowpower/ahb_source.sv', HERE / 'survivor_stream.sv', HERE / 'survivor_cases_tb.sv']
    plusargs = [f'+test={test}', f'+period_ns={period}']
    return list(rtl), [], [str(path) for path in benches], 'survivor_cases_tb', plusargs


def judge(test, log, returncode, pattern, period):
    """Return (as it must, message) for one run; pattern is None for a run that must pass."""
    if not log.is_file():
        return False, 'no log'
    lines = log.read_text(errors='replace').splitlines()

    # Require the case bench to report the period it was given
    if test != 'wrap':
        clock = f'SURVIVOR {test} at a core clock period of {float(period):.3f} ns'
        if not any(line.strip() == clock for line in lines):
            return False, f'no line "{clock}" in the log'
    failures = [line.strip() for line in lines if FAILURE.search(line)]
    passed = any(re.search(PASS_LINES[test], line) for line in lines)
    last = (lines[-1:] or ['(empty log)'])[0].strip()

    if pattern is None:
        if returncode == 0 and passed and not failures:
            return True, [line.strip() for line in lines if re.search(PASS_LINES[test], line)][0]
        return False, f'must pass, exit code {returncode}: {(failures or [last])[0]}'

    if passed or returncode == 0:
        return False, f'must fail, but ended with exit code {returncode}: {last}'
    matches = [line for line in failures if re.search(pattern, line)]
    if not matches:
        return False, f'must fail with lines matching {pattern!r}, but ended otherwise: {(failures or [last])[0]}'
    others = [line for line in failures if not re.search(pattern, line) and not SUMMARY.search(line)]
    if others:
        return False, f'failed, but not only as it must: {others[0]}'
    return True, f'failed as it must, {len(matches)} lines such as: {matches[0]}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('test', choices=sorted(PASS_LINES))
    parser.add_argument('--design', required=True, help='design file of the sources')
    parser.add_argument('--rtl-list', help='file list of a mutant copy, in place of the RTL of the design file')
    parser.add_argument('--out', required=True, help='build folder of this run')
    parser.add_argument('--period', required=True, help='core clock period of the release in ns')
    parser.add_argument('--simulate', required=True, help='simulation hook: FILELIST TOP PLUSARGS...')
    parser.add_argument('--expect-fail', help='pattern of the failure lines of a run that must fail')
    parser.add_argument('--title', help='name of the run in its closing line')
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    rtl = Path(args.rtl_list).read_text().split() if args.rtl_list else design['files']
    for name in rtl:
        if not Path(name).is_file():
            sys.exit(f'FAIL RTL file {name} is missing')
    cell_model = Path(design['files'][0]).parent.parent / 'tests/models/sg13g2_slgcp_1.sv'
    if not cell_model.is_file():
        sys.exit(f'FAIL {cell_model} is missing')

    # File list of the test
    if args.test == 'wrap':
        rtl_files, includes, benches, top, plusargs = wrap_files(out, rtl, args.period)
    else:
        rtl_files, includes, benches, top, plusargs = case_files(args.test, rtl, args.period)
    models, macros = kit_models(rtl_files)
    files = (['-DFUNCTIONAL', f'+incdir+{TESTS / "lowpower"}'] + includes + rtl_files + [str(cell_model)] + models
             + benches)
    file_list = out / f'{args.test}.f'
    file_list.write_text('\n'.join(files) + '\n')
    title = args.title or args.test
    print(f'{title}: {args.test} on {len(rtl)} RTL files from {Path(rtl[-1]).parent} at {args.period} ns, '
          f'macros {" ".join(macros)}', flush=True)

    # Run and judge
    log = out / f'{args.test}.log'
    start = time.monotonic()
    with log.open('w') as stream:
        try:
            result = subprocess.run([args.simulate, str(file_list), top] + plusargs, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
            ok, message = judge(args.test, log, result.returncode, args.expect_fail, args.period)
        except subprocess.TimeoutExpired:
            ok, message = False, f'no verdict within {RUN_SECONDS} s'
    print(f'{"PASS" if ok else "FAIL"} {title} ({time.monotonic() - start:.1f} s): {message}', flush=True)
    if not ok:
        print(f'  log {log}')
    print(f'{title}: {int(ok)} passed, {int(not ok)} failed')
    sys.exit(0 if ok else 1)


if __name__ == '__main__':
    main()
