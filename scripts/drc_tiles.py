#!/usr/bin/env python3
"""Runs the kit's maximal KLayout DRC deck over a whole GDS in tiles, and fails on any marker.

The maximal deck holds the kit's extra rules, those beyond its main deck (ihp-sg13g2.drc), which the
sign-off's drc check runs over the whole die. Each tile is cut out of the GDS with a margin around it,
and the deck checks the cut in a KLayout process of one thread, several tiles at a time, with the
switches that the kit's run_drc.py gives it (density left to the fill flow). A marker is judged by
its part that lies more than EDGE um inside the border of the cut: cutting leaves edges at that
border that break rules of their own, within the deck's widest reach of it (5 um, leaving out the
pad and seal rules, whose shapes a block does not draw), so a marker with no such part is left out. A marker counts in the tile whose core holds the centre of that part. With MARGIN
(12 um) larger than EDGE (5.5 um) plus that reach, every real marker counts in at least one tile; one
that crosses a core's edge may count in both tiles.

Exit status: 0 with no marker, 1 with markers, 2 where a tile could not be checked.
"""

import argparse
import concurrent.futures
import json
import os
import pathlib
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

DECK = "sg13g2_maximal"
# The switches that the kit's run_drc.py passes to its decks, with density off and one thread
SWITCHES = {"threads": "1", "run_mode": "deep", "precheck_drc": "false", "disable_extra_rules": "false",
            "no_feol": "false", "no_beol": "false", "no_offgrid": "false", "no_angle": "false",
            "density_sanity": "false", "density": "false", "no_forbidden": "false", "no_pin": "false",
            "no_recommended": "false"}
# The deck's widest reach, pad and seal rules left out, in um
REACH = 5.0


