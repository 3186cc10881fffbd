# Floorplan check of a placed slice

import argparse
import fnmatch
import re
import sys


class ParseError(Exception):
    pass


def read_settings(path):
    settings = {}
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not pending and (not line or line.startswith("#")):
                continue

            # Join a brace list that runs over several lines
            pending = f"{pending} {line}".strip()
            if pending.count("{") > pending.count("}"):
                continue
            line, pending = pending, ""
            match = re.fullmatch(r"set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", line)
            if not match:
                raise ParseError(f"{path}:{number}: cannot read '{line}'")
            name, value = match.groups()
            if value.startswith("{"):
                inner = value[1:-1]
                groups = re.findall(r"\{([^{}]*)\}", inner)
                if groups:
                    if re.sub(r"\{[^{}]*\}", "", inner).strip():
                        raise ParseError(f"{path}:{number}: cannot read '{line}'")
                    settings[name] = [group.split() for group in groups]
                else:
                    settings[name] = inner.split()
            else:
                try:
                    settings[name] = float(value)
                except ValueError:
                    settings[name] = value
    if pending:
        raise ParseError(f"{path}: unclosed brace list at the end: '{pending}'")
    return settings


def read_lef(paths):
    macros = {}
    layers = []
    vias = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = None
        pin = None
        via = None
        layer = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": []}
                macros[words[1]] = macro
            elif macro is not None and words[0] == "CLASS":
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = {"signal": True}
            elif pin is not None and words[0] == "USE":
                pin["signal"] = words[1] not in ("POWER", "GROUND")
            elif pin is not None and words[0] == "RECT" and pin["signal"]:
                macro["pins"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and pin is not None and len(words) > 1 and macro is not None:
                pin = None
            elif words[0] == "LAYER" and macro is None and via is None and len(words) == 2:
                layer = words[1]
            elif layer is not None and words[0] == "TYPE":
                if words[1] in ("ROUTING", "CUT"):
                    layers.append(layer)
                layer = None
            elif words[0] == "VIA" and macro is None:
                via = words[1]
                vias[via] = set()
            elif via is not None and words[0] == "LAYER":
                vias[via].add(words[1])
            elif via is not None and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return macros, layers, vias


def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return None
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    design = {
        "text": text,
        "scale": scale,
        "die": tuple(int(v) for v in die.groups()),
        "rows": [],
        "components": [],
        "pins": [],
        "blockages": [],
    }
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, rows, step, _ = row.groups()
        design["rows"].append((int(x), int(y), int(count) * int(step)))
    components = statements(text, "COMPONENTS")
    pins = statements(text, "PINS")
    if components is None or pins is None:
        raise ParseError(f"{path}: no COMPONENTS or PINS section")
    for entry in components:
        words = entry.split()
        if words[0] != "-":
            raise ParseError(f"{path}: cannot read component '{entry[:60]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        component = {"name": words[1], "master": words[2], "status": None}
        if place:
            component["status"] = place.group(1)
            component["x"] = int(place.group(2))
            component["y"] = int(place.group(3))
            component["orient"] = place.group(4)
        design["components"].append(component)
    for entry in pins:
        words = entry.split()
        if words[0] != "-":
            raise ParseError(f"{path}: cannot read pin '{entry[:60]}'")
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"].append({
            "name": words[1],
            "use": use.group(1) if use else "SIGNAL",
            "layers": re.findall(r"\+ LAYER (\S+)", entry),
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
        })
    for entry in statements(text, "BLOCKAGES") or []:
        rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        kind = "soft" if "+ SOFT" in entry else ("placement" if "PLACEMENT" in entry else "layer")
        for rect in rects:
            design["blockages"].append((kind, tuple(int(v) for v in rect)))
    return design


