#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports of its top module turned into internal wires."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    found = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not found:
        sys.exit(f"no module {top}")
    end = text.find("endmodule", found.end())
    header = [name.strip() for name in found.group(1).split(",")]
    missing = [port for port in ports if port not in header]
    if missing:
        sys.exit(f"{top} has no port {', '.join(missing)}")
    header = [name for name in header if name not in ports]
    body = text[found.end():end]

    # Declarations
    # An output becomes a wire of the same width, so the cells that drove it keep their net.
    for port in ports:
        declaration = rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;"
        body, count = re.subn(declaration, rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{port} is not declared as an output of {top}")

    module = f"module {top} ({(',' + chr(10) + '    ').join(header)});"
    return text[:found.start()] + module + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to remove, once a port")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(arguments.output, "w") as handle:
        handle.write(remove_ports(text, arguments.top, arguments.port))


if __name__ == "__main__":
    main()
