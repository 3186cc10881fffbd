# Floorplan check on deliberately broken layouts

import argparse
import os
import re
import subprocess
import sys

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)(.*)$")


def components(lines, master):
    found = []
    for index, line in enumerate(lines):
        match = COMPONENT.match(line)
        if match and match.group(3) == master:
            found.append((index, match))
    return found


def move(line, match, dx, dy, orient=None):
    x = int(match.group(4)) + dx
    y = int(match.group(5)) + dy
    return f"{match.group(1)}{x} {y}{match.group(6)}{orient or match.group(7)}{match.group(8)}"


def north_macro(lines):
    found = components(lines, "fakeregfile_32x46")
    return max(found, key=lambda item: int(item[1].group(5)))


def move_macro(lines):
    index, match = north_macro(lines)
    lines[index] = move(lines[index], match, 0, -5000)
    return f"moved {match.group(2)} 5 um south, off the north edge"


def flip_macro(lines):
    index, match = north_macro(lines)
    orient = "FN" if match.group(7) == "N" else "N"
    lines[index] = move(lines[index], match, 0, 0, orient)
    return f"turned {match.group(2)} to {orient}, pins against its partner"


def overlap_macro(lines):
    found = sorted(components(lines, "fakeregfile_32x46"), key=lambda item: int(item[1].group(4)))
    index, match = found[0]
    lines[index] = move(lines[index], match, 3000, 0)
    return f"moved {match.group(2)} 3 um east, onto its neighbour"


def cell_in_halo(lines):
    index, match = north_macro(lines)
    for cell_index, line in enumerate(lines):
        cell = COMPONENT.match(line)
        if cell and cell.group(3).startswith(("INV", "BUF", "NAND", "NOR", "AND", "OR", "XOR", "XNOR", "AO", "OA")):
            x = int(match.group(4)) - 540
            y = int(match.group(5))
            lines[cell_index] = move(line, cell, x - int(cell.group(4)), y - int(cell.group(5)))
            return f"moved {cell.group(2)} into the halo of {match.group(2)}"
    raise RuntimeError("no logic cell to move")


def pin_on_wrong_edge(lines):
    for index, line in enumerate(lines):
        if line.strip().startswith("- w_valid "):
            for place_index in range(index, index + 8):
                place = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", lines[place_index])
                if place:
                    die = re.search(r"^DIEAREA \( \S+ \S+ \) \( (\d+) (\d+) \)", "\n".join(lines), re.M)
                    lines[place_index] = lines[place_index].replace(
                        place.group(0), f"+ PLACED ( {die.group(1)} {place.group(2)} )")
                    return "moved w_valid to the east edge"
    raise RuntimeError("no placed w_valid pin")


def layer_above_top(lines):
    for index, line in enumerate(lines):
        if "+ LAYER M7 " in line:
            lines[index] = line.replace("+ LAYER M7 ", "+ LAYER M8 ", 1)
            return "put a supply pin on M8"
    raise RuntimeError("no M7 pin")


def drop_cells(lines):
    logic = []
    for index, line in enumerate(lines):
        cell = COMPONENT.match(line)
        if cell and not cell.group(3).startswith(("fakeregfile", "TAPCELL")):
            logic.append(index)
    dropped = set(logic[::2])
    lines[:] = [line for index, line in enumerate(lines) if index not in dropped]
    return f"left out {len(dropped)} of {len(logic)} cells"


CASES = [
    ("macro off its edge", move_macro, "macros flush with their planned edge"),
    ("macro turned", flip_macro, "macro orientation and pin channels"),
    ("macros overlapping", overlap_macro, "no overlaps"),
    ("cell in a halo", cell_in_halo, "keep-outs"),
    ("pin on the wrong edge", pin_on_wrong_edge, "pins on their edges"),
    ("supply above M7", layer_above_top, "nothing above M7"),
    ("utilization off the plan", drop_cells, "utilization"),
]


def run_check(check, def_file):
    result = subprocess.run(check + [def_file], capture_output=True, text=True)
    failed = set(re.findall(r"^check_floorplan: FAIL (.+?):", result.stdout, re.M))
    return result.returncode, failed, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    check = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py"),
             "--settings", args.settings, "--tech-lef", args.tech_lef]
    for lef in args.lef:
        check += ["--lef", lef]
    os.makedirs(args.out, exist_ok=True)

    print(f"selftest: checking {args.def_file} as it stands")
    code, failed_before, _ = run_check(check, args.def_file)
    print(f"selftest: unchanged layout exits {code}, failing: {', '.join(sorted(failed_before)) or 'nothing'}")
    with open(args.def_file) as handle:
        original = handle.read().splitlines()

    passed = 0
    failed = 0
    for name, mutate, expected in CASES:
        lines = list(original)
        change = mutate(lines)
        bad = os.path.join(args.out, re.sub(r"\W+", "_", name) + ".def")
        with open(bad, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        code, failed_after, output = run_check(check, bad)
        if expected in failed_before:
            verdict = "FAIL (the unchanged layout already fails this check)"
        elif code == 1 and expected in failed_after:
            verdict = "ok"
        else:
            verdict = f"FAIL (exit {code}, failing: {', '.join(sorted(failed_after)) or 'nothing'})"
        print(f"selftest: {name}: {change}; expect '{expected}' to fail: {verdict}")
        if verdict == "ok":
            passed += 1
        else:
            failed += 1
            print(output)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