def cut_tiles(gds, top_name, tile, margin, out, window):
    """Writes one GDS for each tile whose cut holds shapes; returns the tiles with their boxes in um."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        raise SystemExit(f"drc_tiles: no cell {top_name} in {gds}")
    extent = top.dbbox()
    tiles = []
    columns = max(1, int(-(-(extent.width() - 1e-6) // tile)))
    rows = max(1, int(-(-(extent.height() - 1e-6) // tile)))
    for row in range(rows):
        for column in range(columns):
            x0 = extent.left + column * tile
            y0 = extent.bottom + row * tile
            core = db.DBox(x0, y0, min(x0 + tile, extent.right), min(y0 + tile, extent.top))
            if window is not None and not core.overlaps(window):
                continue
            cut = core.enlarged(margin, margin)
            if not any(not top.begin_shapes_rec_overlapping(index, cut.to_itype(layout.dbu)).at_end()
                       for index in layout.layer_indexes()):
                continue
            name = f"tile_{row:02d}_{column:02d}"
            clipped = layout.clip(top.cell_index(), cut.to_itype(layout.dbu))
            layout.cell(clipped).name = name
            options = db.SaveLayoutOptions()
            options.add_cell(clipped)
            path = out / f"{name}.gds"
            layout.update()
            layout.write(str(path), options)
            layout.prune_cell(clipped, -1)
            tiles.append({"name": name, "core": [core.left, core.bottom, core.right, core.top],
                          "cut": [cut.left, cut.bottom, cut.right, cut.top], "gds": str(path)})
    return tiles


def run_tile(entry, drc, out):
    """Runs the maximal deck on one tile; returns the entry with its report, or with an error."""
    run_dir = out / entry["name"]
    run_dir.mkdir(parents=True, exist_ok=True)
    report = run_dir / f"{entry['name']}_{DECK}.lyrdb"
    switches = dict(SWITCHES, drc_json_default=drc / "rule_decks" / "sg13g2_tech_default.json",
                    drc_json=drc.parent.parent / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json",
                    topcell=entry["name"], input=entry["gds"], report=report,
                    log=run_dir / f"{entry['name']}_{DECK}.log", tables=DECK)
    command = ["klayout", "-b", "-r", str(drc / "rule_decks" / f"{DECK}.drc")]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]
    start = time.monotonic()
    with open(run_dir / "run.log", "w") as log:
        process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
    entry = dict(entry, seconds=round(time.monotonic() - start, 1), status=process.returncode, report=str(report))
    if process.returncode != 0 or not report.is_file():
        written = "written" if report.is_file() else "missing"
        entry["error"] = f"deck ended with exit {process.returncode}, report {written} ({run_dir / 'run.log'})"
    return entry


def marker_boxes(report):
    """Yields (rule, box in um in the tile's top cell) for every placement of every marker of a report.

    In deep mode the deck reports a marker in the cell where it finds it, with that cell's references
    up to the top, so a marker in a cell placed several times yields a box for each placement."""
    database = rdb.ReportDatabase()
    database.load(report)
    placements = {}

    def placed(cell_id, depth=0):
        if cell_id in placements:
            return placements[cell_id]
        if depth > 64:
            raise ValueError(f"{report}: cell references nested deeper than 64")
        cell = database.cell_by_id(cell_id)
        if cell is None:
            raise ValueError(f"{report}: marker in cell {cell_id}, which the report does not hold")
        references = list(cell.each_reference())
        if not references:
            found = [db.DCplxTrans()]
        else:
            found = [above * reference.trans for reference in references
                     for above in placed(reference.parent_cell_id, depth + 1)]
        placements[cell_id] = found
        return found

    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        values = list(item.each_value())
        if not values:
            raise ValueError(f"{report}: marker of {rule} without a shape")
        for value in values:
            if value.is_box():
                box = value.box()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            else:
                raise ValueError(f"{report}: marker of {rule} with a value that is not a shape: {value}")
            for trans in placed(item.cell_id()):
                yield rule, box.transformed(trans)


def judge(entry, edge):
    """Splits a tile's markers into those that count and those at the border of its cut."""
    cx0, cy0, cx1, cy1 = entry["core"]
    kx0, ky0, kx1, ky1 = entry["cut"]
    counted, at_border, seen = [], 0, set()
    for rule, box in marker_boxes(entry["report"]):
        # The deck may report one marker both in the cell whose shapes it involves and in the top
        key = (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
        if key in seen:
            continue
        seen.add(key)
        # The part of the marker that lies clear of the cut's border
        x0, y0 = max(box.left, kx0 + edge), max(box.bottom, ky0 + edge)
        x1, y1 = min(box.right, kx1 - edge), min(box.top, ky1 - edge)
        if x0 > x1 or y0 > y1:
            at_border += 1
            continue
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        if cx0 <= x < cx1 and cy0 <= y < cy1:
            counted.append({"rule": rule, "box": [round(box.left, 3), round(box.bottom, 3),
                                                  round(box.right, 3), round(box.top, 3)]})
    return counted, at_border


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("--top", default="", help="top cell (default: the GDS's only top cell)")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the tiles and reports")
    parser.add_argument("--tile", type=float, default=400.0, help="tile core in um")
    parser.add_argument("--margin", type=float, default=12.0, help="cut around each core in um")
    parser.add_argument("--edge", type=float, default=5.5, help="markers this close to a cut's border are left out")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--window", default="", help="x0,y0,x1,y1 in um: only the tiles that overlap it")
    parser.add_argument("--drc", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
                        / "ihp-sg13g2/libs.tech/klayout/tech/drc", help="the kit's KLayout DRC folder")
    args = parser.parse_args()
    if not (args.drc / "rule_decks" / f"{DECK}.drc").is_file():
        print(f"drc_tiles: FAIL, no {DECK}.drc in {args.drc / 'rule_decks'}")
        return 2
    if args.margin <= args.edge + REACH:
        print(f"drc_tiles: FAIL, margin {args.margin} um must exceed edge {args.edge} um plus the {REACH} um reach")
        return 2
    window = None
    if args.window:
        window = db.DBox(*[float(value) for value in args.window.split(",")])
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    tiles = cut_tiles(args.gds, args.top, args.tile, args.margin, args.out, window)
    if not tiles:
        print(f"drc_tiles: FAIL, no shapes in {args.gds}")
        return 2
    print(f"drc_tiles: {args.gds}: {len(tiles)} tiles of {args.tile:g} um with {args.margin:g} um margins, "
          f"cut in {time.monotonic() - start:.0f} s", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(lambda entry: run_tile(entry, args.drc, args.out), tiles))
    errors = [entry for entry in done if "error" in entry]
    counted, at_border = [], 0
    for entry in done:
        if "error" in entry:
            continue
        try:
            markers, border = judge(entry, args.edge)
        except (ValueError, OSError, RuntimeError) as problem:
            entry["error"] = str(problem)
            errors.append(entry)
            continue
        entry["markers"] = len(markers)
        entry["at_border"] = border
        counted += [dict(marker, tile=entry["name"]) for marker in markers]
        at_border += border
    (args.out / "summary.json").write_text(json.dumps({"tiles": done, "markers": counted}, indent=1))
    rules = {}
    for marker in counted:
        rules.setdefault(marker["rule"], []).append(marker["box"])
    for rule, boxes in sorted(rules.items()):
        places = "; ".join(f"({(b[0] + b[2]) / 2:.3f}, {(b[1] + b[3]) / 2:.3f})" for b in boxes[:5])
        more = f" and {len(boxes) - 5} more" if len(boxes) > 5 else ""
        print(f"drc_tiles: {rule}: {len(boxes)} markers at {places}{more} um")
    for entry in errors:
        print(f"drc_tiles: {entry['name']}: {entry['error']}")
    slowest = max(entry.get("seconds", 0) for entry in done)
    scope = f" in window {args.window}" if window is not None else ""
    print(f"drc_tiles: {len(done) - len(errors)} of {len(tiles)} tiles{scope} checked with {DECK}.drc, "
          f"{len(counted)} markers counted, {at_border} at cut borders left out, "
          f"slowest tile {slowest:.0f} s, {time.monotonic() - start:.0f} s in all")
    if errors:
        print("drc_tiles: FAIL, tiles not checked")
        return 2
    if counted:
        print("drc_tiles: FAIL")
        return 1
    print("drc_tiles: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
