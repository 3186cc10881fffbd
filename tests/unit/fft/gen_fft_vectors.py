#!/usr/bin/env python3
# Cycle vectors for the eq_fft and eq_ifft unit tests
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import eq_model  # noqa: E402
import eq_slice_model  # noqa: E402

T_KEEP = 8

# The error transform (WI 8) sees the error input, which is zero outside positions 36 to 123
ERROR_WIDTH = 8
ERROR_SUPPORT = range(36, 124)


def to_bits(value, width):
    return value & ((1 << width) - 1)


def schedule(par, kinds):
    """Give each window a start cycle from a list of (spacing, kept, beats)."""
    period = 10 * (8 // par)
    starts = []
    time = 6
    last_kept = None
    for spacing, kept, beats in kinds:
        if starts:
            previous = starts[-1]
            if spacing == "period":
                time = previous + period
            elif spacing == "gap":
                time = previous + 2 * period
            elif spacing == "after_drop":
                time = previous + T_KEEP + 1
            elif spacing == "idle":
                time = max(previous, last_kept or 0) + eq_slice_model.read_package(par)["T_BUSY"] + 7
            else:
                time = previous + spacing
        starts.append(time)
        if kept:
            last_kept = time
    return starts


# Forward transform
def forward_patterns(wi, rng):
    low = -(1 << (wi - 1))
    high = (1 << (wi - 1)) - 1
    patterns = []
    patterns.append(("full random", [rng.randint(low, high) for _ in range(128)]))
    patterns.append(("small random", [rng.randint(-3, 3) for _ in range(128)]))
    patterns.append(("dc high", [high] * 128))
    patterns.append(("dc low", [low] * 128))
    patterns.append(("nyquist", [high if n % 2 == 0 else low for n in range(128)]))
    for position in (0, 1, 2, 17, 64, 127):
        x = [0] * 128
        x[position] = low
        patterns.append((f"impulse {position}", x))
    x = [0] * 128
    x[45] = high
    patterns.append(("impulse 45 high", x))
    for k in (1, 7, 21, 32, 63):
        x = [high if ((n * k) % 128) < 64 else low for n in range(128)]
        patterns.append((f"square bin {k}", x))
    patterns.append(("extreme random", [rng.choice((low, high)) for _ in range(128)]))
    for _ in range(4):
        patterns.append(("full random", [rng.randint(low, high) for _ in range(128)]))
    return patterns


def forward_vectors(par, wi, rng, corrupt):
    package = eq_slice_model.read_package(par)
    t_keep = package["T_KEEP"]
    t_x = package["T_X"]
    sub_steps = 8 // par
    wo = wi + 8
    patterns = forward_patterns(wi, rng)
    kinds = []
    names = []
    data = []
    for index, (name, x) in enumerate(patterns):
        kinds.append(("period", True, 8))
        names.append(name)
        data.append(x)
    extra = [
        (3 * (10 * sub_steps), True, 8, "gap of three periods"),
        ("period", False, 8, "dropped, all beats"),
        ("period", True, 8, "kept after a dropped window"),
        (10 * sub_steps + 3, True, 8, "period plus three"),
        ("idle", False, 5, "dropped, five beats"),
        ("after_drop", True, 8, "kept one cycle after a drop"),
        ("idle", False, 8, "dropped, all beats"),
        ("after_drop", False, 3, "dropped, three beats"),
        ("after_drop", True, 8, "kept one cycle after a drop"),
        ("period", True, 8, "back to back"),
        ("gap", True, 8, "gap of two periods"),
        (10 * sub_steps + 1, True, 8, "period plus one"),
    ]
    low = -(1 << (wi - 1))
    high = (1 << (wi - 1)) - 1
    for spacing, kept, beats, name in extra:
        kinds.append((spacing, kept, beats))
        names.append(name)
        data.append([rng.randint(low, high) for _ in range(128)])
    if wi == ERROR_WIDTH:
        data = [[v if i in ERROR_SUPPORT else 0 for i, v in enumerate(x)] for x in data]
    starts = schedule(par, kinds)
    cycles = starts[-1] + t_x + 8 * sub_steps + 20
    stim = [0] * cycles
    expect = [0] * cycles
    kept_count = 0
    for window, (start, (_, kept, beats), x) in enumerate(zip(starts, kinds, data)):
        for b in range(beats):
            word = 0
            for s in range(16):
                word |= to_bits(x[16 * b + s], wi) << (wi * s)
            stim[start + b] = (1 << (3 + 2 + 16 * wi)) | (b << (2 + 16 * wi)) | word
        decision = (1 << (1 + 16 * wi)) if kept else (1 << (16 * wi))
        stim[start + t_keep] |= decision
        if not kept:
            continue
        kept_count += 1
        spectrum = eq_model.fft_fwd(x)
        for j in range(8):
            column = eq_model.column_words(spectrum, j)
            for u in range(sub_steps):
                word = 0
                for lane in range(par):
                    re, im = column[u * par + lane]
                    word |= (to_bits(re, wo) | (to_bits(im, wo) << wo)) << (2 * wo * lane)
                cycle = start + t_x + sub_steps * j + u
                assert expect[cycle] == 0
                head = (1 << 12) | (window << 4) | (j << 1) | u
                expect[cycle] = (head << (par * 2 * wo)) | word
    if corrupt:
        busy = [c for c in range(cycles) if expect[c]]
        expect[busy[len(busy) // 2]] ^= 1
    return names, starts, kinds, stim, expect, kept_count


# Inverse transform
def inverse_patterns(rng):
    patterns = []

    def words(make):
        return [make(k) for k in range(64)]

    full = 32767
    patterns.append(("full random", words(lambda k: (rng.randint(-32768, full), rng.randint(-32768, full)))))
    patterns.append(("small random", words(lambda k: (rng.randint(-40, 40), rng.randint(-40, 40)))))
    x = [rng.randint(-32, 31) for _ in range(128)]
    unity = [(1 << 19, 0)] * 65
    patterns.append(("unity filter", eq_model.binmul(eq_model.fft_fwd(x), unity)))
    patterns.append(("all high", words(lambda k: (full, full))))
    patterns.append(("all low", words(lambda k: (-32768, -32768))))
    patterns.append(("alternating", words(lambda k: (full, -32768) if k % 2 else (-32768, full))))
    patterns.append(("extreme random", words(lambda k: (rng.choice((-32768, full)), rng.choice((-32768, full))))))
    for k in (0, 1, 5, 32, 33, 63):
        y = [(0, 0)] * 64
        y[k] = (full, -32768)
        patterns.append((f"single word {k}", y))
    patterns.append(("word 0 only", [(-32768, full)] + [(0, 0)] * 63))
    for _ in range(4):
        patterns.append(("full random", words(lambda k: (rng.randint(-32768, full), rng.randint(-32768, full)))))
    for _ in range(3):
        x = [rng.randint(-32, 31) for _ in range(128)]
        patterns.append(("unity filter", eq_model.binmul(eq_model.fft_fwd(x), unity)))
    patterns += bound_patterns()
    return patterns


def bound_patterns():
    """Drive single outputs to the largest sums that the inverse transform can hold."""
    responses = []
    for index in range(128):
        word = [0, 0]
        word[index % 2] = 4096
        y = [(0, 0)] * 64
        y[index // 2] = tuple(word)
        trace = {}
        eq_model.ifft(y, trace)
        responses.append(trace["zy"])
    patterns = []
    for n, part in ((32, 1), (40, 1), (16, 0), (63, 0)):
        for sign in (1, -1):
            y = []
            for k in range(64):
                signs = [sign * responses[2 * k + c][n][part] for c in range(2)]
                y.append(tuple(32767 if value >= 0 else -32768 for value in signs))
            patterns.append((f"largest zy[{n}] {'re' if part == 0 else 'im'} {'+' if sign > 0 else '-'}", y))
    return patterns


def inverse_vectors(par, rng, corrupt):
    sub_steps = 8 // par
    period = 10 * sub_steps
    t_y = eq_slice_model.read_package(par)["T_X"] + 5
    t_yout = t_y + eq_slice_model.read_package(par)["D_IFFT"]
    patterns = inverse_patterns(rng)
    kinds = [("period", True, 8)] * len(patterns)
    spacings = [("gap", "gap of two periods"), (period + 3, "period plus three"), ("period", "back to back"),
                ("idle", "after idle"), (period + 1, "period plus one"), ("period", "back to back")]
    names = [name for name, _ in patterns]
    data = [y for _, y in patterns]
    for spacing, name in spacings:
        kinds.append((spacing, True, 8))
        names.append(name)
        data.append([(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)])
    starts = schedule(par, kinds)
    cycles = starts[-1] + t_yout + period + 10
    stim = [0] * cycles
    expect = [0] * cycles
    for window, (start, y) in enumerate(zip(starts, data)):
        for j in range(8):
            column = eq_model.column_words(y, j)
            for u in range(sub_steps):
                word = 0
                for lane in range(par):
                    re, im = column[u * par + lane]
                    word |= (to_bits(re, 16) | (to_bits(im, 16) << 16)) << (32 * lane)
                cycle = start + t_y + sub_steps * j + u
                stim[cycle] = (1 << (4 + par * 32)) | (j << (1 + par * 32)) | (u << (par * 32)) | word
        out = eq_model.ifft(y)
        packed = 0
        for i, value in enumerate(out):
            packed |= to_bits(value, 12) << (12 * i)
        first = start + t_yout
        for offset in range(period):
            flags = 2 if offset == 0 else 1
            head = (flags << 8) | window
            assert expect[first + offset] == 0
            expect[first + offset] = (head << (96 * 12)) | packed
    if corrupt:
        busy = [c for c in range(cycles) if expect[c]]
        expect[busy[len(busy) // 2]] ^= 1 << 500
    return names, starts, stim, expect


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="write eq_fft / eq_ifft unit test vectors")
    parser.add_argument("--par", type=int, choices=(8, 4), default=8)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit to show that the bench fails")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    for wi in (6, 8):
        names, starts, kinds, stim, expect, kept = forward_vectors(args.par, wi, rng, args.corrupt)
        folder = os.path.join(args.out, f"fft{wi}")
        os.makedirs(folder, exist_ok=True)
        wo = wi + 8
        write_hex(os.path.join(folder, "stim.hex"), stim, 6 + 16 * wi)
        write_hex(os.path.join(folder, "expect.hex"), expect, 13 + args.par * 2 * wo)
        write_hex(os.path.join(folder, "size.hex"), [len(stim), len(starts), kept], 32)
        with open(os.path.join(folder, "windows.txt"), "w") as out:
            for window, (name, start, kind) in enumerate(zip(names, starts, kinds)):
                out.write(f"{window} {start} {'kept' if kind[1] else 'dropped'} {name}\n")
        print(f"gen: fft WI={wi} PAR={args.par}: {len(starts)} windows, {kept} kept, {len(stim)} cycles -> {folder}")

    names, starts, stim, expect = inverse_vectors(args.par, rng, args.corrupt)
    folder = os.path.join(args.out, "ifft")
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "stim.hex"), stim, 5 + args.par * 32)
    write_hex(os.path.join(folder, "expect.hex"), expect, 10 + 96 * 12)
    write_hex(os.path.join(folder, "size.hex"), [len(stim), len(starts)], 32)
    with open(os.path.join(folder, "windows.txt"), "w") as out:
        for window, (name, start) in enumerate(zip(names, starts)):
            out.write(f"{window} {start} {name}\n")
    print(f"gen: ifft PAR={args.par}: {len(starts)} windows, {len(stim)} cycles -> {folder}")


if __name__ == "__main__":
    main()
