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

# Rise and fall delays (ps) from the slow SLVT Liberty at 20 ps input slew and
# 5.76 fF load; the flop's clock-to-output delay is that of a kept register.
NOR_DELAYS = {"A": (20.60, 19.97), "B": (21.45, 21.48), "C": (21.52, 22.70)}
OUTPUT_DELAY = (9.62, 7.65)
ROOT_DELAY = (13.29, 10.79)
FLOP_DELAY = (65.94, 65.17)
WIRE_DELAY = (0.12, 0.12)

VARIANTS = {
    "nor-output": "NOR3 and INVx8 output, one root inverter pair, a register on the inverted branch",
    "two-outputs": "the register on the inverted branch moved to the NOR3's output, a second mux cell on the tree",
    "inverted-output": "the INVx8 left out, so that the mux output is the NOR3 itself",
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="cut netlist with the OR3 output")
    parser.add_argument("sdf", help="its cut SDF")
    parser.add_argument("--variant", choices=sorted(VARIANTS), required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdf", required=True)
    args = parser.parse_args()

    # Find the OR3 output of the mux and the net that the tree hangs on
    with open(args.netlist) as netlist:
        text = netlist.read()
    netlist_text = text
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
    with open(args.out_netlist, "w") as out:
        out.write(text)

    # Move the OR3's delays and wires to the new cells
    with open(args.sdf) as sdf:
        text = sdf.read()
    instances = re.findall(r"^  (\w+) (\\\S+ |[\w$]+) \(", netlist_text, re.M)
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

    # Give an empty block to each cell that the cut left out of its SDF for
    # having conditional delays alone, so that the cut of the rewritten
    # netlist finds delays for every cell, as in the routed SDF
    timed = {re.sub(r"\\(.)", r"\1", name.strip()) for name in re.findall(r"\(INSTANCE ([^)]+)\)", text)}
    empty = [(cell, name.strip().lstrip("\\")) for cell, name in instances
             if name.strip().lstrip("\\") not in timed and not cell.startswith("TIE") and cell != OR_CELL]
    text = text[:text.rindex(")")] + "".join(
        f' (CELL\n  (CELLTYPE "{cell}")\n  (INSTANCE {sdf_name(name)})\n  (DELAY\n   (ABSOLUTE\n   )\n  )\n )\n'
        for cell, name in empty) + ")\n"
    with open(args.out_sdf, "w") as out:
        out.write(text)
    print(f"nor_output: {args.out_netlist} and {args.out_sdf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
