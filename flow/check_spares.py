# Spare cell check of a finished layout

import argparse
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ParseError, read_settings  # noqa: E402

REGISTERS = ("DFF", "SDF", "DHL", "DLL")
CHAIN_CELLS = ("BUF", "HB", "INV")
SCAN_FLOPS = ("SDFH",)
NAME = re.compile(r"spare_g(\d{3,})_(c\d+|tie\d+)$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
NET_HEAD = re.compile(r"- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\)(?:\s*\+\s*SYNTHESIZED)?)*)\s*(.*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")

# The plan may name orientations as the database does
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


def kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def group_of(name):
    match = NAME.match(name)
    return int(match.group(1)) if match else None


def is_tie(name):
    match = NAME.match(name)
    return bool(match) and match.group(2).startswith("tie")


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macro = None
                    pin = None
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
    for macro in macros.values():
        if macro["size"] is None:
            raise ParseError(f"{macro['name']} has no SIZE in its LEF")
        signals = {name: p for name, p in macro["pins"].items() if p["use"] not in ("POWER", "GROUND")}
        macro["inputs"] = [name for name, p in signals.items() if p["direction"] == "INPUT"]
        macro["outputs"] = [name for name, p in signals.items() if p["direction"] == "OUTPUT"]
    return macros


def read_plan(path):
    groups = {}
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if words[0] == "group" and len(words) == 5:
                try:
                    index = int(words[1])
                    anchor = (float(words[3]), float(words[4]))
                except ValueError:
                    raise ParseError(f"{where}: cannot read '{line.strip()}'")
                if index in groups:
                    raise ParseError(f"{where}: group {index} is planned twice")
                groups[index] = {"index": index, "unit": words[2], "anchor": anchor}
            elif words[0] in ("spare", "tie") and len(words) == 7:
                name, master = words[1], words[2]
                match = NAME.match(name)
                try:
                    group, x, y = int(words[3]), int(words[4]), int(words[5])
                except ValueError:
                    raise ParseError(f"{where}: cannot read '{line.strip()}'")
                if not match or int(match.group(1)) != group or match.group(2).startswith("tie") != (words[0] == "tie"):
                    raise ParseError(f"{where}: {words[0]} name {name} does not fit group {group}")
                if name in cells:
                    raise ParseError(f"{where}: {name} is planned twice")
                orient = ORIENTS.get(words[6], words[6])
                if orient not in ORIENTS.values():
                    raise ParseError(f"{where}: no orientation {words[6]}")
                cells[name] = {"name": name, "role": words[0], "master": master, "group": group,
                               "x": x, "y": y, "orient": orient}
            else:
                raise ParseError(f"{where}: cannot read '{line.strip()}'")
    for cell in cells.values():
        if cell["group"] not in groups:
            raise ParseError(f"{path}: {cell['name']} is in group {cell['group']}, which the plan lacks")
    if not groups or not any(c["role"] == "spare" for c in cells.values()):
        raise ParseError(f"{path}: the plan holds no groups or no spares")
    return groups, cells


def read_def(path):
    design = {"scale": None, "components": {}, "nets": {}, "pin_net": {}}
    components = design["components"]
    nets = design["nets"]
    pin_net = design["pin_net"]
    section = None
    declared = {}
    counted = Counter()
    statement = []
    routing = False
    use = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["scale"] = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "PINS") and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                continue
            if text.startswith("END ") and not statement:
                if text.split()[1] != section:
                    raise ParseError(f"{path}:{number}: {text} inside {section}")
                section = None
                continue
            if not text:
                continue

            # Components, usually one a line
            if section == "COMPONENTS":
                statement.append(text)
                if not text.endswith(";"):
                    continue
                entry = " ".join(statement)
                statement = []
                words = entry.split()
                if len(words) < 3 or words[0] != "-":
                    raise ParseError(f"{path}:{number}: cannot read component '{entry[:80]}'")
                if words[1] in components:
                    raise ParseError(f"{path}:{number}: component {words[1]} is there twice")
                place = PLACEMENT.search(entry)
                if place:
                    components[words[1]] = (words[2], place.group(1), int(place.group(2)), int(place.group(3)),
                                            place.group(4))
                else:
                    components[words[1]] = (words[2], None, None, None, None)
                counted[section] += 1
                continue

            # Ports, only counted
            if section == "PINS":
                statement.append(text)
                if text.endswith(";"):
                    if not statement[0].startswith("- "):
                        raise ParseError(f"{path}:{number}: cannot read pin '{statement[0][:80]}'")
                    counted[section] += 1
                    statement = []
                continue

            # Nets: connections and USE, not their wires
            if not statement:
                if not text.startswith("- "):
                    raise ParseError(f"{path}:{number}: cannot read net line '{text[:80]}'")
                statement.append(text)
                routing = False
                use = None
            elif text.startswith(ROUTING):
                routing = True
            elif not routing:
                statement.append(text)
            if routing and "+ USE " in text:
                use = re.search(r"\+ USE (\w+)", text).group(1)
            if not text.endswith(";"):
                continue
            head = " ".join(statement)
            statement = []
            match = NET_HEAD.match(head)
            if not match or (match.group(3) and not match.group(3).startswith(("+", ";"))):
                raise ParseError(f"{path}:{number}: cannot read net '{head[:80]}'")
            name = match.group(1)
            if use is None:
                found = re.search(r"\+ USE (\w+)", match.group(3))
                use = found.group(1) if found else "SIGNAL"
            pins = CONNECTION.findall(match.group(2))
            nets[name] = (use, pins)
            for pin in pins:
                if pin in pin_net:
                    raise ParseError(f"{path}:{number}: {pin[0]} {pin[1]} is on nets {pin_net[pin]} and {name}")
                pin_net[pin] = name
            counted[section] += 1
    if statement:
        raise ParseError(f"{path}: the file ends inside a {section} statement")
    if design["scale"] is None or not ended:
        raise ParseError(f"{path}: no UNITS line or no END DESIGN")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise ParseError(f"{path}: no {section} section")
        if declared[section] != counted[section]:
            raise ParseError(f"{path}: {section} declares {declared[section]} and holds {counted[section]}")
    return design