def box_of(component, macros, scale):
    width, height = (round(v * scale) for v in macros[component["master"]]["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def pin_side(component, macros):
    rects = macros[component["master"]]["pins"]
    width = macros[component["master"]]["size"][0]
    west = all(r[2] <= width / 2 for r in rects)
    east = all(r[0] >= width / 2 for r in rects)
    if west == east:
        return None
    side = "west" if west else "east"
    if component["orient"] in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, problems):
        if problems:
            self.failed += 1
            print(f"check_floorplan: FAIL {name}: {len(problems)} finding(s)")
            for problem in problems[:10]:
                print(f"check_floorplan:   {problem}")
            if len(problems) > 10:
                print(f"check_floorplan:   and {len(problems) - 10} more")
        else:
            self.passed += 1
            print(f"check_floorplan: ok   {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        macros, _, _ = read_lef(args.lef)
        _, layers, vias = read_lef([args.tech_lef])
        design = read_def(args.def_file)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"check_floorplan: FAIL cannot read the inputs: {error}")
        return 2
    needed = ["utilization", "utilization_margin", "core_margin", "channel_width", "channel_density",
              "halo_x", "halo_y", "pins_west", "pins_east", "pins_north", "pins_south", "top_layer"]
    missing = [name for name in needed if name not in settings]
    if missing:
        print(f"check_floorplan: FAIL settings lack {' '.join(missing)}")
        return 2
    print(f"check_floorplan: {args.def_file}, {len(design['components'])} components, {len(design['pins'])} pins")

    report = Report()
    scale = design["scale"]

    def dbu(microns):
        return round(microns * scale)

    def microns(point):
        return tuple(round(v / scale, 3) for v in point)

    tolerance = 1
    margin = dbu(settings["core_margin"])
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Core from the rows
    problems = []
    if not design["rows"]:
        problems.append("no rows")
    else:
        rows = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                max(r[0] + r[2] for r in design["rows"]), max(r[1] for r in design["rows"]))
        if abs(rows[0] - core[0]) > tolerance or abs(rows[1] - core[1]) > tolerance or rows[2] > core[2] + tolerance:
            problems.append(f"rows span {microns(rows[:3])}, not the core {microns(core)} drawn "
                            f"{settings['core_margin']} um inside the die")
    report.check("core inside the die margin", problems)

    # Placement of every component
    problems = []
    unknown = sorted({c["master"] for c in design["components"]} - set(macros))
    if unknown:
        problems.append(f"masters without a LEF: {' '.join(unknown[:5])}")
    for component in design["components"]:
        if component["status"] is None:
            problems.append(f"{component['name']} is not placed")
    report.check("every component placed", problems)
    if unknown or problems:
        print(f"check_floorplan: {report.passed} passed, {report.failed + 1} failed")
        print("check_floorplan: FAIL the remaining checks need every component placed")
        return 1

    cells = [c for c in design["components"] if macros[c["master"]]["class"] != "BLOCK"]
    blocks = [c for c in design["components"] if macros[c["master"]]["class"] == "BLOCK"]
    for component in design["components"]:
        component["box"] = box_of(component, macros, scale)

    # Utilization against the plan. The ties on SI that the scan swap adds are left out, because stitching
    # replaces them by the chain wires.
    counted = [c for c in design["components"] if not c["name"].startswith("scan_tie_")]
    used = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in counted)
    utilization = used / core_area
    plan = settings["utilization"]
    print(f"check_floorplan: utilization {100 * utilization:.1f}% of {core_area / scale / scale:.1f} um2 "
          f"({len(design['components']) - len(counted)} SI ties not counted), "
          f"plan {100 * plan:.0f}%"
          f" +- {100 * settings['utilization_margin']:.0f}")
    problems = []
    if abs(utilization - plan) > settings["utilization_margin"]:
        problems.append(f"utilization {100 * utilization:.1f}% is off the plan of {100 * plan:.0f}%")
    report.check("utilization", problems)

    # Macro groups and edges; the upper macro of a stack sits one M4 track above the lower one
    problems = []
    track = dbu(0.048)
    coef = sorted((c for c in blocks if c["master"] == "fakeregfile_32x46" and c["name"].startswith("u_coef_store.")),
                  key=lambda c: [int(n) for n in re.findall(r"\d+", c["name"])])
    spec = [c for c in blocks if c["master"] == "fakeregfile_64x64" and c["name"].startswith("u_spec_store.")]
    if len(coef) != 16 or len(spec) != 16 or len(blocks) != 32:
        problems.append(f"found {len(coef)} coefficient and {len(spec)} spectrum macros of {len(blocks)}, "
                        "expected 16 and 16 of 32")
    edge_of = {c["name"]: "north" for c in coef[:8]}
    edge_of.update({c["name"]: "south" for c in coef[8:]})
    edge_of.update({c["name"]: "south" for c in spec})
    # A stacked macro keeps the wide-metal spacing of M4 (0.072 um) from the one below, rounded up to a track
    stack_gap = track + dbu(0.072)
    for component in blocks:
        edge = edge_of.get(component["name"])
        box = component["box"]
        if edge is None:
            problems.append(f"{component['name']} belongs to no planned group")
            continue
        if component["status"] != "FIXED":
            problems.append(f"{component['name']} is {component['status']}, not FIXED")
        chain = component
        for _ in blocks:
            chain_box = chain["box"]
            if edge == "north" and abs(chain_box[3] - core[3]) <= tolerance:
                break
            if edge == "south" and abs(chain_box[1] - core[1]) <= tolerance:
                break
            below = [b for b in blocks if b is not chain and abs(b["box"][0] - chain_box[0]) <= tolerance
                     and (0 <= chain_box[1] - b["box"][3] <= stack_gap if edge == "south"
                          else 0 <= b["box"][1] - chain_box[3] <= stack_gap)]
            if not below:
                problems.append(f"{component['name']} at {microns(box[:2])} is not flush with the {edge} core edge"
                                " nor stacked on a macro that is")
                break
            chain = below[0]
    report.check("macros flush with their planned edge", problems)

    # Orientation and channels in front of the pins
    problems = []
    reach = dbu(settings["channel_width"] - 0.1)
    soft = [b for kind, b in design["blockages"] if kind == "soft"]
    for component in blocks:
        box = component["box"]
        if component["orient"] not in ("N", "FN"):
            problems.append(f"{component['name']} is {component['orient']}; only N and FN keep its pins on the M4 tracks")
            continue
        side = pin_side(component, macros)
        if side is None:
            problems.append(f"{component['name']} has pins on both halves")
            continue
        if side == "west":
            front = (box[0] - reach, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + reach, box[3])
        if front[0] < core[0] - tolerance or front[2] > core[2] + tolerance:
            problems.append(f"{component['name']} faces the core edge with its pins")
            continue
        blocking = [b["name"] for b in blocks if b is not component and overlap(front, b["box"]) > 0]
        if blocking:
            problems.append(f"{component['name']} faces {blocking[0]} within {settings['channel_width']} um")
        front_area = (front[2] - front[0]) * (front[3] - front[1])
        covered = sum(overlap(front, b) for b in soft)
        if covered < 0.9 * front_area:
            problems.append(f"{component['name']}: its channel has no keep-out ({100 * covered / front_area:.0f}% covered)")
    report.check("macro orientation and pin channels", problems)

    # Overlaps
    problems = []
    for i, first in enumerate(blocks):
        box = first["box"]
        if box[0] < core[0] - tolerance or box[1] < core[1] - tolerance or box[2] > core[2] + tolerance \
                or box[3] > core[3] + tolerance:
            problems.append(f"{first['name']} leaves the core")
        for second in blocks[i + 1:]:
            if overlap(box, second["box"]) > 0:
                problems.append(f"{first['name']} overlaps {second['name']}")
    cell_boxes = sorted((c["box"], c["name"]) for c in cells)
    for block in blocks:
        box = block["box"]
        for cell_box, name in cell_boxes:
            if cell_box[0] >= box[2]:
                break
            if overlap(box, cell_box) > 0:
                problems.append(f"{name} overlaps {block['name']}")
    report.check("no overlaps", problems)

    # Keep-outs: halos and channel density
    problems = []
    taps = {name for name, m in macros.items() if m["class"] == "CORE WELLTAP"}
    logic = [(c["box"], c["name"]) for c in cells if c["master"] not in taps]
    logic.sort()
    for block in blocks:
        box = block["box"]
        halo = (box[0] - dbu(settings["halo_x"]), box[1] - dbu(settings["halo_y"]),
                box[2] + dbu(settings["halo_x"]), box[3] + dbu(settings["halo_y"]))
        for cell_box, name in logic:
            if cell_box[0] >= halo[2]:
                break
            if overlap(halo, cell_box) > 0:
                problems.append(f"{name} lies in the halo of {block['name']}")
    fullest = 0.0
    for blockage in soft:
        area = (blockage[2] - blockage[0]) * (blockage[3] - blockage[1])
        filled = sum(overlap(blockage, cell_box) for cell_box, _ in logic
                     if cell_box[0] < blockage[2] and cell_box[2] > blockage[0])
        fullest = max(fullest, filled / area)
        if filled > settings["channel_density"] / 100 * area:
            problems.append(f"channel at {microns(blockage[:2])} is {100 * filled / area:.0f}% full, "
                            f"above {settings['channel_density']:.0f}%")
    if not soft:
        problems.append("no channel keep-outs")
    print(f"check_floorplan: {len(soft)} channels, the fullest {100 * fullest:.0f}% taken by cells other than taps")
    report.check("keep-outs", problems)

    # Pin edges
    problems = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] and set(pin["layers"]) != {settings["top_layer"]}:
                problems.append(f"supply pin {pin['name']} on {' '.join(pin['layers'])}, not {settings['top_layer']}")
            continue
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        edges = [edge for edge in ("west", "east", "north", "south")
                 if any(fnmatch.fnmatchcase(pin["name"], p) or fnmatch.fnmatchcase(base, p)
                        for p in settings[f"pins_{edge}"])]
        if len(edges) != 1:
            problems.append(f"{pin['name']} has {len(edges)} planned edges")
            continue
        if pin["place"] is None:
            problems.append(f"{pin['name']} is not placed")
            continue
        x, y = pin["place"]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        actual = min(distance, key=distance.get)
        if actual != edges[0] or distance[actual] > dbu(1.0):
            problems.append(f"{pin['name']} is on the {actual} edge, planned {edges[0]}")
    report.check("pins on their edges", problems)

    # Layers above the top routing layer
    problems = []
    top = settings["top_layer"]
    if top not in layers:
        problems.append(f"{top} is not a layer of the technology")
    else:
        above = set(layers[layers.index(top) + 1:])
        above_vias = {name for name, used in vias.items() if used & above}
        body = "\n".join(line for line in design["text"].splitlines()
                         if not line.startswith(("TRACKS", "GCELLGRID")))
        for token in sorted(set(re.findall(r"[\w\[\]\\.$]+", body)) & (above | above_vias)):
            problems.append(f"{token} is used above {top}")
    report.check(f"nothing above {top}", problems)

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
