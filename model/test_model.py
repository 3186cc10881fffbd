# Stage function self-checks
import itertools
import math
import random
import sys
import traceback

import numpy as np

import tables
from eq_model import (COL_ORDER, binmul, cmul, column_words, corr, east_beats, fft_fwd, ifft,
                      isum, lms_update, mlse, p_update, rnd, rot, rsum, sat)

# Set the bounds from the specified roundings, not from 2 LSB: U, T and Z are
# rounded to integers before the split, so on 1000 random full-range windows a
# component was up to 4.75 LSB off the exact DFT, with an rms of 0.99 LSB.
FFT_MAX_ERROR = 6.0
FFT_RMS_ERROR = 1.5
LOOP_MAX_ERROR = 3
LOOP_RMS_ERROR = 0.75


def random_window(rng, width=6):
    high = (1 << (width - 1)) - 1
    return [rng.randint(-high - 1, high) for _ in range(128)]


def unity_delay(d):
    coef = []
    for k in range(65):
        angle = 2 * math.pi * d * k / 128
        coef.append((math.floor(2**19 * math.cos(angle) + 0.5),
                     math.floor(-2**19 * math.sin(angle) + 0.5)))
    return coef


def test_operators():
    assert rnd(3, 1) == 2 and rnd(-3, 1) == -1 and rnd(-5, 2) == -1 and rnd(-6, 2) == -1
    assert rnd(-7, 2) == -2 and rnd(6, 2) == 2
    assert sat(200, 8) == 127 and sat(-200, 8) == -128 and sat(5, 8) == 5
    assert cmul((100, 0), (4096, 0)) == (100, 0)
    assert cmul((3, 5), (0, -4096)) == (5, -3)
    assert rot((3, 5), 2) == (5, -3) and rot((3, 5), 4) == (-3, -5) and rot((3, 5), 6) == (-5, 3)


def test_tables():
    assert tables.R == 2896
    assert tables.TW[0] == (4096, 0) and tables.TW[16] == (0, -4096)
    assert tables.GF[0] == (0, -4096) and tables.GI[0] == (0, 4096)
    for p in range(64):
        assert tables.TWC[p] == (tables.TW[p][0], -tables.TW[p][1])
    for pairs in (tables.TW, tables.GF, tables.GI):
        for pair in pairs:
            assert all(-8192 <= value <= 8191 for value in pair)


def test_rsum_isum_exact():
    rng = random.Random(5)
    for _ in range(200):
        v = [(rng.randint(-500, 500), rng.randint(-500, 500)) for _ in range(8)]
        s = rng.randrange(8)
        h = rng.choice([0, 2])
        ref = sum(complex(*v[i]) * np.exp(-2j * np.pi * i * s / 8) for i in range(8)) / 2**h
        inv = sum(complex(*v[i]) * np.exp(2j * np.pi * i * s / 8) for i in range(8)) / 2**h
        got = rsum(v, s, h)
        back = isum(v, s, h)
        assert abs(got[0] - ref.real) <= 1 and abs(got[1] - ref.imag) <= 1, (v, s, h, got, ref)
        assert abs(back[0] - inv.real) <= 1 and abs(back[1] - inv.imag) <= 1, (v, s, h, back, inv)


def test_fft_against_numpy():
    rng = random.Random(11)
    worst = 0.0
    squares = 0.0
    count = 0
    for _ in range(200):
        x = random_window(rng)
        got = fft_fwd(x)
        ref = np.fft.rfft(x)
        assert got[0] == (round(ref[0].real), round(ref[64].real))
        for k in range(1, 64):
            for error in (got[k][0] - ref[k].real, got[k][1] - ref[k].imag):
                worst = max(worst, abs(error))
                squares += error * error
                count += 1
    rms = math.sqrt(squares / count)
    print(f"  fft_fwd against rfft: max {worst:.2f} LSB, rms {rms:.3f} LSB")
    assert worst <= FFT_MAX_ERROR and rms <= FFT_RMS_ERROR


