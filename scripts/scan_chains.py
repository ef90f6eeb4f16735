#!/usr/bin/env python3
"""Write the scan chains' lengths and clocks from the stitch report as a SystemVerilog include."""

import argparse
import re
import sys

CLOCKS = ("clk", "rx_clk")


def read_report(path, chain_count):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
                sys.exit(f"{path}: unexpected line: {line.rstrip()}")
            index, clock, length = int(fields[0]), fields[1], int(fields[2])
            if clock not in CLOCKS:
                sys.exit(f"{path}: chain {index} is on {clock}, which is neither {' nor '.join(CLOCKS)}")
            if index in chains:
                sys.exit(f"{path}: chain {index} is listed twice")
            if length < 1:
                sys.exit(f"{path}: chain {index} is empty")
            chains[index] = (clock, length)
    if sorted(chains) != list(range(chain_count)):
        sys.exit(f"{path}: expected chains 0 to {chain_count - 1}, found {sorted(chains)}")
    return [chains[index] for index in range(chain_count)]


# A report from an older layout would test the wrong lengths, so the chains must hold every scan flop.
def count_scan_flops(path):
    with open(path) as handle:
        return len(re.findall(r"^\s*sg13g2_sdf\w+\s", handle.read(), re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="chain report of the stitch stage")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--netlist", help="layout netlist whose scan flops the chains must cover")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    chains = read_report(arguments.report, arguments.chains)
    total = sum(length for _, length in chains)
    if arguments.netlist:
        flops = count_scan_flops(arguments.netlist)
        if flops != total:
            sys.exit(f"the chains hold {total} flops, but {arguments.netlist} has {flops} scan flops")

    lengths = ", ".join(str(length) for _, length in chains)
    receiver = ", ".join("1'b1" if clock == "rx_clk" else "1'b0" for clock, _ in chains)
    with open(arguments.output, "w") as handle:
        handle.write(f"// Scan chains of {arguments.report}\n")
        handle.write(f"localparam int CHAINS = {arguments.chains};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_ON_RX_CLK [CHAINS] = '{{{receiver}}};\n")
    print(f"scan chains: {arguments.chains} chains, {total} flops, {arguments.output}")


if __name__ == "__main__":
    main()
