#!/usr/bin/env python3
"""Root clock gates at rest in every bench run, on the RTL or a mutated copy."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = 7.407
# longer than every bound, so that each run ends with a judged rest period
REST_CYCLES = 400
JOBS = 4


def kit_models():
    kit = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref')
    return [os.path.join(kit, 'sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v'),
            os.path.join(kit, 'sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v'),
            '-v ' + os.path.join(kit, 'sg13g2_stdcell/verilog/sg13g2_stdcell.v'),
            '-v ' + os.path.join(kit, 'sg13g2_stdcell/verilog/sg13g2_udp.v')]


def rtl_files(rtl_dir):
    names = []
    with open(os.path.join(ROOT, 'rtl', 'files.f')) as stream:
        for line in stream:
            line = line.split('//')[0].split('#')[0].strip()
            if line:
                names.append(os.path.join(rtl_dir, os.path.basename(line)))
    return names


def write_file_list(folder, rtl_dir):
    path = os.path.join(folder, 'files.f')
    lines = ['+define+FUNCTIONAL'] + rtl_files(rtl_dir) + kit_models()
    lines += [os.path.join(ROOT, 'tb', 'og2deq_tb.sv'), os.path.join(ROOT, 'tb', 'og2deq_root_gates.sv')]
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    return path


def bench_runs():
    # the sign-off bench's runs, less the options that only Verilator reads
    with open(os.path.join(ROOT, 'design.json')) as stream:
        plusargs = json.load(stream)['bench']['plusargs']
    runs = []
    for line in plusargs:
        words = [w for w in line.split() if not w.startswith('+verilator+')]
        runs.append(words)
    return runs


def run_name(words):
    return '_'.join(w.lstrip('+').replace('=', '-') for w in words)


def simulate(files, folder, words, extra):
    seed = '1'
    for word in words:
        if word.startswith('+seed='):
            seed = word.split('=', 1)[1]
    command = os.environ['SIMULATE'].replace('@FILES@', files).replace('@SEED@', seed).split()
    command += words + ['+period_ns=%s' % PERIOD_NS, '+rest_cycles=%d' % REST_CYCLES] + extra
    log = os.path.join(folder, run_name(words) + '.log')
    with open(log, 'w') as stream:
        status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read()
    bench = re.findall(r'^BENCH (PASS|FAIL)', text, re.M)
    summary = [line for line in text.splitlines() if line.startswith('ROOT GATES ') and 'rest periods' in line]
    return {'name': run_name(words), 'log': log, 'status': status,
            'bench': bench[-1] if bench else None,
            'gates': summary[-1].split()[2].rstrip(':') if summary else None,
            'summary': summary,
            'faults': [line.strip() for line in text.splitlines() if 'ROOT GATES FAIL' in line and 'rest periods' not in line]}


def run_all(folder, rtl_dir, extra=()):
    os.makedirs(folder, exist_ok=True)
    files = write_file_list(folder, rtl_dir)
    with concurrent.futures.ThreadPoolExecutor(JOBS) as pool:
        results = list(pool.map(lambda words: simulate(files, folder, words, list(extra)), bench_runs()))
    return results


def passed(result):
    return result['status'] == 0 and result['bench'] == 'PASS' and result['gates'] == 'PASS'


def check_design(out):
    results = run_all(os.path.join(out, 'design'), os.path.join(ROOT, 'rtl'))
    good = 0
    for result in results:
        if passed(result):
            good += 1
            print('%-28s pass  %s' % (result['name'], result['summary'][0].split(': ', 1)[1] if result['summary'] else ''))
        else:
            print('%-28s FAIL  exit %s, bench %s, root gates %s, see %s'
                  % (result['name'], result['status'], result['bench'], result['gates'], result['log']))
            for line in result['faults'][:4]:
                print('    ' + line)
    print('root gates at rest: %d of %d runs pass' % (good, len(results)))
    return good == len(results)


# mutants 9 and 99 of the sign-off draw, as edits of a copied RTL file
MUTANTS = {
    'seed_load held in the last lane': [
        ('og2deq_lane_sequencer.v', 'parameter FIRST = 1\n', 'parameter FIRST = 1,\n    parameter HELD = 0\n'),
        ('og2deq_lane_sequencer.v',
         'active <= start_next | (since_next <= JOB_END) | ~credit_next[CREDIT_BITS-1] | seed_load;',
         'active <= start_next | (since_next <= JOB_END) | ~credit_next[CREDIT_BITS-1] | (HELD ? 1\'b1 : seed_load);'),
        ('og2deq_lane.v', '        .FIRST (FIRST)\n    ) u_seq (', '        .FIRST (FIRST),\n        .HELD  (LAST)\n    ) u_seq ('),
    ],
    'valid_s3 held in the equalizer': [
        ('og2deq_equalizer.v', 'assign busy = pend_valid | select_valid | valid_s1 | valid_s2 | valid_s3 |',
         'assign busy = pend_valid | select_valid | valid_s1 | valid_s2 | 1\'b1 |'),
    ],
}

# the unit that each bad input must be caught on
EXPECTED = {
    'seed_load held in the last lane': 'g_lane[2].u_lane.u_cg (lane)',
    'valid_s3 held in the equalizer': 'u_cg_eq (equalizer)',
    'bound of 16 cycles': 'u_cg_eq (equalizer)',
}


def mutated_rtl(folder, edits):
    rtl_dir = os.path.join(folder, 'rtl')
    if os.path.isdir(rtl_dir):
        shutil.rmtree(rtl_dir)
    shutil.copytree(os.path.join(ROOT, 'rtl'), rtl_dir)
    for name, old, new in edits:
        path = os.path.join(rtl_dir, name)
        with open(path) as stream:
            text = stream.read()
        if text.count(old) != 1:
            raise SystemExit('self-test: the text to change is not once in %s: %r' % (name, old))
        with open(path, 'w') as stream:
            stream.write(text.replace(old, new))
    return rtl_dir


def self_test(out):
    cases = [('bound of 16 cycles', os.path.join(ROOT, 'rtl'), ['+root_gate_bound=16'])]
    for name, edits in MUTANTS.items():
        folder = os.path.join(out, 'mutant_' + name.replace(' ', '_'))
        cases.append((name, mutated_rtl(folder, edits), []))
    good = 0
    for name, rtl_dir, extra in cases:
        folder = os.path.join(out, 'self_' + name.replace(' ', '_'))
        results = run_all(folder, rtl_dir, extra)
        caught = [r for r in results if r['gates'] == 'FAIL'
                  and any(EXPECTED[name] in line for line in r['faults'])]
        bench_passes = sum(1 for r in results if r['bench'] == 'PASS')
        wrong = [r for r in results if r['gates'] != 'FAIL']
        if len(caught) == len(results):
            good += 1
            print('%-34s caught in %d of %d runs (bench passes %d of them), first: %s'
                  % (name, len(caught), len(results), bench_passes, caught[0]['faults'][0]))
        else:
            print('%-34s NOT CAUGHT in %d of %d runs, for example %s'
                  % (name, len(results) - len(caught), len(results), (wrong or results)[0]['log']))
    print('root-gate self-test: %d of %d bad inputs caught' % (good, len(cases)))
    return good == len(cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'root_gates'))
    parser.add_argument('--self-test', action='store_true')
    args = parser.parse_args()
    if 'SIMULATE' not in os.environ:
        raise SystemExit('set SIMULATE to the simulator command, with @FILES@ and @SEED@')
    ok = self_test(args.out) if args.self_test else check_design(args.out)
    sys.exit(0 if ok else 1)


if __name__ == '__main__':
    main()
