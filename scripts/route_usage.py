#!/usr/bin/env python3
"""Track use of the detailed route by gcell, layer and part of the floorplan.

Reads a routed DEF and measures, in each 7.2 um gcell, the wire length that each layer
carries in its own direction, in tracks (length over the gcell's side), as a share of
the layer's tracks there (15 on the vertical layers, 17 on the horizontal ones). Nets
whose wires all lie in one gcell count as local. The gcells are sorted into parts of
the floorplan from the DEF's macros and the source select band's region: channel rows,
channel mouths, the column gap, over the macros, the band, and the other rows. For each
part and layer it prints the mean and the 95th and 99th percentiles of local and other
use, and the largest total, so that the global route's capacity cuts can be set beside
what the detailed router used. With --channels it prints instead, for each channel and column,
the most wires that cross one line across the channel, on Metal3 and Metal5 and with Metal1, beside
the tracks that Metal3 and Metal5 give there.
"""

import argparse
import re
import sys
from collections import defaultdict

GCELL = 7.2
TRACKS = {"Metal1": 17, "Metal2": 15, "Metal3": 17, "Metal4": 15, "Metal5": 17}
DIRECTION = {"Metal1": "H", "Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H"}
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
STRIP = (784.48, 118.78)  # the SRAM's width and height in um, from its abstract
MOUTH_WEST = 200.0
MOUTH_EAST = 100.0
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(Metal\d|TopMetal\d)|\b(NEW|ROUTED)\b")


