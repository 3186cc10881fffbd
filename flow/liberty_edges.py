"""Rise and fall delay of the kit's buffers in a chain, from the Liberty

For each buffer of the given Liberty files, a chain of like buffers, each
driving FANOUT copies of itself and 2 fF of wire: the input slew of each edge
is taken from the output slew of the stage before until it settles, and the
table delays are read by bilinear interpolation. Prints each buffer's rising
and falling delay at that steady state and the falling less the rising delay,
which is the stage's lag of the falling edge in a buffer tree.

Exits 1 where a file holds no buffer or a table can't be read.
"""
import argparse
import gzip
import os
import re
import sys

WIRE_FF = 2.0
KINDS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def fail(message):
    print(f"liberty_edges: FAIL {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace("\n", "").split(",")]


def read_buffers(path, pattern):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        text = liberty.read()
    buffers = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text)]
    for index, (start, name) in enumerate(starts):
        if not re.fullmatch(pattern, name):
            continue
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        capacitance = re.search(r"pin \(A\)\s*\{[^}]*?capacitance : ([\d.]+)", body, re.S)
        if capacitance is None:
            fail(f"no input capacitance of {name} in {path}")
        tables = {}
        for kind in KINDS:
            table = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                              r"\s*values \((.*?)\);", body, re.S)
            if table is None:
                fail(f"no {kind} table of {name} in {path}")
            rows = [numbers(row) for row in re.findall(r"\"([^\"]+)\"", table.group(3))]
            tables[kind] = (numbers(table.group(1)), numbers(table.group(2)), rows)
        buffers[name] = (float(capacitance.group(1)), tables)
    if not buffers:
        fail(f"no cell matching {pattern} in {path}")
    return buffers


def lookup(table, slew, load):
    index_1, index_2, values = table

    def position(axis, value):
        k = 0
        while k < len(axis) - 2 and value > axis[k + 1]:
            k += 1
        return k, (value - axis[k]) / (axis[k + 1] - axis[k])

    i, a = position(index_1, slew)
    j, b = position(index_2, load)
    return (values[i][j] * (1 - a) * (1 - b) + values[i + 1][j] * a * (1 - b)
            + values[i][j + 1] * (1 - a) * b + values[i + 1][j + 1] * a * b)


def steady_state(capacitance, tables, fanout):
    load = capacitance * fanout + WIRE_FF
    rise_slew = fall_slew = 20.0
    for _ in range(50):
        rise = lookup(tables["cell_rise"], rise_slew, load)
        fall = lookup(tables["cell_fall"], fall_slew, load)
        rise_slew = lookup(tables["rise_transition"], rise_slew, load)
        fall_slew = lookup(tables["fall_transition"], fall_slew, load)
    return load, rise, fall


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("liberty", nargs="+", help="Liberty files, each named CORNER=PATH")
    parser.add_argument("--cells", default=r"BUFx\w+_ASAP7_75t_SL", help="buffer names, a regular expression")
    parser.add_argument("--fanout", type=int, action="append", help="fanouts (default 1, 2, 4 and 8)")
    args = parser.parse_args()
    fanouts = args.fanout or [1, 2, 4, 8]
    print(f"liberty_edges: chains of like buffers, each driving FANOUT copies and {WIRE_FF} fF of wire; ps")
    print(f"  {'corner':<7} {'cell':<24} {'fanout':>6} {'load fF':>8} {'rise':>7} {'fall':>7} {'fall-rise':>9}")
    for entry in args.liberty:
        if "=" not in entry:
            fail(f"{entry} is not CORNER=PATH")
        corner, path = entry.split("=", 1)
        if not os.path.isfile(path):
            fail(f"no file {path}")
        for name, (capacitance, tables) in sorted(read_buffers(path, args.cells).items()):
            for fanout in fanouts:
                load, rise, fall = steady_state(capacitance, tables, fanout)
                print(f"  {corner:<7} {name:<24} {fanout:6d} {load:8.2f} {rise:7.2f} {fall:7.2f} {fall - rise:+9.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
