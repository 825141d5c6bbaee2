#!/usr/bin/env python3
"""Copies a Verilog netlist with output ports of its top turned into plain wires,
so that a comparison can leave them out. Their drivers stay in place."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.compile(r"^\s*module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", re.M | re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {args.top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in args.ports)
    head = text[:match.start(1)] + kept + text[match.end(1):match.end()]

    end = text.find("endmodule", match.end())
    body = text[match.end():end]
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\g<2>" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared as an output of {args.top}")

    with open(args.output, "w") as result:
        result.write(head + body + text[end:])


if __name__ == "__main__":
    main()
