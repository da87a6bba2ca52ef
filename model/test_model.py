#!/usr/bin/env python3
import os
import shutil
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import og2deq_model as model
import make_cases
from channel import Channel


def read_words(rotations, seed=11, noise=0.3, cross=0.0, lanes=3, drain=True):
    source = make_cases.Source(Channel(seed, noise=noise, cross=cross), rotations + 16)
    stim = make_cases.Stimulus()
    make_cases.send_rotations(stim, source, rotations, drain_before_end=make_cases.DRAIN_LEAD if drain else None)
    if drain:
        make_cases.finish_drain(stim, lanes=lanes)
    return stim.words


def expect_error(function, error=model.ModelError):
    try:
        function()
    except error as caught:
        return str(caught)
    raise AssertionError('no %s raised' % error.__name__)


# metric forms

def test_forms_agree():
    result = model.run(read_words(96), [make_cases.ctrl(0, 1, 7)])
    assert result.check.mismatches == 0
    assert result.check.max_compare < 128


def test_corrupted_metric_caught():
    text = expect_error(lambda: model.run(read_words(96), [], corrupt=300))
    assert 'hardware form differs' in text


def test_wide_branch_range_caught():
    text = expect_error(lambda: model.run(read_words(96), [], bm_max=63))
    assert 'hardware form differs' in text


def test_count_mode():
    result = model.run(read_words(96), [], mode='count', bm_max=63)
    assert result.check.mismatches > 0 and result.check.max_compare >= 128


# intake

def rotation_words(beams_list):
    words = []
    for beams in beams_list:
        words += [model.stim_word(True, beam, 10 * beam + 1) for beam in beams]
    return words


def test_rotation_errors():
    full = list(range(8))
    words = rotation_words([[5, 6, 7], full, [0, 1, 2, 4, 5, 6, 7], full, [0, 1, 2, 2], full, [0, 1, 2, 3], full,
                            [1, 2, 3, 4, 5, 6, 7], full])
    intake = model.Intake(3)
    for cycle, word in enumerate(words):
        intake.step(cycle, word)
    assert intake.rot_err
    assert intake.rot_count == 5
    assert [r.samples for r in intake.rotations] == [[10 * b + 1 for b in full]] * 5
    breaks = [text for _, text in intake.log if 'break' in text]
    assert len(breaks) == 4


def test_wait_after_reset_is_silent():
    intake = model.Intake(3)
    for cycle, word in enumerate(rotation_words([[3, 4, 5, 6, 7], list(range(8))])):
        intake.step(cycle, word)
    assert not intake.rot_err and intake.rot_count == 1