def test_fft_error_width():
    rng = random.Random(12)
    for _ in range(50):
        x = random_window(rng, 8)
        got = fft_fwd(x)
        ref = np.fft.rfft(x)
        for k in range(1, 64):
            assert abs(got[k][0] - ref[k].real) <= FFT_MAX_ERROR
            assert abs(got[k][1] - ref[k].imag) <= FFT_MAX_ERROR
            assert all(-2**15 <= value < 2**15 for value in got[k])


def test_fft_dc_nyquist():
    for level in (-32, -1, 1, 17, 31):
        assert fft_fwd([level] * 128)[0] == (128 * level, 0)
        assert fft_fwd([level if n % 2 == 0 else -level for n in range(128)])[0] == (0, 128 * level)


def test_unity_loop():
    rng = random.Random(13)
    worst = 0
    squares = 0
    count = 0
    for d in (0, 5, 16, 32):
        coef = unity_delay(d)
        for _ in range(60):
            x = random_window(rng)
            y = ifft(binmul(fft_fwd(x), coef))
            for i in range(96):
                error = y[i] - 4 * x[(i + 32 - d) % 128]
                worst = max(worst, abs(error))
                squares += error * error
                count += 1
    rms = math.sqrt(squares / count)
    print(f"  ifft(binmul(fft_fwd)) against 4 x: max {worst} LSB, rms {rms:.3f} LSB")
    assert worst <= LOOP_MAX_ERROR and rms <= LOOP_RMS_ERROR


def test_trace_contents():
    rng = random.Random(14)
    x = random_window(rng)
    forward = {}
    spectrum = fft_fwd(x, forward)
    assert len(forward["U"]) == 8 and len(forward["U"][0]) == 8 and len(forward["Z"]) == 64
    z = np.array(x[0::2]) + 1j * np.array(x[1::2])
    exact = np.fft.fft(z)
    assert all(abs(complex(*forward["Z"][k]) - exact[k]) < 8 for k in range(64))
    inverse = {}
    ifft(binmul(spectrum, unity_delay(0)), inverse)
    assert len(inverse["V"]) == 64 and len(inverse["Q"]) == 8 and len(inverse["zy"]) == 64
    zy = inverse["zy"]
    assert all(abs(zy[n][0] - 4 * x[2 * n]) <= 3 and abs(zy[n][1] - 4 * x[2 * n + 1]) <= 3 for n in range(64))


def test_binmul_saturation_and_word0():
    x = [(0, 0)] * 64
    x[0] = (1000, -700)
    x[5] = (8000, 8000)
    coef = [(2**19, 0)] * 65
    coef[0] = (2**20, 123)
    coef[64] = (-(2**19), 456)
    coef[5] = (2**22 - 1, 2**22 - 1)
    y = binmul(x, coef)
    assert y[0] == (2000, 700)
    assert y[5] == (0, 32767)


def brute_llr(y, p):
    count = len(y)
    best = {}
    for path in itertools.product((1, -1), repeat=count + 1):
        metric = 0
        for n in range(count):
            d = path[n + 1]
            s = path[n]
            metric += 64 * d * y[n] + s * p * y[n] - 64 * d * s * p
        for n in range(count):
            key = (n, path[n + 1])
            best[key] = max(best.get(key, metric), metric)
    return [best[(n, 1)] - best[(n, -1)] for n in range(count)]