def read_def(path):
    """Returns the DEF's units, macro boxes, band box and each net's routed segments."""
    units, macros, band, nets = None, [], None, []
    section = None
    text = []
    with open(path) as file:
        for line in file:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if re.match(r"(COMPONENTS|NETS|REGIONS) ", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                if section == "NETS" and text:
                    nets.append(segments("".join(text)))
                section = None
                text = []
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*- \S+ (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and found.group(1) == SRAM:
                    macros.append((int(found.group(2)), int(found.group(3)), found.group(4)))
            elif section == "REGIONS":
                found = re.match(r"\s*- source_select \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    band = tuple(int(value) for value in found.groups())
            elif section == "NETS":
                if line.lstrip().startswith("- ") and text:
                    nets.append(segments("".join(text)))
                    text = []
                text.append(line)
    if units is None or not macros or band is None or not nets:
        raise ValueError(f"{path}: missing units, macros, the source_select region or routed nets")
    return units, macros, band, nets


def segments(text):
    start = text.find("+ ROUTED")
    if start < 0:
        return []
    found, layer, last = [], None, None
    for match in POINT.finditer(text[start:]):
        if match.group(3):
            layer = match.group(3)
        elif match.group(4):
            last = None
        elif match.group(1) is not None and layer in TRACKS:
            try:
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
            except (TypeError, ValueError):
                continue
            if last is not None:
                found.append((layer, last[0], last[1], x, y))
            last = (x, y)
    return found


def measure(nets, units):
    size = round(GCELL * units)
    local, other = defaultdict(float), defaultdict(float)
    for net in nets:
        if not net:
            continue
        columns = {value // size for _, x0, _, x1, _ in net for value in (x0, x1)}
        rows = {value // size for _, _, y0, _, y1 in net for value in (y0, y1)}
        usage = local if len(columns) == 1 and len(rows) == 1 else other
        for layer, x0, y0, x1, y1 in net:
            horizontal = y0 == y1 and x0 != x1
            vertical = x0 == x1 and y0 != y1
            if not (horizontal and DIRECTION[layer] == "H" or vertical and DIRECTION[layer] == "V"):
                continue
            low, high = sorted((x0, x1) if horizontal else (y0, y1))
            for step in range(low // size, high // size + 1):
                length = min(high, (step + 1) * size) - max(low, step * size)
                if length > 0:
                    key = (layer, step, y0 // size) if horizontal else (layer, x0 // size, step)
                    usage[key] += length / size
    return local, other


def parts(macros, band, units):
    """A function from a gcell's middle in um to the part of the floorplan it lies in."""
    lows = sorted({x for x, _, _ in macros})
    west_x, east_x = lows[0] / units, lows[-1] / units
    gap_west = west_x + STRIP[0]
    # Channels lie between each flipped strip (FS) and the upright one (N) above it.
    column = sorted((y / units, orient) for x, y, orient in macros if x == lows[0])
    channels = [(low + STRIP[1], high) for (low, low_orient), (high, high_orient) in zip(column, column[1:])
                if low_orient == "FS" and high_orient == "N"]
    if len(channels) != 4:
        raise ValueError(f"found {len(channels)} channels in the west column, expected 4")
    block_top = column[-1][0] + STRIP[1]
    band_box = [value / units for value in band]

    def part(x, y):
        if x >= west_x and y <= block_top:
            if gap_west <= x < east_x:
                return "gap"
            for bottom, top in channels:
                if bottom < y < top:
                    if x < west_x + MOUTH_WEST or east_x <= x < east_x + MOUTH_EAST:
                        return "mouth"
                    return "channel"
            return "macro"
        if band_box[0] <= x < band_box[2] and band_box[1] <= y < band_box[3]:
            return "band"
        return "rows"

    return part


def channel_cross_sections(macros, nets, units):
    """Yields each channel and column with its widest crossing: x, Metal3 and Metal5 wires, all wires, tracks."""
    lows = sorted({x for x, _, _ in macros})
    column = sorted((y / units, orient) for x, y, orient in macros if x == lows[0])
    channels = [(low + STRIP[1], high) for (low, low_orient), (high, high_orient) in zip(column, column[1:])
                if low_orient == "FS" and high_orient == "N"]
    if len(channels) != 4:
        raise ValueError(f"found {len(channels)} channels in the west column, expected 4")
    starts = [lows[0] / units, lows[-1] / units]
    for index, (bottom, top) in enumerate(channels):
        steps = defaultdict(lambda: defaultdict(int))
        for net in nets:
            for layer, x0, y0, x1, y1 in net:
                if y0 != y1 or layer not in ("Metal1", "Metal3", "Metal5") or not bottom < y0 / units < top:
                    continue
                low, high = sorted((x0 / units, x1 / units))
                steps[layer][int(low) + 1] += 1
                steps[layer][int(high) + 1] -= 1
        for name, start in zip(("west", "east"), starts):
            best = (0, 0, 0)
            counts = {layer: 0 for layer in ("Metal1", "Metal3", "Metal5")}
            for x in range(int(start) + 1, int(start + STRIP[0])):
                for layer in counts:
                    counts[layer] += steps[layer].get(x, 0) if x > int(start) + 1 else sum(
                        value for key, value in steps[layer].items() if key <= x)
                upper = counts["Metal3"] + counts["Metal5"]
                if upper > best[1]:
                    best = (x, upper, upper + counts["Metal1"])
            yield index, name, top - bottom, best, 2 * int((top - bottom) / 0.42)


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--channels", action="store_true", help="widest crossing of each channel instead")
    args = parser.parse_args()
    try:
        units, macros, band, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"route usage: {error}", file=sys.stderr)
        return 1
    if args.channels:
        try:
            print("channel column height_um x_um metal3_metal5 with_metal1 tracks share")
            for index, name, height, (x, upper, every), tracks in channel_cross_sections(macros, nets, units):
                print(f"{index} {name} {height:.2f} {x} {upper} {every} {tracks} {upper / tracks:.2f}")
        except ValueError as error:
            print(f"route usage: {error}", file=sys.stderr)
            return 1
        return 0
    try:
        part = parts(macros, band, units)
    except ValueError as error:
        print(f"route usage: {error}", file=sys.stderr)
        return 1
    local, other = measure(nets, units)
    cells = {key[1:] for key in list(local) + list(other)}
    table = defaultdict(list)
    for column, row in cells:
        where = part((column + 0.5) * GCELL, (row + 0.5) * GCELL)
        for layer in TRACKS:
            table[(where, layer)].append((local.get((layer, column, row), 0.0) / TRACKS[layer],
                                          other.get((layer, column, row), 0.0) / TRACKS[layer]))
    print(f"route usage: {sum(1 for net in nets if net)} routed nets, {len(cells)} gcells with wires")
    print("part     layer   gcells  local mean p95 p99   other mean p95 p99   total p99 max")
    for where in ("rows", "band", "channel", "mouth", "gap", "macro"):
        for layer in TRACKS:
            values = table.get((where, layer))
            if not values:
                continue
            mine = [a for a, _ in values]
            theirs = [b for _, b in values]
            total = [a + b for a, b in values]
            print(f"{where:8s} {layer}  {len(values):7d}  {sum(mine) / len(mine):4.2f} {percentile(mine, .95):4.2f} "
                  f"{percentile(mine, .99):4.2f}   {sum(theirs) / len(theirs):4.2f} {percentile(theirs, .95):4.2f} "
                  f"{percentile(theirs, .99):4.2f}   {percentile(total, .99):4.2f} {max(total):4.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
