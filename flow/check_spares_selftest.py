# Spare cell check on deliberately broken layouts

import argparse
import math
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ParseError  # noqa: E402
from check_spares import REGISTERS, read_lef, read_plan  # noqa: E402

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_spares.py")
COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) .*)$")


def say(text):
    print(f"check_spares_selftest: {text}", flush=True)


def pin_text(instance, pin):
    return f"( {instance} {pin} )"


class Edit:
    """A text edit of a DEF, applied line by line in one pass"""

    component_delta = 0

    def __init__(self):
        self.registers = set()
        self.net = None
        self.done = False

    def component(self, line, words):
        return line

    def net_line(self, line):
        return line

    def note_component(self, words):
        if words[2].startswith(REGISTERS) and not words[1].startswith(("spare_", "u_clk_mux.")):
            self.registers.add(words[1])

    def first_register_d(self, line):
        for instance in re.findall(r"\( (\S+) D \)", line):
            if instance in self.registers:
                return instance
        return None


class RemoveCell(Edit):
    component_delta = -1

    def __init__(self, name):
        super().__init__()
        self.name = name

    def component(self, line, words):
        if words[1] == self.name:
            self.done = True
            return None
        return line

    def net_line(self, line):
        if self.name not in line:
            return line
        edited = re.sub(rf"\( {re.escape(self.name)} \S+ \) ?", "", line)
        return edited if edited.strip() else None


class MoveCell(Edit):
    def __init__(self, name, dx, dy):
        super().__init__()
        self.name = name
        self.dx = dx
        self.dy = dy

    def component(self, line, words):
        match = COMPONENT.match(line)
        if words[1] != self.name or not match:
            return line
        self.done = True
        x = int(match.group(4)) + self.dx
        y = int(match.group(5)) + self.dy
        return f"{match.group(1)}{x} {y}{match.group(6)}\n"


class Unfix(Edit):
    def __init__(self, name):
        super().__init__()
        self.name = name

    def component(self, line, words):
        if words[1] == self.name and "+ FIXED " in line:
            self.done = True
            return line.replace("+ FIXED ", "+ PLACED ", 1)
        return line


class CopyCell(Edit):
    component_delta = 1

    def __init__(self, name, copy):
        super().__init__()
        self.name = name
        self.copy = copy

    def component(self, line, words):
        if words[1] == self.name:
            self.done = True
            return line + line.replace(f"- {self.name} ", f"- {self.copy} ", 1)
        return line


class MovePin(Edit):
    """Take a pin off its net and put it on another: the net of a core
    register's D when onto is None, else the net that holds the pin onto"""

    def __init__(self, instance, pin, onto=None):
        super().__init__()
        self.instance = instance
        self.pin = pin_text(instance, pin)
        self.onto = pin_text(*onto) if onto else None
        self.current = None
        self.present = False

    def component(self, line, words):
        self.present |= words[1] == self.instance
        return line

    def net_line(self, line):
        if line.lstrip().startswith("- "):
            self.current = line.split()[1]
        if self.pin in line:
            line = line.replace(f"{self.pin} ", "").replace(self.pin, "")
            if not line.strip():
                return None
        if self.done or not self.present:
            return line
        if self.onto is None:
            register = self.first_register_d(line)
            target = pin_text(register, "D") if register else None
        else:
            target = self.onto if self.onto in line else None
        if target:
            self.done = True
            self.net = self.current
            line = line.replace(target, f"{target} {self.pin}", 1)
        return line


