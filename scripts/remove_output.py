#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        sys.exit(f"error: {args.netlist} is not a flat netlist of one module")

    # the port list of the module header
    header = re.search(r"^(\s*module\s+\S+\s*\()(.*?)(\)\s*;)", text, re.S | re.M)
    ports = [port.strip() for port in header.group(2).split(",")]
    if ports.count(args.port) != 1:
        sys.exit(f"error: {args.port} is not a port of the module in {args.netlist}")
    ports.remove(args.port)
    text = text[:header.start(2)] + ", ".join(ports) + text[header.end(2):]

    # the output declaration becomes a wire, so that the logic behind it stays
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(args.port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{args.port};", text)
    if count != 1:
        sys.exit(f"error: no single output declaration of {args.port} in {args.netlist}")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
