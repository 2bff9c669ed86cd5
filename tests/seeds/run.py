#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def seed_list(text):
    seeds = []
    for part in text.split(','):
        if '-' in part:
            low, high = part.split('-')
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    return seeds


parser = argparse.ArgumentParser()
parser.add_argument('--design', default='design.json', help='design file whose RTL, defines and bench are built')
parser.add_argument('--runs-of', default='', help='comma-separated design files whose runs are swept; default --design')
parser.add_argument('--build', default=os.path.join(root, 'build', 'seeds'))
parser.add_argument('--jobs', type=int, default=3)
parser.add_argument('--seeds', default='21-40', help='list or ranges, such as 21-40 or 5,41')
parser.add_argument('--tests', default='', help='comma-separated test names; default every run of --runs-of')
parser.add_argument('--plusargs', default='', help='added to every run after the test and seed')
parser.add_argument('--timeout', type=float, default=120.0, help='seconds a run may take')
parser.add_argument('--no-build', action='store_true', help='run the bench already built in the build folder')
parser.add_argument('--table', default='results.txt', help='file name in the build folder')
args = parser.parse_args()

def design_file(name):
    return json.load(open(os.path.join(root, name)))


design = design_file(args.design)
bench = design['bench']
defines = []
for define in (design.get('defines') or []) + (bench.get('defines') or []):
    if define not in defines:
        defines.append(define)
period_ns = design['clocks'][0]['period_ns']
build = os.path.abspath(args.build)
binary = os.path.join(build, 'obj', 'bench')
os.makedirs(os.path.join(build, 'logs'), exist_ok=True)

# BUILD
# The same simulator and options as sign-off's bench build. The ICG cell takes the behavioural model
# of the four-state check, because the kit's model needs timing checks to drive its delayed inputs.
if not args.no_build:
    sources = ([os.path.join(root, 'tests', 'xcheck', 'cells.v')]
               + sorted(os.path.join(root, 'macros', name) for name in os.listdir(os.path.join(root, 'macros')))
               + [os.path.join(root, name) for name in design['files'] + bench['files']])
    verilate = ['verilator', '--timing', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                '-Wno-UNOPTFLAT', '-Wno-MODDUP', '-Wno-TIMESCALEMOD', '-Wno-ZERODLY', '-DFUNCTIONAL',
                '--Mdir', os.path.join(build, 'obj'), '--cc', '--main', '--exe', '--prefix', 'Vbench',
                '--top-module', bench['top'], '-o', 'bench', '--x-initial', 'unique', '--x-assign', 'unique',
                '--output-groups', str(args.jobs), '--output-split-cfuncs', '1000',
                '-I' + os.path.join(root, 'tb'), '-I' + os.path.join(root, 'rtl'), '-I' + root]
    verilate += ['-D' + define for define in defines] + sources
    compile_c = ['make', '-s', '-C', os.path.join(build, 'obj'), '-f', 'Vbench.mk', '-j', str(args.jobs),
                 'OPT_FAST=-O1', 'OPT_GLOBAL=-O1', 'OBJCACHE=']
    for name, command in (('verilate', verilate), ('compile', compile_c)):
        with open(os.path.join(build, name + '.log'), 'w') as log:
            log.write(' '.join(command) + '\n')
            log.flush()
            if subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                print(f'seeds: {name} failed, see {build}/{name}.log')
                sys.exit(1)
if not os.access(binary, os.X_OK):
    print(f'seeds: no bench at {binary}')
    sys.exit(1)

# RUNS
tests = []
for name in (args.runs_of or args.design).split(','):
    for entry in design_file(name)['bench']['plusargs']:
        match = re.search(r'\+test=(\S+)', entry)
        if match and match.group(1) not in tests:
            tests.append(match.group(1))
if args.tests:
    tests = args.tests.split(',')
runs = [(test, seed) for test in tests for seed in seed_list(args.seeds)]


def run(test, seed):
    log_path = os.path.join(build, 'logs', f'{test}.{seed}.log')
    command = [binary, '+verilator+seed+1', f'+test={test}', f'+seed={seed}'] + args.plusargs.split() \
        + [f'+period_ns={period_ns}']
    start = time.time()
    with open(log_path, 'w') as log:
        log.write(' '.join(command) + '\n')
        log.flush()
        try:
            code = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.time() - start
    lines = open(log_path, errors='replace').read().splitlines()[1:]
    figures = [' '.join(line.split()[1:3]) for line in lines if line.startswith('FIGURE ')]
    failures = [line for line in lines if 'BENCH FAIL' in line or line.startswith('%Error')
                or 'Assertion failed' in line]
    verdicts = [line for line in lines if line.strip() and not line.startswith('- ')]
    if code is None:
        message = f'time-out after {args.timeout:g} s'
    elif failures:
        message = failures[0]
    elif code != 0:
        message = f'exit status {code}'
    elif not verdicts or verdicts[-1].strip() != 'BENCH PASS':
        message = 'no BENCH PASS as the last line'
    else:
        message = ''
    return test, seed, 'pass' if not message else 'FAIL', figures, message, seconds


results = []
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for result in pool.map(lambda item: run(*item), runs):
        results.append(result)

# TABLE
table_path = os.path.join(build, args.table)
with open(table_path, 'w') as table:
    label = ' '.join([design['top']] + defines)
    table.write(f'# bench {binary} of {args.design} ({label}), plusargs "{args.plusargs}", {args.jobs} jobs\n')
    table.write('test\tseed\tresult\tseconds\tfigures\tmessage\n')
    for test, seed, verdict, figures, message, seconds in results:
        table.write(f'{test}\t{seed}\t{verdict}\t{seconds:.1f}\t{"; ".join(figures)}\t{message}\n')
    table.write('\n# test\truns\tpassed\tfailing seeds\n')
    summary = []
    for test in tests:
        own = [result for result in results if result[0] == test]
        failing = [str(result[1]) for result in own if result[2] != 'pass']
        summary.append(f'{test}\t{len(own)}\t{len(own) - len(failing)}\t{",".join(failing) or "-"}')
    for line in summary:
        table.write(f'# {line}\n')

failed = sum(1 for result in results if result[2] != 'pass')
for line in summary:
    print(line)
print(f'seeds: {len(results) - failed} of {len(results)} runs passed; table in {table_path}')
sys.exit(1 if failed else 0)
