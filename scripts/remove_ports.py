#!/usr/bin/env python3
# ============================================================================
# remove_ports.py : netlist copy with some output ports made internal
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a flat Verilog netlist, turning the named outputs of its top into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(rf"^module\s+{re.escape(arguments.top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        print(f"remove_ports: no module {arguments.top} in {arguments.netlist}", file=sys.stderr)
        return 1

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in arguments.ports if port not in names]
    if missing:
        print(f"remove_ports: {arguments.top} has no port {', '.join(missing)}", file=sys.stderr)
        return 1
    kept = [name for name in names if name not in arguments.ports]
    body = text[header.end():]

    # Each removed output keeps its net as a wire of the same width
    for port in arguments.ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.M)
        if not declaration.search(body):
            print(f"remove_ports: {port} is not declared as an output", file=sys.stderr)
            return 1
        body = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body, count=1)

    sys.stdout.write(text[:header.start()])
    sys.stdout.write(f"module {arguments.top} (" + ",\n    ".join(kept) + ");")
    sys.stdout.write(body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
