#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires, for the equivalence check."""
import re
import sys


def remove_ports(text, ports):
    for port in ports:
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"{port} is not a port of the netlist")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:match.start(2)] + kept + text[match.end(2):]
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            sys.exit(f"no single output declaration of {port}")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: remove_port.py IN.v OUT.v PORT...")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(remove_ports(text, sys.argv[3:]))
