"""Rise and fall delay of each stage of the clock paths, read from an SDF

For each source port, follows the clock from the port through every cell whose
delay arc the SDF gives (buffers, inverters, clock gates, the mux's NOR3 and
output inverter, the root delay and the tree) down to the register clock pins,
and adds up, for a rising and for a falling edge at the port, the maximum
delay of each wire and cell, as the mux check's simulation takes them.

The distortion at a pin is the falling edge's arrival less the rising edge's,
for the edges that the port's rising and falling edges cause there. At a pin
of the sources' polarity a positive distortion shortens the low phase by that
much, a negative one the high phase.

Prints, for the first port, each stage from the port to the mux output and on
to the register with the largest distortion, and to the one with the median
distortion; for every port, the sums at the mux output and over all core
register clock pins. Exits 1 where a clock pin is reached through a cell of
unknown polarity, a delay can't be read, or a core register (every flip-flop
and latch outside the mux) is not reached from each port.
"""
import argparse
import re
import statistics
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|fakeregfile)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
INVERTING = re.compile(r"^(INV|NAND|NOR)")
NON_INVERTING = re.compile(r"^(BUF|HB|ICG|AND|OR)")
MUX_PREFIX = "u_clk_mux."
MUX_OUTPUT = "u_clk_mux.u_clk_out"
PORTS = ("clk_a", "clk_b", "scan_clk")


