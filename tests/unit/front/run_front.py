#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import og2deq_model as model  # noqa: E402
from channel import Channel  # noqa: E402

sys.path.insert(0, os.path.join(ROOT, 'tests', 'unit', 'lane'))
from run_lane import GATE_STAND_IN  # noqa: E402

BUILD = os.path.join(ROOT, 'build', 'front')
PDK = os.environ.get('PDK_ROOT', '/opt/pdk')
SRAM = os.path.join(PDK, 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'verilog')
RTL = ['og2deq_intake.v', 'og2deq_equalizer.v', 'og2deq_eq_ring.v', 'og2deq_eq_fir.v', 'og2deq_eq_slicer.v',
       'og2deq_eq_lms.v', 'og2deq_clock_gate.v']


def word(valid, beam=0, data=0, drain=False):
    return model.stim_word(valid, beam, data, drain)


def read_samples(seed, rotations, noise=0.5, cross=0.2, gain=1.0):
    _, samples = Channel(seed, noise=noise, cross=cross, gain=gain).generate(rotations)
    return samples


def stream(samples, rng=None, gap=0.0, gap_max=0, breaks=0.0):
    words = []
    for k in range(samples.shape[1]):
        for b in range(8):
            if rng is not None and rng.random() < breaks:
                words.append(word(True, int(rng.integers(0, 8)), int(rng.integers(-128, 128))))
            if rng is not None and rng.random() < gap:
                words += [word(False)] * int(rng.integers(1, gap_max + 1))
            words.append(word(True, b, int(samples[b, k])))
    return words


CLEAR_BIT = 1 << 13


def mark_clear(words, index):
    words[index] |= CLEAR_BIT
    return words


def mark_drain(words, index):
    words[index] |= model.DRAIN_BIT
    return words


def idle(count):
    return [word(False)] * count


# scenarios

def scenario_sustained():
    return stream(read_samples(1, 200)), [], {}


def scenario_gaps():
    rng = np.random.default_rng(2)
    words = stream(read_samples(2, 150), rng, gap=0.15, gap_max=20)
    words += mark_drain(stream(read_samples(12, 10)), 10)
    return words + idle(1500), [], {}


def scenario_breaks():
    rng = np.random.default_rng(3)
    words = stream(read_samples(3, 120), rng, gap=0.1, gap_max=12, breaks=0.01)
    words += mark_drain(stream(read_samples(13, 10)), 3)
    words += [word(True, b, 5 * b) for b in range(5)]
    return words + idle(1500), [], {}


def scenario_clear():
    rng = np.random.default_rng(9)
    words = stream(read_samples(9, 40), rng, breaks=0.02)
    words = mark_clear(words, 100)
    words += stream(read_samples(10, 10))
    words += [word(True, 3, 1)]
    breaking = len(words)
    words += [word(True, 0, 1), word(True, 5, 2)]
    mark_clear(words, breaking)
    mark_clear(words, breaking + 1)
    words += stream(read_samples(11, 4))
    return words, [], {'clears': True}


def scenario_clear_last():
    words, writes, _ = scenario_clear()
    return mark_clear(words, len(words) - 5), writes, {'clears': True}


def scenario_drain_new_read():
    rng = np.random.default_rng(4)
    first = stream(read_samples(4, 60), rng, gap=0.05, gap_max=6)
    mark_drain(first, len(first) - 80)
    second = stream(read_samples(5, 70), rng, gap=0.05, gap_max=6)
    mark_drain(second, len(second) - 80)
    return first + idle(200) + second + idle(1500), [], {}


def scenario_drain_idle():
    samples = read_samples(6, 90)
    words = mark_drain(idle(20), 5) + stream(samples) + idle(100)
    words = mark_drain(words, len(words) - 50) + idle(1500)
    words = mark_drain(words, len(words) - 10)
    return words + [word(True, b, b) for b in range(8)] + idle(40), [], {}


def scenario_adapt():
    rng = np.random.default_rng(7)
    seeds = [int(v) & 0x3FF for v in rng.integers(-200, 200, size=11)]
    seeds[3] = 0x060
    writes = [(0x004, 0x00F)] + [(0x040 + 4 * i, seeds[i]) for i in range(11)]
    words = stream(read_samples(7, 160, noise=2.0, gain=2.5), rng, gap=0.1, gap_max=9)
    return words, writes, {}


