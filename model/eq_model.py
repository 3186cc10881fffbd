# Bit-exact stage functions of the equalizer slice
from tables import GF, GI, R, TW, TWC

COL_ORDER = [0, 4, 1, 7, 2, 6, 3, 5]

WIDTH_C = 23
WIDTH_H = 18
WIDTH_Y = 16
WIDTH_YOUT = 12
WIDTH_ERR = 8
WIDTH_P = 8

SYMBOL_GAIN = 64
FIRST_RELEASED = 4
LAST_RELEASED = 91
DECISIONS_PER_BEAT = 11
EAST_BEATS = 8


# Basic operators
def rnd(v, s):
    return (v + (1 << (s - 1))) >> s


def sat(v, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return max(low, min(high, v))


def cmul(x, w):
    re = x[0] * w[0] - x[1] * w[1]
    im = x[0] * w[1] + x[1] * w[0]
    return (rnd(re, 12), rnd(im, 12))


def rot(v, p):
    p %= 8
    if p == 0:
        return (v[0], v[1])
    if p == 2:
        return (v[1], -v[0])
    if p == 4:
        return (-v[0], -v[1])
    if p == 6:
        return (-v[1], v[0])
    raise ValueError(f"rot: odd rotation {p}")


def rsum(v, s, h):
    even = [0, 0]
    odd = [0, 0]
    for i in range(8):
        e = (i * s) % 8
        if e % 2 == 0:
            term = rot(v[i], e)
            even[0] += term[0]
            even[1] += term[1]
        else:
            term = rot(v[i], e - 1)
            odd[0] += term[0]
            odd[1] += term[1]
    re = rnd(4096 * even[0] + R * (odd[0] + odd[1]), 12 + h)
    im = rnd(4096 * even[1] + R * (odd[1] - odd[0]), 12 + h)
    return (re, im)


def isum(v, s, h):
    even = [0, 0]
    odd = [0, 0]
    for i in range(8):
        e = (-(i * s)) % 8
        if e % 2 == 0:
            term = rot(v[i], e)
            even[0] += term[0]
            even[1] += term[1]
        else:
            term = rot(v[i], e + 1)
            odd[0] += term[0]
            odd[1] += term[1]
    re = rnd(4096 * even[0] + R * (odd[0] - odd[1]), 12 + h)
    im = rnd(4096 * even[1] + R * (odd[1] + odd[0]), 12 + h)
    return (re, im)


def conj(v):
    return (v[0], -v[1])


# Real split shared by both transforms
def split(a, b, g):
    f = (a[0] + b[0], a[1] + b[1])
    d = (a[0] - b[0], a[1] - b[1])
    re = rnd(4096 * f[0] + d[0] * g[0] - d[1] * g[1], 13)
    im = rnd(4096 * f[1] + d[0] * g[1] + d[1] * g[0], 13)
    return (re, im)


# Forward transform
def fft_fwd(x, trace=None):
    assert len(x) == 128
    z = [(x[2 * n], x[2 * n + 1]) for n in range(64)]
    u = [[rsum([z[m + 8 * a] for a in range(8)], c, 0) for c in range(8)] for m in range(8)]
    t = [[cmul(u[m][c], TW[(m * c) % 64]) for c in range(8)] for m in range(8)]
    spectrum_z = [None] * 64
    for c in range(8):
        for r in range(8):
            spectrum_z[c + 8 * r] = rsum([t[m][c] for m in range(8)], r, 0)
    spectrum_x = [None] * 64
    zero = spectrum_z[0]
    spectrum_x[0] = (zero[0] + zero[1], zero[0] - zero[1])
    for k in range(1, 64):
        spectrum_x[k] = split(spectrum_z[k], conj(spectrum_z[64 - k]), GF[k])
    if trace is not None:
        trace["U"] = u
        trace["T"] = t
        trace["Z"] = spectrum_z
    return spectrum_x


# Bin multiply
def coef_gain(c):
    return (sat(rnd(c[0], 5), WIDTH_H), sat(rnd(c[1], 5), WIDTH_H))


def binmul(x, coef):
    assert len(x) == 64 and len(coef) == 65
    h = [coef_gain(c) for c in coef]
    y = [None] * 64
    y0_re = sat(rnd(h[0][0] * x[0][0], 14), WIDTH_Y)
    y0_im = sat(rnd(h[64][0] * x[0][1], 14), WIDTH_Y)
    y[0] = (y0_re, y0_im)
    for k in range(1, 64):
        hr, hi = h[k]
        xr, xi = x[k]
        re = sat(rnd(hr * xr - hi * xi, 14), WIDTH_Y)
        im = sat(rnd(hr * xi + hi * xr, 14), WIDTH_Y)
        y[k] = (re, im)
    return y


# Inverse transform
def ifft(y, trace=None):
    assert len(y) == 64
    v = [None] * 64
    v[0] = (rnd(y[0][0] + y[0][1], 1), rnd(y[0][0] - y[0][1], 1))
    for k in range(1, 64):
        v[k] = split(y[k], conj(y[64 - k]), GI[k])
    lane = [[isum([v[c + 8 * r] for r in range(8)], q, 2) for c in range(8)] for q in range(8)]
    t = [[cmul(lane[q][c], TWC[(q * c) % 64]) for c in range(8)] for q in range(8)]
    zy = [None] * 64
    for q in range(8):
        for s in range(8):
            zy[q + 8 * s] = isum([t[q][c] for c in range(8)], s, 2)
    out = [0] * 96
    for n in range(16, 64):
        out[2 * n - 32] = sat(zy[n][0], WIDTH_YOUT)
        out[2 * n - 31] = sat(zy[n][1], WIDTH_YOUT)
    if trace is not None:
        trace["V"] = v
        trace["Q"] = lane
        trace["T"] = t
        trace["zy"] = zy
    return out


# MLSE
def branch_metric(y, p, d, s):
    return SYMBOL_GAIN * d * y + s * p * y - SYMBOL_GAIN * d * s * p


def mlse(y, p):
    count = len(y)
    symbols = (1, -1)
    alpha = []
    previous = {1: 0, -1: 0}
    for n in range(count):
        current = {}
        for d in symbols:
            current[d] = max(previous[s] + branch_metric(y[n], p, d, s) for s in symbols)
        alpha.append(current)
        previous = current
    beta = [None] * count
    beta[count - 1] = {1: 0, -1: 0}
    for n in range(count - 2, -1, -1):
        nxt = beta[n + 1]
        beta[n] = {}
        for d in symbols:
            beta[n][d] = max(branch_metric(y[n + 1], p, e, d) + nxt[e] for e in symbols)
    llr = [alpha[n][1] + beta[n][1] - alpha[n][-1] - beta[n][-1] for n in range(count)]
    dh = [1 if value >= 0 else -1 for value in llr]
    rel = [min(abs(value) // 1024, 7) for value in llr]
    return llr, dh, rel


# Error correlator
def corr(y, dh, p):
    e = [0] * 96
    total = 0
    for n in range(FIRST_RELEASED, LAST_RELEASED + 1):
        e[n] = y[n] - SYMBOL_GAIN * dh[n] - p * dh[n - 1]
        total += e[n] * dh[n - 1]
    err_in = [0] * 128
    for n in range(FIRST_RELEASED, LAST_RELEASED + 1):
        err_in[n + 32] = sat(rnd(e[n], 2), WIDTH_ERR)
    return e, total, err_in


def p_update(p_est, c):
    return sat(p_est + rnd(c, 8), WIDTH_P)


# Updater
def gradient(ee, x):
    grad = [None] * 65

    # Leave the Q of bins 0 and 64 unchanged
    grad[0] = (ee[0][0] * x[0][0], None)
    grad[64] = (ee[0][1] * x[0][1], None)
    for k in range(1, 64):
        er, ei = ee[k]
        xr, xi = x[k]
        grad[k] = (er * xr + ei * xi, ei * xr - er * xi)
    return grad


def apply_gradient(c, grad, h):
    re = sat(c[0] - rnd(grad[0], h), WIDTH_C)
    if grad[1] is None:
        return (re, c[1])
    return (re, sat(c[1] - rnd(grad[1], h), WIDTH_C))


def lms_update(coef, ee, x, step, frozen):
    assert len(coef) == 65 and len(ee) == 64 and len(x) == 64
    if frozen:
        return list(coef)
    grad = gradient(ee, x)
    return [apply_gradient(coef[k], grad[k], 2 + step) for k in range(65)]


# East decision beats
def east_beats(dh, rel):
    beats = []
    for i in range(EAST_BEATS):
        word = 0
        for j in range(DECISIONS_PER_BEAT):
            n = FIRST_RELEASED + DECISIONS_PER_BEAT * i + j
            sign = 1 if dh[n] < 0 else 0
            word |= ((sign << 3) | rel[n]) << (4 * j)
        beats.append(word)
    return beats


# Column order
def column_words(spectrum, step):
    column = COL_ORDER[step]
    return [spectrum[column + 8 * r] for r in range(8)]
