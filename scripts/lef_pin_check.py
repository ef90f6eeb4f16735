#!/usr/bin/env python3
"""Checks the block's LEF abstract against its netlist ports, the pin edges of the specification and the L outline."""

import argparse
import re
import sys
from collections import defaultdict

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
CLOSED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CHIP_LAYER = "TopMetal2"
# A closed layer may leave open only this far round its pins, in um
PIN_CLEARANCE = 2.0
TOLERANCE = 0.001

# Specification, section Floorplan: edge, layer and reach from the notch's inner corner in um
EDGE_RULES = (
    (re.compile(r"(rec[0-3]_\w+|rbk_\w+|rx_clk|rx_rst_n)$"), "west", "Metal3", None),
    (re.compile(r"(clk|rst_n|tim_\w+)$"), "notch_west", "Metal3", 255.0),
    (re.compile(r"veto_\w+$"), "notch_south", "Metal2", 150.0),
    (re.compile(r"(test_mode|scan_en|scan_in|scan_out)$"), "south_west_half", "Metal2", None),
)
# West edge stretches from north to south
WEST_ORDER = (("rec0_",), ("rec1_",), ("rbk_", "rx_clk", "rx_rst_n"), ("rec2_",), ("rec3_",))

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;")


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def read_netlist_ports(path, top):
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            match = DECLARATION.match(line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction.upper()
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
    if not inside:
        raise SystemExit(f"FAIL netlist: no module {top} in {path}")
    return ports


def read_lef(path, top):
    pins = {}
    obstructions = defaultdict(list)
    size = None
    section = None
    pin = None
    layer = None
    found = False
    with open(path) as lef:
        for raw in lef:
            words = raw.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                found = words[1] == top
                section = "macro" if found else None
            elif not found:
                continue
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and section == "macro":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and len(words) > 1 and section == "pin":
                section = "macro"
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = "macro"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[-4:])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    obstructions[layer].append(box)
            elif keyword == "POLYGON":
                raise SystemExit(f"FAIL lef: polygons are not read, in {path}")
    if size is None:
        raise SystemExit(f"FAIL lef: no macro {top} in {path}")
    return size, pins, obstructions


def read_outline(path):
    scale = None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                break
        else:
            raise SystemExit(f"FAIL def: no DIEAREA in {path}")
    if scale is None:
        raise SystemExit(f"FAIL def: no UNITS before DIEAREA in {path}")
    points = [(numbers[index] / scale, numbers[index + 1] / scale) for index in range(0, len(numbers), 2)]
    if len(points) != 6:
        raise SystemExit(f"FAIL def: the die is not an L ({len(points)} points)")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in points if x not in (box[0], box[2]) and y not in (box[1], box[3])]
    if len(inner) != 1:
        raise SystemExit("FAIL def: no single inner corner of the notch")
    return box, inner[0]


def near(first, second):
    return abs(first - second) <= TOLERANCE


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > TOLERANCE and height > TOLERANCE else 0.0


def inside(box, outline):
    return any(box[0] >= area[0] - TOLERANCE and box[1] >= area[1] - TOLERANCE
               and box[2] <= area[2] + TOLERANCE and box[3] <= area[3] + TOLERANCE for area in outline)