def scenario_frozen():
    writes = [(0x004, 0x010)]
    return stream(read_samples(8, 60)), writes, {}


def scenario_saturate():
    seeds = [0x1FF, 0x200, 0x1FF, 0x200, 0x1FF, 0x200, 0x1FF, 0x200, 0x200, 0x200, 0x200]
    writes = [(0x004, 0x00F)] + [(0x040 + 4 * i, seeds[i]) for i in range(11)]
    full = np.full((8, 40), -128, dtype=np.int64)
    full[:, 20:] = 127
    words = stream(full) + stream(read_samples(14, 60, noise=3.0, gain=4.0))
    return words, writes, {}


def scenario_reset():
    words, writes, _ = scenario_gaps()
    return words, writes, {'reset_at': 2345}


def scenario_reset_frame():
    words, writes, _ = scenario_sustained()
    return words, writes, {'reset_at': 803}


def scenario_reset_drain():
    words, writes, _ = scenario_drain_new_read()
    return words, writes, {'reset_at': 1250}


def scenario_lanes4():
    words, writes, _ = scenario_drain_new_read()
    return words, writes, {'lanes': 4}


def scenario_ungated():
    words, writes, _ = scenario_gaps()
    return words, writes, {'ungated': True}


SCENARIOS = {
    'sustained': scenario_sustained,
    'gaps': scenario_gaps,
    'breaks': scenario_breaks,
    'clear': scenario_clear,
    'clear_last': scenario_clear_last,
    'drain_new_read': scenario_drain_new_read,
    'drain_idle': scenario_drain_idle,
    'adapt': scenario_adapt,
    'frozen': scenario_frozen,
    'saturate': scenario_saturate,
    'ungated': scenario_ungated,
    'reset': scenario_reset,
    'reset_frame': scenario_reset_frame,
    'reset_drain': scenario_reset_drain,
    'lanes4': scenario_lanes4,
}


def case_parts(folder):
    writes = model.read_settings(os.path.join(folder, 'settings.txt'))
    meta = {}
    for line in open(os.path.join(folder, 'meta.txt')):
        fields = line.split()
        if len(fields) >= 2 and not line.startswith('#'):
            meta[fields[0]] = fields[1]
    parts = [('', writes)]
    if os.path.exists(os.path.join(folder, 'stim2.hex')):
        parts.append(('2', [] if meta.get('settings2') == 'default' else writes))
    for suffix, part_writes in parts:
        words = model.read_hex(os.path.join(folder, 'stim%s.hex' % suffix))
        yield 'case_%s%s' % (os.path.basename(folder), suffix), words, part_writes


