#!/usr/bin/env python3
"""Tests of the reference model, the channel and the generated cases.

Run with `python3 -m pytest tests/test_model.py` or `python3 tests/test_model.py`
(prints 'N passed, N failed' and exits 1 on a failure). Standard library only.
"""

import math
import os
import random
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL = os.path.join(ROOT, 'model')
sys.path.insert(0, MODEL)

import nre_model as M  # noqa: E402
import channel  # noqa: E402
import gen_cases  # noqa: E402


def _bits_of_words(words):
    bits = []
    for w in words:
        bits.extend((w >> j) & 1 for j in range(64))
    return bits


def _run(args):
    p = subprocess.run([sys.executable] + args, cwd=ROOT, stdout=subprocess.PIPE,
                       stderr=subprocess.STDOUT, universal_newlines=True)
    return p.returncode, p.stdout


# ---------------------------------------------------------------------------
# Constant tables
# ---------------------------------------------------------------------------

def test_recip_table_matches_formula():
    assert len(M.RECIP_TABLE) == 64
    for i, r in enumerate(M.RECIP_TABLE):
        assert r == math.floor(4096 / (1 + (i + 0.5) / 64) + 0.5), i


def test_log2_table_matches_formula():
    assert len(M.LOG2_TABLE) == 32
    for i, v in enumerate(M.LOG2_TABLE):
        assert v == math.floor(32 * math.log2(1 + (i + 0.5) / 32) + 0.5), i


def test_sensitivity_tables_match_definition():
    # transitions of pattern p = 8*b[n] + 4*b[n-1] + 2*b[n-2] + b[n-3] between
    # b[n]/b[n-1], b[n-1]/b[n-2] and b[n-2]/b[n-3] weigh the squared taps 1, 3, 3
    for p in range(16):
        b = [(p >> 3) & 1, (p >> 2) & 1, (p >> 1) & 1, p & 1]
        trans = [b[j] != b[j + 1] for j in range(3)]
        assert M.POS_SENS[p] == sum(t * w for t, w in zip(trans, (1, 9, 9))), p
        assert M.WID_SENS[p] == sum(trans), p
    assert M.POS_COEF == [1, 3, 3, 1] and M.WID_COEF == [1, 1, -1, -1]


def test_default_table():
    # the estimator's formulas give 2032 (RECIP_TABLE[0] >> 1), not 2**17/64 = 2048
    assert M.inv_log(64) == (2032, 268)
    t = channel.default_table(64)
    ideals = M.ideals_of(t)
    assert ideals[0] == -96 and ideals[15] == 96 and max(map(abs, ideals)) == 96
    assert ideals == [channel.ideal_of_pattern(p) for p in range(16)]
    # no jitter recorded gives var = BASE_VAR for every pattern, i.e. the same table
    assert M.finalize([[], [], [], []], 64, ideals) == t


def test_inv_log_close_to_definition():
    for var in list(range(32, 4096)) + [10000, 100000, 200000, (1 << 18) - 1]:
        invvar, logvar = M.inv_log(var)
        assert abs(invvar - 2 ** 17 / var) <= 0.01 * 2 ** 17 / var + 1, var
        # LOG_SCALE 89/64 stands for 64*ln(2)/32 = 1.3863 (0.3 % high)
        assert abs(logvar - 64 * math.log(var)) <= 0.005 * 64 * math.log(var) + 2, var


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def test_class_mean_close_to_division():
    rng = random.Random(5)
    for count in list(range(1, 300)) + [rng.randrange(1, 40961) for _ in range(300)] + [40960]:
        total = rng.randrange(0, 1020 * 1020 + 1) * count
        got = M.class_mean(total, count)
        assert abs(got - total / count) <= 0.008 * total / count + 1, (total, count)
    assert M.class_mean(1020 * 1020 * 40960, 40960) < 2 ** 21


def test_intake_windows():
    for lu in (4, 7, 160):
        L = 256 * lu
        Q = L // 4
        rng = random.Random(lu)
        samples = [rng.randrange(-128, 128) for _ in range(L + 512)]
        wins = M.lane_windows(M.samples_to_beats(samples), lu)
        for k in range(4):
            assert wins[k] == samples[k * Q:k * Q + Q + 512]


def test_noiseless_sector_is_exact():
    for lu in (4, 16, 160):
        st = channel.make_stream(lu, 99)
        t0 = channel.default_table(64)
        res = M.run_sector(st['beats'], lu, 2, 0, 64, t0)
        assert _bits_of_words(res['dec_beats']) == st['bits']
        assert res['flips'] == [0, 0]
        for lanes in res['lanes']:
            for r in lanes:
                assert r['records'], 'no records'
                assert all(pos == 0 and width == 0 for _k, _c, pos, width in r['records'])
        assert res['final_table'] == t0


