"""Cut clock mux with a NOR3 and inverter output, for the check's own test"""
import argparse
import re
import sys

OR_CELL = "OR3x2_ASAP7_75t_SL"
NOR_CELL = "NOR3x2_ASAP7_75t_SL"
OUTPUT_CELL = "INVx8_ASAP7_75t_SL"
ROOT_CELL = "INVx4_ASAP7_75t_SL"
FLOP_CELL = "SDFHx1_ASAP7_75t_L"
NOR = "u_clk_mux.u_clk_nor"
OUTPUT = "u_clk_mux.u_clk_out"
INVERTED_FLOP = "u_root_check.inverted_flop"
# The root delay's first cell behind the mux output, an inverter: the first
# of an inverter pair, or the inverter that starts the string on the inverted
# clock
FIRST_ROOT = re.compile(r"u_clk_root_(\d+_a|chain_in)")
INSTANCE = re.compile(r"^  (\w+) (\\\S+ |[\w$]+) \((.*)\);\n", re.M)

# Rise and fall delays (ps) of the cells that replace an OR3 output, from the
# slow SLVT Liberty at 20 ps input slew and 5.76 fF load. The flop's
# clock-to-output delay is that of a kept register.
NOR_DELAYS = {"A": (20.60, 19.97), "B": (21.45, 21.48), "C": (21.52, 22.70)}
OUTPUT_DELAY = (9.62, 7.65)
ROOT_DELAY = (13.29, 10.79)
FLOP_DELAY = (65.94, 65.17)
WIRE_DELAY = (0.12, 0.12)

VARIANTS = {
    "nor-output": "NOR3 and inverter output, a register on an inverted root branch",
    "two-outputs": "the register on the inverted branch moved to the NOR3's output, a second mux cell on the tree",
    "inverted-output": "the output inverter left out, so that the mux output is the NOR3 itself",
}


def fail(message):
    print(f"nor_output: FAIL {message}")
    sys.exit(1)


def sdf_name(name):
    return re.sub(r"([^\w])", r"\\\1", name)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def triple(value):
    return f"({value:.2f}::{value:.2f})"


def cell_block(cell, name, rows):
    lines = "".join(f"    (IOPATH {pin_in} {pin_out} {triple(rise)} {triple(fall)})\n"
                    for pin_in, pin_out, (rise, fall) in rows)
    return (f' (CELL\n  (CELLTYPE "{cell}")\n  (INSTANCE {sdf_name(name)})\n  (DELAY\n   (ABSOLUTE\n'
            f"{lines}   )\n  )\n )\n")


