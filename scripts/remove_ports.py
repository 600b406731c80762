#!/usr/bin/env python3
"""Copy a flat gate netlist with output ports of its top turned into inner wires."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to remove")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        print(f"error: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 2
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            print(f"error: {args.top} has no port {port}", file=sys.stderr)
            return 2
        ports.remove(port)
    body = text[header.end():]
    for port in args.port:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.MULTILINE)
        body, count = declaration.subn(rf"\1wire\2{port};", body, count=1)
        if count != 1:
            print(f"error: no output declaration of {port}", file=sys.stderr)
            return 2
    start = text[:header.start()] + f"module {args.top}({', '.join(ports)});"
    args.output.write_text(start + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