def read_scale(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words[:1] in (["COMPONENTS"], ["END"]):
                break
    raise ParseError(f"{path}: no UNITS line before COMPONENTS")


def rewrite(source, target, edit):
    section = None
    with open(source) as src, open(target, "w") as dst:
        for line in src:
            words = line.split()
            if section is None:
                if words and words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    if section == "COMPONENTS" and edit.component_delta:
                        line = f"COMPONENTS {int(words[1]) + edit.component_delta} ;\n"
            elif words[:2] == ["END", section]:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                edit.note_component(words)
                line = edit.component(line, words)
            elif section == "NETS":
                line = edit.net_line(line)
            if line is not None:
                dst.write(line)


def run_check(check, def_file, report):
    result = subprocess.run(check + [def_file, "--report", report], capture_output=True, text=True)
    if result.stderr:
        with open(report, "a") as handle:
            handle.write(result.stderr)
    findings = defaultdict(list)
    current = None
    for line in result.stdout.splitlines():
        failed = re.match(r"check_spares: FAIL (.+?): \d+ finding\(s\)$", line)
        finding = re.match(r"check_spares:   (.*)", line)
        if failed:
            current = failed.group(1)
            findings[current] = []
        elif finding and current:
            findings[current].append(finding.group(1))
        else:
            current = None
    return result.returncode, findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--more", action="store_true", help="also break pins, ties and names")
    parser.add_argument("--keep", action="store_true", help="keep the broken copies")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    check = [sys.executable, CHECK, "--plan", args.plan, "--settings", args.settings]
    for lef in args.lef:
        check += ["--lef", lef]

    # Pick the cells to break from the plan
    try:
        scale = read_scale(args.def_file)
        macros = read_lef(args.lef)
        groups, planned = read_plan(args.plan)
    except (OSError, ParseError, ValueError, IndexError) as error:
        say(f"FAIL cannot read the inputs: {error}")
        return 1
    spares = [c for c in planned.values() if c["role"] == "spare"]
    flops = [c for c in spares if c["master"].startswith(REGISTERS)]
    gates = [c for c in spares if not c["master"].startswith(REGISTERS) and c["master"] in macros
             and macros[c["master"]]["outputs"] and macros[c["master"]]["inputs"]]
    ties = [c for c in planned.values() if c["role"] == "tie" and c["master"] in macros]
    if not flops or not gates or not ties:
        say(f"FAIL the plan needs a spare flop, a spare gate and a tie; it has {len(flops)}, {len(gates)} "
            f"and {len(ties)}")
        return 1
    flop = flops[0]
    gate = gates[0]
    tie = ties[0]

    # Move the gate farthest from its anchor 20 um straight away from it
    def offset(cell):
        width, height = macros[cell["master"]]["size"]
        ax, ay = groups[cell["group"]]["anchor"]
        return cell["x"] / scale + width / 2 - ax, cell["y"] / scale + height / 2 - ay

    far = max(gates, key=lambda c: math.hypot(*offset(c)))
    dx, dy = offset(far)
    length = math.hypot(dx, dy)
    dx, dy = (dx / length, dy / length) if length > 0 else (1.0, 0.0)
    output = macros[gate["master"]]["outputs"][0]
    gate_input = macros[gate["master"]]["inputs"][0]
    tie_output = macros[tie["master"]]["outputs"][0]

    # Name, edit, the check that must fail, and what its finding must name
    cases = [
        ("spare flop removed", RemoveCell(flop["name"]), "planned cells placed and fixed",
         [flop["name"], "missing"]),
        ("spare gate moved off its group", MoveCell(far["name"], round(20 * scale * dx), round(20 * scale * dy)),
         "group radius", [far["name"]]),
        ("spare gate output on a functional net", MovePin(gate["name"], output), "spare gate outputs open",
         [gate["name"], "{net}"]),
    ]
    if args.more:
        cases += [
            ("spare gate input on a functional net", MovePin(gate["name"], gate_input), "spare gate inputs",
             [gate["name"], "{net}"]),
            ("spare flop D on a functional net", MovePin(flop["name"], "D"), "spare flop pins", [flop["name"], "D"]),
            ("spare flop CLK on a functional net", MovePin(flop["name"], "CLK"), "spare flop pins",
             [flop["name"], "CLK"]),
            ("spare flop SE on a functional net", MovePin(flop["name"], "SE"), "spare flop pins",
             [flop["name"], "SE"]),
            ("spare flop QN into a register's D", MovePin(flop["name"], "QN"), "spare flop scan chain",
             [flop["name"], "{net}"]),
            ("spare flop SI on a tie net", MovePin(flop["name"], "SI", (tie["name"], tie_output)), "tie nets",
             [flop["name"], "SI"]),
            ("spare tie not fixed", Unfix(tie["name"]), "planned cells placed and fixed", [tie["name"], "not FIXED"]),
            ("unplanned spare", CopyCell(gate["name"], f"spare_g{gate['group']:03d}_c99"), "no unplanned spares",
             [f"spare_g{gate['group']:03d}_c99"]),
        ]

    start = time.time()
    say(f"checking {args.def_file} as it stands")
    code, before = run_check(check, args.def_file, os.path.join(args.out, "unchanged.rpt"))
    say(f"unchanged layout exits {code}, failing: {', '.join(sorted(before)) or 'nothing'}")
    if code not in (0, 1) or "inputs" in before:
        say(f"FAIL the check cannot read the layout as it stands: {' '.join(before.get('inputs', []))}")
        return 1

    passed = 0
    failed = 0
    for name, edit, expected, named in cases:
        stem = re.sub(r"\W+", "_", name).strip("_")
        broken = os.path.join(args.out, stem + ".def")
        rewrite(args.def_file, broken, edit)
        if not edit.done:
            verdict = "FAIL (the edit found nothing to change)"
            after = {}
            code = None
        else:
            words = [word.format(net=edit.net) for word in named]
            code, after = run_check(check, broken, os.path.join(args.out, stem + ".rpt"))
            hits = [f for f in after.get(expected, []) if all(word in f for word in words)]
            if expected in before:
                verdict = "FAIL (the unchanged layout already fails this check)"
            elif code == 1 and hits:
                verdict = f"ok, '{hits[0]}'"
            else:
                verdict = f"FAIL (exit {code}, failing: {', '.join(sorted(after)) or 'nothing'})"
        if not args.keep:
            os.remove(broken)
        others = sorted(set(after) - {expected})
        say(f"{name}: expect '{expected}' to fail: {verdict}"
            + (f"; also failing: {', '.join(others)}" if others and verdict.startswith("ok") else ""))
        if verdict.startswith("ok"):
            passed += 1
        else:
            failed += 1
    elapsed = time.time() - start
    if failed:
        say(f"FAIL {failed} of {len(cases)} broken layouts did not fail as expected ({elapsed:.0f} s)")
        return 1
    say(f"PASS {passed} of {len(cases)} broken layouts failed as expected ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
