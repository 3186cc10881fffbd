"""Clock mux cut from the routed netlist"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile)")
TREE_CELL = re.compile(r"^(BUF|HB|INV)")
INVERTING = re.compile(r"^(INV|NAND|NOR)")
NON_INVERTING = re.compile(r"^(BUF|HB|ICG|AND|OR)")
MUX_PREFIX = "u_clk_mux."
MUX_PORTS = ["clk_a", "clk_b", "scan_clk", "rate_sel", "test_mode", "rst_n"]
REGISTER_PINS = {"CLK", "D", "SI", "SE"}
CONE_LIMIT = 3000


def fail(message):
    print(f"cut_netlist: FAIL {message}")
    sys.exit(1)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return directions


def strip_name(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    start = text.find("module eq_slice")
    if start < 0:
        fail(f"no module eq_slice in {path}")
    body = text[start:text.find("endmodule", start)]
    ports = {}
    instances = {}
    assigned = set()
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 2)
        if words[0] in ("input", "output"):
            for name in re.findall(r"(\\\S+|[\w$]+)\s*(?:,|$)", statement.split(None, 1)[1].split("]")[-1]):
                ports[strip_name(name)] = words[0]
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                fail(f"unparsed assignment: {statement}")
            assigned |= {strip_name(match.group(1)), strip_name(match.group(2))}
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:120]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S):
            if net:
                pins[pin] = strip_name(net.strip())
        instances[strip_name(match.group(2))] = (match.group(1), pins)
    return ports, instances, assigned


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", type=int, default=3)
    parser.add_argument("--out", required=True, help="cut netlist")
    parser.add_argument("--cells", required=True, help="list of kept instances")
    parser.add_argument("--adapter", required=True, help="bench adapter with the core register probes")
    parser.add_argument("--paths", required=True, help="clock path of each source to each kept register")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, instances, assigned = read_netlist(args.netlist)
    print(f"cut_netlist: {len(instances)} instances, {len(ports)} ports in {args.netlist}")

    # Index drivers and loads
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        # Macros drive no part of the mux, and their bus pins are left unread
        if cell.startswith("fakeregfile"):
            continue
        if cell not in directions:
            fail(f"no LEF view of {cell} ({name})")
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"{cell} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Take the mux's own cells
    mux = sorted(name for name in instances if name.startswith(MUX_PREFIX))
    for source in range(3):
        gate = gate_name(source)
        if gate not in instances:
            fail(f"no clock gate {gate}")
    print(f"cut_netlist: {len(mux)} cells named {MUX_PREFIX}*")
    kept = set(mux)

    # Each source enters its gate through an AND (clock on A), or directly
    # in a layout before that AND
    ands = [clear_name(source) for source in range(3) if clear_name(source) in instances]
    if ands and len(ands) != 3:
        fail(f"{len(ands)} of 3 sources enter their gate through an AND")
    for source, name in enumerate(ands):
        cell, pins = instances[name]
        if not cell.startswith("AND2") or drivers.get(instances[gate_name(source)][1].get("CLK")) != (name, "Y"):
            fail(f"{name} ({cell}) does not drive the clock input of {gate_name(source)}")
    print(f"cut_netlist: {len(ands)} gate clock ANDs" + ("" if ands else ", the gates take the source clocks directly"))

    # Walk back from every mux input to ports, constants and mux flip-flops
    cone = set()
    reached_ports = set()
    pending = list(mux)
    while pending:
        name = pending.pop()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if directions[cell][pin] == "OUTPUT" or net.startswith(("1'b", "1'h")):
                continue
            if net in ports:
                reached_ports.add(net)
                continue
            if net not in drivers:
                fail(f"{name}/{pin} on {net} has no driver")
            driver = drivers[net][0]
            if driver in kept:
                continue
            driver_cell = instances[driver][0]
            if SEQUENTIAL.match(driver_cell):
                fail(f"{name}/{pin} is driven by the register {driver} ({driver_cell}) outside the mux")
            kept.add(driver)
            cone.add(driver)
            pending.append(driver)
            if len(cone) > CONE_LIMIT:
                fail(f"the mux's input logic grows past {CONE_LIMIT} cells")
    missing = [port for port in MUX_PORTS if port not in reached_ports]
    if missing:
        fail(f"the mux is not reached from {' '.join(missing)}")
    extra = sorted(reached_ports - set(MUX_PORTS))
    if extra:
        fail(f"the mux is reached from other ports: {' '.join(extra)}")
    print(f"cut_netlist: {len(cone)} cells between the ports and the mux flip-flops")

    # Find the mux output: the one mux cell that the core registers' clocks
    # reach through buffers and inverters outside the mux
    roots = find_mux_outputs(instances, directions, drivers, loads)
    if len(roots) != 1:
        found = ", ".join(f"{name} ({instances[name][0]})" for name in sorted(roots)) or "none"
        fail(f"{len(roots)} cells of the mux drive the core tree, exactly one wanted: {found}")
    mux_output = roots.pop()
    output_cell, output_pins = instances[mux_output]
    output_pin = next(pin for pin in output_pins if directions[output_cell][pin] == "OUTPUT")

    # Take the mux output's polarity from each source's path to it
    output_paths = []
    for source, port in enumerate(MUX_PORTS[:3]):
        gate = gate_name(source)
        hops = clock_path(instances, directions, drivers, ports, mux_output, output_pin, port, gate)
        if hops is None or gate not in [hop[0] for hop in hops]:
            fail(f"no path from {port} through {gate} to the mux output {mux_output}")
        inversions = 0
        for name, _, _ in hops:
            cell = instances[name][0]
            if INVERTING.match(cell):
                inversions += 1
            elif not NON_INVERTING.match(cell):
                fail(f"{name} ({cell}) on the path from {port} to the mux output has no known polarity")
        if inversions % 2:
            fail(f"the mux output {mux_output}/{output_pin} is inverted from {port}, which the check does not handle")
        output_paths.append((source, port, hops))
    print(f"cut_netlist: mux output {mux_output}/{output_pin} ({output_cell}), at the sources' polarity")

    # Follow the core tree through buffers and inverters to plain registers,
    # counting inversions so that only registers at the sources' polarity are taken
    tree_parent = {}
    candidates = []
    inverted = []
    frontier = [(mux_output, 0, 0)]
    while frontier:
        name, depth, inversions = frontier.pop(0)
        cell, pins = instances[name]
        output = next(net for pin, net in pins.items() if directions[cell][pin] == "OUTPUT")
        for load, pin in sorted(loads.get(output, [])):
            load_cell, load_pins = instances[load]
            if TREE_CELL.match(load_cell) and not load.startswith(MUX_PREFIX):
                if load not in tree_parent:
                    tree_parent[load] = name
                    frontier.append((load, depth + 1, inversions + bool(INVERTING.match(load_cell))))
            elif SEQUENTIAL.match(load_cell) and pin == "CLK" and not load.startswith(MUX_PREFIX) \
                    and {name for name in load_pins if directions[load_cell][name] != "OUTPUT"} <= REGISTER_PINS:
                if inversions % 2:
                    inverted.append(load)
                    continue
                tree_parent[load] = name
                candidates.append((depth, load))
    if inverted:
        print(f"cut_netlist: core registers at the inverted polarity left out: {len(inverted)}, first {min(inverted)}")
    if len(candidates) < args.registers:
        fail(f"only {len(candidates)} core registers hang on buffers and inverters of the core tree at the "
              f"sources' polarity, {args.registers} wanted")
    candidates.sort(key=lambda item: (-item[0], item[1]))
    step = (len(candidates) - 1) / max(args.registers - 1, 1)
    registers = [candidates[round(index * step)][1] for index in range(args.registers)]
    tree = set()
    for register in registers:
        name = tree_parent[register]
        while name != mux_output:
            tree.add(name)
            name = tree_parent[name]
    kept |= tree | set(registers)
    print(f"cut_netlist: {len(candidates)} core registers behind buffers and inverters alone, kept {len(registers)} "
          f"and {len(tree)} tree cells to them")
    for register in registers:
        print(f"cut_netlist:   {register} ({instances[register][0]})")

    # Write the cut netlist, with the kept registers' data pins at 0
    nets = set()
    lines = []
    for name in sorted(kept):
        cell, pins = instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            output = directions[cell][pin] == "OUTPUT"
            if name in registers and pin != "CLK" and not output:
                net = "1'b0"
            elif not output and net not in ports and not net.startswith("1'b") and drivers[net][0] not in kept:
                fail(f"{name}/{pin} is driven by {drivers[net][0]}, which was not kept")
            if not net.startswith("1'b") and net not in ports:
                nets.add(net)
            connections.append(f".{pin}({escape(net)})")
        lines.append(f"  {cell} {escape(name)} ({', '.join(connections)});")

    # Refuse a kept net that an assignment joins to another
    joined = sorted(nets & assigned)
    if joined:
        fail(f"kept net {joined[0]} is joined to another by an assignment")

    with open(args.out, "w") as out:
        out.write("// Clock mux and core tree cut from the routed netlist by tests/mux/cut_netlist.py\n")
        out.write(f"module eq_slice ({', '.join(MUX_PORTS)});\n")
        for port in MUX_PORTS:
            out.write(f"  input {port};\n")
        for net in sorted(nets):
            out.write(f"  wire {escape(net)};\n")
        out.write("\n".join(lines) + "\nendmodule\n")
    with open(args.cells, "w") as out:
        for name in sorted(kept):
            out.write(f"{name} {instances[name][0]}\n")

    # Write each source's clock path to each kept register and to the mux
    # output, as pin hops. The mux output takes the index after the registers.
    with open(args.paths, "w") as out:
        for source, port, output_hops in output_paths:
            gate = gate_name(source)
            for pin, register in enumerate(registers):
                hops = clock_path(instances, directions, drivers, ports, register, "CLK", port, gate)
                if hops is None or gate not in [hop[0] for hop in hops]:
                    fail(f"no path from {port} through {gate} to {register}")
                hops.append((register, "CLK", "-"))
                out.write(path_line(pin, source, port, hops))
            out.write(path_line(len(registers), source, port, output_hops))

    # Write the adapter that the bench instantiates, and its probes into the gates
    probes = "\n".join(f"  assign core_clk[{index}] = u_slice.{escape(register)}.CLK;"
                       for index, register in enumerate(registers))
    with open(args.adapter, "w") as out:
        out.write(ADAPTER.format(count=len(registers), probes=probes,
                                 output=f"u_slice.{escape(mux_output)}.{output_pin}"))
        out.write(hooks(instances, directions, ands))
    print(f"cut_netlist: kept {len(kept)} cells: {len(mux)} mux, {len(cone)} input logic, "
          f"{len(tree)} tree, {len(registers)} registers")
    return 0


def gate_name(source):
    return f"{MUX_PREFIX}g_source[{source}].u_owner.u_gate.u_icg"


def clear_name(source):
    return f"{MUX_PREFIX}g_source[{source}].u_owner.u_clear"


def hooks(instances, directions, ands):
    """The bench's probes into the routed gates: latch states, gate outputs and the AND inputs."""
    root = "tb_mux_check.u_dut.u_slice."
    latches = []
    for source in range(3):
        icg = root + escape(gate_name(source))
        latches.append(f"""      {source if source < 2 else "default"}: begin
        if ({icg}.CLK === 1'b1) begin
          force {icg}.enable_latch = latch_value[{source}];
          release {icg}.enable_latch;
          latches_set++;
        end
      end
""")
    gclk = ", ".join(f"{root}{escape(gate_name(source))}.GCLK" for source in (2, 1, 0))
    checks = []
    for source, name in enumerate(ands):
        prefix = f"{MUX_PREFIX}g_source[{source}].u_owner.u_rst_sync.q"
        found = sorted(other for other in instances if other.startswith(prefix)
                       and SEQUENTIAL.match(instances[other][0]))
        if len(found) != 1:
            fail(f"{len(found)} reset synchronizer output flops of source {source}, one wanted")
        cell, pins = instances[found[0]]
        outputs = [pin for pin in pins if directions[cell][pin] == "OUTPUT"]
        if outputs not in (["Q"], ["QN"]):
            fail(f"{found[0]} ({cell}) has outputs {outputs}, one Q or QN wanted")
        level = f"{root}{escape(found[0])}.{outputs[0]}"
        icg = root + escape(gate_name(source))
        checks.append(f"""  tb_mux_clear_check #(.SETTLE(200.0)) u_clear_{source} (
    .clk({root}{escape(name)}.A),
    .rst_sync_n({"!" if outputs[0] == "QN" else ""}{level}),
    .enable({root}{escape(name)}.B),
    .gate_en({icg}.ENA),
    .gclk({icg}.GCLK),
    .source(2'd{source})
  );
""")
    return HOOKS.format(latches="".join(latches), gclk=gclk, checks="\n".join(checks))


