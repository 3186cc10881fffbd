# Vectors for the bin multiply and updater unit tests
import argparse
import os
import random
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPO, "model"))

import eq_model  # noqa: E402

C_MAX = (1 << 22) - 1
C_MIN = -(1 << 22)
X_MAX = (1 << 13) - 1
X_MIN = -(1 << 13)
E_MAX = (1 << 15) - 1
E_MIN = -(1 << 15)
EDGE_COEFS = [C_MAX, C_MAX - 15, C_MAX - 16, C_MAX - 31, C_MIN, C_MIN + 1, C_MIN + 16, 0, -1, 1 << 19, -(1 << 19)]


def field(value, width):
    return value & ((1 << width) - 1)


def coef_word(pair):
    return (field(pair[1], 23) << 23) | field(pair[0], 23)


def pair_word(pair, width):
    return (field(pair[1], width) << width) | field(pair[0], width)


def random_coefs(rng):
    return [(rng.randint(C_MIN, C_MAX), rng.randint(C_MIN, C_MAX)) for _ in range(65)]


def edge_coefs(rng):
    return [(rng.choice(EDGE_COEFS), rng.choice(EDGE_COEFS)) for _ in range(65)]


def random_spectrum(rng, low, high):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(64)]


def full_scale_spectrum(rng, low, high):
    return [(rng.choice([low, high, low + 1]), rng.choice([low, high, low + 1])) for _ in range(64)]


# Bin multiply cases
def binmul_cases(rng, count):
    cases = []
    for index in range(count):
        kind = index % 4
        if kind == 0:
            coef = random_coefs(rng)
            x = random_spectrum(rng, X_MIN, X_MAX)
        elif kind == 1:
            coef = edge_coefs(rng)
            x = full_scale_spectrum(rng, X_MIN, X_MAX)
        elif kind == 2:
            coef = edge_coefs(rng)
            x = random_spectrum(rng, X_MIN, X_MAX)
        else:
            coef = [(1 << 19, 0)] * 65
            x = random_spectrum(rng, X_MIN, X_MAX)
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 7)
        cases.append({"gap": gap, "coef": coef, "x": x, "y": eq_model.binmul(x, coef)})
    return cases


# Updater cases
def lms_cases(rng, count):
    cases = []
    for index in range(count):
        kind = index % 5
        frozen = 0
        if kind == 0:
            coef = random_coefs(rng)
            ee = random_spectrum(rng, E_MIN, E_MAX)
            x = random_spectrum(rng, X_MIN, X_MAX)
            step = rng.randint(0, 15)
        elif kind == 1:
            coef = [(rng.choice([C_MAX, C_MIN, C_MAX - 1, C_MIN + 1]), rng.choice([C_MAX, C_MIN])) for _ in range(65)]
            ee = full_scale_spectrum(rng, E_MIN, E_MAX)
            x = full_scale_spectrum(rng, X_MIN, X_MAX)
            step = 0
        elif kind == 2:
            coef = random_coefs(rng)
            ee = random_spectrum(rng, E_MIN, E_MAX)
            x = random_spectrum(rng, X_MIN, X_MAX)
            step = rng.randint(0, 15)
            frozen = 1
        elif kind == 3:
            coef = edge_coefs(rng)
            ee = full_scale_spectrum(rng, E_MIN, E_MAX)
            x = full_scale_spectrum(rng, X_MIN, X_MAX)
            step = rng.choice([0, 1, 15])
        else:
            coef = random_coefs(rng)
            ee = random_spectrum(rng, -300, 300)
            x = random_spectrum(rng, -300, 300)
            step = rng.randint(0, 15)
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 7)
        new = eq_model.lms_update(coef, ee, x, step, frozen)
        cases.append({"gap": gap, "step": step, "frozen": frozen, "coef": coef, "ee": ee, "x": x, "new": new})
    return cases


def write_binmul(path, cases):
    with open(path, "w") as out:
        out.write(f"{len(cases):x}\n")
        for case in cases:
            out.write(f"{case['gap']:x}\n")
            out.writelines(f"{coef_word(c):x}\n" for c in case["coef"])
            out.writelines(f"{pair_word(v, 14):x}\n" for v in case["x"])
            out.writelines(f"{pair_word(v, 16):x}\n" for v in case["y"])


def write_lms(path, cases):
    with open(path, "w") as out:
        out.write(f"{len(cases):x}\n")
        for case in cases:
            out.write(f"{case['gap']:x}\n{case['step']:x}\n{case['frozen']:x}\n")
            out.writelines(f"{coef_word(c):x}\n" for c in case["coef"])
            out.writelines(f"{pair_word(v, 16):x}\n" for v in case["ee"])
            out.writelines(f"{pair_word(v, 14):x}\n" for v in case["x"])
            out.writelines(f"{coef_word(c):x}\n" for c in case["new"])


def count_saturation(cases):
    limits = {(1 << 15) - 1, -(1 << 15)}
    return sum(1 for case in cases for y in case["y"] for v in y if v in limits)


# Count updates that pass the coefficient limits or the 24-bit update width
def count_clamps(cases):
    high = low = wide = 0
    for case in cases:
        if case["frozen"]:
            continue
        grad = eq_model.gradient(case["ee"], case["x"])
        for c, g in zip(case["coef"], grad):
            for old, value in zip(c, g):
                if value is None:
                    continue
                update = eq_model.rnd(value, 2 + case["step"])
                high += old - update > C_MAX
                low += old - update < C_MIN
                wide += not -(1 << 23) <= update < (1 << 23)
    return high, low, wide


def main():
    parser = argparse.ArgumentParser(description="Write unit-test vectors from the reference model")
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--windows", type=int, default=24)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    # Write the bin multiply vectors
    binmul = binmul_cases(rng, args.windows)
    write_binmul(os.path.join(args.out, "binmul.hex"), binmul)
    print(f"gen_vectors: binmul {len(binmul)} windows, {count_saturation(binmul)} saturated product components")

    # Write the updater vectors
    lms = lms_cases(rng, args.windows)
    write_lms(os.path.join(args.out, "lms.hex"), lms)
    high, low, wide = count_clamps(lms)
    frozen = sum(case["frozen"] for case in lms)
    print(f"gen_vectors: lms {len(lms)} windows, {frozen} frozen, {high} components clamped high, {low} low, "
          f"{wide} updates of 24 bits or more")


if __name__ == "__main__":
    main()
