#!/usr/bin/env python3
"""Flat XOR of the base layers of two GDS files, such as the A0 and B0 layouts of a metal-only respin."""

import argparse
import re
import sys
import time

import klayout.db as db

# Base layers of the kit, as named in sg13g2.lyp, with their GDS layer numbers. Every datatype of
# these numbers is compared. The first five are drawn by every standard cell, so a file without them
# is not a layout of this block.
BASE_LAYERS = {
    "Activ": 1,
    "GatPoly": 5,
    "Cont": 6,
    "pSD": 14,
    "NWell": 31,
    "nSD": 7,
    "SalBlock": 28,
    "nBuLay": 32,
    "ThickGateOx": 44,
    "PWell": 46,
    "PolyRes": 128,
}
REQUIRED = ("Activ", "GatPoly", "Cont", "pSD", "NWell")
TILE_UM = 200.0


def check_layer_map(path):
    """Names and numbers of the table above against the kit's layer properties file."""
    with open(path) as handle:
        text = handle.read()
    kit = {}
    for name, layer in re.findall(r"<name>\s*([^<.]+)\.[^<]*</name>\s*<source>\s*(\d+)/\d+", text):
        kit.setdefault(name, set()).add(int(layer))
    return [f"{name} is {sorted(kit.get(name, []))} in {path}, not {layer}"
            for name, layer in BASE_LAYERS.items() if kit.get(name) != {layer}]


def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        if not layout.has_cell(top_name):
            raise LookupError(f"{path}: no cell {top_name}")
        top = layout.cell(top_name)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise LookupError(f"{path}: {len(tops)} top cells, give --top")
        top = tops[0]
    return layout, top


def base_datatypes(layout):
    numbers = set(BASE_LAYERS.values())
    return {(info.layer, info.datatype): index for index in layout.layer_indexes()
            for info in [layout.get_info(index)] if info.layer in numbers}


def xor_layer(first, second, layer, threads):
    """Polygons and area (um2) of the flat XOR of one layer, tile by tile."""
    (layout_a, top_a, index_a), (layout_b, top_b, index_b) = first, second
    result = db.Region()
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.input("a", layout_a, top_a.cell_index(), index_a)
    processor.input("b", layout_b, top_b.cell_index(), index_b)
    processor.output("difference", result)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.queue("_output(difference, (a ^ b) & _tile)")
    processor.execute(f"XOR {layer}")
    result.merge()
    return result.count(), result.area() * layout_a.dbu * layout_a.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="reference GDS (A0)")
    parser.add_argument("second", help="GDS to compare (B0)")
    parser.add_argument("--top", help="top cell, the one top cell of each file when not given")
    parser.add_argument("--layer-map", help="the kit's layer properties file, to check the numbers above")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    failures = []
    if arguments.layer_map:
        failures += check_layer_map(arguments.layer_map)

    start = time.time()
    try:
        layout_a, top_a = read_layout(arguments.first, arguments.top)
        layout_b, top_b = read_layout(arguments.second, arguments.top)
    except (LookupError, RuntimeError) as error:
        print(f"base xor: FAIL {error}")
        return 1
    if layout_a.dbu != layout_b.dbu:
        failures.append(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")

    # Cells
    # A cell of one file that the other lacks is a change of the cell library or of the block.
    cells_a = {cell.name for cell in layout_a.each_cell()}
    cells_b = {cell.name for cell in layout_b.each_cell()}
    for name in sorted(cells_a ^ cells_b):
        failures.append(f"cell {name} only in {arguments.first if name in cells_a else arguments.second}")
    print(f"cells: {len(cells_a)} and {len(cells_b)}, top {top_a.name} and {top_b.name}")

    # Layers
    layers_a = base_datatypes(layout_a)
    layers_b = base_datatypes(layout_b)
    names = {number: name for name, number in BASE_LAYERS.items()}
    for name in REQUIRED:
        for layers, path in ((layers_a, arguments.first), (layers_b, arguments.second)):
            if not any(layer == BASE_LAYERS[name] for layer, _ in layers):
                failures.append(f"{path} has no {name} ({BASE_LAYERS[name]}/*)")

    print(f"{'layer':<16} {'gds':>7} {'polygons':>9} {'area_um2':>12}")
    for layer, datatype in sorted(layers_a.keys() | layers_b.keys()):
        label = names[layer]

        # A layer that one file lacks is compared against an empty one.
        indexes = []
        for layers, layout, path in ((layers_a, layout_a, arguments.first), (layers_b, layout_b, arguments.second)):
            if (layer, datatype) in layers:
                indexes.append(layers[(layer, datatype)])
            else:
                failures.append(f"{label} {layer}/{datatype} is missing from {path}")
                indexes.append(layout.layer(layer, datatype))
        count, area = xor_layer((layout_a, top_a, indexes[0]), (layout_b, top_b, indexes[1]), label, arguments.threads)
        print(f"{label:<16} {f'{layer}/{datatype}':>7} {count:>9} {area:>12.4f}")
        if count:
            failures.append(f"{label} {layer}/{datatype} differs in {count} polygons, {area:.4f} um2")

    print(f"time: {time.time() - start:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print("base xor: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