def find_mux_outputs(instances, directions, drivers, loads):
    """Mux cells that drive a core register's clock through buffers and inverters alone."""
    roots = set()
    seen = set()
    for net, net_loads in loads.items():
        if not any(pin == "CLK" and SEQUENTIAL.match(instances[name][0]) and not name.startswith(MUX_PREFIX)
                   for name, pin in net_loads):
            continue
        while net in drivers and net not in seen:
            seen.add(net)
            driver = drivers[net][0]
            cell, pins = instances[driver]
            if driver.startswith(MUX_PREFIX):
                roots.add(driver)
                break
            if not TREE_CELL.match(cell):
                break
            net = next(net for pin, net in pins.items() if directions[cell][pin] != "OUTPUT")
    return roots


def path_line(pin, source, port, hops):
    return f"path {pin} {source} {port} " + " ".join(f"{name}/{pin_in}/{pin_out}"
                                                     for name, pin_in, pin_out in hops) + "\n"


def clock_path(instances, directions, drivers, ports, name, pin, port, gate):
    """Hops from the port to the pin that pass no other source's gate, or None."""
    net = instances[name][1][pin]
    if net == port:
        return []
    if net in ports or net not in drivers:
        return None
    driver, driver_pin = drivers[net]
    cell, pins = instances[driver]
    clear = gate.replace("u_gate.u_icg", "u_clear")
    if driver.startswith(f"{MUX_PREFIX}g_source[") and driver not in (gate, clear):
        return None
    if cell.startswith("ICG"):
        inputs = ["CLK"]
    elif driver == clear:
        inputs = ["A"]
    else:
        inputs = sorted(other for other in pins if directions[cell][other] != "OUTPUT")
    for input_pin in inputs:
        hops = clock_path(instances, directions, drivers, ports, driver, input_pin, port, gate)
        if hops is not None:
            return hops + [(driver, input_pin, driver_pin)]
    return None


