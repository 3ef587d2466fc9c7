#!/usr/bin/env python3
# =============================================================================
# drop_ports.py
# Removes output ports from a gate netlist module
# =============================================================================

import argparse
import re
import sys


def drop_ports(text, module, ports):
    header = re.compile(r"(\bmodule\s+" + re.escape(module) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if match is None:
        sys.exit(f"drop_ports: module {module} not found")

    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {module} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    new_header = match.group(1) + ", ".join(kept) + match.group(3)
    text = text[:match.start()] + new_header + text[match.end():]

    body_start = match.start() + len(new_header)
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    # A dropped output stays as a wire, so that the cells that drove it stay connected
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port} in {module}")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("-o", dest="output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as target:
        target.write(drop_ports(text, arguments.module, arguments.ports))


if __name__ == "__main__":
    main()