def edge_of(box, die, corner):
    """The outline edge that a pin shape touches, or None."""
    x_min, y_min, x_max, y_max = box
    notch_x, notch_y = corner
    if near(x_min, die[0]):
        return "west"
    if near(y_min, die[1]):
        return "south_west_half" if x_max <= notch_x + TOLERANCE else "south_east_half"
    if near(x_max, die[2]):
        return "east"
    if near(y_max, die[3]):
        return "north"
    if near(x_max, notch_x) and y_min >= notch_y - TOLERANCE:
        return "notch_west"
    if near(y_max, notch_y) and x_min >= notch_x - TOLERANCE:
        return "notch_south"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="design", required=True, help="DEF of the layout, for the die outline")
    parser.add_argument("--top", default="monohull")
    arguments = parser.parse_args()

    ports = read_netlist_ports(arguments.netlist, arguments.top)
    size, pins, obstructions = read_lef(arguments.lef, arguments.top)
    die, corner = read_outline(arguments.design)
    outline = [(die[0], die[1], corner[0], die[3]), (corner[0], die[1], die[2], corner[1])]
    outline_area = sum((area[2] - area[0]) * (area[3] - area[1]) for area in outline)
    results = []

    def check(name, faults, summary):
        results.append(not faults)
        print(f"{'PASS' if not faults else 'FAIL'} {name}: {summary}")
        for fault in faults[:20]:
            print(f"      {fault}")
        if len(faults) > 20:
            print(f"      and {len(faults) - 20} more")

    # Ports against pins
    faults = [f"port {name} has no pin" for name in sorted(ports) if name not in pins]
    faults += [f"pin {name} is no port and no supply" for name in sorted(pins) if name not in ports and name not in SUPPLY_PINS]
    faults += [f"pin {name} has no shape" for name in sorted(pins) if not pins[name]["shapes"]]
    check("ports", faults, f"{len(ports)} netlist ports, {len(pins)} LEF pins")

    faults = [f"{name} is {direction} in the netlist and {pins[name]['direction']} in the LEF"
              for name, direction in sorted(ports.items()) if name in pins and pins[name]["direction"] != direction]
    check("directions", faults, f"{len(ports)} ports compared")

    # Supply pins
    faults = []
    for name, use in SUPPLY_PINS.items():
        if name not in pins:
            faults.append(f"no supply pin {name}")
            continue
        if pins[name]["use"] != use:
            faults.append(f"{name} is USE {pins[name]['use']}, not {use}")
        faults += [f"{name} has a shape on {layer}" for layer, _ in pins[name]["shapes"] if layer != SUPPLY_LAYER]
    shapes = {name: len(pins[name]["shapes"]) for name in SUPPLY_PINS if name in pins}
    check("supplies", faults, f"shapes on {SUPPLY_LAYER}: {', '.join(f'{name} {count}' for name, count in shapes.items())}")

    # Outline
    faults = []
    if not (near(size[0], die[2] - die[0]) and near(size[1], die[3] - die[1])):
        faults.append(f"SIZE {size[0]} BY {size[1]} against a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
    overlap = obstructions.get("OVERLAP", [])
    overlap_total = sum(overlap_area(box, box) for box in overlap)
    if not overlap or not all(inside(box, outline) for box in overlap) or not near(overlap_total, outline_area):
        faults.append(f"the overlap layer covers {overlap_total:.0f} um2 of the L's {outline_area:.0f} um2")
    check("outline", faults, f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, notch corner at "
          f"({corner[0]:.2f}, {corner[1]:.2f})")

    # Obstructions
    faults = []
    covered = {}
    for layer in CLOSED_LAYERS:
        boxes = obstructions.get(layer, [])
        covered[layer] = sum(overlap_area(box, box) for box in boxes)
        clearance = sum((box[2] - box[0] + 2 * PIN_CLEARANCE) * (box[3] - box[1] + 2 * PIN_CLEARANCE)
                        for pin in pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer)
        if covered[layer] < outline_area - clearance or covered[layer] > outline_area + TOLERANCE:
            faults.append(f"{layer} obstructions cover {covered[layer] / outline_area:.2%} of the L, "
                          f"and the pins with {PIN_CLEARANCE} um round them {clearance / outline_area:.2%}")
        faults += [f"{layer} obstruction {box} leaves the L" for box in boxes if not inside(box, outline)]
    if obstructions.get(CHIP_LAYER):
        faults.append(f"{len(obstructions[CHIP_LAYER])} obstructions on {CHIP_LAYER}, which belongs to the chip")
    for name, pin in sorted(pins.items()):
        for layer, shape in pin["shapes"]:
            if any(overlap_area(shape, box) > 0 for box in obstructions.get(layer, [])):
                faults.append(f"pin {name} lies under an obstruction on {layer}")
    check("obstructions", faults, ", ".join(f"{layer} {covered[layer] / outline_area:.2%}" for layer in CLOSED_LAYERS)
          + f" of the L, none on {CHIP_LAYER}")

    # Edges and layers
    faults = []
    placed = {}
    for name in sorted(ports):
        if name not in pins:
            continue
        rule = next((rule for rule in EDGE_RULES if rule[0].match(base_name(name))), None)
        if rule is None:
            faults.append(f"{name} has no edge in the specification")
            continue
        _, edge, layer, reach = rule
        for shape_layer, box in pins[name]["shapes"]:
            found = edge_of(box, die, corner)
            if found != edge:
                faults.append(f"{name} is on the {found or 'inside'} edge, not {edge}")
            if shape_layer != layer:
                faults.append(f"{name} is on {shape_layer}, not {layer}")
            if not inside(box, outline):
                faults.append(f"{name} leaves the outline")
            if reach is not None:
                distance = box[3] - corner[1] if edge == "notch_west" else box[2] - corner[0]
                if distance > reach + TOLERANCE:
                    faults.append(f"{name} is {distance:.2f} um from the inner corner, beyond {reach:.0f}")
            placed[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, found)
    check("edges", faults, f"{len(placed)} signal pins on their edges and layers")

    # Order along the edges
    faults = []
    stretches = []
    for prefixes in WEST_ORDER:
        ys = [y for name, (_, y, _) in placed.items() if base_name(name).startswith(prefixes)]
        stretches.append((prefixes[0], min(ys, default=None), max(ys, default=None)))
    for (upper, low, _), (lower, _, high) in zip(stretches, stretches[1:]):
        if low is None or high is None or high >= low:
            faults.append(f"west edge: {upper} does not stand wholly north of {lower}")
    notch_pins = sorted((y, name) for name, (_, y, edge) in placed.items() if edge == "notch_west")
    if notch_pins and notch_pins[0][1] != "clk":
        faults.append(f"notch west edge: {notch_pins[0][1]} is nearest to the inner corner, not clk")
    south = [name for _, name in sorted((x, name) for name, (x, _, _) in placed.items() if re.match(r"scan_(in|out)\[", name))]
    for index, name in enumerate(south):
        twin = name.replace("scan_in", "scan_out") if name.startswith("scan_in") else name.replace("scan_out", "scan_in")
        if twin not in south or abs(south.index(twin) - index) != 1:
            faults.append(f"south edge: {name} does not stand beside {twin}")
    check("order", faults, "west streams north to south, clk nearest the inner corner, scan pairs side by side")

    passed = sum(results)
    print(f"LEF pin check: {passed} of {len(results)} checks pass")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
