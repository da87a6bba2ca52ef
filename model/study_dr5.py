#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import og2deq_model as model
import make_cases
import report
from channel import Channel

EXACT_PR = {0: 1.0, 1: 2.0, 2: 2.0, 3: 1.0}


def read(seed, rotations, writes, **channel):
    source = make_cases.Source(Channel(seed, **channel), rotations + 16)
    stim = make_cases.Stimulus()
    make_cases.send_rotations(stim, source, rotations, drain_before_end=make_cases.DRAIN_LEAD)
    make_cases.finish_drain(stim)
    return model.run(stim.words, writes, make_cases.LANES, mode='count', legacy=True)


RUNS = [
    ('high SNR, exact PR, noise 0.1', 51, dict(noise=0.1, own=EXACT_PR), [make_cases.ctrl(0, 1, 0)]),
    ('clean read, noise 0.3, weight 7/8', 52, dict(noise=0.3), [make_cases.ctrl(0, 1, 7)]),
    ('widest range, noise 1.0, interference 0.3, weight 7/8', 53, dict(noise=1.0, cross=0.3),
     [make_cases.ctrl(0, 1, 7)]),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description='hardware-form metrics against full precision')
    parser.add_argument('--rotations', type=int, default=800)
    parser.add_argument('--no-write', action='store_true')
    args = parser.parse_args(argv)

    lines = ['command: python3 model/study_dr5.py --rotations %d' % args.rotations,
             'Both forms run side by side over every ACS step and every LLR of all %d lanes.' % make_cases.LANES,
             '',
             '%-54s %8s %6s %7s %8s %9s %10s' % ('run', 'LLRs', 'differ', 'spread', 'compare', 'relative',
                                                 'old form')]
    failed = False
    for title, seed, channel, writes in RUNS:
        check = read(seed, args.rotations, writes, **channel).check
        lines.append('%-54s %8d %6d %7d %8d %9d %10d' % (title, check.signs, check.mismatches, check.max_spread,
                                                         check.max_compare, check.max_relative,
                                                         check.legacy_flips))
        failed |= check.mismatches > 0 or check.max_compare >= 128
    lines += ['',
              'differ counts every ACS result and LLR where the 8-bit modulo form and the 10-bit LLR sum',
              'disagree with full precision. spread is the largest max-minus-min of a metric vector,',
              'compare the largest difference of two ACS candidates, relative the largest metric taken',
              'relative to state 0. old form counts the LLR signs that flip when the LLR unit compares',
              'wrapped 8-bit sums directly.']
    print('\n'.join(lines))
    if not args.no_write:
        report.write_section('dr5', lines)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
