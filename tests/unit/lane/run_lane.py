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

BUILD = os.path.join(ROOT, 'build', 'lane')
PDK = os.environ.get('PDK_ROOT', '/opt/pdk')
SRAM = os.path.join(PDK, 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'verilog')
RTL = ['og2deq_lane.v', 'og2deq_lane_sequencer.v', 'og2deq_slot_timer.v', 'og2deq_soft_reader.v',
       'og2deq_soft_window.v', 'og2deq_window_reader.v', 'og2deq_canceller.v', 'og2deq_branch_metric.v',
       'og2deq_acs_forward.v', 'og2deq_acs_backward.v', 'og2deq_forward.v', 'og2deq_end_state.v',
       'og2deq_acquisition.v', 'og2deq_backward.v', 'og2deq_lifo.v', 'og2deq_llr.v', 'og2deq_lane_writer.v',
       'og2deq_canceller_lms.v', 'og2deq_sram.v', 'og2deq_clock_gate.v']
VARIANTS = {1: (1, 0), 2: (0, 0), 3: (0, 1)}

# the kit's clock gate model uses a UDP, which the simulator does not take
GATE_STAND_IN = """module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    reg open;
    always @(CLK or GATE or SCE) begin
        if (!CLK) open = GATE | SCE;
    end
    assign GCLK = CLK & open;
endmodule
"""
WINDOW = 16


# stimulus

def stream(samples, rng=None, gap=0.0, gap_max=0):
    words = []
    for k in range(samples.shape[1]):
        for b in range(8):
            if rng is not None and rng.random() < gap:
                words += [model.stim_word(False)] * int(rng.integers(1, gap_max + 1))
            words.append(model.stim_word(True, b, int(samples[b, k])))
    return words


def samples(seed, rotations, **options):
    return Channel(seed, **options).generate(rotations)[1]


def settings_writes(ic_step=1, apr_weight=0, seeds=None, eq_step=1):
    writes = [(0x004, eq_step | ic_step << 4 | apr_weight << 8)]
    for i, value in enumerate(seeds or []):
        writes.append((0x080 + 4 * i, value & 0xFF))
    return writes


def scenario_clean():
    return stream(samples(21, 240, noise=0.3)), settings_writes()


def scenario_cross():
    rng = np.random.default_rng(22)
    seeds = [int(v) for v in rng.integers(-40, 40, size=6)]
    return stream(samples(22, 240, noise=1.5, cross=0.35)), settings_writes(ic_step=3, apr_weight=5, seeds=seeds)


def scenario_extremes():
    seeds = [127, -128, 100, -100, 127, -128]
    words = stream(samples(23, 200, noise=4.0, cross=0.6, gain=2.2))
    return words, settings_writes(ic_step=15, apr_weight=7, seeds=seeds, eq_step=0)


def scenario_padding():
    first = stream(samples(24, 70, noise=1.0, cross=0.3))
    first[-200] |= model.DRAIN_BIT
    idle = [model.stim_word(False)] * 300
    second = stream(samples(25, 90, noise=1.0, cross=0.3))
    second[-100] |= model.DRAIN_BIT
    tail = [model.stim_word(False)] * 900
    partial = [model.stim_word(True, b, 10 * b) for b in range(5)]
    words = first + idle + second + partial + tail
    return words, settings_writes(ic_step=2, apr_weight=3, seeds=[5, 9, -7, 3, 12, -2])


def scenario_long():
    rng = np.random.default_rng(26)
    seeds = [int(v) for v in rng.integers(-60, 60, size=6)]
    return stream(samples(26, 420, noise=1.2, cross=0.45)), settings_writes(ic_step=4, apr_weight=2, seeds=seeds)


SCENARIOS = {
    'clean': (scenario_clean, 'sustained'),
    'long': (scenario_long, 'sustained'),
    'cross': (scenario_cross, 'gaps'),
    'extremes': (scenario_extremes, 'sustained'),
    'padding': (scenario_padding, 'gaps'),
}


# upstream activity, one line a cycle

