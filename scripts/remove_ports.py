#!/usr/bin/env python3
# Output port removal from a flat netlist
"""Write a copy of a flat netlist without some output ports.

Each port leaves the port list, and its declaration becomes a wire, so that the cells that drive it stay.
"""
import argparse
import re
import sys


def remove_port(text, port):
    # Port list
    header_end = text.find(");")
    if header_end < 0:
        raise ValueError("no port list")
    header = text[:header_end]
    names = re.compile(r"(\(|,)\s*" + re.escape(port) + r"\s*(?=,|$)")
    header, count = names.subn(lambda match: match.group(1), header)
    if count != 1:
        raise ValueError(f"port {port} is named {count} times in the port list")
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r",\s*$", "", header)

    # Declaration
    body = text[header_end:]
    declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?((?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire {match.group(2)}{port};", body, count=2)
    if count != 1:
        raise ValueError(f"output {port} is declared {count} times")
    return header + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True, help="output port to remove")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for port in args.port:
        try:
            text = remove_port(text, port)
        except ValueError as error:
            sys.exit(f"remove_ports: {args.netlist}: {error}")
        print(f"remove_ports: {port} removed")
    with open(args.output, "w") as target:
        target.write(text)
    print(f"remove_ports: wrote {args.output}")


if __name__ == "__main__":
    main()
