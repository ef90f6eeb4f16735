#!/usr/bin/env python3
"""Checks the spare cells of a placed or routed DEF against the spare-cell map and the scan chains."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

MAP_HEADER = ["instance", "type", "master", "x_um", "y_um", "leaf", "chain", "position"]
SPARE_GATES = {
    "nand2": ("sg13g2_nand2_1", ("A", "B"), "Y"),
    "nor2": ("sg13g2_nor2_1", ("A", "B"), "Y"),
    "inv": ("sg13g2_inv_1", ("A",), "Y"),
    "mux2": ("sg13g2_mux2_1", ("A0", "A1", "S"), "X"),
    "a21o": ("sg13g2_a21o_1", ("A1", "A2", "B1"), "X"),
}
TYPES = (*SPARE_GATES, "flop")
FLOP_MASTER = re.compile(r"sg13g2_sdf\w+$")
NOT_COUNTED = re.compile(r"sg13g2_(fill_\w+|decap_\w+|antennanp)$")
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\w+$")
SCAN_BUFFER = re.compile(r"sg13g2_(buf|inv)_\w+$")
# Scan data may also pass the delay cells of hold repair.
CHAIN_BUFFER = re.compile(r"sg13g2_(buf_|inv_|dlygate)\w+$")
INVERTER = re.compile(r"sg13g2_(clk)?inv_\w+$")

# Output pins of the kit's standard cells and of the SRAM, from their LEF files.
# Every other signal pin there is an input, so a pin's name tells its direction.
OUTPUT_PINS = frozenset(("X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"))

# SG13G2 CoreSite, width and height in um
SITES = {"CoreSite": (0.48, 3.78)}

SQUARE = 150.0
# A cluster: two low ties, the five gates, the scan flop and a high tie, side by side
CLUSTER_WIDTH = 36.0
TOLERANCE = 0.01
LEAF_SINKS = 8
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
SCAN_IN = re.compile(r"scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]$")


def plain(name):
    """A DEF name without its escapes, as the map and the chain list may write it either way."""
    return name.replace("\\", "")


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("A_DOUT")


class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.blockages = []
        self.components = {}
        self.ports = {}
        self.net_pins = defaultdict(list)
        self.pin_net = {}
        self.constant_nets = set()

    def drivers(self, net):
        found = []
        for instance, pin in self.net_pins.get(net, ()):
            if instance == "PIN":
                if self.ports.get(pin, (None, None))[1] == "INPUT":
                    found.append((instance, pin))
            elif is_output(pin):
                found.append((instance, pin))
        return found

    def master(self, instance):
        return self.components[instance][0] if instance in self.components else None


# DEF reading
# Only the header, ROWs, hard placement BLOCKAGES, COMPONENTS, PINS and the
# connections of NETS and SPECIALNETS are read. A net's routing follows its first plus sign and is
# skipped line by line, which keeps a routed DEF of a few hundred MB to seconds.
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);\s*$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PORT = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\w+)")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
USE = re.compile(r"\+\s*USE\s+(\w+)")
CONNECTIONS_END = re.compile(r"(^|\s)[+;]")


def read_def(path):
    design = Design()
    errors = []
    section = None
    statement = ""
    net = None
    connecting = False

    def connections(text, number):
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        while index < len(tokens):
            if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
                errors.append(f"{path}:{number}: unparsed connection in net {net}: {text.strip()}")
                return
            instance, pin = tokens[index + 1], tokens[index + 2]
            if instance != "*":
                instance = plain(instance)
                pin = plain(pin) if instance == "PIN" else pin
                design.net_pins[net].append((instance, pin))
                design.pin_net[(instance, pin)] = net
            index += 4

    with open(path, encoding="utf-8", errors="replace", buffering=1 << 22) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()

            # Nets and special nets
            if section == "NETS":
                if text.startswith("- ") and not connecting and net is None:
                    fields = text.split(None, 2)
                    if len(fields) < 2:
                        errors.append(f"{path}:{number}: unparsed net: {text}")
                        continue
                    net = plain(fields[1])
                    connecting = True
                    text = fields[2] if len(fields) > 2 else ""
                elif text.startswith("END "):
                    section = None
                    continue
                if net is None:
                    if text and not text.startswith("#"):
                        errors.append(f"{path}:{number}: unparsed line in nets: {text}")
                    continue
                if connecting:
                    cut = CONNECTIONS_END.search(text)
                    connections(text[:cut.start()] if cut else text, number)
                    if cut:
                        connecting = False
                if "+ USE" in text or "+USE" in text:
                    use = USE.search(text)
                    if use and use.group(1) in ("POWER", "GROUND"):
                        design.constant_nets.add(net)
                if text.endswith(";"):
                    net = None
                    connecting = False
                continue

            # Components and pins
            if section in ("COMPONENTS", "PINS"):
                if text.startswith("END "):
                    if statement:
                        errors.append(f"{path}:{number}: unterminated statement: {statement[:80]}")
                    section = None
                    statement = ""
                    continue
                if not text or text.startswith("#"):
                    continue
                statement = f"{statement} {text}" if statement else text
                if not statement.endswith(";"):
                    continue
                if section == "COMPONENTS":
                    found = COMPONENT.match(statement)
                    if not found:
                        errors.append(f"{path}:{number}: unparsed component: {statement}")
                    else:
                        placed = PLACEMENT.search(found.group(3))
                        location = (int(placed.group(2)), int(placed.group(3))) if placed else None
                        design.components[plain(found.group(1))] = (found.group(2), location)
                else:
                    found = PORT.match(statement)
                    direction = DIRECTION.search(statement)
                    if not found:
                        errors.append(f"{path}:{number}: unparsed pin: {statement[:120]}")
                    else:
                        design.ports[plain(found.group(1))] = (plain(found.group(2)),
                                                               direction.group(1) if direction else None)
                statement = ""
                continue

            # Placement blockages: only hard ones keep every cell out of the rows under them
            if section == "BLOCKAGES":
                if text.startswith("END "):
                    section = None
                    continue
                if not text.startswith("- PLACEMENT"):
                    continue
                if not text.endswith(";"):
                    errors.append(f"{path}:{number}: placement blockage over several lines: {text}")
                    continue
                if re.search(r"\+\s*(SOFT|PARTIAL)\b", text):
                    continue
                points = [(int(x), int(y)) for x, y in POINT.findall(text)]
                if not re.match(r"- PLACEMENT\s+RECT\s", text) or len(points) != 2:
                    errors.append(f"{path}:{number}: unparsed placement blockage: {text}")
                    continue
                (ax, ay), (bx, by) = points
                design.blockages.append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
                continue

            # Header statements
            if section is None:
                if text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                    section = "NETS"
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("PINS "):
                    section = "PINS"
                elif text.startswith("UNITS "):
                    found = UNITS.match(text)
                    if not found:
                        errors.append(f"{path}:{number}: unparsed units: {text}")
                    else:
                        design.dbu = int(found.group(1))
                elif text.startswith("DIEAREA") or statement.startswith("DIEAREA"):
                    statement = f"{statement} {text}" if statement else text
                    if statement.endswith(";"):
                        points = [(int(x), int(y)) for x, y in POINT.findall(statement)]
                        if len(points) < 2:
                            errors.append(f"{path}:{number}: unparsed die area: {statement}")
                        else:
                            xs = [x for x, _ in points]
                            ys = [y for _, y in points]
                            design.die = (min(xs), min(ys), max(xs), max(ys))
                        statement = ""
                elif text.startswith("ROW "):
                    found = ROW.match(text)
                    if not found:
                        errors.append(f"{path}:{number}: unparsed row: {text}")
                    else:
                        design.rows.append(found.groups())
                elif text.startswith("BLOCKAGES "):
                    section = "BLOCKAGES"
                elif re.match(r"(VIAS|REGIONS|GROUPS|NONDEFAULTRULES|PROPERTYDEFINITIONS"
                              r"|STYLES|SCANCHAINS|FILLS|SLOTS|PINPROPERTIES)\s", text):
                    section = "SKIP"
            elif section == "SKIP" and text.startswith("END "):
                section = None

    if design.dbu is None:
        errors.append(f"{path}: no UNITS DISTANCE MICRONS")
    if design.die is None:
        errors.append(f"{path}: no DIEAREA")
    if not design.rows:
        errors.append(f"{path}: no ROW")
    if not design.components:
        errors.append(f"{path}: no COMPONENTS")
    if section is not None or net is not None:
        errors.append(f"{path}: ends inside a section")
    return design, errors


# Map and chain list
def read_map(path):
    rows = []
    errors = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != MAP_HEADER:
            return rows, [f"{path}: header is {header}, expected {','.join(MAP_HEADER)}"]
        seen = set()
        for fields in reader:
            line = reader.line_num
            if not fields or all(not field.strip() for field in fields):
                continue
            if len(fields) != len(MAP_HEADER):
                errors.append(f"{path}:{line}: {len(fields)} fields, expected {len(MAP_HEADER)}")
                continue
            row = dict(zip(MAP_HEADER, (field.strip() for field in fields)))
            row["instance"] = plain(row["instance"])
            row["leaf"] = plain(row["leaf"])
            kind = row["type"]
            if kind not in TYPES:
                errors.append(f"{path}:{line}: unknown type {kind!r}")
                continue
            if kind == "flop":
                right_master = bool(FLOP_MASTER.match(row["master"]))
            else:
                right_master = row["master"] == SPARE_GATES[kind][0]
            if not right_master:
                errors.append(f"{path}:{line}: master {row['master']} is not a {kind} spare")
                continue
            try:
                row["x_um"] = float(row["x_um"])
                row["y_um"] = float(row["y_um"])
            except ValueError:
                errors.append(f"{path}:{line}: location {row['x_um']}, {row['y_um']} is not a number")
                continue
            if kind == "flop":
                if not row["leaf"] or not row["chain"].isdigit() or not row["position"].isdigit():
                    errors.append(f"{path}:{line}: a spare flop needs a leaf, a chain index and a position")
                    continue
                row["chain"] = int(row["chain"])
                row["position"] = int(row["position"])
            elif row["leaf"] or row["chain"] or row["position"]:
                errors.append(f"{path}:{line}: a spare gate has no leaf, chain or position")
                continue
            if row["instance"] in seen:
                errors.append(f"{path}:{line}: {row['instance']} is listed twice")
                continue
            seen.add(row["instance"])
            rows.append(row)
    if not rows and not errors:
        errors.append(f"{path}: the map holds no spare cell")
    return rows, errors


def read_chains(path):
    chains = {}
    errors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
                errors.append(f"{path}:{number}: unparsed chain: {line.rstrip()}")
                continue
            index = int(fields[0])
            if index in chains:
                errors.append(f"{path}:{number}: chain {index} is listed twice")
                continue
            chains[index] = {"clock": fields[1], "length": int(fields[2]),
                             "first": plain(fields[3]), "last": plain(fields[4])}
    if not chains and not errors:
        errors.append(f"{path}: no chain")
    return chains, errors


# Checks
# Each returns whether it passed and prints its PASS or FAIL line with details.
def report(passed, name, summary, details=()):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {summary}")
    for detail in details:
        print(f"    {detail}")
    return passed


def check_count(design, present):
    excluded = sum(1 for master, _ in design.components.values() if NOT_COUNTED.match(master))
    counted = len(design.components) - excluded
    share = 100.0 * len(present) / counted if counted else 0.0
    return report(len(present) * 100 >= counted and counted > 0, "count",
                  f"{len(present):,} spare cells in the DEF of {counted:,} instances ({share:.2f}%, at least 1%), "
                  f"not counting {excluded:,} fill, decap and antenna cells")


def check_map(design, spares):
    problems = []
    for row in spares:
        name = row["instance"]
        if name not in design.components:
            problems.append(f"{name}: not in the DEF")
            continue
        master, location = design.components[name]
        if master != row["master"]:
            problems.append(f"{name}: master {master} in the DEF, {row['master']} in the map")
        if location is None:
            problems.append(f"{name}: not placed in the DEF")
            continue
        x, y = location[0] / design.dbu, location[1] / design.dbu
        if abs(x - row["x_um"]) > TOLERANCE + 1e-9 or abs(y - row["y_um"]) > TOLERANCE + 1e-9:
            problems.append(f"{name}: at ({x:.3f}, {y:.3f}) um in the DEF, ({row['x_um']:.3f}, {row['y_um']:.3f}) "
                            f"in the map")
    return report(not problems and bool(spares), "map",
                  f"{len(spares) - len({p.split(':')[0] for p in problems}):,} of {len(spares):,} rows agree with the "
                  f"DEF in instance, master and location within {TOLERANCE} um", problems)


# A square counts if any row area lies in it, even a sliver, so that no part of
# the rows goes without spares. A failing square also shows its row area and the
# widest cell that fits from a site in it, since a thin square at the edge of the
# rows may have no room for a flop. A hard placement blockage takes its part of a
# row out of the pieces, since no spare can be placed there: the mouths' tie rows
# and the gap's repeater rows are blocked wherever their own cells leave room.
def free_spans(design, left, right, bottom, top):
    spans = [(left, right)]
    for bx0, by0, bx1, by1 in design.blockages:
        bx0, by0, bx1, by1 = (value / design.dbu for value in (bx0, by0, bx1, by1))
        if min(top, by1) - max(bottom, by0) <= 1e-6:
            continue
        spans = [part for start, end in spans
                 for part in ((start, min(end, bx0)), (max(start, bx1), end)) if part[1] - part[0] > 1e-6]
    return spans


def rows_by_square(design):
    x0, y0 = design.die[0] / design.dbu, design.die[1] / design.dbu
    area = defaultdict(float)
    room = defaultdict(float)
    piece = defaultdict(float)
    for name, site, x, y, orient, across, up, step_x, step_y in design.rows:
        width, height = SITES[site]
        across, up = int(across or 1), int(up or 1)
        step_x = int(step_x or 0) / design.dbu or width
        step_y = int(step_y or 0) / design.dbu or height
        left = int(x) / design.dbu
        right = left + step_x * (across - 1) + width
        for index in range(up):
            bottom = int(y) / design.dbu + step_y * index
            top = bottom + height
            for column in range(int((left - x0) // SQUARE), int((right - x0) // SQUARE) + 1):
                west, east = x0 + column * SQUARE, x0 + (column + 1) * SQUARE
                for line in range(int((bottom - y0) // SQUARE), int((top - y0) // SQUARE) + 1):
                    overlap_x = min(right, east) - max(left, west)
                    overlap_y = min(top, y0 + (line + 1) * SQUARE) - max(bottom, y0 + line * SQUARE)
                    if overlap_x > 1e-6 and overlap_y > 1e-6:
                        area[(column, line)] += overlap_x * overlap_y

                # First site that starts in the square
                line = int((bottom - y0) // SQUARE)
                site = max(0, math.ceil(round((west - left) / step_x, 6)))
                first = left + site * step_x
                if site < across and first < east:
                    room[(column, line)] = max(room[(column, line)], right - first)
                for start, end in free_spans(design, left, right, bottom, top):
                    site = max(0, math.ceil(round((max(west, start) - left) / step_x, 6)))
                    first = left + site * step_x
                    if first < min(east, end):
                        piece[(column, line)] = max(piece[(column, line)], min(end, east) - first)
    return area, room, piece


def check_coverage(design, present):
    x0, y0 = design.die[0] / design.dbu, design.die[1] / design.dbu
    area, room, piece = rows_by_square(design)
    found = defaultdict(set)
    for row in present:
        x, y = (value / design.dbu for value in design.components[row["instance"]][1])
        found[(int((x - x0) // SQUARE), int((y - y0) // SQUARE))].add(row["type"])

    # A square of rows is one with a row piece inside it that holds a whole cluster.
    # Slivers at the macro strips and the notch, too short for one, are listed apart.
    counted = [square for square in area if piece[square] >= CLUSTER_WIDTH]
    slivers = sorted(square for square in area if piece[square] < CLUSTER_WIDTH)
    problems = []
    for square in sorted(counted, key=lambda square: (square[1], square[0])):
        missing = [kind for kind in TYPES if kind not in found[square]]
        if missing:
            left, bottom = x0 + square[0] * SQUARE, y0 + square[1] * SQUARE
            problems.append(f"square {square} at x {left:.0f} to {left + SQUARE:.0f} um, y {bottom:.0f} to "
                            f"{bottom + SQUARE:.0f} um, {area[square]:,.0f} um2 of rows, longest row piece "
                            f"{piece[square]:.2f} um: no {', '.join(missing)}")
    outside = sorted(square for square in found if square not in area)
    problems += [f"square {square} holds spares but no rows" for square in outside]
    for square in slivers:
        start = f"longest row piece {piece[square]:.2f} um" if room[square] else "no site starts in it"
        print(f"      not a square of rows: {square}, {area[square]:,.0f} um2 of rows, {start}")
    return report(not problems and bool(counted), "coverage",
                  f"{len(counted) - len(problems) + len(outside)} of {len(counted)} squares of {SQUARE:.0f} um "
                  f"with a row piece of {CLUSTER_WIDTH:.2f} um or more hold every type ({', '.join(TYPES)}); "
                  f"{len(slivers)} squares hold only shorter pieces", problems)


def constant(design, net):
    if net in design.constant_nets:
        return True
    drivers = design.drivers(net)
    return bool(drivers) and all(instance != "PIN" and design.master(instance) in TIE_MASTERS
                                 for instance, _ in drivers)


def check_ties(design, present):
    problems = []
    gates = [row for row in present if row["type"] in SPARE_GATES]
    for row in gates:
        name = row["instance"]
        _, inputs, output = SPARE_GATES[row["type"]]
        for pin in inputs:
            net = design.pin_net.get((name, pin))
            if net is None:
                problems.append(f"{name}: input {pin} is not connected")
            elif not constant(design, net):
                drivers = ", ".join(f"{instance} {pin_name}" for instance, pin_name in design.drivers(net)) or "nothing"
                problems.append(f"{name}: input {pin} on {net}, driven by {drivers}")
        net = design.pin_net.get((name, output))
        if net is not None:
            others = [connection for connection in design.net_pins[net] if connection != (name, output)]
            if others:
                problems.append(f"{name}: output {output} on {net}, which also reaches "
                                f"{', '.join(f'{instance} {pin}' for instance, pin in others[:4])}")
    return report(not problems and bool(gates), "gate inputs",
                  f"{len(gates) - len({p.split(':')[0] for p in problems}):,} of {len(gates):,} spare gates have every "
                  f"input on a tie cell or a supply net and no load on the output", problems)


def trace_back(design, net, port, buffer, even=False):
    """Follows a net back through buffers and inverters to its port, or returns why not."""
    seen = set()
    inverters = 0
    while net not in seen:
        seen.add(net)
        drivers = design.drivers(net)
        if len(drivers) != 1:
            return f"{net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "PIN":
            if pin != port:
                return f"reaches port {pin}, not {port}"
            if even and inverters % 2:
                return f"reaches port {port} through an odd number of inverters ({inverters})"
            return None
        master = design.master(instance)
        if CLOCK_GATE.match(master or ""):
            return f"behind clock gate {instance}"
        if not master or not buffer.match(master):
            return f"{net} is driven by {instance} ({master})"
        inverters += bool(INVERTER.match(master))
        net = design.pin_net.get((instance, "A"))
        if net is None:
            return f"{instance} A is not connected"
    return f"loop at {net}"


def scan_sinks(design, net):
    """Scan inputs and scan output ports fed by a net, through buffers and inverters."""
    sinks = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.net_pins.get(net, ()):
            if instance == "PIN":
                if SCAN_OUT.match(pin):
                    sinks.append((instance, pin))
            elif pin == "SCD":
                sinks.append((instance, pin))
            elif pin == "A" and CHAIN_BUFFER.match(design.master(instance) or ""):
                output = design.pin_net.get((instance, "X")) or design.pin_net.get((instance, "Y"))
                if output is not None:
                    pending.append(output)
    return sinks


def trace_chains(design):
    """Each scan chain from its scan_in port, as a list of flops, and any break."""
    chains = {}
    problems = []
    for port, (net, _) in design.ports.items():
        found = SCAN_IN.match(port)
        if not found:
            continue
        index = int(found.group(1))
        order = []
        seen = set()
        while True:
            sinks = scan_sinks(design, net)
            if len(sinks) != 1:
                problems.append(f"chain {index}: {net} after position {len(order) - 1} feeds {len(sinks)} scan inputs")
                break
            instance, pin = sinks[0]
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index}: ends on {pin}")
                break
            if instance in seen:
                problems.append(f"chain {index}: loops at {instance}")
                break
            seen.add(instance)
            order.append(instance)
            net = design.pin_net.get((instance, "Q"))
            if net is None:
                problems.append(f"chain {index}: {instance} Q is not connected")
                break
        chains[index] = order
    return chains, problems


def check_flops(design, present, listed_chains):
    problems = []
    flops = [row for row in present if row["type"] == "flop"]
    traced, breaks = trace_chains(design)
    problems += breaks

    # Chain list against the DEF
    for index, listed in sorted(listed_chains.items()):
        order = traced.get(index)
        if order is None:
            problems.append(f"chain {index}: no port scan_in[{index}] in the DEF")
        elif (len(order), order[:1], order[-1:]) != (listed["length"], [listed["first"]], [listed["last"]]):
            problems.append(f"chain {index}: traced {len(order)} flops from {order[0] if order else '-'} to "
                            f"{order[-1] if order else '-'}, listed {listed['length']} from {listed['first']} to "
                            f"{listed['last']}")
    for index in sorted(set(traced) - set(listed_chains)):
        problems.append(f"chain {index}: traced from scan_in[{index}] but not in the chain list")
    position_of = {instance: (index, position) for index, order in traced.items()
                   for position, instance in enumerate(order)}

    for row in flops:
        name = row["instance"]

        # Clock leaf
        net = design.pin_net.get((name, "CLK"))
        if net is None:
            problems.append(f"{name}: CLK is not connected")
        else:
            if net != row["leaf"]:
                problems.append(f"{name}: CLK on {net}, the map gives {row['leaf']}")
            drivers = design.drivers(net)
            sinks = len(design.net_pins[net]) - len(drivers)
            if sinks > LEAF_SINKS:
                problems.append(f"{name}: leaf {net} has {sinks} sinks, at most {LEAF_SINKS}")
            why = trace_back(design, net, CLOCK_PORT, CLOCK_BUFFER)
            if why:
                problems.append(f"{name}: leaf {net} {why}")

        # Scan enable
        net = design.pin_net.get((name, "SCE"))
        why = "is not connected" if net is None else trace_back(design, net, SCAN_ENABLE_PORT, SCAN_BUFFER, even=True)
        if why:
            problems.append(f"{name}: SCE {why}")

        # Chain and position
        where = position_of.get(name)
        if where != (row["chain"], row["position"]):
            place = f"position {where[1]} of chain {where[0]}" if where else "in no chain traced from scan_in"
            problems.append(f"{name}: {place}, the map gives position {row['position']} of chain {row['chain']}")
        listed = listed_chains.get(row["chain"])
        if listed is None:
            problems.append(f"{name}: chain {row['chain']} is not in the chain list")
        elif listed["clock"] != CLOCK_PORT:
            problems.append(f"{name}: chain {row['chain']} is on {listed['clock']}, not {CLOCK_PORT}")

    named = {p.split(":")[0] for p in problems}
    return report(not problems and bool(flops), "flops",
                  f"{len(flops) - len(named & {row['instance'] for row in flops}):,} of {len(flops):,} spare flops "
                  f"on ungated {CLOCK_PORT} leaves of at most {LEAF_SINKS} sinks, on {SCAN_ENABLE_PORT} and in their "
                  f"chains; {len(traced)} chains traced from scan_in, {len(listed_chains)} listed", problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="spare-cell map (CSV)")
    parser.add_argument("--def", required=True, dest="def_path", help="placed or routed DEF")
    parser.add_argument("--chains", required=True, help="chain list of the stitch stage")
    arguments = parser.parse_args()

    # Inputs
    errors = []
    try:
        spares, found = read_map(arguments.map)
        errors += found
        listed_chains, found = read_chains(arguments.chains)
        errors += found
        design, found = read_def(arguments.def_path)
        errors += found
    except OSError as error:
        print(f"FAIL input: {error}")
        return 1
    unknown_sites = sorted({row[1] for row in design.rows} - set(SITES))
    if unknown_sites:
        errors.append(f"{arguments.def_path}: rows on unknown sites {', '.join(unknown_sites)}")
    for error in errors[:50]:
        print(f"FAIL input: {error}")
    if len(errors) > 50:
        print(f"FAIL input: {len(errors) - 50} more")
    if design.dbu is None or design.die is None or unknown_sites:
        return 1

    present = [row for row in spares
               if design.components.get(row["instance"], (None, None))[0] == row["master"]
               and design.components[row["instance"]][1] is not None]
    results = [
        check_count(design, present),
        check_map(design, spares),
        check_coverage(design, present),
        check_ties(design, present),
        check_flops(design, present, listed_chains),
    ]
    failed = results.count(False)
    print(f"spare check: {len(results) - failed} of {len(results)} checks pass"
          + (f", {len(errors)} input errors" if errors else ""))
    return 1 if failed or errors else 0


if __name__ == "__main__":
    sys.exit(main())
