#!/usr/bin/env python3
"""Adds active and metal fill to the block's GDS on the layers that miss the kit's minimum density."""

import argparse
import sys
import time
from dataclasses import dataclass

import klayout.db as db

# Kit layers, as named in sg13g2.lyp
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
PSD = (14, 0)
NSD_BLOCK = (7, 21)
SALBLOCK = (28, 0)
TRANS = (26, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
PWELL_BLOCK = (46, 21)
NO_METAL_FILLER = (160, 0)
CELL_OUTLINE = (189, 4)
PR_BOUNDARY = (189, 0)
PIN = 2
NOFILL = 23
SLIT = 24


@dataclass
class FillLayer:
    name: str
    layer: int
    minimum: float
    window_minimum: float
    maximum: float
    target: float
    width: float
    height: float
    gap: float
    row_pitch: float
    row_offset: float
    keepouts: tuple
    over_cells: bool
    over_macros: bool


# Limits from the kit's density deck, shapes and spacings from its filler rules (AFil, GFil, MFil,
# TM1Fil). Each keep-out is a layer and the spacing that the filler keeps from it, in um.
# Metal1 filler sits between the rails of the 3.78 um rows, 0.42 um from any drawn Metal1.
# Fill on Metal2 to Metal5 keeps 0.8 um from drawn metal, about twice the rule, to keep its
# coupling to signal wires small, since the extracted parasitics do not include it.
ROW = 3.78
ACTIV_KEEPOUTS = ((ACTIV, 0.42), (CONT, 1.1), (GATPOLY, 1.1), (NWELL, 1.0), (NBULAY, 1.0), (PSD, 1.0),
                  (TRANS, 1.0), (PWELL_BLOCK, 1.5), ((1, NOFILL), 0.0))
GATPOLY_KEEPOUTS = ((ACTIV, 1.1), (CONT, 1.1), (GATPOLY, 1.1), (PSD, 1.1), (NSD_BLOCK, 1.1), (SALBLOCK, 1.1),
                    (NWELL, 1.1), (NBULAY, 1.1), (TRANS, 1.1), ((1, 22), 1.1), ((5, NOFILL), 0.0))
METAL1_KEEPOUTS = ((PIN, 0.42), (0, 0.42), (NOFILL, 0.0), (SLIT, 0.0), (TRANS, 1.0), (NO_METAL_FILLER, 0.0))
METAL_KEEPOUTS = ((PIN, 0.8), (0, 0.8), (NOFILL, 0.0), (SLIT, 0.0), (TRANS, 1.0), (NO_METAL_FILLER, 0.0))
TOP_METAL_KEEPOUTS = ((PIN, 3.05), (0, 3.05), (NOFILL, 0.0), (SLIT, 0.0), (TRANS, 4.9), (NO_METAL_FILLER, 0.0))
LAYERS = [
    FillLayer("Activ", 1, 0.35, 0.25, 0.55, 0.40, 3.4, 3.4, 1.6, 5.0, 0.0, ACTIV_KEEPOUTS, False, False),
    FillLayer("GatPoly", 5, 0.15, 0.0, 1.0, 0.18, 5.0, 1.4, 5.0, 2.5, 0.0, GATPOLY_KEEPOUTS, False, False),
    FillLayer("Metal1", 8, 0.35, 0.25, 0.60, 0.40, 1.0, 2.0, 0.42, ROW, 0.89, METAL1_KEEPOUTS, True, False),
    FillLayer("Metal2", 10, 0.35, 0.25, 0.60, 0.40, 2.0, 2.0, 0.8, 2.8, 0.0, METAL_KEEPOUTS, True, False),
    FillLayer("Metal3", 30, 0.35, 0.25, 0.60, 0.40, 2.0, 2.0, 0.8, 2.8, 0.0, METAL_KEEPOUTS, True, False),
    FillLayer("Metal4", 50, 0.35, 0.25, 0.60, 0.40, 2.0, 2.0, 0.8, 2.8, 0.0, METAL_KEEPOUTS, True, False),
    FillLayer("Metal5", 67, 0.35, 0.25, 0.60, 0.40, 2.0, 2.0, 0.8, 2.8, 0.0, METAL_KEEPOUTS, True, True),
    FillLayer("TopMetal1", 126, 0.25, 0.0, 0.70, 0.30, 5.0, 10.0, 3.05, 13.05, 0.0, TOP_METAL_KEEPOUTS, True, True),
]
# TopMetal2 belongs to the chip, so it gets no fill here.
# Datatype 22 is each layer's filler (Activ.filler 1/22, Metal1.filler 8/22, TopMetal1.filler
# 126/22 and so on in sg13g2.lyp), which LVS does not extract.
FILLER = 22

WINDOW = 800.0
WINDOW_STEP = 400.0
# Fill keeps this far inside the die edge, half the TopMetal1 filler spacing.
EDGE_MARGIN = 1.5
GRID = 0.005
MACRO_CELLS = "RM_IHPSG13_*"


def die_outline(layout, top):
    """The die, from the outline that the router writes into the top cell."""
    shapes = db.Region(top.shapes(layout.layer(*CELL_OUTLINE)))
    if shapes.is_empty():
        sys.exit(f"fill: no outline on {CELL_OUTLINE} in {top.name}")
    return max(shapes.each(), key=lambda polygon: polygon.area())


def snap(value):
    return round(round(value / GRID) * GRID, 6)


class TileSums(db.TileOutputReceiver):
    """Collects one number per tile."""

    def __init__(self, size):
        self.size = size
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        key = (int(round(tile.left * dbu / self.size)), int(round(tile.bottom * dbu / self.size)))
        self.values[key] = float(obj) * dbu * dbu


def measure(layout, top, layer, outline, tile, threads):
    """Drawn and filler area of one layer and the outline's area, per tile."""
    processor = db.TilingProcessor()
    processor.input("drawn", layout, top.cell_index(), layout.layer(layer, 0))
    processor.input("filler", layout, top.cell_index(), layout.layer(layer, FILLER))
    processor.input("outline", outline)
    processor.dbu = layout.dbu
    processor.frame = outline.bbox().to_dtype(layout.dbu)
    processor.tile_size(tile, tile)
    processor.tile_origin(0, 0)
    processor.threads = threads
    covered = TileSums(tile)
    available = TileSums(tile)
    processor.output("covered", covered)
    processor.output("available", available)
    processor.queue("var inside = _tile & outline; "
                    "_output(covered, ((drawn + filler) & inside).area); "
                    "_output(available, inside.area)")
    processor.execute(f"measure layer {layer}")
    return covered.values, available.values


def windows(covered, available, tile, columns, rows):
    """Density of each window, from the tile sums, with the last windows flush with the top and right."""
    span = int(WINDOW / tile)
    step = int(WINDOW_STEP / tile)
    starts_x = sorted(set(list(range(0, max(columns - span, 0) + 1, step)) + [max(columns - span, 0)]))
    starts_y = sorted(set(list(range(0, max(rows - span, 0) + 1, step)) + [max(rows - span, 0)]))
    result = {}
    for x0 in starts_x:
        for y0 in starts_y:
            keys = [(ix, iy) for ix in range(x0, x0 + span) for iy in range(y0, y0 + span)]
            area = sum(available.get(key, 0.0) for key in keys)
            if area > 0:
                result[(x0, y0)] = sum(covered.get(key, 0.0) for key in keys) / area
    return result


def density_table(layout, top, outline, tile, threads, label):
    """Global and windowed density of every fill layer over the die outline."""
    outline_region = db.Region(outline)
    bbox = outline.bbox().to_dtype(layout.dbu)
    columns = int(-(-bbox.width() // tile))
    rows = int(-(-bbox.height() // tile))
    table = {}
    for spec in LAYERS:
        covered, available = measure(layout, top, spec.layer, outline_region, tile, threads)
        total = sum(available.values())
        overall = sum(covered.values()) / total
        window = windows(covered, available, tile, columns, rows)
        table[spec.name] = (overall, min(window.values()), max(window.values()), covered, available)
        print(f"{label}: {spec.name:10s} {100 * overall:6.2f}% global (at least {100 * spec.minimum:.0f}%, "
              f"at most {100 * spec.maximum:.0f}%), windows {100 * min(window.values()):6.2f}% to "
              f"{100 * max(window.values()):6.2f}% (at least {100 * spec.window_minimum:.0f}%)")
    return table


def free_region(layout, top, spec, macros, fill_area, threads):
    """Area open to a layer's filler, tile by tile: the fill area less every keep-out grown by its spacing."""
    dbu = layout.dbu
    widest = max(int(round(spacing / dbu)) for _, spacing in spec.keepouts)

    # Open area before spacing: the SRAMs' outlines grown by the widest spacing stand in for their
    # contents, and the front-end layers stay outside every cell.
    open_area = fill_area.dup()
    if not spec.over_macros:
        open_area -= macros.sized(widest)
    if not spec.over_cells:
        cells = top.begin_shapes_rec(layout.layer(*CELL_OUTLINE))
        cells.min_depth = 1
        open_area -= db.Region(cells)
    search = open_area.sized(widest)

    processor = db.TilingProcessor()
    names = []
    for index, (layer, spacing) in enumerate(spec.keepouts):
        number, datatype = layer if isinstance(layer, tuple) else (spec.layer, layer)
        name = f"keepout{index}"
        shapes = top.begin_shapes_rec(layout.layer(number, datatype))
        if not spec.over_macros:
            shapes.unselect_cells(MACRO_CELLS)
        if not spec.over_cells:
            shapes.region = search
        processor.input(name, shapes)
        names.append((name, int(round(spacing / dbu))))
    processor.input("open", open_area)
    processor.dbu = dbu
    processor.frame = fill_area.bbox().to_dtype(dbu)
    processor.tile_size(200, 200)
    processor.tile_border(5, 5)
    processor.threads = threads
    result = db.Region()
    processor.output("free", result)
    grown = " + ".join(f"{name}.sized({size})" if size else name for name, size in names)
    processor.queue(f"_output(free, (_tile & open) - ({grown}))")
    processor.execute(f"free area {spec.name}")
    return result


def fill(layout, top, spec, free):
    """Boxes of the filler pattern on a global grid inside the free area, as plain shapes in the top cell."""
    dbu = layout.dbu
    box = db.DBox(0, 0, snap(spec.width), snap(spec.height)).to_itype(dbu)
    column_step = db.DVector(snap(spec.width + spec.gap), 0).to_itype(dbu)
    row_step = db.DVector(0, snap(spec.row_pitch)).to_itype(dbu)
    origin = db.DPoint(0, snap(spec.row_offset)).to_itype(dbu)
    filler_layer = layout.layer(spec.layer, FILLER)
    pattern = layout.create_cell(f"fill_pattern_{spec.name}")
    pattern.shapes(filler_layer).insert(box)
    holder = layout.create_cell(f"fill_holder_{spec.name}")
    holder.fill_region(free, pattern.cell_index(), box, column_step, row_step, origin)

    # Fill goes into the top cell as plain shapes, so the GDS keeps the database's cells.
    shapes = db.Region(holder.begin_shapes_rec(filler_layer))
    count = shapes.count()
    area = shapes.area() * dbu * dbu
    top.shapes(filler_layer).insert(shapes)
    holder.delete()
    pattern.delete()
    return count, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="monohull")
    parser.add_argument("--tile", type=float, default=50.0, help="fill tile in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="fill only this box, in um, for trials")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    dbu = layout.dbu
    outline = die_outline(layout, top)
    print(f"fill: read {args.gds} in {time.time() - start:.0f} s, die {outline.area() * dbu * dbu / 1e6:.3f} mm2")

    # Fill area: the die less its edge margin
    fill_area = db.Region(outline).sized(-int(round(EDGE_MARGIN / dbu)))
    if args.window:
        fill_area &= db.Region(db.DBox(*args.window).to_itype(dbu))

    # SRAM outlines
    macros = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(MACRO_CELLS[:-1]):
            macros.insert(instance.bbox())
    print(f"fill: {macros.count()} SRAMs")

    before = density_table(layout, top, outline, args.tile, args.threads, "before")

    # Layers under a minimum, filled in the tiles under their target
    for spec in LAYERS:
        overall, lowest, _, covered, available = before[spec.name]
        if overall >= spec.minimum and lowest >= spec.window_minimum:
            print(f"fill: {spec.name} meets its minimum density, no fill")
            continue
        tiles = db.Region()
        for (ix, iy), area in available.items():
            if area > 0 and covered.get((ix, iy), 0.0) < spec.target * area:
                tiles.insert(db.DBox(ix * args.tile, iy * args.tile, (ix + 1) * args.tile,
                                     (iy + 1) * args.tile).to_itype(dbu))
        tiles = tiles.merged() & fill_area
        free = free_region(layout, top, spec, macros, tiles, args.threads)
        count, area = fill(layout, top, spec, free)
        print(f"fill: {spec.name} {count} shapes, {area / 1e6:.3f} mm2, "
              f"{time.time() - start:.0f} s")

    density_table(layout, top, outline, args.tile, args.threads, "after")

    # The kit's density deck takes the chip area from prBoundary, and without it from the bounding
    # box, which for the L-shaped block would count the empty notch.
    top.shapes(layout.layer(*PR_BOUNDARY)).insert(outline)

    layout.write(args.output)
    print(f"fill: wrote {args.output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
