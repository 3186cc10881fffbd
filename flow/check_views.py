# Checks of the hand-off views

import argparse
import filecmp
import math
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SUPPLIES = ("VDD", "VSS")
ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]


class CheckError(Exception):
    pass


def report(check, failures, passed):
    for failure in failures:
        print(f"{check}: FAIL {failure}")
    if failures:
        return 1
    print(f"{check}: PASS {passed}")
    return 0


# DEF of the final layout

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, components=False):
    """Design name, die box, pins and, on request, the components of a DEF."""
    layout = {"design": None, "die": None, "pins": {}, "components": {}, "component_count": None}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise CheckError(f"DIEAREA is not one box: {line.strip()}")
                    layout["die"] = tuple(numbers)
                elif words[0] == "COMPONENTS":
                    layout["component_count"] = int(words[1])
                    section = "components"
                    if not components:
                        section = "skip"
                elif words[0] == "PINS":
                    section = "pins"
                continue
            if words[0] == "END":
                if section == "pins":
                    break
                section = None
                continue
            if section == "components" and words[0] == "-":
                layout["components"][unescape(words[1])] = words[2]
            elif section == "pins":
                if words[0] == "-":
                    pin = {"direction": None, "use": None, "shapes": [], "origin": None}
                    layout["pins"][unescape(words[1])] = pin
                    for key, value in zip(words, words[1:]):
                        if key == "DIRECTION":
                            pin["direction"] = value
                        elif key == "USE":
                            pin["use"] = value
                elif words[:2] == ["+", "LAYER"]:
                    numbers = [int(word) for word in words[3:] if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise CheckError(f"pin shape not read: {line.strip()}")
                    pin["shapes"].append((words[2], numbers))
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED", "COVER"):
                    if words[6] != "N":
                        raise CheckError(f"pin placed in orientation {words[6]}, only N is read: {line.strip()}")
                    pin["origin"] = (int(words[3]), int(words[4]))
                elif words[:2] != ["+", "PORT"]:
                    raise CheckError(f"pin line not read: {line.strip()}")
    for key in ("design", "die", "component_count"):
        if layout[key] is None:
            raise CheckError(f"no {key} in {path}")
    if not layout["pins"]:
        raise CheckError(f"no PINS section in {path}")
    for name, pin in layout["pins"].items():
        if pin["origin"] is None:
            raise CheckError(f"pin {name} has no placement")
    if components and len(layout["components"]) != layout["component_count"]:
        raise CheckError(f"{len(layout['components'])} components read, the section declares {layout['component_count']}")
    return layout


def pin_boxes(pin):
    x, y = pin["origin"]
    return sorted((layer, (x + x0, y + y0, x + x1, y + y1)) for layer, (x0, y0, x1, y1) in pin["shapes"])


def read_dump(path, keys):
    """Lines of a dump written by a session, by their first word."""
    found = {key: [] for key in keys}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] not in found:
                raise CheckError(f"{path}:{number} not read: {line.strip()}")
            found[words[0]].append(words[1:])
    return found


# GDS

def check_gds(args):
    import klayout.db as kdb

    layout = read_def(args.def_file, components=True)
    failures = []
    if not filecmp.cmp(args.gds, args.source, shallow=False):
        failures.append(f"{args.gds} differs from {args.source}")

    # Read the stream back and compare its top cell with the DEF
    stream = kdb.Layout()
    try:
        stream.read(args.gds)
    except RuntimeError as error:
        return report("check_views gds", failures + [f"{args.gds} not read: {error}"], "")
    tops = [cell.name for cell in stream.top_cells()]
    print(f"check_views gds: top cells {tops}, database unit {stream.dbu} um")
    if tops != [layout["design"]]:
        failures.append(f"top cells {tops}, expected only {layout['design']}")
        return report("check_views gds", failures, "")
    top = stream.cell(layout["design"])
    box = top.dbbox()
    die = tuple(value / 1000.0 for value in layout["die"])
    extent = (box.left, box.bottom, box.right, box.top)
    print(f"check_views gds: extent {extent} um, die {die} um")
    if any(abs(a - b) > 1e-6 for a, b in zip(extent, die)):
        failures.append(f"extent {extent} is not the die {die}")
    masters = set(layout["components"].values())
    placed = 0
    for instance in top.each_inst():
        if instance.cell.name in masters:
            placed += instance.size() if instance.is_regular_array() else 1
    print(f"check_views gds: {placed} cell instances, the DEF has {layout['component_count']} components")
    if placed != layout["component_count"]:
        failures.append(f"{placed} cell instances against {layout['component_count']} components")
    return report("check_views gds", failures,
                  f"{args.gds} is the final GDS, top cell {layout['design']} on the die with every component")


