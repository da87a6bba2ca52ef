#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

BEAMS = 8
WINDOW = 16
STATES = 8
BM_MAX = 31
DECISION_LLR_MIN = -31

CTRL_ADDR = 0x004
EQ_SEED_ADDR = 0x040
IC_SEED_ADDR = 0x080
EQ_TAPS = 11
IC_TAPS = 6
EQ_EXTRA = 6
IC_EXTRA = 4


class ModelError(Exception):
    pass


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((np.asarray(value, dtype=np.int64) + half) & ((1 << bits) - 1)) - half


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# settings

class Settings:
    def __init__(self):
        self.ctrl = 0x011
        self.eq_seed = [0] * EQ_TAPS
        self.eq_seed[3] = 0x040
        self.ic_seed = [0] * IC_TAPS

    def write(self, address, data):
        address &= 0xFFC
        if address == CTRL_ADDR:
            self.ctrl = data & 0x7FF
        elif EQ_SEED_ADDR <= address < EQ_SEED_ADDR + 4 * EQ_TAPS:
            self.eq_seed[(address - EQ_SEED_ADDR) // 4] = data & 0x3FF
        elif IC_SEED_ADDR <= address < IC_SEED_ADDR + 4 * IC_TAPS:
            self.ic_seed[(address - IC_SEED_ADDR) // 4] = data & 0xFF

    @property
    def eq_step(self):
        return self.ctrl & 0xF

    @property
    def ic_step(self):
        return (self.ctrl >> 4) & 0xF

    @property
    def apr_weight(self):
        return (self.ctrl >> 8) & 0x7

    def eq_seed_values(self):
        return [to_signed(value, 10) for value in self.eq_seed]

    def ic_seed_values(self):
        return [to_signed(value, 8) for value in self.ic_seed]

    @classmethod
    def from_writes(cls, writes):
        settings = cls()
        for address, data in writes:
            settings.write(address, data)
        return settings


def read_settings(path):
    writes = []
    if path is None:
        return writes
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 2:
                raise ModelError('%s: bad settings line %r' % (path, line))
            writes.append((int(fields[0], 16), int(fields[1], 16)))
    return writes


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith('//') or line.startswith('#'):
                continue
            words.append(int(line, 16))
    return words


# stimulus word

DRAIN_BIT = 1 << 12
VALID_BIT = 1 << 11


def stim_word(valid, beam=0, data=0, drain=False):
    return (DRAIN_BIT if drain else 0) | (VALID_BIT if valid else 0) | ((beam & 7) << 8) | (data & 0xFF)


# intake

# The block completes a drain only once its pipeline has gone quiet after the
# last padding rotation, some hundreds of cycles later, which the model does not
# time. A read that starts sooner than FINISH_SURE cycles after that rotation
# meets the drain still finishing, and one that starts FINISH_DONE cycles or more
# after it meets the drain completed. In between the model refuses the stimulus
# when the drain had real decisions inside, since only then does the outcome
# differ.
FINISH_SURE = 300
FINISH_DONE = 800


class Rotation:
    __slots__ = ('samples', 'pads', 'cycle', 'real')

    def __init__(self, samples, pads, cycle):
        self.samples = samples
        self.pads = pads
        self.cycle = cycle
        self.real = not all(pads)


class Intake:
    def __init__(self, lanes):
        self.lanes = lanes
        self.waiting = True
        self.held = []
        self.rotations = []
        self.armed = False
        self.padding_started = False
        self.idle = 0
        self.real_since_drain = False
        self.finish_cycle = None
        self.finish_real = False
        self.last_real = None
        self.rot_err = False
        self.drained = False
        self.rot_count = 0
        self.log = []

    def stop_index(self):
        return WINDOW * (self.last_real // WINDOW + 2 * self.lanes) - 1

    def real_inside(self):
        return self.real_since_drain or any(not pad for _, pad in self.held)

    def request_drain(self, cycle):
        if self.armed:
            self.log.append((cycle, 'drain request ignored, armed'))
            return
        if not self.real_inside():
            self.drained = True
            self.log.append((cycle, 'drain complete at once'))
            return
        self.armed = True
        self.padding_started = False
        self.idle = 0
        self.drained = False
        self.log.append((cycle, 'drain armed'))

    def pass_rotation(self, cycle):
        samples = [x for x, _ in self.held]
        pads = [p for _, p in self.held]
        rotation = Rotation(samples, pads, cycle)
        self.rotations.append(rotation)
        self.held = []
        if rotation.real:
            self.rot_count = (self.rot_count + 1) & 0xFFFFFFFF
            self.last_real = len(self.rotations) - 1
            self.real_since_drain = True

    def start_rotation(self, cycle, data):
        if self.armed and self.padding_started:
            self.armed = False
            self.log.append((cycle, 'drain ended by beam 0 at rotation %d' % len(self.rotations)))
        if self.finish_cycle is not None:
            age = cycle - self.finish_cycle
            if age < FINISH_SURE:
                self.real_since_drain = self.real_since_drain or self.finish_real
                self.log.append((cycle, 'read starts while the drain finishes'))
            elif age < FINISH_DONE and self.finish_real:
                raise ModelError('a read starts %d cycles after the last padding rotation, '
                                 'where the drain may still be finishing' % age)
            self.finish_cycle = None
        self.drained = False
        self.waiting = False
        self.held = [(data, False)]

    def insert_padding(self, cycle):
        self.held += [(0, True)] * (BEAMS - len(self.held))
        self.padding_started = True
        self.pass_rotation(cycle)
        if self.armed and (not self.real_since_drain or len(self.rotations) - 1 >= self.stop_index()):
            self.armed = False
            self.drained = True
            self.finish_real = self.real_since_drain
            self.real_since_drain = False
            self.finish_cycle = cycle
            self.log.append((cycle, 'drain complete after rotation %d' % (len(self.rotations) - 1)))

    def sample(self, cycle, beam, data):
        if self.waiting:
            if beam == 0:
                self.start_rotation(cycle, data)
            return
        expected = len(self.held)
        if beam == expected:
            if expected == 0:
                self.start_rotation(cycle, data)
            else:
                self.held.append((data, False))
            if len(self.held) == BEAMS:
                self.pass_rotation(cycle)
            return
        self.rot_err = True
        self.held = []
        self.log.append((cycle, 'rotation break by beam %d, expected %d' % (beam, expected)))
        if beam == 0:
            self.start_rotation(cycle, data)
        else:
            self.waiting = True

    def step(self, cycle, word):
        if word & DRAIN_BIT:
            self.request_drain(cycle)
        if word & VALID_BIT:
            self.idle = 0
            self.sample(cycle, (word >> 8) & 7, to_signed(word & 0xFF, 8))
        elif self.armed:
            self.idle += 1
            if self.idle == 8:
                self.idle = 0
                self.insert_padding(cycle)


# front equalizer

def equalize(rotations, settings, trace=None):
    count = len(rotations)
    history = 7
    x = np.zeros((count + history, BEAMS + 2), dtype=np.int64)
    pad = np.zeros((count + history, BEAMS + 2), dtype=bool)
    for k, rotation in enumerate(rotations):
        x[k + history, 1:BEAMS + 1] = rotation.samples
        pad[k + history, 1:BEAMS + 1] = rotation.pads

    # input index table, (time offset, beam offset) per tap
    taps = [(i, 0) for i in range(7)] + [(3, -1), (4, -1), (3, 1), (4, 1)]
    beam_index = np.arange(BEAMS)
    column = np.array([[b + 1 + beam_offset for _, beam_offset in taps] for b in beam_index])
    delay = np.array([i for i, _ in taps])
    exists = np.ones((BEAMS, EQ_TAPS), dtype=bool)
    exists[0, 7:9] = False
    exists[BEAMS - 1, 9:11] = False

    # coefficients carry 6 bits below the FIR's, so that one LMS step is small
    coef = np.tile(np.array(settings.eq_seed_values(), dtype=np.int64), (BEAMS, 1)) << EQ_EXTRA
    coef[~exists] = 0
    step = settings.eq_step
    y_out = np.zeros((BEAMS, count), dtype=np.int64)
    p_out = np.zeros((BEAMS, count), dtype=bool)

    for k in range(count):
        rows = k + history - delay
        v = x[rows[None, :], column]
        input_pad = pad[rows[None, :], column] & exists
        acc = ((coef >> EQ_EXTRA) * v).sum(axis=1)
        y = saturate((acc + 32) >> 6, 8)
        q = np.clip((y + 16) >> 5, -3, 3)
        e = y - 32 * q
        y_out[:, k] = y
        p_out[:, k] = pad[k + history, 1:BEAMS + 1]
        if step:
            update = ~input_pad.any(axis=1)
            new = saturate(coef - step * np.sign(e)[:, None] * np.sign(v), 10 + EQ_EXTRA)
            new[~exists] = 0
            coef = np.where(update[:, None], new, coef)
        if trace is not None:
            for b in range(BEAMS):
                trace.append((b, k, int(x[k + history, b + 1]), int(p_out[b, k]), int(y[b]),
                              [int(c) for c in coef[b]]))
    return y_out, p_out, coef


# trellis tables

STATE = np.arange(STATES)
PREV_EVEN = 2 * (STATE & 3)
PREV_ODD = PREV_EVEN + 1
NEXT_BIT = STATE >> 2
NEXT_STATE = np.stack([(STATE >> 1), 4 + (STATE >> 1)], axis=1)


def level_table():
    table = np.zeros((STATES, 2), dtype=np.int64)
    for s in range(STATES):
        a1 = 2 * ((s >> 2) & 1) - 1
        a2 = 2 * ((s >> 1) & 1) - 1
        a3 = 2 * (s & 1) - 1
        for u in range(2):
            table[s, u] = 16 * ((2 * u - 1) + 2 * a1 + 2 * a2 + a3)
    return table


LEVEL = level_table()


def branch_metrics(z, la, pad, weight, bm_max=BM_MAX):
    law = (la * weight) >> 3
    diff = z[..., None, None] - LEVEL
    bm = np.minimum(bm_max, (diff * diff) >> 6)
    apr = np.stack([np.maximum(0, law), np.maximum(0, -law)], axis=-1)[..., None, :]
    g = np.minimum(bm_max, bm + apr)
    g[pad] = 0
    return g, law


# metric recursions in both forms

class MetricCheck:
    def __init__(self, mode='raise', legacy=False):
        self.mode = mode
        self.legacy = legacy
        self.mismatches = 0
        self.first = None
        self.max_spread = 0
        self.max_compare = 0
        self.max_relative = 0
        self.signs = 0
        self.legacy_flips = 0
        self.corrupt = None
        self.steps = 0

    def fail(self, text):
        self.mismatches += 1
        if self.first is None:
            self.first = text
        if self.mode == 'raise':
            raise ModelError('hardware form differs: ' + text)

    def spread(self, vector):
        self.max_spread = max(self.max_spread, int((vector.max(axis=1) - vector.min(axis=1)).max()))

    def maybe_corrupt(self, hard, where):
        self.steps += 1
        if self.corrupt is not None and self.steps == self.corrupt:
            hard = hard.copy()
            hard[0, 0] = (hard[0, 0] + 128) & 255
        return hard

    def select(self, full0, full1, hard0, hard1, where):
        self.max_compare = max(self.max_compare, int(np.abs(full0 - full1).max()))
        full = np.minimum(full0, full1)
        negative = ((hard0 - hard1) & 255) >= 128
        hard = np.where(negative, hard0, hard1)
        hard = self.maybe_corrupt(hard, where)
        if ((hard - full) & 255).any():
            beam, state = np.argwhere(((hard - full) & 255) != 0)[0]
            self.fail('%s beam %d state %d: full %d, 8-bit %d' % (where, beam, state,
                                                                   full[beam, state], hard[beam, state]))
        self.spread(full)
        return full, hard

    def forward(self, a_full, a_hard, g, where):
        c0 = a_full[:, PREV_EVEN] + g[:, PREV_EVEN, NEXT_BIT]
        c1 = a_full[:, PREV_ODD] + g[:, PREV_ODD, NEXT_BIT]
        h0 = (a_hard[:, PREV_EVEN] + g[:, PREV_EVEN, NEXT_BIT]) & 255
        h1 = (a_hard[:, PREV_ODD] + g[:, PREV_ODD, NEXT_BIT]) & 255
        return self.select(c0, c1, h0, h1, where)

    def backward(self, b_full, b_hard, g, where):
        c0 = g[:, :, 0] + b_full[:, NEXT_STATE[:, 0]]
        c1 = g[:, :, 1] + b_full[:, NEXT_STATE[:, 1]]
        h0 = (g[:, :, 0] + b_hard[:, NEXT_STATE[:, 0]]) & 255
        h1 = (g[:, :, 1] + b_hard[:, NEXT_STATE[:, 1]]) & 255
        return self.select(c0, c1, h0, h1, where)

    def llr(self, a_full, a_hard, b_full, b_hard, g, pad, where):
        m0 = (a_full + g[:, :, 0] + b_full[:, NEXT_STATE[:, 0]]).min(axis=1)
        m1 = (a_full + g[:, :, 1] + b_full[:, NEXT_STATE[:, 1]]).min(axis=1)
        raw = m0 - m1

        # relative to state 0, signed 8 bits, summed in 10 bits
        a_rel = wrap(a_hard - a_hard[:, :1], 8)
        b_rel = wrap(b_hard - b_hard[:, :1], 8)
        self.max_relative = max(self.max_relative, int(np.abs(a_full - a_full[:, :1]).max()),
                                int(np.abs(b_full - b_full[:, :1]).max()))
        s0 = wrap(a_rel + g[:, :, 0] + b_rel[:, NEXT_STATE[:, 0]], 10)
        s1 = wrap(a_rel + g[:, :, 1] + b_rel[:, NEXT_STATE[:, 1]], 10)
        raw_hard = wrap(s0.min(axis=1) - s1.min(axis=1), 10)
        real = ~pad
        self.signs += int(real.sum())
        if (raw_hard != raw)[real].any():
            beam = int(np.argwhere((raw_hard != raw) & real)[0][0])
            self.fail('%s beam %d LLR: full %d, 10-bit %d' % (where, beam, raw[beam], raw_hard[beam]))

        if self.legacy:
            old0 = self.wrapped_min((a_hard + g[:, :, 0] + b_hard[:, NEXT_STATE[:, 0]]) & 255)
            old1 = self.wrapped_min((a_hard + g[:, :, 1] + b_hard[:, NEXT_STATE[:, 1]]) & 255)
            old = wrap(old0 - old1, 8)
            self.legacy_flips += int(((np.sign(old) != np.sign(raw)) & real).sum())
        return raw

    @staticmethod
    def wrapped_min(sums):
        best = sums[:, 0]
        for s in range(1, STATES):
            negative = ((sums[:, s] - best) & 255) >= 128
            best = np.where(negative, sums[:, s], best)
        return best


# detector lane

class LaneResult:
    def __init__(self, lane, windows, count):
        self.lane = lane
        self.windows = windows
        self.app = np.zeros((BEAMS, count), dtype=np.int64)
        self.ext = np.zeros((BEAMS, count), dtype=np.int64)
        self.bit = np.zeros((BEAMS, count), dtype=np.int64)
        self.soft = np.zeros((BEAMS, count), dtype=np.int64)
        self.taps = None


def neighbor_soft(soft, start, length):
    padded = np.zeros((BEAMS + 2, soft.shape[1] + 2), dtype=np.int64)
    padded[1:BEAMS + 1, 1:soft.shape[1] + 1] = soft
    columns = start + np.arange(length)[:, None] + np.arange(-1, 2)[None, :] + 1
    if columns.max() >= padded.shape[1] - 1:
        raise ModelError('soft symbol of time %d read before it exists' % (start + length))
    lower = padded[0:BEAMS][:, columns]
    upper = padded[2:BEAMS + 2][:, columns]
    return lower, upper


def cancel(y, lower, upper, taps):
    estimate = (lower * taps[:, None, 0:3]).sum(axis=2) + (upper * taps[:, None, 3:6]).sum(axis=2)
    return saturate(y - (estimate >> (3 + IC_EXTRA)), 8)


def run_lane(lane, windows, y, la, pad, soft_prev, settings, check, bm_max=BM_MAX, dump=None):
    count = y.shape[1]
    result = LaneResult(lane, windows, count)
    weight = settings.apr_weight
    step = settings.ic_step

    # taps carry 4 bits below the estimate's
    taps = np.tile(np.array(settings.ic_seed_values(), dtype=np.int64), (BEAMS, 1)) << IC_EXTRA
    taps[0, 0:3] = 0
    taps[BEAMS - 1, 3:6] = 0

    a_full = np.zeros((BEAMS, STATES), dtype=np.int64)
    a_hard = np.zeros((BEAMS, STATES), dtype=np.int64)
    history_bit = np.zeros((BEAMS, 3), dtype=np.int64)
    history_pad = np.zeros((BEAMS, 3), dtype=bool)

    for j in range(windows):
        own = slice(WINDOW * j, WINDOW * j + WINDOW)
        ahead = slice(WINDOW * j + WINDOW, WINDOW * j + 2 * WINDOW)

        # cancellation
        if lane > 1:
            lower, upper = neighbor_soft(soft_prev, WINDOW * j, WINDOW)
            lower_ahead, upper_ahead = neighbor_soft(soft_prev, WINDOW * (j + 1), WINDOW)
            z = cancel(y[:, own], lower, upper, taps)
            z_ahead = cancel(y[:, ahead], lower_ahead, upper_ahead, taps)
        else:
            z = y[:, own]
            z_ahead = y[:, ahead]
        g, law = branch_metrics(z, la[:, own], pad[:, own], weight, bm_max)
        g_ahead, _ = branch_metrics(z_ahead, la[:, ahead], pad[:, ahead], weight, bm_max)

        # forward
        forward_full = []
        forward_hard = []
        for t in range(WINDOW):
            forward_full.append(a_full)
            forward_hard.append(a_hard)
            a_full, a_hard = check.forward(a_full, a_hard, g[:, t], 'lane %d forward k %d' % (lane, WINDOW * j + t))

        # acquisition
        b_full = np.zeros((BEAMS, STATES), dtype=np.int64)
        b_hard = np.zeros((BEAMS, STATES), dtype=np.int64)
        for t in range(WINDOW - 1, -1, -1):
            b_full, b_hard = check.backward(b_full, b_hard, g_ahead[:, t],
                                            'lane %d acquisition k %d' % (lane, WINDOW * (j + 1) + t))

        # backward with LLR
        app = np.zeros((BEAMS, WINDOW), dtype=np.int64)
        ext = np.zeros((BEAMS, WINDOW), dtype=np.int64)
        for t in range(WINDOW - 1, -1, -1):
            k = WINDOW * j + t
            raw = check.llr(forward_full[t], forward_hard[t], b_full, b_hard, g[:, t], pad[:, k],
                            'lane %d backward k %d' % (lane, k))
            app[:, t] = saturate(raw, 6)
            ext[:, t] = saturate(raw - law[:, t], 6)
            b_full, b_hard = check.backward(b_full, b_hard, g[:, t], 'lane %d backward k %d' % (lane, k))
        window_pad = pad[:, own]
        app[window_pad] = 0
        ext[window_pad] = 0
        bit = (app > 0).astype(np.int64)
        soft = np.sign(app) * np.minimum(7, np.abs(app) >> 1)
        result.app[:, own] = app
        result.ext[:, own] = ext
        result.bit[:, own] = bit
        result.soft[:, own] = soft

        # canceller adaptation, latest time first
        taps_used = taps.copy()
        if lane > 1:
            bits = np.concatenate([history_bit, bit], axis=1)
            pads = np.concatenate([history_pad, window_pad], axis=1)
            symbol = 2 * bits - 1
            lower_sign = np.sign(lower)
            upper_sign = np.sign(upper)
            for t in range(WINDOW - 1, -1, -1):
                k = WINDOW * j + t
                if step == 0 or k < 3:
                    continue
                level = 16 * (symbol[:, t + 3] + 2 * symbol[:, t + 2] + 2 * symbol[:, t + 1] + symbol[:, t])
                error = np.sign(z[:, t] - level)
                update = ~pads[:, t:t + 4].any(axis=1)
                new_lower = saturate(taps[:, 0:3] + step * error[:, None] * lower_sign[:, t], 8 + IC_EXTRA)
                new_upper = saturate(taps[:, 3:6] + step * error[:, None] * upper_sign[:, t], 8 + IC_EXTRA)
                new = np.concatenate([new_lower, new_upper], axis=1)
                taps = np.where(update[:, None], new, taps)
            taps[0, 0:3] = 0
            taps[BEAMS - 1, 3:6] = 0
            history_bit = bits[:, WINDOW:WINDOW + 3]
            history_pad = pads[:, WINDOW:WINDOW + 3]

        if dump is not None:
            for b in range(BEAMS):
                dump.append((lane, b, j, y[b, own], z[b], z_ahead[b], la[b, own], app[b], ext[b], bit[b], soft[b],
                             window_pad[b], taps_used[b], taps[b]))

    result.taps = taps
    return result


# whole block

class Result:
    pass


def run(words, writes=(), lanes=3, mode='raise', legacy=False, bm_max=BM_MAX, corrupt=None, dump=None):
    settings = Settings.from_writes(writes)
    intake = Intake(lanes)
    for cycle, word in enumerate(words):
        intake.step(cycle, word)
    rotations = intake.rotations
    count = len(rotations)

    eq_trace = [] if dump is not None else None
    y, pad, coef = equalize(rotations, settings, eq_trace)

    check = MetricCheck(mode, legacy)
    check.corrupt = corrupt
    job_dump = [] if dump is not None else None

    windows = max(0, count // WINDOW - 1)
    la = np.zeros((BEAMS, count), dtype=np.int64)
    lane_results = []
    soft_prev = None
    for lane in range(1, lanes + 1):
        if lane > 1:
            windows = max(0, windows - 2)
            la = lane_results[-1].ext
        lane_results.append(run_lane(lane, windows, y, la, pad, soft_prev, settings, check, bm_max, job_dump))
        soft_prev = lane_results[-1].soft

    # the decision LLR saturates at -31, because the decoder reads it as sign and magnitude
    final = lane_results[-1]
    decisions = []
    for k in range(WINDOW * final.windows):
        for b in range(BEAMS):
            if not pad[b, k]:
                llr = max(DECISION_LLR_MIN, int(final.app[b, k]))
                decisions.append((b, int(final.bit[b, k]), llr, k))

    result = Result()
    result.settings = settings
    result.lanes = lanes
    result.cycles = len(words)
    result.intake = intake
    result.rotations = rotations
    result.y = y
    result.pad = pad
    result.coef = coef
    result.lane_results = lane_results
    result.decisions = decisions
    result.check = check
    result.eq_trace = eq_trace
    result.job_dump = job_dump

    real = int((~pad).sum()) + sum(1 for _, p in intake.held if not p)
    result.real_symbols = real
    result.undecided = real - len(decisions)
    result.first_decision_cycle = -1
    result.last_release_cycle = -1
    if decisions:
        first_window = decisions[0][3] // WINDOW
        result.first_decision_cycle = rotations[WINDOW * (first_window + 2 * lanes) - 1].cycle
        last_window = decisions[-1][3] // WINDOW
        result.last_release_cycle = rotations[WINDOW * (last_window + 2 * lanes) - 1].cycle
    if dump is not None:
        write_dump(result, dump)
    return result


def status_word(result, settle=700):
    intake = result.intake
    in_flight = result.undecided > 0 or (result.decisions and result.cycles - result.last_release_cycle < settle)
    return (int(intake.rot_err) | int(intake.drained) << 1 | int(intake.armed) << 2 | int(bool(in_flight)) << 3)


def decision_word(beam, bit, app):
    return (beam << 7) | (bit << 6) | (app & 0x3F)


def write_expected(path, decisions, header):
    with open(path, 'w') as handle:
        handle.write('// %s\n' % header)
        for beam, bit, app, _ in decisions:
            handle.write('%03x\n' % decision_word(beam, bit, app))


def write_dump(result, folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'eq.txt'), 'w') as handle:
        handle.write('# b k x p y c0 .. c10 (coefficients after the update)\n')
        for b, k, x, p, y, coef in result.eq_trace:
            handle.write('%d %d %d %d %d %s\n' % (b, k, x, p, y, ' '.join(str(c) for c in coef)))
    with open(os.path.join(folder, 'lanes.txt'), 'w') as handle:
        handle.write('# job L b j, then per time: sym k y z la app ext bit soft p, acq k z, '
                     'then taps used and taps after the job\n')
        for entry in result.job_dump:
            lane, b, j, y, z, z_ahead, la, app, ext, bit, soft, pad, used, after = entry
            handle.write('job %d %d %d\n' % (lane, b, j))
            for t in range(WINDOW):
                handle.write('sym %d %d %d %d %d %d %d %d %d\n' % (WINDOW * j + t, y[t], z[t], la[t], app[t],
                                                                   ext[t], bit[t], soft[t], int(pad[t])))
            for t in range(WINDOW):
                handle.write('acq %d %d\n' % (WINDOW * (j + 1) + t, z_ahead[t]))
            handle.write('taps_used %s\n' % ' '.join(str(v) for v in used))
            handle.write('taps_after %s\n' % ' '.join(str(v) for v in after))


def main(argv=None):
    parser = argparse.ArgumentParser(description='bit-exact model of og2deq')
    parser.add_argument('--stim', required=True)
    parser.add_argument('--settings')
    parser.add_argument('--out', required=True)
    parser.add_argument('--lanes', type=int, default=3)
    parser.add_argument('--dump')
    args = parser.parse_args(argv)

    try:
        result = run(read_hex(args.stim), read_settings(args.settings), args.lanes, dump=args.dump)
    except ModelError as error:
        print('model error: %s' % error, file=sys.stderr)
        return 1
    write_expected(args.out, result.decisions, 'generated by model/og2deq_model.py from %s' % args.stim)
    print('cycles %d rotations %d decisions %d rot_count %d status 0x%x' % (
        result.cycles, len(result.rotations), len(result.decisions), result.intake.rot_count,
        status_word(result)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
