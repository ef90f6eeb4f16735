#!/usr/bin/env python3
"""Lines of gcells that the global route's capacity model cuts far more than their neighbours.

Reads the congestion map that scripts/capacity_probe.tcl writes with a single net routed, so that
each gcell's usage is what the capacity cuts, macros, grid and cells take from it. On a layer that
runs along x (Metal1, Metal3, Metal5) a gcell is marked when it has at least MARGIN tracks fewer
left than both its neighbours in x; on one that runs along y (Metal2, Metal4), than both its
neighbours in y. An unbroken column or row of marked gcells at least LENGTH long is a line: the edge
of a region that the router cut the wrong way, not a wall that the floorplan meant. The walls that
the model cuts on purpose come from the probe (--walls, one "LAYER x|y INDEX FROM TO" a line), and a
line that lies within one of them is listed but passes. Metal1 is left out, since the cells' own
shapes take it gcell by gcell. Exits 1 when another line is found or a file cannot be read.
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
    marked = collections.defaultdict(list)
    for (x, y), layer_values in cells.items():
        for layer in layers:
            if layer in HORIZONTAL:
                before, after, line, place = (x - 1, y), (x + 1, y), ("x", x), y
            elif layer in VERTICAL:
                before, after, line, place = (x, y - 1), (x, y + 1), ("y", y), x
            else:
                continue
            if before not in cells or after not in cells:
                continue
            here = left(cells, (x, y), layer)
            if left(cells, before, layer) - here >= margin and left(cells, after, layer) - here >= margin:
                marked[(layer, *line)].append(place)
    found = []
    for key, places in marked.items():
        places.sort()
        start = places[0]
        for previous, place in zip(places, places[1:] + [None]):
            if place != previous + 1 if place is not None else True:
                if previous - start + 1 >= length:
                    found.append((key, start, previous))
                start = place
    return sorted(found)


def read_walls(path):
    walls = []
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or fields[1] not in ("x", "y"):
                raise ValueError(f"{path}:{number}: expected LAYER x|y INDEX FROM TO")
            walls.append((fields[0], fields[1], int(fields[2]), int(fields[3]), int(fields[4])))
    return walls


def declared(walls, key, start, end):
    layer, axis, index = key
    return any(wall[:3] == (layer, axis, index) and wall[3] <= start and end <= wall[4] for wall in walls)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("map", help="congestion map of the capacity probe")
    parser.add_argument("--margin", type=float, default=4.0, help="tracks fewer than both neighbours")
    parser.add_argument("--length", type=int, default=5, help="marked gcells in a row that make a line")
    parser.add_argument("--walls", help="walls that the model cuts on purpose, from the probe")
    args = parser.parse_args()
    try:
        layers, cells = read_map(args.map)
        walls = read_walls(args.walls) if args.walls else []
    except (OSError, ValueError) as error:
        print(f"capacity lines: FAIL, {error}")
        return 1
    missing = [layer for layer in HORIZONTAL + VERTICAL if layer not in layers]
    if missing:
        print(f"capacity lines: FAIL, layers missing from the map: {' '.join(missing)}")
        return 1
    failed = 0
    meant = 0
    for key, start, end in lines(layers, cells, args.margin, args.length):
        layer, axis, index = key
        text = (f"{layer} {axis} {index} from {start} to {end}, {end - start + 1} gcells cut at least "
                f"{args.margin:g} tracks deeper than both neighbours")
        if declared(walls, key, start, end):
            print(f"wall: {text}, declared by the model")
            meant += 1
        else:
            print(f"line: {text}")
            failed += 1
    if failed:
        print(f"capacity lines: FAIL, {failed} lines in {len(cells)} gcells")
        return 1
    print(f"capacity lines: PASS, no line in {len(cells)} gcells ({meant} declared walls)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