# LEF abstract

def check_lef(args):
    layout = read_def(args.def_file)
    dump = read_dump(args.dump, ("macro", "pin", "obstruction"))
    failures = []
    if len(dump["macro"]) != 1:
        raise CheckError(f"{len(dump['macro'])} macros read back, expected one")
    name, kind, width, height = dump["macro"][0]
    x0, y0, x1, y1 = layout["die"]
    print(f"check_views lef: macro {name} ({kind}) {int(width) / 1000} x {int(height) / 1000} um")
    if name != layout["design"] or kind != "BLOCK":
        failures.append(f"macro {name} of class {kind}, expected block {layout['design']}")
    if (int(width), int(height)) != (x1 - x0, y1 - y0) or (x0, y0) != (0, 0):
        failures.append(f"size {width} x {height} is not the die {layout['die']}")

    # Pins, their use and direction and every shape
    pins = {}
    for pin, sig_type, io_type, layer, *box in dump["pin"]:
        entry = pins.setdefault(pin, {"use": sig_type, "direction": io_type, "shapes": []})
        entry["shapes"].append((layer, tuple(int(value) for value in box)))
    print(f"check_views lef: {len(pins)} pins read back, the DEF has {len(layout['pins'])}")
    for pin in sorted(set(layout["pins"]) - set(pins)):
        failures.append(f"pin {pin} of the DEF is missing")
    for pin in sorted(set(pins) - set(layout["pins"])):
        failures.append(f"pin {pin} is not in the DEF")
    layers = {}
    for pin in sorted(set(pins) & set(layout["pins"])):
        expected = layout["pins"][pin]
        found = pins[pin]
        if found["direction"] != expected["direction"]:
            failures.append(f"pin {pin} is {found['direction']}, the DEF has {expected['direction']}")
        if found["use"] != (expected["use"] or "SIGNAL"):
            failures.append(f"pin {pin} is used as {found['use']}, the DEF has {expected['use']}")
        if sorted(found["shapes"]) != pin_boxes(expected):
            failures.append(f"pin {pin} shapes {sorted(found['shapes'])[:2]} differ from the DEF {pin_boxes(expected)[:2]}")
        for layer, _ in found["shapes"]:
            layers.setdefault(layer, set()).add(pin)
    print("check_views lef: pins by layer " +
          ", ".join(f"{layer} {len(names)}" for layer, names in sorted(layers.items())))
    for supply in SUPPLIES:
        if supply not in pins:
            continue
        shapes = pins[supply]["shapes"]
        print(f"check_views lef: {supply} has {len(shapes)} shapes on {sorted({layer for layer, _ in shapes})}")
        if {layer for layer, _ in shapes} != {"M7"}:
            failures.append(f"{supply} is not on the M7 straps alone")

    # Obstructions over the whole die on M1 to M7, none above
    covered = set()
    for layer, *box in dump["obstruction"]:
        if tuple(int(value) for value in box) == layout["die"]:
            covered.add(layer)
        if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > 7:
            failures.append(f"obstruction on {layer}, above the block's top layer")
    print(f"check_views lef: obstructions over the die on {sorted(covered)}")
    for layer in ROUTING_LAYERS:
        if layer not in covered:
            failures.append(f"{layer} is not obstructed over the die")
    return report("check_views lef", failures,
                  f"{name} matches the DEF: size, {len(pins)} pins with their shapes, M1 to M7 obstructed")