class Report:
    def __init__(self):
        self.lines = []
        self.failed = []
        self.passed = 0

    def say(self, text):
        line = f"check_spares: {text}"
        print(line, flush=True)
        self.lines.append(line)

    def check(self, name, problems, detail=""):
        if problems:
            self.failed.append(name)
            self.say(f"FAIL {name}: {len(problems)} finding(s)")
            for problem in problems[:20]:
                self.say(f"  {problem}")
            if len(problems) > 20:
                self.say(f"  and {len(problems) - 20} more")
        else:
            self.passed += 1
            self.say(f"ok   {name}{': ' + detail if detail else ''}")

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def centre(placed, macro, scale):
    width, height = macro["size"]
    if placed[4] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (placed[2] / scale + width / 2, placed[3] / scale + height / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = Report()
    status = run(args, report)
    try:
        report.write(args.report)
    except OSError as error:
        print(f"check_spares: FAIL cannot write the report: {error}")
        return 1
    return status


def run(args, report):
    # Read the inputs
    start = time.time()
    needed = ["spare_group_cells", "spare_tie_cell", "spare_ties_per_group", "spare_group_radius",
              "spare_register_distance"]
    try:
        settings = read_settings(args.settings)
        missing = [name for name in needed if name not in settings]
        if missing:
            raise ParseError(f"{args.settings} lacks {' '.join(missing)}")
        pairs = settings["spare_group_cells"]
        if isinstance(pairs, list) and all(isinstance(pair, list) for pair in pairs):
            pairs = [word for pair in pairs for word in pair]
        if not isinstance(pairs, list) or not pairs or len(pairs) % 2:
            raise ParseError(f"spare_group_cells is not a list of master and count pairs: {pairs}")
        mix = Counter()
        for master, count in zip(pairs[::2], pairs[1::2]):
            mix[master] += int(count)
        ties_per_group = int(settings["spare_ties_per_group"])
        radius = float(settings["spare_group_radius"])
        reach = float(settings["spare_register_distance"])
        tie_cell = settings["spare_tie_cell"]
        report.say(f"settings: {sum(mix.values())} cells and {ties_per_group} {tie_cell} a group, radius {radius:g} um, "
                   f"registers within {reach:g} um")
        macros = read_lef(args.lef)
        report.say(f"{len(macros)} masters from {len(args.lef)} LEF files")
        groups, planned = read_plan(args.plan)
        report.say(f"plan {args.plan}: {len(groups)} groups, "
                   f"{sum(c['role'] == 'spare' for c in planned.values())} spares, "
                   f"{sum(c['role'] == 'tie' for c in planned.values())} ties")
        report.say(f"reading {args.def_file}")
        design = read_def(args.def_file)
    except (OSError, ParseError, ValueError, IndexError, TypeError) as error:
        report.check("inputs", [f"cannot read them: {error}"])
        report.say("FAIL 1 of 1 checks: inputs")
        return 1
    components = design["components"]
    nets = design["nets"]
    pin_net = design["pin_net"]
    scale = design["scale"]
    report.say(f"{len(components)} components and {len(nets)} nets read in {time.time() - start:.1f} s")
    unknown = sorted(m for m in set(mix) | {tie_cell} | {c["master"] for c in planned.values()} if m not in macros)
    if unknown:
        report.check("inputs", [f"masters without a LEF: {' '.join(unknown)}"])
        report.say("FAIL 1 of 1 checks: inputs")
        return 1

    def master_of(name):
        return macros.get(components[name][0]) if name in components else None

    def is_register(master):
        return master.startswith(REGISTERS)

    # Planned cells against the layout
    problems = []
    for name, cell in sorted(planned.items()):
        placed = components.get(name)
        if placed is None:
            problems.append(f"{name} ({cell['master']}) is missing from the layout")
            continue
        master, placement, x, y, orient = placed
        if master != cell["master"]:
            problems.append(f"{name} is {master}, planned {cell['master']}")
        if (x, y, orient) != (cell["x"], cell["y"], cell["orient"]):
            where = "unplaced" if x is None else f"at ({x / scale:.3f}, {y / scale:.3f}) {orient}"
            problems.append(f"{name} is {where}, planned ({cell['x'] / scale:.3f}, {cell['y'] / scale:.3f}) "
                            f"{cell['orient']}")
        if placement != "FIXED":
            problems.append(f"{name} is {placement or 'unplaced'}, not FIXED")
    report.check("planned cells placed and fixed", problems, f"{len(planned)} cells")

    # Spares that the plan lacks
    present = sorted(name for name in components if name.startswith("spare_"))
    problems = [f"{name} ({components[name][0]}) is not in the plan" for name in present if name not in planned]
    report.check("no unplanned spares", problems)

    # Members of each group as laid out
    members = defaultdict(list)
    for name in present:
        if group_of(name) in groups:
            members[group_of(name)].append(name)
    ties = {name for name in present if is_tie(name) and group_of(name) in groups}

    # Group radius
    problems = []
    farthest = (0.0, None)
    for index, group in sorted(groups.items()):
        ax, ay = group["anchor"]
        for name in members[index]:
            placed = components[name]
            if placed[2] is None or placed[0] not in macros:
                continue
            cx, cy = centre(placed, macros[placed[0]], scale)
            distance = math.hypot(cx - ax, cy - ay)
            farthest = max(farthest, (distance, name))
            if distance > radius + 1e-9:
                problems.append(f"{name} lies {distance:.2f} um from the anchor of group {index} "
                                f"({ax:g}, {ay:g}), over {radius:g} um")
    report.check("group radius", problems, f"farthest {farthest[1]} at {farthest[0]:.2f} um" if farthest[1] else "")

    # Mix of each group
    problems = []
    for index, group in sorted(groups.items()):
        found = Counter(components[name][0] for name in members[index] if name not in ties)
        tied = Counter(components[name][0] for name in members[index] if name in ties)
        if found != mix:
            extra = found - mix
            short = mix - found
            text = ", ".join([f"{count} {master} short" for master, count in sorted(short.items())] +
                             [f"{count} {master} extra" for master, count in sorted(extra.items())])
            problems.append(f"group {index}: {text}")
        if tied != Counter({tie_cell: ties_per_group}):
            problems.append(f"group {index}: ties {dict(tied) or 'none'}, expected {ties_per_group} {tie_cell}")
    report.check("group contents", problems, f"{len(groups)} groups")

    # Tie nets of each group
    tie_nets = defaultdict(set)
    tie_problems = []
    for name in sorted(ties):
        group = group_of(name)
        macro = master_of(name)
        outputs = [pin_net.get((name, pin)) for pin in macro["outputs"]] if macro else []
        if not any(outputs):
            tie_problems.append(f"{name} drives no net")
        tie_nets[group].update(net for net in outputs if net)

    def tie_inputs(macro):
        if is_register(macro["name"]):
            return ["D"]
        return macro["inputs"]

    # Spare gate inputs and outputs
    spares = [name for name in present if name not in ties and group_of(name) in groups]
    gates = [name for name in spares if master_of(name) and not is_register(components[name][0])]
    flops = [name for name in spares if master_of(name) and is_register(components[name][0])]
    problems = []
    for name in gates:
        group = group_of(name)
        for pin in master_of(name)["inputs"]:
            net = pin_net.get((name, pin))
            if net is None:
                problems.append(f"{name} {pin} is unconnected")
            elif net not in tie_nets[group]:
                problems.append(f"{name} {pin} is on net {net}, not a tie net of group {group}")
    report.check("spare gate inputs", problems, f"{len(gates)} gates")

    problems = []
    for name in gates:
        for pin in master_of(name)["outputs"]:
            net = pin_net.get((name, pin))
            if net is None:
                continue
            others = [p for p in nets[net][1] if p != (name, pin)]
            if others:
                listed = " ".join(f"{i}/{p}" for i, p in others[:3])
                problems.append(f"{name} {pin} is on net {net} with {len(others)} other pin(s): {listed}")
    report.check("spare gate outputs open", problems)

    # Nothing but the group's own spare inputs on a tie net
    for group, group_nets in sorted(tie_nets.items()):
        for net in sorted(group_nets):
            for instance, pin in nets[net][1]:
                macro = master_of(instance) if instance != "PIN" else None
                if macro is None or group_of(instance) != group:
                    allowed = []
                elif instance in ties:
                    allowed = macro["outputs"]
                else:
                    allowed = tie_inputs(macro)
                if pin not in allowed:
                    tie_problems.append(f"tie net {net} of group {group} reaches {instance} {pin}")
    report.check("tie nets", tie_problems, f"{sum(len(n) for n in tie_nets.values())} nets")

    # Scan enable tree from the port. Its repair buffers include pairs of
    # inverters, so trace through both and keep the polarity of each net.
    polarity = {}
    pending = [(net, False) for net, (_, pins) in nets.items() if ("PIN", "scan_en") in pins]
    if not pending:
        report.say("no net on the scan_en port")
    while pending:
        net, inverted = pending.pop()
        if net in polarity:
            continue
        polarity[net] = inverted
        for instance, pin in nets[net][1]:
            macro = master_of(instance) if instance != "PIN" else None
            if macro and macro["name"].startswith(CHAIN_CELLS) and pin in macro["inputs"]:
                flip = inverted != macro["name"].startswith("INV")
                pending += [(pin_net[(instance, out)], flip) for out in macro["outputs"] if (instance, out) in pin_net]
    enable_nets = {net for net, inverted in polarity.items() if not inverted}
    report.say(f"scan enable tree: {len(polarity)} nets from the scan_en port, "
               f"{len(polarity) - len(enable_nets)} of them inverted")

    # Spare flop D, CLK and SE
    problems = []
    for name in flops:
        group = group_of(name)
        pins = master_of(name)["pins"]
        for pin in ("D", "CLK", "SE", "SI", "QN"):
            if pin not in pins:
                problems.append(f"{name} ({components[name][0]}) has no {pin} pin")
        net = pin_net.get((name, "D"))
        if "D" in pins and net not in tie_nets[group]:
            problems.append(f"{name} D is on {'net ' + net if net else 'no net'}, not a tie net of group {group}")
        net = pin_net.get((name, "CLK"))
        if "CLK" in pins and (net is None or nets[net][0] != "CLOCK"):
            problems.append(f"{name} CLK is on {'net ' + net + ' of USE ' + nets[net][0] if net else 'no net'}, "
                            "not a clock net")
        net = pin_net.get((name, "SE"))
        if "SE" in pins and net in polarity and polarity[net]:
            problems.append(f"{name} SE is on net {net}, an inverted net of the scan enable tree")
        elif "SE" in pins and net not in enable_nets:
            problems.append(f"{name} SE is on {'net ' + net if net else 'no net'}, not the scan enable tree")
        if "SI" in pins and (name, "SI") not in pin_net:
            problems.append(f"{name} SI is unconnected")
    report.check("spare flop pins", problems, f"{len(flops)} flops")

    # Spare flop QN forward to scan inputs or a scan_out port
    problems = []
    ends = Counter()
    for name in flops:
        first = pin_net.get((name, "QN"))
        if first is None:
            problems.append(f"{name} QN drives no net")
            continue
        seen = set()
        pending = [((name, "QN"), first)]
        while pending:
            driver, net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            loads = [p for p in nets[net][1] if p != driver]
            if not loads:
                problems.append(f"{name} QN: net {net} ends with no load")
            for instance, pin in loads:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        ends["scan_out port"] += 1
                    else:
                        problems.append(f"{name} QN reaches port {pin} on net {net}")
                    continue
                macro = master_of(instance)
                if macro is None:
                    problems.append(f"{name} QN reaches {instance} {pin}, which the layout or the LEF lacks")
                elif pin in macro["outputs"]:
                    problems.append(f"{name} QN: net {net} has a second driver {instance} {pin}")
                elif macro["name"].startswith(CHAIN_CELLS):
                    outputs = [(instance, out) for out in macro["outputs"] if (instance, out) in pin_net]
                    if not outputs:
                        problems.append(f"{name} QN ends at {instance} ({kind(macro['name'])}), which drives no net")
                    pending += [(out, pin_net[out]) for out in outputs]
                elif macro["name"].startswith(SCAN_FLOPS) and pin == "SI":
                    ends["scan flop SI"] += 1
                else:
                    problems.append(f"{name} QN reaches {instance} {pin} ({kind(macro['name'])}) on net {net}")
    detail = ", ".join(f"{count} to a {end}" for end, count in sorted(ends.items()))
    report.check("spare flop scan chain", problems, detail)

    # Core registers against the nearest anchor
    problems = []
    far = []
    worst = (-1.0, None, None)
    anchors = [(group["anchor"], index) for index, group in sorted(groups.items())]
    registers = 0
    for name, placed in components.items():
        if not placed[0].startswith(REGISTERS) or name.startswith(("spare_", "u_clk_mux.")):
            continue
        registers += 1
        if placed[2] is None or placed[0] not in macros:
            problems.append(f"{name} is unplaced or has no LEF")
            continue
        cx, cy = centre(placed, macros[placed[0]], scale)
        distance, index = min((math.hypot(cx - ax, cy - ay), index) for (ax, ay), index in anchors)
        if distance > worst[0]:
            worst = (distance, name, index)
        if distance > reach + 1e-9:
            far.append((distance, name, index))
    for distance, name, index in sorted(far, reverse=True):
        problems.append(f"{name} lies {distance:.2f} um from group {index}, the nearest, over {reach:g} um")
    if registers == 0:
        problems.append("no core registers in the layout")
    else:
        report.say(f"{registers} core registers; the farthest from an anchor is {worst[1]}, "
                   f"{worst[0]:.2f} um from group {worst[2]}")
    report.check("register distance", problems, f"at most {worst[0]:.2f} um of {reach:g} um")

    # Summary by kind and unit
    problems = []
    by_kind = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: [0, 0, 0])
    for index, group in groups.items():
        by_unit[group["unit"]][0] += 1
    spare_area = 0.0
    for name in present:
        macro = master_of(name)
        if macro is None:
            problems.append(f"{name} has no LEF")
            continue
        area = macro["size"][0] * macro["size"][1]
        entry = by_kind[kind(macro["name"])]
        entry[0] += 1
        entry[1] += area
        spare_area += area
        unit = groups[group_of(name)]["unit"] if group_of(name) in groups else "no group"
        by_unit[unit][2 if is_tie(name) else 1] += 1
    cells = 0
    cell_area = 0.0
    for name, placed in components.items():
        macro = macros.get(placed[0])
        if macro is None:
            problems.append(f"{name} ({placed[0]}) has no LEF")
            continue
        if not macro["class"].startswith("CORE") or macro["class"] in ("CORE WELLTAP", "CORE SPACER") \
                or placed[0].startswith(("DECAP", "FILLER", "TAPCELL")):
            continue
        cells += 1
        cell_area += macro["size"][0] * macro["size"][1]
    report.say("spare cells and ties by kind:")
    report.say(f"  {'kind':<12} {'count':>6} {'area um2':>10}")
    for name, (count, area) in sorted(by_kind.items()):
        report.say(f"  {name:<12} {count:>6} {area:>10.3f}")
    report.say("by unit:")
    report.say(f"  {'unit':<12} {'groups':>6} {'spares':>6} {'ties':>6}")
    for unit, (group_count, spare_count, tie_count) in sorted(by_unit.items()):
        report.say(f"  {unit:<12} {group_count:>6} {spare_count:>6} {tie_count:>6}")
    if cells:
        report.say(f"{len(present)} spare cells and ties, {spare_area:.3f} um2: {100 * len(present) / cells:.2f}% of "
                   f"{cells} standard cells and {100 * spare_area / cell_area:.2f}% of their "
                   f"{cell_area:.1f} um2 (taps, fill and decaps left out)")
    else:
        problems.append("no standard cells in the layout")
    report.check("summary", problems)

    # Verdict
    checks = report.passed + len(report.failed)
    if report.failed:
        report.say(f"FAIL {len(report.failed)} of {checks} checks: {', '.join(report.failed)} "
                   f"({time.time() - start:.1f} s)")
        return 1
    report.say(f"PASS {checks} checks on {len(groups)} groups, {len(planned)} spares and ties; farthest register "
               f"{worst[0]:.2f} um from an anchor ({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
