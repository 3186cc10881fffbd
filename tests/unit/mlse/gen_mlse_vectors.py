# MLSE and correlator vectors from the reference model
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import eq_model  # noqa: E402

WORD_BITS = 1152
WORDS_PER_WINDOW = 20
Y_MIN = -2048
Y_MAX = 2047


def period(par):
    return 10 * (8 // par)


def sat(v, low, high):
    return max(low, min(high, v))


def full_scale(rng):
    return [rng.randint(Y_MIN, Y_MAX) for _ in range(96)]


def realistic(rng, p, noise):
    symbols = [rng.choice((1, -1)) for _ in range(97)]
    return [sat(64 * symbols[n + 1] + p * symbols[n] + rng.randint(-noise, noise), Y_MIN, Y_MAX) for n in range(96)]


def edge(rng, kind):
    if kind == "max":
        return [Y_MAX] * 96
    if kind == "min":
        return [Y_MIN] * 96
    if kind == "alternate":
        return [Y_MAX if n % 2 == 0 else Y_MIN for n in range(96)]
    return [rng.choice((Y_MAX, Y_MIN, 0, 1, -1)) for _ in range(96)]


# Put E = 64 y[m-1] + p y[m] on and next to the limits +-128 |p| of the walk
def clamp_edges(rng):
    p = rng.choice((1, -1, 2, -2, 3))
    w = 128 * abs(p)
    y = [rng.randint(-20, 20)]
    for m in range(1, 96):
        target = rng.choice((1, -1)) * (w + rng.choice((-1, 0, 1)))
        rest = target - 64 * y[m - 1]
        if rest % p == 0 and Y_MIN <= rest // p <= Y_MAX and rng.random() < 0.7:
            y.append(rest // p)
        else:
            y.append(rng.randint(-20, 20))
    return p, y


# Steer LLRs onto the reliability steps |LLR| = 1024 k and 1024 k - 2 and onto 0
def llr_edges(rng):
    p = rng.choice((1, -1))
    y = [rng.choice((1, -1)) * rng.randint(100, 300) for _ in range(96)]
    for n in range(4, 90, 6):
        k = rng.randint(0, 7)
        target = rng.choice((1, -1)) * (512 * k - rng.choice((0, 1) if k > 0 else (0,)))
        y[n] = target // 64
        for _ in range(6):
            half = eq_model.mlse(y, p)[0][n] // 2
            if half == target:
                break
            y[n + 1] = sat(y[n + 1] + p * (target - half), Y_MIN, Y_MAX)
    return p, y


# Keep |E| below 128 |p| so that no step of the walk saturates
def small(rng):
    p = rng.choice((127, -128, 100, -90, 64))
    return p, [rng.randint(-12, 12) for _ in range(96)]


# With p = 0 the decisions follow the sign of y: put errors on the rounding
# and saturation steps of the error input, and C on a rounding step
def corr_edges(rng):
    y = []
    for _ in range(96):
        sign = rng.choice((1, -1))
        if rng.random() < 0.5:
            error = rng.choice((1, -1)) * rng.randint(502, 522)
        else:
            error = rng.randint(-60, 400)
        y.append(sat(sign * 64 + error if sign * 64 + error != 0 else 1, Y_MIN, Y_MAX))
    total = eq_model.corr(y, eq_model.mlse(y, 0)[1], 0)[1]
    for n in range(4, 92):
        previous = 1 if y[n - 1] >= 0 else -1
        shift = (128 - total) % 256
        candidate = y[n] + previous * shift
        if abs(y[n]) > 64 and abs(candidate) > 64 and (candidate > 0) == (y[n] > 0) and Y_MIN <= candidate <= Y_MAX:
            y[n] = candidate
            break
    return 0, y


# Choose the windows: kind, p and the gap before the next one
def plan(rng, count):
    windows = []
    edges = ["max", "min", "alternate", "mixed"]
    fixed_p = [-128, 127, 0, 1, -1, -127, 126]
    for index in range(count):
        choice = index % 10
        if choice == 0:
            p = rng.choice(fixed_p + [rng.randint(-128, 127)])
            y = full_scale(rng)
            kind = "full"
        elif choice in (1, 2):
            channel = rng.choice([rng.randint(-40, 40), rng.randint(-128, 127), -128, 127])
            p = sat(channel + rng.randint(-6, 6), -128, 127)
            y = realistic(rng, channel, rng.choice((0, 8, 40, 200)))
            kind = "real"
        elif choice == 3:
            p = rng.choice((-128, 127))
            y = full_scale(rng) if rng.random() < 0.5 else realistic(rng, p, 30)
            kind = "extreme"
        elif choice == 4:
            p = rng.choice(fixed_p)
            y = edge(rng, edges[(index // 10) % len(edges)])
            kind = "edge"
        elif choice == 5:
            p = rng.randint(-128, 127)
            y = realistic(rng, rng.randint(-128, 127), 500)
            kind = "noisy"
        elif choice == 6:
            p, y = clamp_edges(rng)
            kind = "clamp"
        elif choice == 7:
            p, y = llr_edges(rng)
            kind = "llr"
        elif choice == 8:
            p, y = small(rng)
            kind = "small"
        else:
            p, y = corr_edges(rng)
            kind = "corr"
        windows.append((kind, p, y))
    return windows


def gaps(rng, count, par):
    result = []
    for index in range(count):
        roll = rng.random()
        if index % 7 == 6:
            result.append(period(par) + 60 + rng.randint(0, 40))
        elif roll < 0.6:
            result.append(period(par))
        else:
            result.append(period(par) + rng.randint(1, 40))
    return result


def to_word(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--par", type=int, choices=(8, 4), default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--windows", type=int, default=60)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected decision bit")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    windows = plan(rng, args.windows)
    spacing = gaps(rng, args.windows, args.par)
    words = [args.windows]
    start = 20
    p_est = 0
    kinds = {}
    for index, (kind, p, y) in enumerate(windows):
        kinds[kind] = kinds.get(kind, 0) + 1
        llr, dh, rel = eq_model.mlse(y, p)
        beats = eq_model.east_beats(dh, rel)
        e, total, err_in = eq_model.corr(y, dh, p)
        p_est = eq_model.p_update(p_est, total)
        if args.corrupt and index == args.windows // 2:
            beats[3] ^= 1 << 17
        cor_dh = sum(1 << i for i in range(89) if dh[i + 3] > 0)
        record = [start | ((p & 0xFF) << 32), to_word(y, 12)]
        record += beats
        record.append(cor_dh)
        record += [to_word(err_in[16 * b:16 * b + 16], 8) for b in range(8)]
        record.append(p_est & 0xFF)
        assert len(record) == WORDS_PER_WINDOW
        words += record
        start += spacing[index]
    with open(args.out, "w") as handle:
        for word in words:
            handle.write(f"{word:0{WORD_BITS // 4}x}\n")
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"gen_mlse_vectors: PAR {args.par}, seed {args.seed}: {args.windows} windows ({summary}) to {args.out}")


if __name__ == "__main__":
    main()