def test_mlse_brute_force():
    rng = random.Random(15)
    for case in range(30):
        count = rng.randint(2, 9)
        p = rng.randint(-128, 127)
        y = [rng.randint(-2048, 2047) if case % 3 == 0 else rng.randint(-100, 100) for _ in range(count)]
        llr, dh, rel = mlse(y, p)
        assert llr == brute_llr(y, p), (y, p)
        assert dh == [1 if value >= 0 else -1 for value in llr]
        assert rel == [min(abs(value) // 1024, 7) for value in llr]


def test_mlse_clean_channel():
    rng = random.Random(16)
    d = [rng.choice((1, -1)) for _ in range(97)]
    p = 20
    y = [64 * d[n + 1] + p * d[n] for n in range(96)]
    _, dh, _ = mlse(y, p)
    assert dh == d[1:]
    e, total, err_in = corr(y, dh, p)
    assert e == [0] * 96 and total == 0 and err_in == [0] * 128


def test_corr_and_p_update():
    rng = random.Random(17)
    y = [rng.randint(-2048, 2047) for _ in range(96)]
    dh = [rng.choice((1, -1)) for _ in range(96)]
    p = -37
    e, total, err_in = corr(y, dh, p)
    assert e[:4] == [0] * 4 and e[92:] == [0] * 4
    assert e[10] == y[10] - 64 * dh[10] + 37 * dh[9]
    assert total == sum(e[n] * dh[n - 1] for n in range(4, 92))
    assert err_in[:36] == [0] * 36 and err_in[124:] == [0] * 4
    assert err_in[40] == sat(rnd(e[8], 2), 8)
    assert p_update(10, 384) == 12 and p_update(10, -385) == 8 and p_update(120, 5000) == 127
    assert p_update(-120, -5000) == -128 and p_update(0, 127) == 0 and p_update(0, 128) == 1


def test_lms_update():
    coef = [(1000 * k, -500 * k) for k in range(65)]
    ee = [(0, 0)] * 64
    x = [(0, 0)] * 64
    ee[0] = (3, 5)
    x[0] = (7, 11)
    ee[9] = (2, -3)
    x[9] = (4, 6)
    assert lms_update(coef, ee, x, 0, True) == coef
    new = lms_update(coef, ee, x, 0, False)
    assert new[0] == (0 - rnd(21, 2), 0)
    assert new[64] == (64000 - rnd(55, 2), -32000)
    assert new[9] == (9000 - rnd(2 * 4 - 3 * 6, 2), -4500 - rnd(-3 * 4 - 2 * 6, 2))
    assert new[1] == coef[1]
    top = [(2**22 - 1, -(2**22))] * 65
    ee[1] = (-100, 100)
    x[1] = (100, 100)
    saturated = lms_update(top, ee, x, 0, False)
    assert saturated[1] == (2**22 - 1, -(2**22))


def test_east_beats():
    dh = [1] * 96
    rel = [0] * 96
    dh[4] = -1
    rel[4] = 5
    rel[15] = 7
    dh[91] = -1
    rel[91] = 2
    beats = east_beats(dh, rel)
    assert len(beats) == 8
    assert beats[0] == 0xD
    assert beats[1] == 0x7
    assert beats[7] == 0xA << 40
    assert all(value < 2**44 for value in beats)


def test_column_words():
    spectrum = [(k, -k) for k in range(64)]
    assert COL_ORDER == [0, 4, 1, 7, 2, 6, 3, 5]
    assert column_words(spectrum, 0)[0] == (0, 0)
    assert column_words(spectrum, 3) == [(7 + 8 * r, -7 - 8 * r) for r in range(8)]


TESTS = [
    test_operators,
    test_tables,
    test_rsum_isum_exact,
    test_fft_against_numpy,
    test_fft_error_width,
    test_fft_dc_nyquist,
    test_unity_loop,
    test_trace_contents,
    test_binmul_saturation_and_word0,
    test_mlse_brute_force,
    test_mlse_clean_channel,
    test_corr_and_p_update,
    test_lms_update,
    test_east_beats,
    test_column_words,
]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        print(f"model: running {test.__name__}", flush=True)
        try:
            test()
        except Exception:
            failed += 1
            print(f"model: FAIL {test.__name__}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"model: pass {test.__name__}")
    print(f"model: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
