#!/usr/bin/env python3
"""Turn named output ports of a netlist's top module into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")

    # Drop the names from the port list
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.port]
    missing = set(args.port) - set(names)
    if missing:
        sys.exit(f"remove_ports: no port {', '.join(sorted(missing))} in {args.top}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Declare them as wires instead
    for port in args.port:
        declaration = re.compile(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        text, count = declaration.subn(r"wire \1" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
        print(f"remove_ports: {port} is now a wire")

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