# Netlists and the database

def check_netlist(args):
    layout = read_def(args.def_file, components=True)
    dump = read_dump(args.dump, ("top", "port", "instance"))
    failures = []
    expected = dict(layout["components"])
    if args.without_physical:
        expected = {name: master for name, master in expected.items() if not PHYSICAL.match(master)}
    found = {}
    for name, master in dump["instance"]:
        found[unescape(name)] = master
    if [words[0] for words in dump["top"]] != [layout["design"]]:
        failures.append(f"top {dump['top']}, expected {layout['design']}")
    print(f"check_views netlist: {len(found)} instances read back, {len(expected)} expected from the DEF")
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    changed = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    for label, names in (("missing", missing), ("not in the DEF", extra), ("of another cell", changed)):
        if names:
            failures.append(f"{len(names)} instances {label}, first {names[0]}")
    physical = [name for name, master in found.items() if PHYSICAL.match(master)]
    print(f"check_views netlist: {len(physical)} fill, decap and tap cells")
    ports = {unescape(name): direction for name, direction in dump["port"]}
    signals = {name: pin["direction"] for name, pin in layout["pins"].items() if name not in SUPPLIES}
    if ports != signals:
        differing = sorted(set(ports.items()) ^ set(signals.items()))
        failures.append(f"ports differ from the DEF's signal pins: {differing[:3]}")
    print(f"check_views netlist: {len(ports)} ports")
    return report("check_views netlist", failures,
                  f"{len(found)} instances and {len(ports)} ports as in the DEF")


# Parasitics

def check_spef(args):
    layout = read_def(args.def_file)
    dump = read_dump(args.dump, ("drivers", "unannotated"))
    failures = []
    header = {}
    nets = 0
    with open(args.spef) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
            elif nets == 0 and line.startswith(("*DESIGN ", "*T_UNIT", "*C_UNIT", "*R_UNIT")):
                key, value = line.split(None, 1)
                header[key] = value.strip()
    print(f"check_views spef: {nets} nets in {args.spef}, header {header}")
    if header.get("*DESIGN") != f'"{layout["design"]}"':
        failures.append(f"design {header.get('*DESIGN')}, expected {layout['design']}")
    if nets == 0:
        failures.append("no net in the file")
    if len(dump["drivers"]) != 1:
        raise CheckError("the session wrote no count of the drivers without parasitics")
    drivers = int(dump["drivers"][0][0])
    loaded = [(pin, loads) for pin, loads in dump["unannotated"] if int(loads) > 0]
    print(f"check_views spef: {drivers} unannotated drivers read back, {len(loaded)} of them with loads")
    if drivers != len(dump["unannotated"]):
        failures.append(f"{drivers} unannotated drivers reported, {len(dump['unannotated'])} listed")
    for pin, loads in loaded[:5]:
        failures.append(f"driver {pin} with {loads} loads has no parasitics")
    return report("check_views spef", failures,
                  f"{nets} nets, every driver with loads annotated ({len(dump['unannotated'])} without loads are not)")


# Slack files written by the sessions

