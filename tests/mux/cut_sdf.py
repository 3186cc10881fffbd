"""Delays and timed cell models of the cut clock mux"""
import argparse
import re
import sys

from cut_netlist import INVERTING, SEQUENTIAL, TREE_CELL

ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
{specify}endmodule
"""


def fail(message):
    print(f"cut_sdf: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = re.fullmatch(r"((?:\\.|[^\\])*)\.([\w\[\]]+)", text)
    if not match:
        return "", text
    return unescape(match.group(1)), match.group(2)


def depth_change(line):
    line = re.sub(r"\\.", "", line)
    return line.count("(") - line.count(")")


def cell_blocks(path):
    with open(path) as sdf:
        depth = 0
        block = None
        for line in sdf:
            if block is None and depth == 1 and line.lstrip().startswith("(CELL"):
                block = []
            if block is not None:
                block.append(line)
            depth += depth_change(line)
            if block is not None and depth == 1:
                yield block
                block = None
        if depth != 0:
            fail(f"{path} ends inside a block")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--cells", required=True, help="kept instances and their cells")
    parser.add_argument("--models", required=True, help="delay-free cell models")
    parser.add_argument("--out", required=True, help="cut SDF")
    parser.add_argument("--timed-models", required=True)
    parser.add_argument("--paths", required=True, help="clock paths from the cut")
    parser.add_argument("--latencies", required=True, help="expected latencies, as plusargs")
    parser.add_argument("--offsets", help="sample offsets of the select synchronizers' first stages, as plusargs")
    args = parser.parse_args()

    kept = {}
    with open(args.cells) as cells:
        for line in cells:
            name, cell = line.split()
            kept[name] = cell
    ports = {"clk_a", "clk_b", "scan_clk", "rate_sel", "test_mode", "rst_n"}

    # Keep each kept cell's plain delays and the wires between kept pins.
    # Conditional arcs and timing checks are left out: the models carry one
    # path for each pin pair, and the synchronizers' first stages sample
    # asynchronous inputs on purpose.
    wires = []
    arcs = {}
    delays = {}
    for block in cell_blocks(args.sdf):
        text = "".join(block)
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", text)
        if instance is None:
            fail(f"unparsed cell block: {text[:200]}")
        name = unescape(instance.group(1).strip())
        if name == "":
            for row in re.findall(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$", text, re.M):
                source, load = split_pin(row[0]), split_pin(row[1])
                if (source[0] in kept or (source[0] == "" and source[1] in ports)) and load[0] in kept:
                    wires.append(row)
            continue
        if name not in kept:
            continue
        rows = []
        lines = iter(block)
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("(COND"):
                next(lines)
                continue
            if stripped.startswith("(TIMINGCHECK"):
                break
            match = re.match(r"\(IOPATH\s+(\S+)\s+(\S+)\s+(.*)\)$", stripped)
            if match:
                rows.append(match.groups())
                arcs.setdefault(kept[name], set()).add((match.group(1), match.group(2)))
        delays[name] = rows
    header = []
    with open(args.sdf) as sdf:
        for line in sdf:
            if line.lstrip().startswith("(CELL"):
                break
            header.append(line)
    missing = sorted(name for name in set(kept) - set(delays) if not kept[name].startswith("TIE"))
    if missing:
        fail(f"{len(missing)} kept cells have no delays in {args.sdf}, first {missing[0]}")
    if not wires:
        fail(f"no wire delays between kept cells in {args.sdf}")

    # Write the cut SDF
    with open(args.out, "w") as out:
        out.write("".join(header))
        out.write(' (CELL\n  (CELLTYPE "eq_slice")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
        for source, load, values in wires:
            out.write(f"    (INTERCONNECT {source} {load} {values})\n")
        out.write("   )\n  )\n )\n")
        for name in sorted(delays):
            if not delays[name]:
                continue
            out.write(f' (CELL\n  (CELLTYPE "{kept[name]}")\n  (INSTANCE {sdf_name(name)})\n  (DELAY\n   (ABSOLUTE\n')
            for source, load, values in delays[name]:
                out.write(f"    (IOPATH {source} {load} {values})\n")
            out.write("   )\n  )\n )\n")
        out.write(")\n")
    rows = sum(len(rows) for rows in delays.values())
    print(f"cut_sdf: {len(delays)} cells, {rows} cell delays, {len(wires)} wire delays into {args.out}")

    # Add up the delays of each source's clock path to each kept register and
    # to the mux output, for the rising and the falling edge at the port, to
    # compare with the simulation
    wire_delays = {(split_pin(source), split_pin(load)): values for source, load, values in wires}
    cell_delays = {(name, source, load): values for name in delays for source, load, values in delays[name]}
    expected = []
    with open(args.paths) as paths:
        for line in paths:
            words = line.split()
            if len(words) < 5 or words[0] != "path":
                fail(f"unparsed line in {args.paths}: {line.strip()}")
            pin, source, port = words[1:4]
            for edge in ("rise", "fall"):
                rising = edge == "rise"
                total = 0.0
                previous = ("", port)
                for hop in words[4:]:
                    name, pin_in, pin_out = hop.rsplit("/", 2)
                    if (previous, (name, pin_in)) not in wire_delays:
                        fail(f"no wire delay from {'/'.join(previous)} to {name}/{pin_in}")
                    total += pick(wire_delays[(previous, (name, pin_in))], rising)
                    if pin_out == "-":
                        break
                    if (name, pin_in, pin_out) not in cell_delays:
                        fail(f"no delay from {pin_in} to {pin_out} of {name}")
                    if INVERTING.match(kept[name]):
                        rising = not rising
                    total += pick(cell_delays[(name, pin_in, pin_out)], rising)
                    previous = (name, pin_out)
                expected.append(f"+{edge}_latency_{pin}_{source}={total:.2f}")
    with open(args.latencies, "w") as out:
        out.write("\n".join(expected) + "\n")
    print(f"cut_sdf: {len(expected)} path latencies into {args.latencies}")

    if args.offsets:
        write_offsets(args.offsets, kept, wire_delays, cell_delays)

    # Write the cell models with one path for each delay of the SDF
    with open(args.models) as models:
        text = models.read()
    with open(args.timed_models, "w") as out:
        out.write("// Timed cell models written by tests/mux/cut_sdf.py\n")
        for cell in sorted(set(kept.values())):
            paths = "".join(f"    ({source} => {load}) = 0;\n" for source, load in sorted(arcs.get(cell, ())))
            if any(source.startswith("(") for source, _ in arcs.get(cell, ())):
                fail(f"edge arc in {cell}, which the models do not carry")
            specify = f"  specify\n{paths}  endspecify\n" if paths else ""
            if cell.startswith("ICG"):
                out.write(ICG_MODEL.format(name=cell, specify=specify))
                continue
            match = re.search(rf"^module {cell}\(.*?^endmodule\n", text, re.M | re.S)
            if not match:
                fail(f"no model of {cell} in {args.models}")
            out.write(match.group(0).replace("endmodule\n", f"{specify}endmodule\n"))
    print(f"cut_sdf: {len(set(kept.values()))} cell models with paths into {args.timed_models}")
    return 0


def write_offsets(path, kept, wire_delays, cell_delays):
    """Clock rise at each select synchronizer's first stage less the earlier of
    the select's rise and fall at its D pin, one plusarg for each source and
    select. The earlier arrival is taken so that a change either way placed
    after the offset reaches the stage after the clock."""
    drivers = {load: source for source, load in wire_delays}
    lines = []
    for source, clock in enumerate(("clk_a", "clk_b", "scan_clk")):
        for select in ("rate_sel", "test_mode"):
            # Find the first stage, the one flop of the synchronizer that the port drives
            prefix = f"u_clk_mux.g_source[{source}].u_owner.u_{select}_sync."
            flops = sorted(name for name in kept if name.startswith(prefix) and SEQUENTIAL.match(kept[name]))
            if not flops:
                fail(f"no flops named {prefix}*")
            first = [name for name in flops
                     if arrival(kept, drivers, wire_delays, cell_delays, (name, "D"), select, True) is not None]
            if len(first) != 1:
                fail(f"{len(first)} flops named {prefix}* take {select} at D, one wanted")
            name = first[0]

            clock_rise = arrival(kept, drivers, wire_delays, cell_delays, (name, "CLK"), clock, True)
            if clock_rise is None:
                fail(f"no path from {clock} to {name}/CLK through buffers and inverters")
            if clock_rise[1]:
                fail(f"{name}/CLK is inverted from {clock}, which the offsets do not handle")
            select_rise = arrival(kept, drivers, wire_delays, cell_delays, (name, "D"), select, True)[0]
            select_fall = arrival(kept, drivers, wire_delays, cell_delays, (name, "D"), select, False)[0]
            offset = clock_rise[0] - min(select_rise, select_fall)
            print(f"cut_sdf: {clock} reaches {name}/CLK after {clock_rise[0]:.2f} ps, {select} reaches its D "
                  f"after {select_rise:.2f}/{select_fall:.2f} ps (rise/fall), offset {offset:.2f} ps")
            lines.append(f"+sample_offset_{clock}_{select}={offset:.2f}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"cut_sdf: {len(lines)} sample offsets into {path}")


def arrival(kept, drivers, wire_delays, cell_delays, pin, port, rising):
    """Delay from an edge at a port to a pin through buffers and inverters, and
    whether the pin sees it inverted, or None where the pin is reached otherwise."""
    total = 0.0
    inverted = False
    while pin in drivers:
        driver = drivers[pin]
        total += pick(wire_delays[(driver, pin)], rising)
        if driver == ("", port):
            return total, inverted
        name, output = driver
        arcs = [key for key in cell_delays if key[0] == name and key[2] == output]
        if name not in kept or not TREE_CELL.match(kept[name]) or len(arcs) != 1:
            return None
        if INVERTING.match(kept[name]):
            inverted = not inverted
            rising = not rising
        total += pick(cell_delays[arcs[0]], rising)
        pin = (name, arcs[0][1])
    return None


def pick(values, rising):
    """The maximum of the rise or the fall triple, the only one if there is one."""
    triples = re.findall(r"\(([^()]*)\)", values)
    if not triples or len(triples) > 2:
        fail(f"unparsed delay {values}")
    triple = triples[0] if rising or len(triples) == 1 else triples[1]
    if not triple.strip():
        fail(f"empty delay {values}")
    return float(triple.split(":")[-1])


def sdf_name(name):
    return re.sub(r"([^\w])", r"\\\1", name)


if __name__ == "__main__":
    sys.exit(main())