def wire(source, load, delay=WIRE_DELAY):
    return f"    (INTERCONNECT {sdf_name(source[0])}.{source[1]} {sdf_name(load[0])}.{load[1]} " \
           f"{triple(delay[0])} {triple(delay[1])})\n"


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        connections = re.findall(r"\.(\w+)\((\\\S+ |[^()]*)\)", match.group(3))
        pins = {pin: net.strip().lstrip("\\") for pin, net in connections}
        instances[match.group(2).strip().lstrip("\\")] = (match.group(1), pins, match.group(0))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="cut netlist with an OR3 output, or with a NOR3 and inverter output")
    parser.add_argument("sdf", help="its cut SDF")
    parser.add_argument("--variant", choices=sorted(VARIANTS), required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdf", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        netlist_text = netlist.read()
    with open(args.sdf) as sdf:
        sdf_text = sdf.read()
    instances = read_instances(netlist_text)

    # Change a routed NOR3 and inverter output in place, else rewrite the OR3 output
    if NOR in instances and OUTPUT in instances:
        netlist_text, sdf_text = change_nor_output(args, instances, netlist_text, sdf_text)
    else:
        netlist_text, sdf_text = replace_or3(args, netlist_text, sdf_text)

    # Give an empty block to each cell that the cut left out of its SDF for
    # having conditional delays alone, so that the cut of the rewritten
    # netlist finds delays for every cell, as in the routed SDF
    timed = {re.sub(r"\\(.)", r"\1", name.strip()) for name in re.findall(r"\(INSTANCE ([^)]+)\)", sdf_text)}
    empty = [(cell, name) for name, (cell, _, _) in read_instances(netlist_text).items()
             if name not in timed and not cell.startswith("TIE")]
    sdf_text = sdf_text[:sdf_text.rindex(")")] + "".join(
        f' (CELL\n  (CELLTYPE "{cell}")\n  (INSTANCE {sdf_name(name)})\n  (DELAY\n   (ABSOLUTE\n   )\n  )\n )\n'
        for cell, name in empty) + ")\n"

    with open(args.out_netlist, "w") as out:
        out.write(netlist_text)
    with open(args.out_sdf, "w") as out:
        out.write(sdf_text)
    print(f"nor_output: {args.out_netlist} and {args.out_sdf}")
    return 0


def replace_or3(args, text, sdf_text):
    """An OR3 output replaced by a NOR3, an INVx8 and one root inverter pair."""
    # Find the OR3 output of the mux and the net that the tree hangs on
    pattern = re.compile(rf"^  {OR_CELL} (\\\S+ |\w+) \(\.A\((.+?)\), \.B\((.+?)\), \.C\((.+?)\), "
                         rf"\.Y\((.+?)\)\);\n", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{len(found)} {OR_CELL} cells in {args.netlist}, one wanted")
    or_name, *inputs, tree_net = found[0]
    or_name = or_name.strip().lstrip("\\")
    if not or_name.startswith("u_clk_mux."):
        fail(f"the {OR_CELL} {or_name} is not in the mux")
    print(f"nor_output: {VARIANTS[args.variant]}, in place of {or_name}, tree on {tree_net}")

    # Replace the OR3 in the netlist
    nor_net = "u_clk_mux.clk_core_n"
    mux_net = "clk_root_0" if args.variant != "inverted-output" else nor_net
    flop_clock = {"nor-output": "clk_root_1", "two-outputs": nor_net, "inverted-output": "clk_root_1"}[args.variant]
    cells = [f"  {NOR_CELL} {verilog_name(NOR)} (.A({inputs[0]}), .B({inputs[1]}), .C({inputs[2]}), "
             f".Y({verilog_name(nor_net)}));\n"]
    if args.variant != "inverted-output":
        cells.append(f"  {OUTPUT_CELL} {verilog_name(OUTPUT)} (.A({verilog_name(nor_net)}), .Y({mux_net}));\n")
    cells += [
        f"  {ROOT_CELL} u_clk_root_0_a (.A({verilog_name(mux_net)}), .Y(clk_root_1));\n",
        f"  {ROOT_CELL} u_clk_root_0_b (.A(clk_root_1), .Y({tree_net}));\n",
        f"  {FLOP_CELL} {verilog_name(INVERTED_FLOP)} (.CLK({verilog_name(flop_clock)}), .D(1'b0), "
        f".QN(inverted_flop_qn), .SE(1'b0), .SI(1'b0));\n",
    ]
    text = pattern.sub(lambda match: "".join(cells), text)
    wires = [nor_net, "clk_root_1", "inverted_flop_qn"] + (["clk_root_0"] if mux_net == "clk_root_0" else [])
    text = text.replace("\n  wire ", "".join(f"\n  wire {verilog_name(net)};" for net in wires) + "\n  wire ", 1)
    text = text.replace("// Clock mux and core tree cut", "// Clock mux with a NOR3 output, rewritten by "
                        "tests/mux/nor_output.py from a clock mux and core tree cut", 1)

    # Move the OR3's delays and wires to the new cells
    netlist_text = text
    text = sdf_text
    block = re.compile(rf' \(CELL\n  \(CELLTYPE "{OR_CELL}"\)\n  \(INSTANCE {re.escape(sdf_name(or_name))}\)\n'
                       r".*?\n \)\n", re.S)
    if len(block.findall(text)) != 1:
        fail(f"no single delay block of {or_name} in {args.sdf}")
    old_output = re.compile(rf"^    \(INTERCONNECT {re.escape(sdf_name(or_name))}\.Y (\S+) (.*)\)\n", re.M)
    rows = old_output.findall(text)
    if len(rows) != 1:
        fail(f"{len(rows)} wires from {or_name}/Y in {args.sdf}, one wanted")
    tree_load = rows[0][0].replace("\\", "").rsplit(".", 1)
    tree_wire = tuple(float(value.split(":")[-1]) for value in re.findall(r"\(([^()]*)\)", rows[0][1]))
    mux_driver = (OUTPUT, "Y") if args.variant != "inverted-output" else (NOR, "Y")
    new_wires = [wire(mux_driver, ("u_clk_root_0_a", "A")),
                 wire(("u_clk_root_0_a", "Y"), ("u_clk_root_0_b", "A")),
                 wire(("u_clk_root_0_b", "Y"), tuple(tree_load), tree_wire)]
    if args.variant != "inverted-output":
        new_wires.append(wire((NOR, "Y"), (OUTPUT, "A")))
    flop_driver = (NOR, "Y") if args.variant == "two-outputs" else ("u_clk_root_0_a", "Y")
    new_wires.append(wire(flop_driver, (INVERTED_FLOP, "CLK")))
    text = old_output.sub(lambda match: "".join(new_wires), text)
    text = text.replace(f" {sdf_name(or_name)}.", f" {sdf_name(NOR)}.")
    blocks = [cell_block(NOR_CELL, NOR, [(pin, "Y", NOR_DELAYS[pin]) for pin in "ABC"])]
    if args.variant != "inverted-output":
        blocks.append(cell_block(OUTPUT_CELL, OUTPUT, [("A", "Y", OUTPUT_DELAY)]))
    blocks += [cell_block(ROOT_CELL, f"u_clk_root_0_{half}", [("A", "Y", ROOT_DELAY)]) for half in "ab"]
    blocks.append(cell_block(FLOP_CELL, INVERTED_FLOP, [("CLK", "QN", FLOP_DELAY)]))
    text = block.sub(lambda match: "".join(blocks), text)
    return netlist_text, text


def change_nor_output(args, instances, netlist_text, sdf_text):
    """The routed NOR3 and inverter output with a register on the root delay, on the NOR3, or without the inverter."""
    # Find the mux output and the first root inverter behind it
    nor_cell, nor_pins, _ = instances[NOR]
    output_cell, output_pins, output_line = instances[OUTPUT]
    if not re.fullmatch(r"NOR3x\w+_ASAP7_75t_[A-Z]+", nor_cell) or \
            not re.fullmatch(r"INVx\w+_ASAP7_75t_[A-Z]+", output_cell) or output_pins.get("A") != nor_pins.get("Y"):
        fail(f"{NOR} ({nor_cell}) does not drive {OUTPUT} ({output_cell}) as a NOR3 and an inverter")
    nor_net = nor_pins["Y"]
    mux_net = output_pins["Y"]
    roots = sorted(name for name, (_, pins, _) in instances.items()
                   if FIRST_ROOT.fullmatch(name) and pins.get("A") == mux_net)
    if len(roots) != 1:
        fail(f"{len(roots)} root inverters u_clk_root_<n>_a or u_clk_root_chain_in on the mux output {mux_net}, "
             "one wanted")
    root = roots[0]
    root_net = instances[root][1]["Y"]
    print(f"nor_output: {VARIANTS[args.variant]}, on the routed {NOR} and {OUTPUT}, first root inverter {root}")

    # Take the flop's clock-to-output delay from a kept register
    flop_delay = re.search(rf' \(CELL\n  \(CELLTYPE "{FLOP_CELL}"\)\n  \(INSTANCE [^)]*\)\n  \(DELAY\n   \(ABSOLUTE\n'
                           r"    \(IOPATH CLK QN (.*)\)\n", sdf_text)
    if flop_delay is None:
        fail(f"no {FLOP_CELL} with a CLK to QN delay in {args.sdf}")

    # Take the inverter out for inverted-output, with its delays and wires, and
    # hang its loads on the NOR3. The SDF names hold backslashes, so they are
    # put in by a function rather than a replacement string.
    text = sdf_text
    if args.variant == "inverted-output":
        netlist_text = netlist_text.replace(output_line, "").replace(f"  wire {verilog_name(mux_net)};\n", "")
        netlist_text = netlist_text.replace(f"({verilog_name(mux_net)})", f"({verilog_name(nor_net)})")
        output = re.escape(sdf_name(OUTPUT))
        text = re.sub(rf"^    \(INTERCONNECT \S+ {output}\.A .*\)\n", "", text, flags=re.M)
        text, count = re.subn(rf"^    \(INTERCONNECT {output}\.Y ", lambda _: f"    (INTERCONNECT {sdf_name(NOR)}.Y ",
                              text, flags=re.M)
        if count == 0:
            fail(f"no wire from {OUTPUT}/Y in {args.sdf}")
        block = re.compile(rf' \(CELL\n  \(CELLTYPE "{output_cell}"\)\n  \(INSTANCE {re.escape(sdf_name(OUTPUT))}\)\n'
                           r".*?\n \)\n", re.S)
        text, count = block.subn("", text)
        if count != 1:
            fail(f"no single delay block of {OUTPUT} in {args.sdf}")

    # Add the register on the first root inverter's output, or on the NOR3's
    flop_clock = (NOR, "Y", nor_net) if args.variant == "two-outputs" else (root, "Y", root_net)
    flop = (f"  {FLOP_CELL} {verilog_name(INVERTED_FLOP)} (.CLK({verilog_name(flop_clock[2])}), .D(1'b0), "
            f".QN(inverted_flop_qn), .SE(1'b0), .SI(1'b0));")
    netlist_text = netlist_text.replace("\nendmodule", f"\n{flop}\nendmodule", 1)
    netlist_text = netlist_text.replace("\n  wire ", "\n  wire inverted_flop_qn;\n  wire ", 1)
    netlist_text = netlist_text.replace("// Clock mux and core tree cut", f"// Clock mux variant {args.variant}, "
                                        "rewritten by tests/mux/nor_output.py from a clock mux and core tree cut", 1)
    text = add_wire(text, flop_clock[:2], (INVERTED_FLOP, "CLK"), args.sdf)
    flop_block = (f' (CELL\n  (CELLTYPE "{FLOP_CELL}")\n  (INSTANCE {sdf_name(INVERTED_FLOP)})\n'
                  f"  (DELAY\n   (ABSOLUTE\n    (IOPATH CLK QN {flop_delay.group(1)})\n   )\n  )\n )\n")
    text = text[:text.rindex(")")] + flop_block + ")\n"
    return netlist_text, text


def add_wire(text, driver, load, path):
    """A wire from the driver's pin to a new load, with the delay of the driver's first wire in the cut."""
    source = f"{sdf_name(driver[0])}.{driver[1]}"
    row = re.search(rf"^    \(INTERCONNECT {re.escape(source)} \S+ (.*)\)\n", text, re.M)
    if row is None:
        fail(f"no wire from {driver[0]}/{driver[1]} in {path}")
    new_row = f"    (INTERCONNECT {source} {sdf_name(load[0])}.{load[1]} {row.group(1)})\n"
    return text[:row.end()] + new_row + text[row.end():]


if __name__ == "__main__":
    sys.exit(main())