def read_slacks(path):
    slacks = {"worst": {}, "port": {}, "reference": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "worst" and len(words) == 3:
                slacks["worst"][words[1]] = float(words[2])
            elif words[0] == "port" and len(words) == 4:
                slacks["port"][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "reference" and len(words) == 5:
                slacks["reference"].append((words[1], words[2], float(words[3]), float(words[4])))
            else:
                raise CheckError(f"{path}:{number} not read: {line.strip()}")
    if set(slacks["worst"]) != {"setup", "hold"} or not slacks["port"]:
        raise CheckError(f"{path} lacks the worst slacks or the ports")
    return slacks


def difference(found, expected):
    if math.isinf(found) or math.isinf(expected):
        return 0.0 if found == expected else math.inf
    return found - expected


# Written constraints

HELPERS = re.compile(r"^\s*source\b|/opt/signoff|at_mean_arrival|mean_clock_arrival", re.MULTILINE)


def check_sdc(args):
    reference = read_slacks(args.reference)
    found = read_slacks(args.slacks)
    failures = []
    with open(args.sdc) as handle:
        helpers = HELPERS.findall(handle.read())
    if helpers:
        failures.append(f"{args.sdc} still needs the sign-off helpers: {sorted(set(helpers))}")
    for side in ("setup", "hold"):
        gap = difference(found["worst"][side], reference["worst"][side])
        print(f"check_views sdc: worst {side} {found['worst'][side]:.4f} ps written, "
              f"{reference['worst'][side]:.4f} ps source")
        if abs(gap) > args.tolerance:
            failures.append(f"worst {side} differs by {gap:.4f} ps")
    if set(found["port"]) != set(reference["port"]):
        failures.append("the ports differ")
    worst = (0.0, None, None)
    for port in sorted(set(found["port"]) & set(reference["port"])):
        for index, side in enumerate(("setup", "hold")):
            gap = difference(found["port"][port][index], reference["port"][port][index])
            if abs(gap) > abs(worst[0]):
                worst = (gap, port, side)
            if abs(gap) > args.tolerance:
                failures.append(f"{port} {side} slack {found['port'][port][index]:.4f} ps written, "
                                f"{reference['port'][port][index]:.4f} ps source")
    print(f"check_views sdc: {len(found['port'])} ports, largest difference {worst[0]:.4f} ps"
          + (f" ({worst[1]} {worst[2]})" if worst[1] else ""))
    return report("check_views sdc", failures,
                  f"worst slacks and the slacks of every port within {args.tolerance} ps of the source constraints")


# Test bench of the timing model

SDC_COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay", "set_output_delay",
    "set_load", "set_driving_cell", "set_case_analysis", "set_timing_derate", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_clock_groups", "set_clock_latency", "set_input_transition",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing", "current_design", "set",
}
INNER_OBJECTS = re.compile(r"\[(get_pins|get_cells|get_nets|get_lib_cells|all_registers)\b")
PORT_DELAY = re.compile(r"-clock \[get_clocks \{(\S+)\}\](.*?) -reference_pin \[get_pins \{([^}]+)\}\]")


def sdc_commands(path):
    """The commands of an SDC file, continued lines joined."""
    commands = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append(pending + line)
            pending = ""
    if pending:
        raise CheckError(f"{path} ends inside a continued line")
    return commands


def model_bench(args):
    reference = read_slacks(args.reference)
    arrivals = {(clock, pin): (early, late) for clock, pin, early, late in reference["reference"]}
    commands = sdc_commands(args.sdc)

    # Take the ports from the netlist header
    with open(args.netlist) as handle:
        text = handle.read(200000)
    header = re.search(r"module\s+eq_slice\s*\((.*?)\);(.*?)\n\s*\n", text, re.S)
    if not header:
        raise CheckError(f"no module header in {args.netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", header.group(2), re.M)
    names = [name.strip() for name in header.group(1).split(",")]
    if sorted(names) != sorted(name for _, _, name in declarations):
        raise CheckError("the port list and the declarations of the netlist differ")
    with open(args.wrapper, "w") as handle:
        handle.write("// Test bench of the timing model, written by flow/check_views.py\n")
        handle.write(f"module eq_slice_model_bench ({', '.join(names)});\n")
        for direction, width, name in declarations:
            handle.write(f"  {direction} {width or ''}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        handle.write(f"  eq_slice u_slice ({connections});\nendmodule\n")

    # Give each reference pin a clock of its own that arrives when the pin's clock does
    virtual = {}
    for clock, pin in sorted(arrivals):
        count = len([key for key in virtual if key[0] == clock])
        virtual[(clock, pin)] = f"{clock}_reference" + (f"_{count}" if count else "")

    # Keep what the ports carry, on those clocks where the delays name a reference pin
    clocks = {}
    kept = []
    dropped = 0
    judged = set()
    for command in commands:
        word = command.split()[0]
        if word not in SDC_COMMANDS:
            raise CheckError(f"command not read: {command[:120]}")
        if word == "current_design":
            continue
        if word == "set" and command.split()[1:] != ["sta_preset_clear_arcs_enabled", "1"]:
            raise CheckError(f"command not read: {command[:120]}")
        if word == "create_clock":
            clocks[re.search(r"-name (\S+)", command).group(1)] = {"create": command, "uncertainty": []}
        if word == "set_clock_uncertainty":
            clock = re.search(r"(?:\[get_clocks \{?([^\s}\]]+)\}?\]|(\S+))$", command)
            clocks[clock.group(1) or clock.group(2)]["uncertainty"].append(command[:clock.start()])
        if word in ("set_input_delay", "set_output_delay"):
            match = PORT_DELAY.search(command)
            if match:
                clock, options, pin = match.groups()
                if (clock, pin) not in virtual:
                    raise CheckError(f"no arrival recorded at {pin} for {clock}")
                command = command.replace(match.group(0), f"-clock [get_clocks {{{virtual[(clock, pin)]}}}]{options}")
                judged.update(re.findall(r"\[get_ports \{([^}]+)\}\]", command))
        if INNER_OBJECTS.search(command) or (word == "set_timing_derate" and "[get_" in command):
            dropped += 1
            continue
        kept.append(command)
    with open(args.constraints, "w") as handle:
        handle.write(f"# Port constraints of the timing model, written by flow/check_views.py from {args.sdc}\n")
        for (clock, pin), name in sorted(virtual.items()):
            early, late = arrivals[(clock, pin)]
            period = re.search(r"-period (\S+)", clocks[clock]["create"]).group(1)
            waveform = re.search(r"-waveform \{[^}]*\}", clocks[clock]["create"])
            handle.write(f"create_clock -name {name} -period {period} {waveform.group(0) if waveform else ''}\n")
            for command in clocks[clock]["uncertainty"]:
                handle.write(f"{command}[get_clocks {{{name}}}]\n")
            handle.write(f"set_clock_latency -source -early {early} [get_clocks {{{name}}}]\n")
            handle.write(f"set_clock_latency -source -late {late} [get_clocks {{{name}}}]\n")
        for command in kept:
            handle.write(command + "\n")
    with open(args.constraints + ".ports", "w") as handle:
        handle.write("\n".join(sorted(judged)) + "\n")
    print(f"check_views model-bench: {len(names)} port names in {args.wrapper}; {len(kept)} commands kept and {dropped} on inner "
          f"objects left out in {args.constraints}; {len(judged)} ports with clocked delays")
    return 0


def check_liberty(args):
    reference = read_slacks(args.reference)
    found = read_slacks(args.slacks)
    with open(args.ports) as handle:
        judged = set(handle.read().split())
    if not judged or not reference["reference"]:
        raise CheckError(f"no judged port in {args.ports} or no reference arrival in {args.reference}")

    print(f"check_views liberty: slacks of the model in {args.slacks}, flat slacks in {args.reference}")

    # Allow the model to read lower by the clock spread at the reference register
    # Flat timing credits back the part of it that the launching register shares, which the model can't see.
    pessimism = max(late - early for _, _, early, late in reference["reference"])
    print(f"check_views liberty: the model may read {pessimism:.2f} ps below flat timing, the late and early "
          f"spread at the reference register, and {args.optimism:.2f} ps above it")
    failures = []
    rows = []
    for port in sorted(reference["port"]):
        if port not in found["port"]:
            failures.append(f"port {port} has no slack in the model")
            continue
        for index, side in enumerate(("setup", "hold")):
            flat = reference["port"][port][index]
            model = found["port"][port][index]
            rows.append((difference(model, flat), port, side, flat, model))
    with open(args.table, "w") as handle:
        handle.write("port side flat model difference judged\n")
        for gap, port, side, flat, model in rows:
            handle.write(f"{port} {side} {flat:.2f} {model:.2f} {gap:.2f} {'yes' if port in judged else 'no'}\n")
    judged_rows = [row for row in rows if row[1] in judged]
    for gap, port, side, flat, model in judged_rows:
        if not -pessimism <= gap <= args.optimism:
            failures.append(f"{port} {side} slack {model:.2f} ps in the model, {flat:.2f} ps flat ({gap:+.2f} ps)")

    # Summarize by port group
    groups = {}
    for gap, port, side, flat, model in rows:
        entry = groups.setdefault((re.sub(r"\[\d+\]$", "", port), side), {"gaps": [], "judged": False})
        entry["gaps"].append(gap)
        entry["judged"] |= port in judged
    for (group, side), entry in sorted(groups.items()):
        finite = [gap for gap in entry["gaps"] if not math.isinf(gap)]
        span = f"{min(finite):+.2f} to {max(finite):+.2f} ps" if finite else "no finite difference"
        print(f"check_views liberty: {group} {side} ({len(entry['gaps'])}): model minus flat {span}, "
              f"{'judged' if entry['judged'] else 'reported'}")
    return report("check_views liberty", failures,
                  f"{len(judged)} ports with clocked delays within -{pessimism:.2f} to +{args.optimism:.2f} ps "
                  f"of flat timing")


# Liberty views of every mode and corner

def liberty_groups(path):
    """Library name and, for each pin, its direction and timing groups (related pin, type, first late value)."""
    with open(path) as handle:
        text = handle.read()
    library = re.search(r"^library \((\S+)\)", text, re.M)
    cell = re.search(r"^\s*cell \(\"?(\w+)\"?\)", text, re.M)
    if not library or not cell:
        raise CheckError(f"no library or cell in {path}")
    pins = {}
    for match in re.finditer(r"^\s*pin\(\"([^\"]+)\"\) \{", text, re.M):
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if not brace:
                raise CheckError(f"pin {match.group(1)} of {path} does not end")
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        body = text[start:index]
        direction = re.search(r"direction : (\w+);", body)
        arcs = []
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            related = re.search(r'related_pin : "([^"]+)"', timing.group(1))
            kind = re.search(r"timing_type : (\w+);", timing.group(1))
            early = "sdf_cond" in timing.group(1)
            first = re.search(r'cell_rise\(\w+\) \{\s*values\("([-\d.]+)', timing.group(1))
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else "combinational", early,
                         float(first.group(1)) if first else None))
        pins[match.group(1)] = {"direction": direction.group(1) if direction else None, "arcs": arcs}
    return library.group(1), cell.group(1), pins


