# Pin tables of the integration guide
import argparse
import re
import sys

EDGES = ("north", "south", "west", "east")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out"}
COLUMNS = 8

# Bus tables: buses, row label of each, axis along the edge
BUS_TABLES = (
    ({"w_data": ""}, "y"),
    ({"e_data": ""}, "y"),
    ({"scan_in": "in ", "scan_out": "out "}, "x"),
)


def fail(message):
    sys.exit(f"pin_tables: FAIL {message}")


def read_pins(path):
    units = None
    die = None
    pins = {}
    pin = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4 or numbers[:2] != [0, 0]:
                        fail(f"die not read: {line.strip()}")
                    die = numbers[2:]
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[0] == "END":
                break
            if words[0] == "-":
                pin = {"direction": words[words.index("DIRECTION") + 1], "layers": set(), "at": None}
                pins[words[1]] = pin
            elif pin is None:
                fail(f"pin line before the first pin: {line.strip()}")
            elif words[:2] == ["+", "LAYER"]:
                pin["layers"].add(words[2])
            elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                if words[-2] != "N":
                    fail(f"pin in orientation {words[-2]}: {line.strip()}")
                pin["at"] = (int(words[3]), int(words[4]))
            elif words[:2] != ["+", "PORT"]:
                fail(f"pin line not read: {line.strip()}")
    if units is None or die is None or not pins:
        fail(f"no units, die or pins in {path}")
    return units, die, pins


def edge_of(at, die, units):
    x, y = at
    distances = dict(zip(EDGES, (die[1] - y, y, x, die[0] - x)))
    edge = min(distances, key=distances.get)
    if distances[edge] > units:
        fail(f"pin at {at} lies more than 1 um inside the die")
    return edge


def rule(widths):
    return " ".join("=" * width for width in widths)


def row(cells, widths):
    return " ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()


def table(header, rows):
    widths = [max(len(cells[index]) for cells in [header] + rows if index < len(cells)) for index in range(len(header))]
    lines = [rule(widths), row(header, widths), rule(widths)]
    lines += [row(cells, widths) for cells in rows]
    lines.append(rule(widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the pin tables of the integration guide from a final DEF")
    parser.add_argument("def_file")
    args = parser.parse_args()
    units, die, pins = read_pins(args.def_file)

    # Signal pins by port, with their edge, layer and position along the edge
    ports = {}
    for name, pin in pins.items():
        if pin["direction"] == "INOUT":
            continue
        if pin["at"] is None or len(pin["layers"]) != 1:
            fail(f"pin {name} has no placement or more than one layer")
        edge = edge_of(pin["at"], die, units)
        along = pin["at"][1] if edge in ("west", "east") else pin["at"][0]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        port = ports.setdefault(base, {"direction": pin["direction"], "edge": edge,
                                       "layer": next(iter(pin["layers"])), "bits": {}})
        if (port["direction"], port["edge"]) != (pin["direction"], edge):
            fail(f"bits of {base} differ in direction or edge")
        port["bits"][bit] = along / units

    # Port table, by edge and position
    def position(port):
        values = sorted(port["bits"].values())
        return f"{values[0]:.3f}" if len(values) == 1 else f"{values[0]:.3f} to {values[-1]:.3f}"

    def label(name, port):
        bits = [bit for bit in port["bits"] if bit is not None]
        return f"``{name}[{max(bits)}:0]``" if bits else f"``{name}``"

    order = sorted(ports, key=lambda name: (EDGES.index(ports[name]["edge"]), min(ports[name]["bits"].values())))
    rows = [(label(name, ports[name]), DIRECTIONS[ports[name]["direction"]], ports[name]["edge"], ports[name]["layer"],
             position(ports[name])) for name in order]
    print(table(("port", "dir", "edge", "layer", "position (um)"), rows))

    # Bit tables of the buses, eight bits a row
    def bit_rows(name, prefix):
        bits = ports[name]["bits"]
        count = max(bits) + 1
        if sorted(bits) != list(range(count)):
            fail(f"bits of {name} are not 0 to {count - 1}")
        return [(f"{prefix}{start}",) + tuple(f"{bits[bit]:7.3f}" for bit in range(start, min(start + COLUMNS, count)))
                for start in range(0, count, COLUMNS)]

    for names, axis in BUS_TABLES:
        missing = [name for name in names if name not in ports or None in ports[name]["bits"]]
        if missing:
            fail(f"no bus pins of {' '.join(missing)}")
        first = ports[next(iter(names))]
        rows = []
        for name, prefix in names.items():
            rows += bit_rows(name, prefix)
        title = " and ".join(label(name, ports[name]) for name in names)
        print(f"\n{title}, {first['edge']} edge, {first['layer']}, {axis} in um:\n")
        header = ("bits",) + tuple(f"+{column}" for column in range(COLUMNS))
        print(table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
