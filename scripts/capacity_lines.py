#!/usr/bin/env python3
"""Lines of gcells that the global route's capacity model cuts far more than their neighbours.

Reads the congestion map that scripts/capacity_probe.tcl writes with a single net routed, so that
each gcell's usage is what the capacity cuts, macros, grid and cells take from it. On a layer that
runs along x (Metal1, Metal3, Metal5) a gcell is marked when it has at least MARGIN tracks fewer
left than both its neighbours in x; on one that runs along y (Metal2, Metal4), than both its
neighbours in y. A column or row of marked gcells at least LENGTH long is a line: the edge of a
region that the router cut the wrong way, not a wall that the floorplan meant. Metal1 is left out,
since the cells' own shapes take it gcell by gcell. Exits 1 when a line is found or the map cannot
be read.
"""

import argparse
import collections
import sys

HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")


def read_map(path):
    with open(path) as file:
        layers = file.readline().split()
        if not layers:
            raise ValueError(f"{path}: no layer names in the first line")
        cells = {}
        for number, line in enumerate(file, start=2):
            fields = line.split()
            if len(fields) != 2 + 2 * len(layers):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, {2 + 2 * len(layers)} expected")
            x, y = int(fields[0]), int(fields[1])
            cells[(x, y)] = {layer: (float(fields[2 + 2 * i]), float(fields[3 + 2 * i]))
                             for i, layer in enumerate(layers)}
    if not cells:
        raise ValueError(f"{path}: no gcells")
    return layers, cells


def left(cells, key, layer):
    capacity, usage = cells[key][layer]
    return capacity - usage


def lines(layers, cells, margin, length):
    found = collections.Counter()
    for (x, y), layer_values in cells.items():
        for layer in layers:
            if layer in HORIZONTAL:
                before, after, line = (x - 1, y), (x + 1, y), ("x", x)
            elif layer in VERTICAL:
                before, after, line = (x, y - 1), (x, y + 1), ("y", y)
            else:
                continue
            if before not in cells or after not in cells:
                continue
            here = left(cells, (x, y), layer)
            if left(cells, before, layer) - here >= margin and left(cells, after, layer) - here >= margin:
                found[(layer, *line)] += 1
    return sorted((key, count) for key, count in found.items() if count >= length)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("map", help="congestion map of the capacity probe")
    parser.add_argument("--margin", type=float, default=4.0, help="tracks fewer than both neighbours")
    parser.add_argument("--length", type=int, default=5, help="marked gcells that make a line")
    args = parser.parse_args()
    try:
        layers, cells = read_map(args.map)
    except (OSError, ValueError) as error:
        print(f"capacity lines: FAIL, {error}")
        return 1
    missing = [layer for layer in HORIZONTAL + VERTICAL if layer not in layers]
    if missing:
        print(f"capacity lines: FAIL, layers missing from the map: {' '.join(missing)}")
        return 1
    found = lines(layers, cells, args.margin, args.length)
    for (layer, axis, index), count in found:
        print(f"line: {layer} {axis} {index}, {count} gcells cut at least {args.margin:g} tracks deeper than both neighbours")
    if found:
        print(f"capacity lines: FAIL, {len(found)} lines in {len(cells)} gcells")
        return 1
    print(f"capacity lines: PASS, no line in {len(cells)} gcells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