def check_liberty_views(args):
    layout = read_def(args.def_file)
    signals = {name: pin["direction"].lower() for name, pin in layout["pins"].items() if name not in SUPPLIES}
    clocks = dict(item.split("=") for item in args.clock)
    failures = []
    outputs = {}
    for path in args.libs:
        library, cell, pins = liberty_groups(path)
        match = re.fullmatch(r"eq_slice_(\w+)_(ss|tt|ff)", library)
        if not match or match.group(1) not in clocks:
            failures.append(f"{path}: library {library} names no known mode and corner")
            continue
        mode, corner = match.groups()
        clock = clocks[mode]
        problems = []
        if cell != layout["design"]:
            problems.append(f"cell {cell}")
        directions = {name: pin["direction"] for name, pin in pins.items()}
        if directions != signals:
            problems.append(f"pins differ from the DEF: {sorted(set(directions.items()) ^ set(signals.items()))[:3]}")
        data_ports = [name for name in signals if re.match(r"(w_|e_|scan_in|scan_out)", name)]
        lacking = []
        for name in data_ports:
            kinds = {kind for related, kind, _, _ in pins.get(name, {"arcs": []})["arcs"] if related == clock}
            needed = {"setup_rising", "hold_rising"} if signals[name] == "input" else {"rising_edge"}
            if not needed <= kinds:
                lacking.append(name)
        if lacking:
            problems.append(f"{len(lacking)} data ports lack arcs against {clock}, first {sorted(lacking)[0]}")
        print(f"check_views liberty views: {library}: {len(pins)} pins, "
              f"{len(data_ports) - len(lacking)} of {len(data_ports)} data ports with arcs against {clock}")
        failures.extend(f"{path}: {problem}" for problem in problems)
        for name in data_ports:
            if signals[name] != "output":
                continue
            late = [value for related, kind, early, value in pins[name]["arcs"]
                    if related == clock and kind == "rising_edge" and not early and value is not None]
            if late:
                outputs.setdefault(mode, {}).setdefault(name, {})[corner] = max(late)

    # Clock to output falls from the slow to the fast corner in every mode
    for mode, ports in sorted(outputs.items()):
        order = [port for port, corners in ports.items() if set(corners) == {"ss", "tt", "ff"}]
        wrong = [port for port in order if not ports[port]["ss"] > ports[port]["tt"] > ports[port]["ff"]]
        sample = ports[order[0]] if order else {}
        print(f"check_views liberty views: {mode}: clock to {order[0] if order else 'no port'} "
              + ", ".join(f"{corner} {sample[corner]:.1f} ps" for corner in ("ss", "tt", "ff") if corner in sample))
        if len(order) != len(ports):
            failures.append(f"{mode}: {len(ports) - len(order)} outputs lack a corner")
        for port in wrong[:5]:
            failures.append(f"{mode}: clock to {port} does not fall from ss to tt to ff: {ports[port]}")
    expected = len(clocks) * 3
    if len(args.libs) != expected:
        failures.append(f"{len(args.libs)} views, expected {expected}")
    return report("check_views liberty views", failures,
                  f"{len(args.libs)} views with arcs of every data port against their mode's clock, "
                  f"clock to output falling from ss to tt to ff")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--source", required=True, help="the GDS of the final layout")
    gds.add_argument("--def", dest="def_file", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("dump", help="what a session read back from the LEF")
    lef.add_argument("--def", dest="def_file", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("dump", help="what a session read back from the netlist or database")
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--without-physical", action="store_true", help="expect no fill, decap or tap cell")

    spef = commands.add_parser("spef")
    spef.add_argument("spef")
    spef.add_argument("dump", help="the annotation that a session read back")
    spef.add_argument("--def", dest="def_file", required=True)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("sdc", help="the written constraints")
    sdc.add_argument("--reference", required=True, help="slacks under the source constraints")
    sdc.add_argument("--slacks", required=True, help="slacks under the written constraints")
    sdc.add_argument("--tolerance", type=float, default=0.1, help="ps")

    bench = commands.add_parser("model-bench")
    bench.add_argument("sdc", help="the written constraints of the mode")
    bench.add_argument("--reference", required=True, help="slacks and reference arrivals of the mode")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--wrapper", required=True)
    bench.add_argument("--constraints", required=True)

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--reference", required=True, help="flat slacks")
    liberty.add_argument("--slacks", required=True, help="slacks of the model")
    liberty.add_argument("--ports", required=True, help="ports with clocked delays, one a line")
    liberty.add_argument("--table", required=True, help="comparison to write")
    liberty.add_argument("--optimism", type=float, default=3.0, help="ps the model may read above flat timing")

    views = commands.add_parser("liberty-views")
    views.add_argument("libs", nargs="+")
    views.add_argument("--def", dest="def_file", required=True)
    views.add_argument("--clock", action="append", required=True, help="MODE=CLOCK")

    args = parser.parse_args()
    check = {"gds": check_gds, "lef": check_lef, "netlist": check_netlist, "spef": check_spef, "sdc": check_sdc,
             "model-bench": model_bench, "liberty": check_liberty, "liberty-views": check_liberty_views}
    try:
        return check[args.command](args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check_views {args.command}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