def escape(name):
    if name.startswith("1'b") or re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


ADAPTER = """// Routed clock mux with delays, written by tests/mux/cut_netlist.py
module mux_dut #(
  parameter int PINS = {count}
) (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic rate_sel,
  input  logic test_mode,
  input  logic rst_n,
  output logic [PINS-1:0] core_clk,
  output logic mux_clk
);

  string sdf;

  eq_slice u_slice (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .scan_clk(scan_clk),
    .rate_sel(rate_sel),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  // Clock at the mux output pin and at the kept core registers' pins, after the wire delay
  assign mux_clk = {output};
{probes}

  initial begin
    if (!$value$plusargs("sdf=%s", sdf)) begin
      $fatal(1, "mux_dut: no +sdf file");
    end
    $sdf_annotate(sdf, u_slice, , , "MAXIMUM");
  end

endmodule
"""


HOOKS = """
// Probes into the routed gates, written by tests/mux/cut_netlist.py
module tb_mux_hooks;

  logic [2:0] latch_value;
  logic [2:0] gclk;
  int overlaps = 0;
  int latches_set = 0;

  assign gclk = {{{gclk}}};

  // Set a gate latch as a power-up would leave it, where the latch is closed
  task automatic set_latch(input int source, input logic value);
    latch_value[source] = value;
    case (source)
{latches}    endcase
  endtask

  // Count a gate that opens while another is open
  for (genvar source = 0; source < 3; source++) begin : g_gate
    always @(posedge gclk[source]) begin
      if (tb_mux_check.watching && !tb_mux_check.powering_up && ((gclk & ~(3'b001 << source)) != 3'b000)) begin
        overlaps++;
        $error("gate %0d opened at %0.2f ps with the gates at %b", source, $realtime, gclk);
      end
    end
  end

  // Watch the AND input ahead of each gate
{checks}
endmodule
"""


if __name__ == "__main__":
    sys.exit(main())
