#!/usr/bin/env python3
"""Netlist copy without some output ports."""
import re
import sys


def drop_ports(text, ports):
    """Turn the named output ports of the first module into plain wires."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not in the module header: {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text


def main():
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, ports))
    print(f"{target}: dropped {' '.join(ports)}")


if __name__ == "__main__":
    main()
