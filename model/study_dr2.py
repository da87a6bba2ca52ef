#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import og2deq_model as model
import make_cases
import report
from channel import Channel

BINS = [0, 4, 8, 12, 16, 20, 24, 28, 31, 33]


def lane_figures(result, bits, skip):
    rows = []
    first = result.lane_results[0]
    end = 16 * result.lane_results[-1].windows
    span = slice(skip, min(end, bits.shape[1]))
    for lane in result.lane_results:
        app = lane.app[:, span]
        magnitude = np.abs(app)
        errors = (lane.bit[:, span] != bits[:, skip - 3:span.stop - 3]).mean()
        equal = (app == first.app[:, span]).mean()
        histogram = np.histogram(magnitude, bins=BINS)[0] / magnitude.size
        rows.append((lane.lane, magnitude.mean(), (magnitude >= 31).mean(), equal, errors, histogram))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description='a-priori weight on a channel without interference')
    parser.add_argument('--rotations', type=int, default=1200)
    parser.add_argument('--noise', type=float, default=0.8)
    parser.add_argument('--no-write', action='store_true')
    args = parser.parse_args(argv)

    source = make_cases.Source(Channel(61, noise=args.noise, cross=0.0), args.rotations + 16)
    stim = make_cases.Stimulus()
    make_cases.send_rotations(stim, source, args.rotations, drain_before_end=make_cases.DRAIN_LEAD)
    make_cases.finish_drain(stim)
    skip = 256

    lines = ['command: python3 model/study_dr2.py --rotations %d --noise %.2f' % (args.rotations, args.noise),
             'Channel without interference, equalizer held at its seeds (eq_step 0), canceller seeds 0.',
             'Figures over times %d and later.' % skip,
             '']
    header = '%-7s %-8s %-5s %10s %10s %13s %8s   %s' % ('weight', 'ic_step', 'lane', 'mean |LLR|', 'saturated',
                                                   'equal lane 1', 'BER', 'share of |LLR| in ' +
                                                   ' '.join('%d-%d' % (BINS[i], BINS[i + 1] - 1)
                                                            for i in range(len(BINS) - 1)))
    lines.append(header)
    for weight, step in ((0, 0), (0, 1), (5, 0), (5, 1)):
        result = model.run(stim.words, [make_cases.ctrl(0, step, weight)], make_cases.LANES)
        for lane, mean, saturated, equal, errors, histogram in lane_figures(result, source.bits, skip):
            lines.append('%-7s %-8s %-5d %10.2f %10.3f %13.3f %8.4f   %s' % (
                '%d/8' % weight, step, lane, mean, saturated, equal, errors,
                ' '.join('%.3f' % h for h in histogram)))
    lines += ['',
              'saturated is the share of LLRs at -32 or 31; equal lane 1 is the share of symbols whose',
              'LLR equals lane 1 exactly.']
    print('\n'.join(lines))
    if not args.no_write:
        report.write_section('dr2', lines)
    return 0


if __name__ == '__main__':
    sys.exit(main())
