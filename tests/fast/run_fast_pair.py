#!/usr/bin/env python3
# Side-by-side runs of 1.2L and 1.4

"""Run the 1.2L testbench or the random harness on the 1.2L and 1.4 RTL at once and at the 1.4 core
clock period, under the comparing wrapper of fast_side_by_side.sv, which passes the 1.2L outputs on
to the bench."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
LOWPOWER = HERE.parent / 'lowpower'
sys.path.insert(0, str(HERE))
from run_bench import kit_models  # noqa: E402

PASS_LINES = {'bench': r'^BENCH PASS', 'random': r'^RANDOM PASS'}
COMPARED = re.compile(r'SIDE BY SIDE compared every output at (\d+) core clock edges and (\d+) fabric clock edges'
                      r'.*, (\d+) edges with an unknown output bit, (\d+) ID reads (aside|compared)')
BOUNDS = re.compile(r'^RANDOM stimulus at most (\d+) frames ahead .* and (\d+) cycles behind', re.MULTILINE)
REFUSED = re.compile(r'^RANDOM ready low with a word offered in (\d+), (\d+) and (\d+) core cycles', re.MULTILINE)
PERIOD_LINES = {'bench': r'^BENCH core clock period {period:.3f} ns$',
                'random': r'^RANDOM seed \d+, \d+ frames, core clock {period:.3f} ns,'}
FAILURE = re.compile(r'SIDE BY SIDE FAIL|RANDOM FAIL|BENCH FAIL|^FATAL|^ERROR|: error:')
RUN_SECONDS = 600


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end='')
    if result.returncode != 0:
        print(result.stderr, end='')
        sys.exit(f'FAIL {" ".join(command)} exited with {result.returncode}')


def prepare_copy(design, prefix, folder, fault):
    run([sys.executable, str(LOWPOWER / 'prefix_copy.py'), design, prefix, str(folder)])
    if fault:
        run([sys.executable, str(LOWPOWER / 'break_copy.py'), fault, str(folder), prefix])
    return (folder / 'files.f').read_text().split()


def judge(mode, log, returncode, expect_fail, period):
    """Return (passed, message) for one run."""
    text = log.read_text(errors='replace')
    lines = text.splitlines()
    if not re.search(PERIOD_LINES[mode].format(period=period), text, re.MULTILINE):
        return False, f'no line that shows the core clock at {period:.3f} ns'

    failures = [line for line in lines if FAILURE.search(line)]
    compared = COMPARED.search(text)
    passed_line = any(re.search(PASS_LINES[mode], line) for line in lines)

    if expect_fail:
        matches = [line for line in lines if re.search(expect_fail, line)]
        if returncode == 0 and passed_line:
            return False, 'the run passed, but must fail'
        if not matches:
            first = (failures or lines[-1:] or ['(empty log)'])[0].strip()
            return False, f'the run failed, but no line matches {expect_fail!r}: {first}'
        return True, f'failed as it must: {matches[0].strip()}'

    if returncode != 0:
        first = (failures or lines[-1:] or ['(empty log)'])[0].strip()
        return False, f'exit code {returncode}: {first}'
    if failures:
        return False, failures[0].strip()
    if not passed_line:
        return False, 'no pass line in the log'
    if not compared or int(compared.group(1)) == 0 or int(compared.group(2)) == 0:
        return False, 'the wrapper compared no clock edges'
    if compared.group(5) != 'aside':
        return False, 'ID reads were compared, not set aside'
    message = (f'{compared.group(1)} core and {compared.group(2)} fabric clock edges compared, {compared.group(3)} '
               f'with an unknown output bit, {compared.group(4)} ID reads aside')
    if mode == 'random':
        bounds = BOUNDS.search(text)
        if not bounds:
            return False, 'no line with the stimulus bounds'
        refused = REFUSED.search(text)
        if not refused:
            return False, 'no line with the cycles of ready low'
        message += (f', at most {bounds.group(1)} frames ahead and {bounds.group(2)} cycles behind, ready low in '
                    f'{int(refused.group(1)) + int(refused.group(2)) + int(refused.group(3))} stream cycles')
    return True, message


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('mode', choices=sorted(PASS_LINES))
    parser.add_argument('--reference', required=True, help='design file of the 1.2L sources, whose bench is run')
    parser.add_argument('--candidate', required=True, help='design file of the 1.4 sources')
    parser.add_argument('--period', type=float, required=True, help='core clock period in ns of every run')
    parser.add_argument('--out', required=True, help='build folder of this run')
    parser.add_argument('--simulate', required=True, help='simulation hook: FILELIST TOP PLUSARGS...')
    parser.add_argument('--seeds', type=int, nargs='+', default=[1], help='seeds of the random harness')
    parser.add_argument('--tests', nargs='+', help='bench runs to do, every run of the 1.2L design file by default')
    parser.add_argument('--outside', nargs='+', default=[],
                        help='bench runs outside the 1.2L envelope, which must fail with the --outside-fail line')
    parser.add_argument('--outside-fail', help='pattern of the line that each run outside the envelope must fail with')
    parser.add_argument('--fault', help='fault of break_copy.py to put into the 1.4 copy')
    parser.add_argument('--plusargs', nargs='+', default=[],
                        help='more plusargs of every run, such as +compare_id, ahead of the period')
    parser.add_argument('--expect-fail', help='pattern of the line that every run must fail with')
    args = parser.parse_args()
    if bool(args.outside) != bool(args.outside_fail):
        sys.exit('FAIL --outside and --outside-fail go together')

    out = Path(args.out)
    (out / 'logs').mkdir(parents=True, exist_ok=True)
    reference = json.loads(Path(args.reference).read_text())

    # Prefixed copies of both releases
    ref_files = prepare_copy(args.reference, 'ref_', out / 'ref', None)
    fast_files = prepare_copy(args.candidate, 'fast_', out / 'fast', args.fault)
    models, _ = kit_models(ref_files + fast_files)
    rtl_root = Path(reference['files'][0]).parent
    cell_model = rtl_root.parent / 'tests/models/sg13g2_slgcp_1.sv'
    if not cell_model.is_file():
        sys.exit(f'FAIL {cell_model} is missing')

    # File list and runs of the mode. The period goes after the other plusargs, because the simulator
    # takes the first of two, and a probe sets another period ahead of it.
    period = [f'+period_ns={args.period}']
    common = (['-DFUNCTIONAL', f'+incdir+{LOWPOWER}'] + ref_files + fast_files + [str(cell_model)] + models
              + [str(HERE / 'fast_side_by_side.sv')])
    runs = []
    if args.mode == 'bench':
        bench = reference['bench']
        files = [f'+incdir+{folder}' for folder in bench['inc']] + common + [str(rtl_root / 'vs_pkg.sv')] + bench['files']
        top = bench['top']
        listed = []
        for entry in bench['plusargs']:
            name = re.search(r'\+test=(\w+)', entry).group(1)
            listed.append(name)
            if args.tests is None or name in args.tests:
                pattern = args.outside_fail if name in args.outside else args.expect_fail
                runs.append((f'bench {name}', entry.split() + args.plusargs + period, pattern))
        for name in (args.tests or []) + args.outside:
            if name not in listed:
                sys.exit(f'FAIL the run {name} is not listed in {args.reference}')
    else:
        top = 'fast_random_tb'
        files = common + [str(LOWPOWER / 'random_stream.sv'), str(LOWPOWER / 'ahb_source.sv'),
                          str(HERE / 'fast_random_tb.sv')]
        runs = [(f'random seed {seed}', [f'+seed={seed}'] + args.plusargs + period, args.expect_fail)
                for seed in args.seeds]
    file_list = out / f'{args.mode}.f'
    file_list.write_text('\n'.join(files) + '\n')

    failed = 0
    for title, plusargs, pattern in runs:
        log = out / 'logs' / (title.replace(' ', '_') + '.log')
        start = time.monotonic()
        with log.open('w') as stream:
            try:
                result = subprocess.run([args.simulate, str(file_list), top] + plusargs, stdout=stream,
                                        stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
                passed, message = judge(args.mode, log, result.returncode, pattern, args.period)
            except subprocess.TimeoutExpired:
                passed, message = False, f'no verdict within {RUN_SECONDS} s'
        word = 'PASS' if passed else 'FAIL'
        kind = ' probe' if args.expect_fail else (' outside the envelope' if pattern else '')
        print(f'{word} {title}{kind} ({time.monotonic() - start:.1f} s): {message}', flush=True)
        if not passed:
            failed += 1
            print(f'  log {log}')
    print(f'{args.mode}: {len(runs) - failed} passed, {failed} failed')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