def _plain_viterbi(samples, table, n_end, d=M.D):
    """Unbounded path metrics, plain compares, traceback. Returns decisions and
    the largest spread of the path metrics."""
    rows = M.branch_metric_rows(table)
    pm = [0] * 8
    choice = []
    spread = 0
    dec = [0] * n_end

    def trace(state, n, steps):
        for m in range(n, n - steps, -1):
            state = (2 * state + choice[m][state]) & 7
        return state

    for n in range(n_end):
        bm = rows[samples[n] + 128]
        npm = []
        ch = []
        for s in range(8):
            c0 = pm[(2 * s) & 7] + bm[2 * s]
            c1 = pm[(2 * s + 1) & 7] + bm[2 * s + 1]
            ch.append(1 if c1 < c0 else 0)
            npm.append(c1 if c1 < c0 else c0)
        pm = npm
        choice.append(ch)
        spread = max(spread, max(pm) - min(pm))
        if n >= d + 2:
            dec[n - 2 - d] = trace(0, n, d) & 1      # state at n-d holds b[n-d-2] in bit 0
    best = min(range(8), key=lambda s: (pm[s], s))
    state = best
    for m in range(n_end - 1, n_end - d - 3, -1):
        dec[m] = state >> 2
        if m > 0:
            state = (2 * state + choice[m][state]) & 7
    return dec, spread


def test_modulo_compare_matches_plain_compare():
    # a full-sector lane window of the workload, and a stress run with random
    # samples over the full range and a table of extreme entries
    case = M.load_case('full')
    g = M.geometry(case['len_units'])
    window = M.lane_windows(case['beats'], case['len_units'])[1]
    dec, spread = _plain_viterbi(window, case['table0'], g['n_end'])
    assert dec == M.viterbi(window, case['table0'], g['n_end'])
    assert spread < 2 ** 19
    rng = random.Random(7)
    worst = 0
    for trial in range(3):
        table = [M.pack_entry(rng.choice([-128, 127, rng.randrange(-128, 128)]),
                              rng.choice([4095, rng.randrange(0, 4096)]),
                              rng.choice([4095, 0, rng.randrange(0, 4096)])) for _ in range(16)]
        samples = [rng.choice([-128, 127, rng.randrange(-128, 128)]) for _ in range(20000)]
        dec, spread = _plain_viterbi(samples, table, len(samples))
        assert dec == M.viterbi(samples, table, len(samples)), trial
        worst = max(worst, spread)
    assert worst < 2 ** 19, worst


def test_records_are_in_range_and_ordered():
    case = M.load_case('short')
    res = M.run_sector(case['beats'], case['len_units'], 2, 0, case['base_var'], case['table0'])
    for lanes in res['lanes']:
        for r in lanes:
            ks = [x[0] for x in r['records']]
            assert ks == sorted(ks) and len(set(ks)) == len(ks)
            for k, cls, pos, width in r['records']:
                assert r['decisions'][k] != r['decisions'][k - 1]
                assert 0 <= cls < 16 and 0 <= M.fold_class(cls) < M.NUM_CLASSES
                assert -1020 <= pos <= 1020 and -1020 <= width <= 1020


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def test_cases_up_to_date():
    rc, out = _run([os.path.join('model', 'gen_cases.py'), '--check'])
    assert rc == 0, out
    assert 'up to date' in out


def test_check_fails_on_corrupted_case():
    tmp = tempfile.mkdtemp(prefix='nre_test_')
    try:
        cases = os.path.join(tmp, 'cases')
        shutil.copytree(gen_cases.CASES_DIR, cases)
        small = os.path.join(cases, 'small')
        # the untouched copy passes both checks
        rc, out = _run([os.path.join('model', 'gen_cases.py'), '--check', '--cases', cases,
                        '--only', 'small'])
        assert rc == 0, out
        rc, out = _run([os.path.join('model', 'nre_model.py'), 'check', small])
        assert rc == 0, out
        # flip one decision bit of the expected output
        path = os.path.join(small, 'dec.hex')
        lines = open(path).read().splitlines()
        lines[5] = '%016x' % (int(lines[5], 16) ^ (1 << 17))
        with open(path, 'w') as f:
            f.write('\n'.join(lines) + '\n')
        rc, out = _run([os.path.join('model', 'gen_cases.py'), '--check', '--cases', cases,
                        '--only', 'small'])
        assert rc != 0 and 'small/dec.hex' in out, out
        rc, out = _run([os.path.join('model', 'nre_model.py'), 'check', small])
        assert rc != 0 and 'dec.hex differs' in out, out
    finally:
        shutil.rmtree(tmp)


def test_case_full_makes_errors_and_flips():
    st = gen_cases.case_stream('full')
    case = M.load_case('full')
    assert case['beats'] == st['beats']
    res = M.run_sector(case['beats'], case['len_units'], 1, 0, case['base_var'], case['table0'])
    errors = sum(1 for a, b in zip(_bits_of_words(res['dec_beats']), st['bits']) if a != b)
    assert 0 < errors < len(st['bits']) // 100, errors
    flips = M.read_hex(os.path.join(case['dir'], 'flips.hex'))
    assert flips[0] == 0 and flips[1] > 0


