#!/usr/bin/env python3
"""Turn output ports of a flat structural netlist into internal wires."""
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

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"drop_ports: module {args.top} has no end")

    ports = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():body_end]
    for port in args.port:
        if port not in ports:
            sys.exit(f"drop_ports: {port} is not a port of {args.top}")
        ports.remove(port)
        name = re.escape(port)
        output = re.compile(r"^[ \t]*output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + name + r"\s*;[ \t]*\n", re.M)
        match = output.search(body)
        if match is None:
            sys.exit(f"drop_ports: no output declaration of {port}")
        wire = re.compile(r"^[ \t]*wire\s+(\[[^\]]*\]\s*)?" + name + r"\s*;", re.M)
        replacement = "" if wire.search(body) else f" wire {match.group(1) or ''}{port};\n"
        body = body[:match.start()] + replacement + body[match.end():]

    new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
    with open(args.output, "w") as target:
        target.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
