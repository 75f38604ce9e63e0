#!/usr/bin/env python3
"""Largest position and width estimates of each bench case, by lane, as the
reference model computes them. The estimator squares 11-bit magnitudes, so
a case whose records stay small leaves the squarers' upper rows unexercised.

    python3 model/record_range.py [CASE ...]
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import nre_model  # noqa: E402

MAGNITUDE_BITS = nre_model.JITTER_WIDTH - 1


def magnitude(value):
    # Negative values are squared through their ones' complement
    return (~value) & ((1 << MAGNITUDE_BITS) - 1) if value < 0 else value


def case_ranges(name):
    c = gen_cases.CASES[name]
    stream = gen_cases.case_stream(name)
    table0 = gen_cases.case_table0(name)
    result = nre_model.run_sector(stream['beats'], c['len_units'], c['passes'], c['early_stop'],
                                  c['base_var'], table0)
    ranges = {}
    for lanes in result['lanes']:
        for lane, lane_result in enumerate(lanes):
            for record in lane_result['records']:
                for tree, value in (('pos', record[-2]), ('width', record[-1])):
                    entry = ranges.setdefault((lane, tree), [0, set(), 0])
                    m = magnitude(value)
                    entry[0] = max(entry[0], abs(value))
                    entry[1].update((i, j) for i in range(MAGNITUDE_BITS)
                                    for j in range(i, MAGNITUDE_BITS)
                                    if (m >> i) & 1 and (m >> j) & 1)
                    entry[2] += 1
    return ranges


def main(argv):
    names = argv or list(gen_cases.CASES)
    pairs = MAGNITUDE_BITS * (MAGNITUDE_BITS + 1) // 2
    print('case         lane  records  largest |pos|  bit pairs  largest |width|  bit pairs')
    for name in names:
        if name not in gen_cases.CASES:
            print('unknown case %s' % name)
            return 1
        ranges = case_ranges(name)
        for lane in range(4):
            pos = ranges.get((lane, 'pos'), [0, set(), 0])
            width = ranges.get((lane, 'width'), [0, set(), 0])
            print('%-12s %4d  %7d  %13d  %5d/%d  %15d  %5d/%d'
                  % (name, lane, pos[2], pos[0], len(pos[1]), pairs, width[0], len(width[1]), pairs))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