def test_case_const_lane_has_no_central_transition():
    case = M.load_case('const_lane')
    window = M.lane_windows(case['beats'], case['len_units'])[2]
    assert len(set(window)) == 1
    r = M.lane_pass(window, case['table0'], case['len_units'])
    assert r['records'] == []
    others = M.lane_pass(M.lane_windows(case['beats'], case['len_units'])[1], case['table0'],
                         case['len_units'])
    assert others['records']


def test_case_early_stops():
    case = M.load_case('early')
    cfg = case['config']
    flips = M.read_hex(os.path.join(case['dir'], 'flips.hex'))
    assert case['early_stop'] == 1 and case['passes'] == 15
    assert 2 <= cfg[3] < 15 and cfg[4] == 0 and flips[cfg[3] - 1] == 0
    assert all(f > 0 for f in flips[1:cfg[3] - 1])
    assert flips[1] > 0


def test_case_rail_table_figures():
    # Figures of a plain 8-state Viterbi detector with exact path metrics
    case = M.load_case('rail_table')
    res = M.run_sector(case['beats'], case['len_units'], case['passes'], case['early_stop'],
                       case['base_var'], case['table0'])
    expected_table = {3: 0xf67f010c, 7: 0x807f010c, 8: 0x807f010c, 11: 0x807f010c}
    assert res['dec_beats'][0] == 0xffffffffffffffff, '%016x' % res['dec_beats'][0]
    for beat, value in expected_table.items():
        assert res['final_table'][beat] == value, (beat, '%08x' % res['final_table'][beat])

    # The bench reads the same figures from the case files
    assert M.read_hex(os.path.join(case['dir'], 'dec.hex'))[0] == 0xffffffffffffffff
    table = M.read_hex(os.path.join(case['dir'], 'tbl.hex'))
    assert {beat: table[beat] for beat in expected_table} == expected_table


def test_case_rail_table_stops_20_bit_path_metrics():
    case = M.load_case('rail_table')
    window = M.lane_windows(case['beats'], case['len_units'])[0]
    n_end = M.geometry(case['len_units'])['n_end']
    M.viterbi(window, case['table0'], n_end)
    width = M.PM_WIDTH
    M.PM_WIDTH = 20
    try:
        M.viterbi(window, case['table0'], n_end)
    except M.ModelError as e:
        message = str(e)
    else:
        message = 'no error'
    finally:
        M.PM_WIDTH = width
    assert 'sample 267, state 7' in message, message


def test_case_sizes():
    total = 0
    for dirpath, _dirs, files in os.walk(gen_cases.CASES_DIR):
        for fn in files:
            path = os.path.join(dirpath, fn)
            total += os.path.getsize(path)
            if fn.endswith('.hex'):
                with open(path) as f:
                    assert f.readline().startswith('// generated by model/gen_cases.py')
    assert total < 3 * 1024 * 1024


def test_dump_lane_and_est():
    tmp = tempfile.mkdtemp(prefix='nre_dump_')
    try:
        rc, out = _run([os.path.join('model', 'nre_model.py'), 'dump-lane', 'short', '1', '1', tmp])
        assert rc == 0, out
        cfg = M.read_hex(os.path.join(tmp, 'lane_cfg.hex'))
        case = M.load_case('short')
        res = M.run_sector(case['beats'], case['len_units'], 2, 0, case['base_var'], case['table0'])
        r = res['lanes'][1][1]
        assert cfg[:3] == [4, 1, 1] and cfg[5] == r['flips'] and cfg[6] == len(r['records'])
        assert M.read_hex(os.path.join(tmp, 'dec.hex')) == r['words']
        assert M.read_hex(os.path.join(tmp, 'table.hex')) == res['tables'][1]
        recs = M.read_hex(os.path.join(tmp, 'rec.hex'))
        assert len(recs) == len(r['records'])
        for w, (_k, cls, pos, width) in zip(recs, r['records']):
            assert w >> 24 == cls and (w >> 12) & 0xfff == pos & 0xfff and w & 0xfff == width & 0xfff
        rc, out = _run([os.path.join('model', 'nre_model.py'), 'dump-est', 'short', '0', tmp])
        assert rc == 0, out
        assert M.read_hex(os.path.join(tmp, 'tbl.hex')) == res['tables'][1]
    finally:
        shutil.rmtree(tmp)


def _main():
    tests = [(n, f) for n, f in list(globals().items()) if n.startswith('test_') and callable(f)]
    passed = failed = 0
    for name, fn in tests:
        try:
            fn()
        except Exception as e:  # noqa: BLE001
            failed += 1
            msg = str(e).strip().splitlines()
            print('FAIL %s: %s: %s' % (name, type(e).__name__, msg[0] if msg else ''))
            for line in msg[1:8]:
                print('     ' + line)
        else:
            passed += 1
            print('ok   %s' % name)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(_main())