def build(rtl, lanes=3):
    obj = os.path.join(BUILD, 'obj_front_%s_%d' % (os.path.basename(rtl), lanes))
    sources = [os.path.join(rtl, name) for name in RTL]
    sources += [os.path.join(BUILD, 'stub', 'sg13g2_slgcp_1.v'), os.path.join(ROOT, 'tests', 'unit', 'front',
                                                                              'front_tb.v')]
    command = ['verilator', '--binary', '--timing', '-j', '2', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-GLANES=%d' % lanes, '--timescale', '1ns/1ps', '--top-module', 'front_tb', '--Mdir', obj, '-o', 'front_tb'] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(obj, 'front_tb')


OUTPUT_RUNS = [
    ['+seed=1'],
    ['+seed=5', '+done_with_write'],
    ['+seed=2', '+gap=20'],
    ['+seed=3', '+gap=5', '+done_with_write'],
    ['+seed=4', '+gap=3', '+reset_window=3'],
]


def build_output(rtl):
    obj = os.path.join(BUILD, 'obj_output_' + os.path.basename(rtl))
    sources = [os.path.join(rtl, name) for name in ['og2deq_output.v', 'og2deq_sram.v', 'og2deq_clock_gate.v']]
    sources += [os.path.join(SRAM, 'RM_IHPSG13_2P_256x32_c2_bm_bist.v'),
                os.path.join(SRAM, 'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v'),
                os.path.join(BUILD, 'stub', 'sg13g2_slgcp_1.v'),
                os.path.join(ROOT, 'tests', 'unit', 'front', 'output_tb.v')]
    command = ['verilator', '--binary', '--timing', '-j', '2', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-DFUNCTIONAL', '--timescale', '1ns/1ps', '--top-module', 'output_tb', '--Mdir', obj,
               '-o', 'output_tb'] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return os.path.join(obj, 'output_tb')


def run_output(binary, plusargs):
    run = subprocess.run([binary] + plusargs, capture_output=True, text=True)
    lines = run.stdout.splitlines()
    ok = 'OUTPUT TB PASS' in lines and not any('ERROR' in line or 'FAIL' in line for line in lines)
    ok = ok and run.returncode == 0
    summary = next((line for line in lines if line.startswith('decisions')), '')
    print('output %-36s %s: %s' % (' '.join(plusargs), summary, 'pass' if ok else 'FAIL'))
    for line in [line for line in lines if 'ERROR' in line][:5]:
        print('    ' + line)
    return ok


def compare(name, words, writes, options, binary):
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'stim.hex'), 'w') as handle:
        for w in words:
            handle.write('%04x\n' % w)
    settings = model.Settings.from_writes(writes)
    with open(os.path.join(folder, 'seeds.hex'), 'w') as handle:
        for v in settings.eq_seed:
            handle.write('%03x\n' % v)

    lanes = options.get('lanes', 3)
    result = model.run(words, writes, lanes)
    args = [binary, '+stim=%s/stim.hex' % folder, '+seeds=%s/seeds.hex' % folder, '+out=%s' % folder,
            '+cycles=%d' % len(words), '+eq_step=%d' % settings.eq_step]
    if options.get('ungated'):
        args.append('+ungated')
    cut = options.get('reset_at')
    if cut is not None:
        args.append('+reset_at=%d' % cut)
        before = model.run(words[:cut], writes, lanes)
    run = subprocess.run(args, capture_output=True, text=True)
    problems = [line for line in run.stdout.splitlines() if 'ERROR' in line]
    if 'FRONT TB DONE' not in run.stdout:
        problems.append('testbench did not finish: %s' % run.stdout[-300:])

    # rotations
    rtl_rot = open(os.path.join(folder, 'rtl_rot.txt')).read().split('\n')[:-1]
    rtl_eq_lines = open(os.path.join(folder, 'rtl_eq.txt')).read().split('\n')[:-1]
    if cut is not None:
        if 'reset' not in rtl_rot or 'reset' not in rtl_eq_lines:
            problems.append('no reset marker')
        else:
            early_rot = rtl_rot[:rtl_rot.index('reset')]
            rtl_rot = rtl_rot[rtl_rot.index('reset') + 1:]
            early_eq = [tuple(int(v) for v in line.split()) for line in rtl_eq_lines[:rtl_eq_lines.index('reset')]]
            rtl_eq_lines = rtl_eq_lines[rtl_eq_lines.index('reset') + 1:]
            model_early = [(b, k, int(before.pad[b, k]), int(before.y[b, k])) for k in range(before.y.shape[1])
                           for b in range(8)]
            if early_eq != model_early[:len(early_eq)] or len(early_rot) != len(before.rotations):
                problems.append('events before the reset are not a prefix of the model')
            print('    before the reset: %d rotations, %d of %d symbols' % (len(early_rot), len(early_eq),
                                                                         len(model_early)))
    model_rot = []
    for rotation in result.rotations:
        data = 0
        pads = 0
        for b in range(8):
            data |= (rotation.samples[b] & 0xFF) << (8 * b)
            pads |= int(rotation.pads[b]) << b
        model_rot.append('%016x %02x' % (data, pads))
    if rtl_rot != model_rot:
        first = next((i for i in range(min(len(rtl_rot), len(model_rot))) if rtl_rot[i] != model_rot[i]),
                     min(len(rtl_rot), len(model_rot)))
        problems.append('rotations differ: rtl %d model %d, first at %d' % (len(rtl_rot), len(model_rot), first))

    # equalizer outputs in event order
    rtl_eq = [tuple(int(v) for v in line.split()) for line in rtl_eq_lines]
    model_eq = []
    for k in range(result.y.shape[1]):
        for b in range(8):
            model_eq.append((b, k, int(result.pad[b, k]), int(result.y[b, k])))
    if rtl_eq != model_eq:
        first = next((i for i in range(min(len(rtl_eq), len(model_eq))) if rtl_eq[i] != model_eq[i]),
                     min(len(rtl_eq), len(model_eq)))
        detail = ''
        if first < min(len(rtl_eq), len(model_eq)):
            detail = ' rtl %s model %s' % (rtl_eq[first], model_eq[first])
        problems.append('equalizer outputs differ: rtl %d model %d, first at %d%s' % (len(rtl_eq), len(model_eq),
                                                                                    first, detail))

    # coefficients and status at the end
    end = open(os.path.join(folder, 'rtl_end.txt')).read().split('\n')
    coefs = {}
    status = None
    cover = None
    for line in end:
        fields = line.split()
        if fields and fields[0] == 'coef':
            coefs[int(fields[1])] = [int(v) for v in fields[2:]]
        elif fields and fields[0] == 'status':
            status = [int(v) for v in fields[1:]]
        elif fields and fields[0] == 'cover':
            cover = fields[1:]
    for b in range(8):
        if coefs.get(b) != [int(v) for v in result.coef[b]]:
            problems.append('coefficients of beam %d differ: rtl %s model %s' % (b, coefs.get(b),
                                                                                 list(result.coef[b])))
    intake = result.intake
    rot_err = int(intake.rot_err)
    if options.get('clears'):
        rot_err = 0
        for cycle, w in enumerate(words):
            if w & CLEAR_BIT:
                rot_err = 0
            if any(c == cycle and text.startswith('rotation break') for c, text in intake.log):
                rot_err = 1
    expected = [rot_err, int(intake.drained), int(intake.armed), int(result.undecided > 0),
                intake.rot_count, int(not intake.held), 0]
    if options.get('ungated'):
        expected[6] = status[6]
    if status != expected:
        problems.append('status differs: rtl %s model %s (rot_err drained draining in_flight rot_count '
                        'boundary busy)' % (status, expected))
    print('%-16s %6d cycles %4d rotations %5d symbols, status %s, pending/direct/seed %s: %s' % (
        name, len(words), len(model_rot), len(model_eq), status, cover, 'pass' if not problems else 'FAIL'))
    for problem in problems:
        print('    ' + problem)
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('names', nargs='*')
    parser.add_argument('--rtl', default=os.path.join(ROOT, 'rtl'))
    parser.add_argument('--cases', action='store_true', help='also run the stimulus of every case in tests/cases')
    parser.add_argument('--no-output', action='store_true', help='skip the output unit runs')
    args = parser.parse_args()
    os.makedirs(os.path.join(BUILD, 'stub'), exist_ok=True)
    with open(os.path.join(BUILD, 'stub', 'sg13g2_slgcp_1.v'), 'w') as handle:
        handle.write(GATE_STAND_IN)
    passed = 0
    total = 0
    if not args.no_output:
        output_binary = build_output(os.path.abspath(args.rtl))
        for plusargs in OUTPUT_RUNS:
            passed += run_output(output_binary, plusargs)
            total += 1
    binaries = {lanes: build(os.path.abspath(args.rtl), lanes) for lanes in (3, 4)}
    runs = [(name,) + SCENARIOS[name]() for name in (args.names or list(SCENARIOS))]
    if args.cases:
        cases = os.path.join(ROOT, 'tests', 'cases')
        for entry in sorted(os.listdir(cases)):
            if os.path.exists(os.path.join(cases, entry, 'stim.hex')):
                for name, words, writes in case_parts(os.path.join(cases, entry)):
                    runs.append((name, words, writes, {}))
    for name, words, writes, options in runs:
        passed += compare(name, words, writes, options, binaries[options.get('lanes', 3)])
        total += 1
    print('%d of %d runs pass' % (passed, total))
    return 0 if passed == total else 1


if __name__ == '__main__':
    sys.exit(main())