def test_drain_pushes_every_symbol():
    for lanes in (3, 4):
        words = read_words(100, lanes=lanes)
        result = model.run(words, [], lanes)
        assert result.intake.drained and result.undecided == 0
        assert len(result.decisions) == 800
        last_real = max(i for i, r in enumerate(result.rotations) if r.real)
        assert len(result.rotations) == 16 * (last_real // 16 + 2 * lanes)


def test_drain_with_nothing_inside():
    intake = model.Intake(3)
    intake.step(0, model.stim_word(False, drain=True))
    assert intake.drained and not intake.armed and not intake.rotations


def test_padding_only_while_idle():
    words = rotation_words([list(range(8))] * 4 + [[0, 1, 2]])
    words[-20] |= model.DRAIN_BIT
    words += [0] * 7 + rotation_words([[3, 4]]) + [0] * 8
    intake = model.Intake(3)
    for cycle, word in enumerate(words):
        intake.step(cycle, word)
    assert intake.rotations[-1].pads == [False] * 5 + [True] * 3


def drain_then_break(lanes, restart):
    # read A of 40 rotations, a drain, read B of beams 0, 1, 2 and 7 at restart
    # cycles after the drain, a second drain
    words = rotation_words([list(range(8))] * 40)
    words += [model.stim_word(False, drain=True)] + [0] * (restart - 1)
    words += rotation_words([[0, 1, 2, 7]]) + [0] * 100
    words += [model.stim_word(False, drain=True)] + [0] * (8 * 16 * (2 * lanes + 2))
    return words


def test_drain_ended_by_broken_read():
    for lanes in (3, 4):
        result = model.run(drain_then_break(lanes, 200), [], lanes)
        assert result.intake.rot_err and result.intake.drained
        assert [text for _, text in result.intake.log if 'ended' in text]
        assert len(result.rotations) == 16 * (39 // 16 + 2 * lanes)
        assert len(result.decisions) == 320 and result.undecided == 0


def test_read_while_drain_finishes():
    for lanes in (3, 4):
        stop = 8 * (16 * (39 // 16 + 2 * lanes) - 40)
        result = model.run(drain_then_break(lanes, stop + 50), [], lanes)
        assert [text for _, text in result.intake.log if 'while the drain finishes' in text]
        assert len(result.rotations) == 16 * (39 // 16 + 2 * lanes) + 1
        assert len(result.decisions) == 320 and result.intake.drained
        text = expect_error(lambda: model.run(drain_then_break(lanes, stop + 500), [], lanes))
        assert 'may still be finishing' in text


def empty_drain_words(restart=None):
    # beam 0, a drain, beams 1 to 5 six cycles apart and a break by beam 7, so
    # that the drain pads one rotation with nothing real inside; a read of
    # beams 0, 1 and 4 restart cycles after that rotation
    words = [model.stim_word(True, 0, 1), model.stim_word(False, drain=True)] + [0] * 5
    for beam in (1, 2, 3, 4, 5):
        words += [model.stim_word(True, beam, beam)] + [0] * 6
    words += [model.stim_word(True, 7, 7)] + [0] * 8
    if restart is not None:
        words += [0] * (restart - 1) + rotation_words([[0, 1, 4]])
    return words + [0] * 320


def run_intake(words, lanes):
    intake = model.Intake(lanes)
    for cycle, word in enumerate(words):
        intake.step(cycle, word)
    return intake


def test_drains_with_nothing_inside_complete():
    for lanes in (3, 4):
        intake = run_intake(empty_drain_words() * 17, lanes)
        assert intake.rot_err and intake.drained and not intake.armed
        assert len([text for _, text in intake.log if 'drain complete after' in text]) == 17
        assert len(intake.rotations) == 17 and not any(r.real for r in intake.rotations)


def test_read_while_empty_drain_finishes():
    for lanes in (3, 4):
        for restart in (2, 12):
            words = empty_drain_words(restart) + [model.stim_word(False, drain=True)] + [0] * 400
            intake = run_intake(words, lanes)
            assert [text for _, text in intake.log if 'while the drain finishes' in text]
            assert intake.log[-1][1] == 'drain complete at once'
            assert intake.drained and not intake.armed and len(intake.rotations) == 1


# generator checks

def test_gap_check_catches_padding():
    plain = read_words(64)
    gapped = list(plain)
    drain_at = next(i for i, w in enumerate(gapped) if w & model.DRAIN_BIT)
    gapped[drain_at + 10:drain_at + 10] = [0] * 20
    expect_error(lambda: make_cases.check_gap_free(gapped, plain, []), make_cases.CaseError)
    make_cases.check_gap_free(plain[:50] + [0] * 40 + plain[50:], plain, [])


def test_drain_spacing_caught():
    words = [w & ~model.DRAIN_BIT for w in read_words(64)]
    last = max(i for i, w in enumerate(words) if w & model.VALID_BIT)
    words[last - 10] |= model.DRAIN_BIT
    result = model.run(words, [])
    expect_error(lambda: make_cases.check_drain_spacing(words, result), make_cases.CaseError)


def test_cases_match_generator():
    scratch = tempfile.mkdtemp()
    try:
        make_cases.generate(scratch, ['clean'], quiet=True)
        assert make_cases.compare_trees(scratch, make_cases.CASES, stale=False) == []
        expected = os.path.join(scratch, 'clean', 'expected.hex')
        with open(expected) as handle:
            lines = handle.readlines()
        lines[5] = '%03x\n' % (int(lines[5], 16) ^ 0x40)
        with open(expected, 'w') as handle:
            handle.writelines(lines)
        assert make_cases.compare_trees(scratch, make_cases.CASES, stale=False) == ['clean/expected.hex']
        os.makedirs(os.path.join(scratch, 'stale'))
        shutil.copy(os.path.join(scratch, 'clean', 'meta.txt'), os.path.join(scratch, 'stale'))
        assert 'stale' in make_cases.compare_trees(make_cases.CASES, scratch)
    finally:
        shutil.rmtree(scratch)


def test_cli_matches_case():
    scratch = tempfile.mkdtemp()
    try:
        folder = os.path.join(make_cases.CASES, 'weight')
        out = os.path.join(scratch, 'out.hex')
        assert model.main(['--stim', os.path.join(folder, 'stim.hex'), '--settings',
                           os.path.join(folder, 'settings.txt'), '--out', out]) == 0
        assert model.read_hex(out) == model.read_hex(os.path.join(folder, 'expected.hex'))
    finally:
        shutil.rmtree(scratch)


# decision word

def test_decision_llr_symmetric():
    result = model.run(read_words(96), [])
    final = result.lane_results[-1]
    pairs = [(int(final.app[b, k]), llr) for b, _, llr, k in result.decisions]
    llrs = [llr for _, llr in pairs]
    assert min(llrs) == -31 and max(llrs) == 31
    assert any(app == -32 for app, _ in pairs)
    assert all(llr == max(-31, app) for app, llr in pairs)
    assert model.decision_word(5, 0, -31) == 0x2A1


# scalar reference

def clamp(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def sign(value):
    return (value > 0) - (value < 0)


def scalar_equalizer(rotations, settings):
    count = len(rotations)

    def x(b, k):
        return 0 if b < 0 or b > 7 or k < 0 else rotations[k].samples[b]

    def p(b, k):
        return False if b < 0 or b > 7 or k < 0 else rotations[k].pads[b]

    y = [[0] * count for _ in range(8)]
    pad = [[rotations[k].pads[b] for k in range(count)] for b in range(8)]
    coef = []
    for b in range(8):
        c = list(settings.eq_seed_values())
        exists = [True] * 11
        if b == 0:
            exists[7] = exists[8] = False
        if b == 7:
            exists[9] = exists[10] = False
        c = [(c[i] << 6) if exists[i] else 0 for i in range(11)]
        for k in range(count):
            inputs = [(b, k - i) for i in range(7)] + [(b - 1, k - 3), (b - 1, k - 4), (b + 1, k - 3), (b + 1, k - 4)]
            v = [x(*place) for place in inputs]
            acc = sum((c[i] >> 6) * v[i] for i in range(11))
            out = clamp((acc + 32) >> 6, 8)
            q = max(-3, min(3, (out + 16) >> 5))
            e = out - 32 * q
            y[b][k] = out
            padded = any(p(*inputs[i]) for i in range(11) if exists[i])
            if settings.eq_step and not padded:
                c = [clamp(c[i] - settings.eq_step * sign(e) * sign(v[i]), 16) if exists[i] else 0 for i in range(11)]
        coef.append(c)
    return y, pad, coef


def scalar_lanes(y, pad, settings, lanes):
    count = len(y[0])
    weight = settings.apr_weight
    step = settings.ic_step
    windows = max(0, count // 16 - 1)
    la = [[0] * count for _ in range(8)]
    soft_prev = None
    outputs = []
    for lane in range(1, lanes + 1):
        if lane > 1:
            windows = max(0, windows - 2)
        app = [[0] * count for _ in range(8)]
        ext = [[0] * count for _ in range(8)]
        bit = [[0] * count for _ in range(8)]
        soft = [[0] * count for _ in range(8)]
        taps = []
        for b in range(8):
            seeds = list(settings.ic_seed_values())
            if b == 0:
                seeds[0:3] = [0, 0, 0]
            if b == 7:
                seeds[3:6] = [0, 0, 0]
            taps.append([tap << 4 for tap in seeds])
        end = [[0] * 8 for _ in range(8)]
        for j in range(windows):
            for b in range(8):
                used = list(taps[b])

                def neighbor(beam, k):
                    if soft_prev is None or beam < 0 or beam > 7 or k < 0:
                        return 0
                    return soft_prev[beam][k]

                def z_of(k):
                    if lane == 1:
                        return y[b][k]
                    estimate = sum(used[d + 1] * neighbor(b - 1, k + d) + used[d + 4] * neighbor(b + 1, k + d)
                                   for d in (-1, 0, 1))
                    return clamp(y[b][k] - (estimate >> 7), 8)

                def branch(k, z, s, u):
                    if pad[b][k]:
                        return 0
                    a = [2 * u - 1, 2 * ((s >> 2) & 1) - 1, 2 * ((s >> 1) & 1) - 1, 2 * (s & 1) - 1]
                    level = 16 * (a[0] + 2 * a[1] + 2 * a[2] + a[3])
                    law = (la[b][k] * weight) >> 3
                    apr = max(0, law) if u == 0 else max(0, -law)
                    return min(31, min(31, (z - level) ** 2 >> 6) + apr)

                times = range(16 * j, 16 * j + 16)
                z_values = {k: z_of(k) for k in times}
                alpha = {}
                a_vec = end[b]
                for k in times:
                    alpha[k] = a_vec
                    a_vec = [min(a_vec[s] + branch(k, z_values[k], s, n >> 2) for s in range(8) if (s >> 1) == (n & 3))
                             for n in range(8)]
                end[b] = a_vec

                b_vec = [0] * 8
                for k in range(16 * j + 31, 16 * j + 15, -1):
                    z = z_of(k)
                    b_vec = [min(branch(k, z, s, u) + b_vec[4 * u + (s >> 1)] for u in (0, 1)) for s in range(8)]

                for k in reversed(times):
                    z = z_values[k]
                    m0 = min(alpha[k][s] + branch(k, z, s, 0) + b_vec[s >> 1] for s in range(8))
                    m1 = min(alpha[k][s] + branch(k, z, s, 1) + b_vec[4 + (s >> 1)] for s in range(8))
                    raw = m0 - m1
                    if not pad[b][k]:
                        law = (la[b][k] * weight) >> 3
                        app[b][k] = clamp(raw, 6)
                        ext[b][k] = clamp(raw - law, 6)
                        bit[b][k] = 1 if app[b][k] > 0 else 0
                        soft[b][k] = sign(app[b][k]) * min(7, abs(app[b][k]) >> 1)
                    b_vec = [min(branch(k, z, s, u) + b_vec[4 * u + (s >> 1)] for u in (0, 1)) for s in range(8)]

                if lane > 1:
                    for k in reversed(times):
                        if step == 0 or k < 3 or any(pad[b][k - i] for i in range(4)):
                            continue
                        a = [2 * bit[b][k - i] - 1 for i in range(4)]
                        e = z_values[k] - 16 * (a[0] + 2 * a[1] + 2 * a[2] + a[3])
                        for d in (-1, 0, 1):
                            if b > 0:
                                taps[b][d + 1] = clamp(taps[b][d + 1] + step * sign(e) * sign(neighbor(b - 1, k + d)), 12)
                            if b < 7:
                                taps[b][d + 4] = clamp(taps[b][d + 4] + step * sign(e) * sign(neighbor(b + 1, k + d)), 12)
        outputs.append((windows, app, bit, ext, taps))
        la = ext
        soft_prev = soft
    return outputs


def test_scalar_reference():
    writes = [make_cases.ctrl(2, 3, 5)] + make_cases.eq_seeds([1, -2, 3, 62, 2, -1, 1, -3, 2, -2, 3]) + \
        make_cases.ic_seeds([3, 9, -2, 5, 7, 1])
    source = make_cases.Source(Channel(12, noise=0.6, cross=0.4), 120)
    stim = make_cases.Stimulus()
    make_cases.send_rotations(stim, source, 72)
    stim.idle(30)
    make_cases.send_rotations(stim, source, 20, drain_before_end=make_cases.DRAIN_LEAD)
    column = source.rotation()
    for beam in range(3):
        stim.sample(beam, column[beam])
    make_cases.finish_drain(stim, tail=0)
    for lanes in (3, 4):
        result = model.run(stim.words, writes, lanes)
        y, pad, coef = scalar_equalizer(result.rotations, result.settings)
        assert (result.y == y).all() and (result.pad == pad).all() and (result.coef == coef).all()
        for lane_result, (windows, app, bit, ext, taps) in zip(result.lane_results, scalar_lanes(y, pad, result.settings, lanes)):
            assert lane_result.windows == windows
            assert (lane_result.app == app).all() and (lane_result.bit == bit).all() and (lane_result.ext == ext).all()
            if lane_result.lane > 1:
                assert (lane_result.taps == taps).all()


# read ending in +1 bits on a noiseless PR(1,2,2,1) channel
# The padding after it must leave the last decisions of the read right.

def test_noiseless_read_ends_right():
    rotations = 96
    source = make_cases.Source(Channel(21, noise=0.0, own={0: 1.0, 1: 2.0, 2: 2.0, 3: 1.0}), rotations + 16)
    bits = source.bits.copy()
    bits[:, rotations - 8:] = 1
    symbol = 2 * bits - 1
    padded = np.pad(symbol, ((0, 0), (3, 0)), constant_values=-1)
    source.samples = 16 * (padded[:, 3:] + 2 * padded[:, 2:-1] + 2 * padded[:, 1:-2] + padded[:, :-3])
    stim = make_cases.Stimulus()
    make_cases.send_rotations(stim, source, rotations, drain_before_end=make_cases.DRAIN_LEAD)
    make_cases.finish_drain(stim)
    result = model.run(stim.words, [make_cases.ctrl(0, 0, 0)], 3)
    decided = result.lane_results[-1].bit[:, 8:rotations]
    assert (decided == bits[:, 8 - 3:rotations - 3]).all()
    assert (decided[:, -5:] == 1).all()


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith('test_')]
    failed = 0
    for name, test in tests:
        try:
            test()
            print('pass %s' % name)
        except Exception as error:
            failed += 1
            print('FAIL %s: %s: %s' % (name, type(error).__name__, error))
    print('%d passed, %d failed' % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
