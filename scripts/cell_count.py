#!/usr/bin/env python3
"""Count the cells of a hierarchical gate netlist by top-level instance."""

import argparse
import re
import sys
from collections import defaultdict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_liberty(path):
    """Area and kind of each cell: register, clock gate or logic."""
    cells = {}
    name = None
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                name = found.group(1)
                cells[name] = {"area": None, "kind": "logic"}
                continue
            if name is None:
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if found and cells[name]["area"] is None:
                cells[name]["area"] = float(found.group(1))
            elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                cells[name]["kind"] = "clock gate"
            elif re.match(r"\s*(ff|ff_bank)\s*\(", line) and cells[name]["kind"] == "logic":
                cells[name]["kind"] = "register"
    missing = [cell for cell, data in cells.items() if data["area"] is None]
    if missing:
        sys.exit(f"{path}: no area for {', '.join(missing[:5])}")
    return cells


def read_netlist(path):
    """Instances of each module as (type, name) pairs."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for found in re.finditer(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        instances = []
        for statement in found.group(2).split(";"):
            words = re.match(r"\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\(", statement)
            if words and words.group(1) not in KEYWORDS:
                instances.append((words.group(1), words.group(2).lstrip("\\")))
        modules[found.group(1)] = instances
    return modules


def unit_family(name):
    """The unit with its indices replaced, so that u_bank3 and u_bank12 count together."""
    return re.sub(r"\d+$", "*", re.sub(r"\[\d+\]", "[*]", name))


def cell_figures(cell):
    if cell["kind"] == "macro":
        return {"macros": 1, "macro area": cell["area"]}
    return {
        "cells": 1,
        "cell area": cell["area"],
        "registers": int(cell["kind"] == "register"),
        "clock gates": int(cell["kind"] == "clock gate"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="standard-cell Liberty")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of macros")
    parser.add_argument("--each", action="store_true", help="one row per instance, not per family")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    library = {}
    for path in args.lib:
        library.update(read_liberty(path))
    for path in args.macro_lib:
        for name, data in read_liberty(path).items():
            library[name] = dict(data, kind="macro")

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"{args.netlist}: no module {args.top}")

    # Totals of each module, below it
    totals = {}

    def count(module, trail=()):
        if module in totals:
            return totals[module]
        if module in trail:
            sys.exit(f"{args.netlist}: module {module} instantiates itself")
        figures = defaultdict(float)
        for kind, _ in modules[module]:
            if kind in modules:
                for key, value in count(kind, trail + (module,)).items():
                    figures[key] += value
            elif kind in library:
                for key, value in cell_figures(library[kind]).items():
                    figures[key] += value
            else:
                sys.exit(f"{args.netlist}: {module} holds {kind}, which is neither a module nor a library cell")
        totals[module] = figures
        return figures

    rows = defaultdict(lambda: defaultdict(float))
    glue = "(top level)"
    for kind, name in modules[args.top]:
        if kind in modules:
            unit = name if args.each else unit_family(name)
            rows[unit]["instances"] += 1
            figures = count(kind)
        elif kind in library:
            unit = glue
            figures = cell_figures(library[kind])
        else:
            sys.exit(f"{args.netlist}: {args.top} holds {kind}, which is neither a module nor a library cell")
        for key, value in figures.items():
            rows[unit][key] += value

    columns = ["instances", "cells", "registers", "clock gates", "cell area", "macros", "macro area"]
    header = ["unit"] + columns
    lines = []
    total = defaultdict(float)
    for unit in sorted(rows, key=lambda name: (-rows[name]["cells"], name)):
        lines.append([unit] + [rows[unit][key] for key in columns])
        for key in columns:
            total[key] += rows[unit][key]
    lines.append(["total"] + [total[key] for key in columns])

    table = [header] + [[line[0]] + [f"{value:,.0f}" for value in line[1:]] for line in lines]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    with open(args.output, "w") as output:
        output.write("Cells by unit (areas in um2)\n\n")
        for index, row in enumerate(table):
            cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
            output.write("  ".join(cells).rstrip() + "\n")
            if index == 0 or index == len(table) - 2:
                output.write("  ".join("-" * width for width in widths) + "\n")


if __name__ == "__main__":
    main()
