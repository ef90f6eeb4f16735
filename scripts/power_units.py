#!/usr/bin/env python3
"""Power by unit and cell kind from sign-off's per-instance power tables, one column per revision."""

import argparse
import re
import sys
from collections import defaultdict

# Unit of an instance, by the first part of its name
UNITS = (
    (re.compile(r"u_group\[\d+\]"), "veto groups"),
    (re.compile(r"u_bank\[\d+\]"), "bank controllers"),
    (re.compile(r"u_rec_fifo\d"), "record FIFOs"),
    (re.compile(r"u_rbk_fifo"), "readback FIFO"),
    (re.compile(r"u_shot"), "shot controller"),
    (re.compile(r"u_source_select"), "source select"),
    (re.compile(r"u_xbar"), "write crossbar"),
    (re.compile(r"u_status"), "status registers"),
    (re.compile(r"u_config"), "configuration port"),
    (re.compile(r"u_ingress"), "record ingress"),
    (re.compile(r"u_egress"), "readback egress"),
    (re.compile(r"u_veto"), "veto output"),
    (re.compile(r"spare_"), "spare cells"),
    (re.compile(r"clk(buf|load|inv)"), "clock tree"),
)
OTHER = "top-level buffers and synchronizers"
KINDS = ("flops", "clock gates", "logic", "SRAMs", "clock tree")


def kind_of(unit, cell):
    if unit == "clock tree":
        return "clock tree"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if re.match(r"sg13g2_s?df", cell):
        return "flops"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gates"
    return "logic"


def unit_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    for pattern, unit in UNITS:
        if pattern.match(instance):
            return unit
    return OTHER


def read_table(path):
    power = defaultdict(float)
    counts = defaultdict(int)
    total = 0.0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            instance, cell, watts = fields[0], fields[1], float(fields[-1])
            unit = unit_of(instance, cell)
            kind = kind_of(unit, cell)
            power[unit, kind] += watts
            if kind in ("flops", "clock gates", "clock tree"):
                counts[unit, kind] += 1
            total += watts
    return power, counts, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="NAME=power/instances.tsv, one per revision")
    args = parser.parse_args()

    columns = []
    try:
        for entry in args.tables:
            name, equals, path = entry.partition("=")
            if not equals:
                raise ValueError(f"{entry}: give NAME=PATH")
            columns.append((name, *read_table(path)))
    except (OSError, ValueError) as error:
        print(f"power units: {error}", file=sys.stderr)
        return 1

    units = [unit for _, unit in UNITS] + ["SRAMs", OTHER]
    names = [column[0] for column in columns]
    print(f"{'unit':36s}" + "".join(f"{name + ' mW':>12s}" for name in names)
          + "".join(f"{name + ' flops':>12s}{name + ' clock':>12s}" for name in names))
    for unit in units:
        values = [sum(power[unit, kind] for kind in KINDS) for _, power, _, _ in columns]
        if not any(values):
            continue
        flops = [counts[unit, "flops"] for _, _, counts, _ in columns]
        gates = [counts[unit, "clock gates"] + counts[unit, "clock tree"] for _, _, counts, _ in columns]
        print(f"{unit:36s}" + "".join(f"{1000 * value:12.2f}" for value in values)
              + "".join(f"{flop:12d}{gate:12d}" for flop, gate in zip(flops, gates)))
    print("(clock: clock gates, and the buffers and inverters of the clock tree)")
    print()
    print(f"{'kind':36s}" + "".join(f"{name + ' mW':>12s}" for name in names))
    for kind in KINDS:
        values = [sum(power[unit, kind] for unit in units) for _, power, _, _ in columns]
        print(f"{kind:36s}" + "".join(f"{1000 * value:12.2f}" for value in values))
    print(f"{'total':36s}" + "".join(f"{1000 * column[3]:12.2f}" for column in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
