# Broken copies of the hand-off views for the self-test of their checks

import argparse
import re
import sys


def drop_lef_pin(source, target, pin):
    with open(source) as handle:
        text = handle.read()
    block = re.compile(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", re.M | re.S)
    text, count = block.subn("", text)
    if count != 1:
        raise SystemExit(f"break_views: pin {pin} not found in {source}")
    with open(target, "w") as handle:
        handle.write(text)
    return f"removed pin {pin}"


def shift_input_delay(source, target, port, shift):
    pattern = re.compile(rf"^(set_input_delay )(\S+)( .*-max .*\[get_ports \{{{re.escape(port)}\}}\])$", re.M)
    with open(source) as handle:
        text = handle.read()
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"break_views: no -max input delay of {port} in {source}")
    value = float(match.group(2))
    text = text[:match.start()] + f"{match.group(1)}{value + shift:.4f}{match.group(3)}" + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)
    return f"moved the -max input delay of {port} from {value:.2f} to {value + shift:.2f} ps"


def scale_liberty(source, target, factor):
    number = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")

    def scale(match):
        return "values(" + number.sub(lambda value: f"{float(value.group(0)) * factor:.4f}", match.group(1)) + ");"

    with open(source) as handle:
        text, count = re.subn(r"values\((.*?)\);", scale, handle.read(), flags=re.S)
    if not count:
        raise SystemExit(f"break_views: no table in {source}")
    with open(target, "w") as handle:
        handle.write(text)
    return f"scaled {count} tables by {factor}"


def drop_instance(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if re.match(r"^ \w+_ASAP7_75t_\w+ \S+ \(", line))
    end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(");"))
    name = lines[start].split()[1]
    with open(target, "w") as handle:
        handle.writelines(lines[:start] + lines[end + 1:])
    return f"removed instance {name}"


def drop_spef_net(source, target):
    with open(source) as handle:
        text = handle.read()
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
        connections = re.search(r"^\*CONN\n(.*?)^\*(?:CAP|RES|END)", match.group(0), re.M | re.S)
        if connections and len(connections.group(1).strip().splitlines()) >= 2:
            with open(target, "w") as handle:
                handle.write(text[:match.start()] + text[match.end():])
            return f"removed net {match.group(1)}"
    raise SystemExit(f"break_views: no net with loads in {source}")


def drop_gds_instance(source, target):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    for instance in top.each_inst():
        if "_ASAP7_75t_" in instance.cell.name:
            name = instance.cell.name
            instance.delete()
            layout.write(target)
            return f"removed one {name} from {top.name}"
    raise SystemExit(f"break_views: no cell instance in {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=["lef", "sdc", "liberty", "netlist", "spef", "gds"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="w_valid", help="LEF pin to remove")
    parser.add_argument("--port", default="w_data[0]", help="port whose input delay moves")
    parser.add_argument("--shift", type=float, default=10.0, help="ps added to that delay")
    parser.add_argument("--factor", type=float, default=1.1, help="scale of every Liberty table")
    args = parser.parse_args()
    if args.view == "lef":
        done = drop_lef_pin(args.source, args.target, args.pin)
    elif args.view == "sdc":
        done = shift_input_delay(args.source, args.target, args.port, args.shift)
    elif args.view == "liberty":
        done = scale_liberty(args.source, args.target, args.factor)
    elif args.view == "netlist":
        done = drop_instance(args.source, args.target)
    elif args.view == "spef":
        done = drop_spef_net(args.source, args.target)
    else:
        done = drop_gds_instance(args.source, args.target)
    print(f"break_views {args.view}: {done} in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
