#!/usr/bin/env python3
"""Swap the master of one cell in a gate netlist"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--master", required=True, help="cell to replace")
    parser.add_argument("--new-master", required=True, help="cell with the same pins")
    parser.add_argument("--toward", required=True, help="part of the names of the registers that the cell must feed")
    parser.add_argument("--depth", type=int, default=4, help="most cells between it and those registers")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Read every instance and its connections
    instances = {}
    driver = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)]
        instances[name] = (master, pins, match)
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                driver[net] = name

    # Walk back from the data pins of the named registers, nearest cells first
    front = [net for name, (master, pins, _) in instances.items() if args.toward in name
             for pin, net in pins if pin == "D"]
    if not front:
        sys.exit(f"swap_cell: FAIL no register with {args.toward} in its name")
    chosen = None
    seen = set()
    for level in range(args.depth):
        found = []
        next_front = []
        for net in front:
            name = driver.get(net)
            if name is None or name in seen:
                continue
            seen.add(name)
            master, pins, match = instances[name]
            if master == args.master:
                found.append(match.start())
            if not re.match(r"(S?DFF|SDF|DHL|DLL|ICG)", master):
                next_front += [net for pin, net in pins if pin not in OUTPUT_PINS]
        if found:
            chosen = min(found)
            break
        front = next_front
    if chosen is None:
        sys.exit(f"swap_cell: FAIL no {args.master} within {args.depth} cells of {args.toward}")

    # Swap the master of the first such cell in the file
    instance = re.compile(r"\s*" + re.escape(args.master) + r"(\s+)(\S+)(\s*\()")
    match = instance.match(text, chosen)
    text = text[: match.start()] + match.group(0).replace(args.master, args.new_master, 1) + text[match.end():]

    with open(args.output, "w") as target:
        target.write(text)
    print(f"swap_cell: {match.group(2)} ({level + 1} cells before {args.toward}) is now {args.new_master} "
          f"in place of {args.master}")


if __name__ == "__main__":
    main()
