#!/usr/bin/env python3
"""Remove output ports from a flat gate netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the top module's header
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"remove_outputs: FAIL no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]

    for port in args.port:
        if port not in ports:
            sys.exit(f"remove_outputs: FAIL {port} is not a port of {args.top}")
        ports.remove(port)

        # Keep the net as a wire, so that cells and assignments on it still read
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_outputs: FAIL no output declaration of {port}")
        print(f"remove_outputs: {port} is now an internal wire")

    new_header = "module " + args.top + " (" + ",\n    ".join(ports) + ");"
    text = text[: header.start()] + new_header + text[header.end():]

    with open(args.output, "w") as target:
        target.write(text)
    print(f"remove_outputs: wrote {args.output}")


if __name__ == "__main__":
    main()
