#!/usr/bin/env python3
"""Fails on placed setup slack below zero that signoff/pending does not list."""

import argparse
import re
import sys

LINE = re.compile(r'^setup "(?P<group>[^"]+)"\s+worst slack\s+(?P<worst>-?\d+\.\d+) ns\s+TNS\s+(?P<total>-?\d+\.\d+) ns'
                  r'\s+failing endpoints (?P<count>\d+)$')
CLOCKS = ("clk", "rx_clk")


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    listed = pending_keys(arguments.pending)
    groups = {}
    with open(arguments.report) as report:
        for line in report:
            line = line.rstrip("\n")
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                print(f"FAIL unparsed line: {line}")
                return 1
            groups[match["group"]] = match

    failed = 0
    for clock in CLOCKS:
        if clock not in groups:
            print(f"FAIL no setup figure for clock {clock}")
            failed += 1
            continue
        worst = float(groups[clock]["worst"])
        key = f"placed_setup_{clock}"
        if worst >= 0.0:
            print(f"PASS placed setup {clock}: worst slack {worst:.3f} ns")
        elif key in listed:
            print(f"OPEN placed setup {clock}: worst slack {worst:.3f} ns, listed as {key}")
        else:
            print(f"FAIL placed setup {clock}: worst slack {worst:.3f} ns, not listed in {arguments.pending}")
            failed += 1
    for group, match in sorted(groups.items()):
        if group not in CLOCKS and float(match["worst"]) < 0.0:
            key = "placed_setup_" + group.replace(" ", "_")
            if key in listed:
                print(f"OPEN placed setup \"{group}\": worst slack {match['worst']} ns, listed as {key}")
            else:
                print(f"FAIL placed setup \"{group}\": worst slack {match['worst']} ns, not listed")
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
