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

CURSOR = 3
SETTINGS = [
    ('workload settings (eq_step 1, ic_step 1)', [make_cases.ctrl(1, 1, 0)]),
    ('equalizer held at its seeds (eq_step 0, ic_step 1)', [make_cases.ctrl(0, 1, 0)]),
    ('no adaptation (eq_step 0, ic_step 0)', [make_cases.ctrl(0, 0, 0)]),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description='bit error rate per lane on the workload channel')
    parser.add_argument('--rotations', type=int, default=1808)
    parser.add_argument('--skip', type=int, default=256)
    parser.add_argument('--no-write', action='store_true')
    args = parser.parse_args(argv)

    # workload channel of make_cases, same seed and length
    source = make_cases.Source(Channel(1, noise=0.5, cross=0.3), 1900)
    stim = make_cases.Stimulus()
    make_cases.send_rotations(stim, source, args.rotations, drain_before_end=make_cases.DRAIN_LEAD)
    make_cases.finish_drain(stim)
    bits = source.bits

    lines = ['command: python3 model/study_ber.py --rotations %d --skip %d' % (args.rotations, args.skip),
             'Workload channel (noise 0.5, interference 0.3 from each neighbor). Decision k of a beam is',
             'compared with channel bit k - %d. All figures count times %d to %d.' % (CURSOR, args.skip,
                                                                                    args.rotations - 1),
             '']
    lines.append('%-52s %-5s %8s   %s' % ('settings', 'lane', 'BER', 'per beam 0 to 7'))
    for title, writes in SETTINGS:
        result = model.run(stim.words, writes, make_cases.LANES)
        for lane in result.lane_results:
            span = np.arange(args.skip, min(args.rotations, 16 * lane.windows))
            errors = lane.bit[:, span] != bits[:, span - CURSOR]
            lines.append('%-52s %-5d %8.4f   %s' % (title, lane.lane, errors.mean(),
                                                     ' '.join('%.3f' % e for e in errors.mean(axis=1))))
    print('\n'.join(lines))
    if not args.no_write:
        report.write_section('ber', lines)
    return 0


if __name__ == '__main__':
    sys.exit(main())