def record(wb_we=0, wb_half=0, wb_addr=0, entry=0, event=0, ss_we=0, ss_addr=0, ss_data=0):
    return (ss_data << 36 | ss_addr << 28 | ss_we << 27 | event << 26 | wb_we << 25 | wb_half << 24 |
            wb_addr << 16 | entry)


def entry_word(y, la, pad):
    return (int(pad) << 14) | ((int(la) & 0x3F) << 8) | (int(y) & 0xFF)


def gaps(rng, pacing, count):
    if pacing == 'sustained':
        return [0] * count
    out = []
    for _ in range(count):
        r = rng.random()
        out.append(0 if r < 0.5 else int(rng.integers(1, 6)) if r < 0.85 else int(rng.integers(40, 120)))
    return out


def upstream_first(y, pad, pacing, rng):
    count = y.shape[1]
    lines = []
    spacing = gaps(rng, pacing, count * 8)
    n = 0
    pending = None
    for k in range(count):
        for b in range(8):
            for _ in range(spacing[n]):
                lines.append(record(event=1 if pending is not None else 0))
                pending = None
            address = (b << 5) | (((k // WINDOW) % 4) << 3) | ((k % WINDOW) >> 1)
            lines.append(record(wb_we=1, wb_half=k & 1, wb_addr=address, entry=entry_word(y[b, k], 0, pad[b, k]),
                                event=1 if pending is not None else 0))
            pending = (b, k)
            n += 1
    lines.append(record(event=1))
    return lines


def soft_word(soft, b, block):
    word = 0
    for i in range(8):
        word |= (int(soft[b, 8 * block + i]) & 0xF) << (4 * i)
    return word


def upstream_later(y, la, pad, soft, windows, pacing, rng):
    # jobs of the previous lane start at least 16 cycles apart, and their
    # soft-word writes and done pulses may fall into the next job's cycles
    events = {}
    spacing = gaps(rng, pacing, windows * 8)
    n = 0
    start = 0
    for j in range(windows):
        for b in range(8):
            start += spacing[n]
            n += 1
            for r in range(WINDOW):
                k = WINDOW * j + 15 - r
                address = (b << 5) | ((j % 4) << 3) | ((k % WINDOW) >> 1)
                events.setdefault(start + r, {}).update(wb_we=1, wb_half=k & 1, wb_addr=address,
                                                        entry=entry_word(y[b, k], la[b, k], pad[b, k]))
            first_word = start + 8 + ((start + 8) & 1)
            second_word = start + 16 + ((start + 16) & 1)
            events.setdefault(first_word, {}).update(ss_we=1, ss_addr=(b << 5) | ((2 * j + 1) % 32),
                                                     ss_data=soft_word(soft, b, 2 * j + 1))
            events.setdefault(second_word, {}).update(ss_we=1, ss_addr=(b << 5) | ((2 * j) % 32),
                                                      ss_data=soft_word(soft, b, 2 * j))
            events.setdefault(second_word + 1, {}).update(event=1)
            start += WINDOW
    last = max(events) if events else 0
    return [record(**events.get(c, {})) for c in range(last + 1)]


def prepare(name, lane, folder):
    make, pacing = SCENARIOS[name]
    words, writes = make()
    result = model.run(words, writes, lanes=3, dump=os.path.join(folder, "model"))
    settings = result.settings
    rng = np.random.default_rng(100 + lane)
    y = result.y
    pad = result.pad
    lanes = result.lane_results
    mine = lanes[lane - 1]
    if lane == 1:
        lines = upstream_first(y, pad, pacing, rng)
    else:
        previous = lanes[lane - 2]
        lines = upstream_later(y, previous.ext, pad, previous.soft, previous.windows, pacing, rng)

    expected = []
    taps = []
    after = {(entry[1], entry[2]): entry[13] for entry in result.job_dump if entry[0] == lane}
    for j in range(mine.windows):
        for b in range(8):
            for r in range(WINDOW):
                k = WINDOW * j + 15 - r
                value = ((int(y[b, k]) & 0xFF) << 18 | int(pad[b, k]) << 17 | int(mine.bit[b, k]) << 16 |
                         (int(mine.soft[b, k]) & 0xF) << 12 | (int(mine.ext[b, k]) & 0x3F) << 6 |
                         (int(mine.app[b, k]) & 0x3F))
                expected.append(value)
            word = 0
            for i, value in enumerate(after[(b, j)]):
                word |= (int(value) & 0xFFF) << (12 * i)
            taps.append(word)

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'upstream.hex'), 'w') as handle:
        for line in lines:
            handle.write('%018x\n' % line)
    with open(os.path.join(folder, 'expected.hex'), 'w') as handle:
        for value in expected:
            handle.write('%07x\n' % value)
    with open(os.path.join(folder, 'taps.hex'), 'w') as handle:
        for value in taps:
            handle.write('%018x\n' % value)
    seed = 0
    for i, value in enumerate(settings.ic_seed):
        seed |= (value & 0xFF) << (8 * i)
    with open(os.path.join(folder, 'config.hex'), 'w') as handle:
        handle.write('%x\n%x\n%012x\n%x\n%x\n' % (settings.ic_step, settings.apr_weight, seed, 8 * mine.windows,
                                                  len(lines)))
    return 8 * mine.windows, len(lines)


def build(lane, rtl, tag):
    first, last = VARIANTS[lane]
    obj = os.path.join(BUILD, 'obj_lane%d%s' % (lane, tag))
    sources = [os.path.join(rtl, name) for name in RTL]
    sources += [os.path.join(SRAM, 'RM_IHPSG13_2P_256x32_c2_bm_bist.v'),
                os.path.join(SRAM, 'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v'),
                os.path.join(BUILD, 'stub', 'sg13g2_slgcp_1.v'),
                os.path.join(ROOT, 'tests', 'unit', 'lane', 'lane_tb.sv')]
    command = ['verilator', '--binary', '--timing', '-j', '3', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-DFUNCTIONAL', '--timescale', '1ns/1ps', '--top-module', 'lane_tb', '-GFIRST=%d' % first,
               '-GLAST=%d' % last, '--Mdir', obj, '-o', 'lane_tb'] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(obj, 'lane_tb')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lanes', default='1,2,3')
    parser.add_argument('--scenarios', default=','.join(SCENARIOS))
    parser.add_argument('--no-build', action='store_true')
    parser.add_argument('--rtl', default=os.path.join(ROOT, 'rtl'), help='RTL folder, for trials of changed copies')
    parser.add_argument('--tag', default='', help='suffix of the build folder')
    args = parser.parse_args()
    os.makedirs(os.path.join(BUILD, 'stub'), exist_ok=True)
    with open(os.path.join(BUILD, 'stub', 'sg13g2_slgcp_1.v'), 'w') as handle:
        handle.write(GATE_STAND_IN)
    failures = 0
    for lane in [int(v) for v in args.lanes.split(',')]:
        binary = os.path.join(BUILD, 'obj_lane%d%s' % (lane, args.tag), 'lane_tb') if args.no_build else \
            build(lane, args.rtl, args.tag)
        for name in args.scenarios.split(','):
            folder = os.path.join(BUILD, 'lane%d_%s%s' % (lane, name, args.tag))
            jobs, lines = prepare(name, lane, folder)
            run = subprocess.run([binary, '+dir=%s' % folder], capture_output=True, text=True)
            passed = 'LANE TB PASS' in run.stdout.splitlines() and 'ERROR' not in run.stdout and run.returncode == 0
            figures = [l for l in run.stdout.splitlines() if l.startswith('starts')]
            print('lane %d %-10s %4d jobs %6d upstream cycles: %s  %s' % (lane, name, jobs, lines,
                                                                        'pass' if passed else 'FAIL',
                                                                        figures[0] if figures else ''))
            if not passed:
                failures += 1
                print('\n'.join('    ' + line for line in run.stdout.splitlines()[-25:]))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