def fail(message):
    print(f"clock_stages: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = re.fullmatch(r"((?:\\.|[^\\])*)\.([\w\[\]]+)", text)
    if not match:
        return "", text
    return unescape(match.group(1)), match.group(2)


def maximum(values, text):
    """Rise and fall maximum of an SDF delay: (min::max) (min::max)."""
    triples = re.findall(r"\(([^()]*)\)", values)
    if len(triples) not in (1, 2):
        fail(f"unparsed delay {text.strip()}")
    # An empty triple (an arc for one edge alone) is kept as None, and fails
    # only where a clock path takes it
    rise, fall = (float(t.split(":")[-1]) if t.strip() else None for t in (triples[0], triples[-1]))
    return rise, fall


def read_sdf(path):
    """Wires by source pin, and each instance's cell and plain delay arcs."""
    wires = {}
    cells = {}
    arcs = {}
    instance = None
    cell = None
    skip_next = False
    with open(path) as sdf:
        for line in sdf:
            stripped = line.strip()
            if stripped.startswith("(INTERCONNECT"):
                match = re.match(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)$", stripped)
                if not match:
                    fail(f"unparsed line {stripped}")
                source, load = split_pin(match.group(1)), split_pin(match.group(2))
                wires.setdefault(source, []).append((load, maximum(match.group(3), stripped)))
            elif stripped.startswith("(CELLTYPE"):
                cell = stripped.split('"')[1]
            elif stripped.startswith("(INSTANCE"):
                instance = unescape(stripped[len("(INSTANCE"):-1].strip())
                if instance:
                    cells[instance] = cell
            elif stripped.startswith("(COND"):
                skip_next = True
            elif stripped.startswith("(IOPATH"):
                if skip_next:
                    skip_next = False
                    continue
                match = re.match(r"\(IOPATH\s+(\S+)\s+(\S+)\s+(.*)\)$", stripped)
                if not match:
                    fail(f"unparsed line {stripped}")
                key = (instance, match.group(1))
                arcs.setdefault(key, []).append((match.group(2), maximum(match.group(3), stripped)))
    return wires, cells, arcs


def edge_times(times, inverted, delay):
    """Arrivals of the port's rising and falling edges after a delay at a pin of that polarity."""
    rise, fall = delay
    if rise is None or fall is None:
        fail(f"a clock path takes a delay for one edge alone: {delay}")
    return (times[0] + (fall if inverted else rise), times[1] + (rise if inverted else fall))


def trace(port, wires, cells, arcs):
    """Every clock pin reached from a port, with arrivals and the hops to it."""
    # Each node: (instance, pin) -> (rise time, fall time, inverted, parent, stage delay)
    nodes = {("", port): ((0.0, 0.0), False, None, (0.0, 0.0), "port")}
    frontier = [("", port)]
    sinks = []
    while frontier:
        node = frontier.pop()
        times, inverted = nodes[node][0], nodes[node][1]
        for load, delay in wires.get(node, []):
            if load in nodes:
                fail(f"{load[0]}/{load[1]} reached twice")
            load_times = edge_times(times, inverted, delay)
            nodes[load] = (load_times, inverted, node, (load_times[0] - times[0], load_times[1] - times[1]), "wire")
            cell = cells.get(load[0])
            if cell is None:
                fail(f"{load[0]} has no cell in the SDF")
            if SEQUENTIAL.match(cell):
                sinks.append(load)
                continue
            outputs = arcs.get(load, [])
            if not outputs:
                fail(f"no delay from {load[1]} of {load[0]} ({cell})")
            for output, cell_delay in outputs:
                if INVERTING.match(cell):
                    out_inverted = not inverted
                elif NON_INVERTING.match(cell):
                    out_inverted = inverted
                else:
                    fail(f"{load[0]} ({cell}) on a clock path has no known polarity")
                out = (load[0], output)
                out_times = edge_times(load_times, out_inverted, cell_delay)
                nodes[out] = (out_times, out_inverted, load,
                              (out_times[0] - load_times[0], out_times[1] - load_times[1]), "cell")
                frontier.append(out)
    return nodes, sinks


def hops(nodes, pin):
    path = []
    while pin is not None:
        path.append(pin)
        pin = nodes[pin][2]
    return path[::-1]


def stage_rows(nodes, cells, pin, start=None):
    """Wire and cell of each stage on the way to a pin, after start."""
    rows = []
    path = hops(nodes, pin)
    if start is not None:
        path = path[path.index(start) + 1:]
    for node in path:
        times, inverted, parent, delay, kind = nodes[node]
        if kind == "port":
            continue
        name = node[0]
        label = f"wire to {name}/{node[1]}" if kind == "wire" else f"{name} ({cells[name]})"
        rows.append((label, delay[0], delay[1], inverted))
    return rows


def print_rows(title, rows):
    print(f"\n{title}")
    print(f"  {'stage':<72} {'rise':>8} {'fall':>8} {'fall-rise':>9} {'sum':>8}")
    total = 0.0
    for label, rise, fall, inverted in rows:
        total += fall - rise
        polarity = " (inverted)" if inverted else ""
        print(f"  {(label + polarity)[:72]:<72} {rise:8.2f} {fall:8.2f} {fall - rise:+9.2f} {total:+8.2f}")


def distortion(nodes, pin):
    times, inverted = nodes[pin][0], nodes[pin][1]
    return times[1] - times[0], inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sdf")
    parser.add_argument("--corner", required=True, help="name of the SDF's corner, for the report")
    parser.add_argument("--limit", type=float, help="fail where a distortion's size exceeds this, in ps")
    parser.add_argument("--register", action="append", default=[],
                        help="also print the first port's stages to this register (repeatable)")
    args = parser.parse_args()

    wires, cells, arcs = read_sdf(args.sdf)
    if MUX_OUTPUT not in cells:
        fail(f"no {MUX_OUTPUT} in {args.sdf}")
    registers = {name for name, cell in cells.items()
                 if REGISTER.match(cell) and not name.startswith(MUX_PREFIX)}
    print(f"clock_stages: {args.sdf}, {args.corner} corner, maximum delays, in ps; "
          f"{len(registers)} core registers")
    summary = []
    worst_size = 0.0
    for index, port in enumerate(PORTS):
        nodes, sinks = trace(port, wires, cells, arcs)
        outputs = [node for node in nodes if node[0] == MUX_OUTPUT and nodes[node][4] == "cell"]
        if len(outputs) != 1:
            fail(f"{port} reaches the mux output {len(outputs)} times")
        output = outputs[0]
        core = [pin for pin in sinks if not pin[0].startswith(MUX_PREFIX) and pin[1] == "CLK"]
        if not core:
            fail(f"{port} reaches no core register")
        unreached = sorted(registers - {pin[0] for pin in core})
        if unreached:
            fail(f"{len(unreached)} core registers are not reached from {port}, first {unreached[0]}")
        inverted = [pin for pin in core if nodes[pin][1]]
        if inverted:
            fail(f"{len(inverted)} core register clock pins are inverted from {port}, first {inverted[0][0]}")
        gated = {pin for pin in core if any(GATE.match(cells[node[0]]) and not node[0].startswith(MUX_PREFIX)
                                              for node in hops(nodes, pin) if node[0])}
        values = sorted((distortion(nodes, pin)[0], pin) for pin in core)
        output_value = distortion(nodes, output)[0]
        mean = statistics.fmean(value for value, _ in values)
        worst = max(values, key=lambda item: abs(item[0]))
        median = values[len(values) // 2]
        free = [value for value, pin in values if pin not in gated]
        behind = [value for value, pin in values if pin in gated]
        summary.append((port, output_value, len(values), values[0][0], mean, values[-1][0], len(free),
                        min(free), max(free), len(behind), min(behind, default=0.0), max(behind, default=0.0)))
        worst_size = max(worst_size, abs(output_value), abs(worst[0]))
        if index == 0:
            print_rows(f"{port}: port to the mux output", stage_rows(nodes, cells, output))
            print_rows(f"{port}: mux output to the register with the largest distortion, {worst[1][0]}",
                       stage_rows(nodes, cells, worst[1], output))
            print_rows(f"{port}: mux output to the register with the median distortion, {median[1][0]}",
                       stage_rows(nodes, cells, median[1], output))
            for register in args.register:
                if (register, "CLK") not in nodes:
                    fail(f"{port} does not reach {register}/CLK")
                print_rows(f"{port}: mux output to the register {register}, distortion "
                           f"{distortion(nodes, (register, 'CLK'))[0]:+.2f} ps",
                           stage_rows(nodes, cells, (register, "CLK"), output))
    print("\nDistortion (fall less rise arrival) at the mux output and at the core register clock pins")
    print(f"  {'source':<9} {'mux out':>8} {'pins':>6} {'min':>8} {'mean':>8} {'max':>8}"
          f"   {'free pins':>9} {'min':>8} {'max':>8}   {'gated':>6} {'min':>8} {'max':>8}")
    for row in summary:
        print(f"  {row[0]:<9} {row[1]:+8.2f} {row[2]:6d} {row[3]:+8.2f} {row[4]:+8.2f} {row[5]:+8.2f}"
              f"   {row[6]:9d} {row[7]:+8.2f} {row[8]:+8.2f}   {row[9]:6d} {row[10]:+8.2f} {row[11]:+8.2f}")
    print(f"clock_stages: largest distortion {worst_size:.2f} ps at the {args.corner} corner")
    if args.limit is not None and worst_size > args.limit:
        print(f"clock_stages: FAIL distortion {worst_size:.2f} ps over {args.limit:.2f} ps")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
