#!/usr/bin/env python3
"""Metal-only ECO of revision B0 on the A0 layout, with the check that only metal changed."""

import argparse
import csv
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict
from dataclasses import dataclass

SPARE_MASTER = "sg13g2_a21o_1"
SPARE_TYPE = "a21o"
SPARE_NAME = re.compile(r"spare_\d+_\d+_\w+$")
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
DATA_PIN = "D"
OUTPUT_PIN = "Q"
SPARE_LIMIT = 30
MAP_HEADER = ["instance", "type", "master", "x_um", "y_um", "leaf", "chain", "position"]

# Registers of the two changes, by their RTL names
GROUP = re.compile(r"u_group\[(\d+)\]\.u_veto_group/verdict_veto_q(\$\S*)?$")
VERDICT = "u_group[{}].u_veto_group/verdict_veto_q"
HELD_OVERFLOW = "u_group[{}].u_veto_group/overflow_held_q"
LATE_FLAG = "u_status/late_flag_q"
LATE_EVENT = "u_xbar/record_late_q"


def plain(name):
    """A DEF or database name without the escapes in front of its brackets."""
    return name.replace("\\", "")


def tcl_word(name):
    if re.search(r"[{}\s]", name) or name.endswith("\\"):
        raise ValueError(f"name {name!r} cannot be written as a Tcl word")
    return "{" + name + "}"


class Layout:
    """Cells, connections and routed nets of a DEF."""

    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.components = {}
        self.net_pins = defaultdict(list)
        self.pin_net = {}
        self.routed = set()
        self.wiring = {}
        self.read()

    def read(self):
        component = re.compile(r"-\s+(\S+)\s+(\S+)(.*);\s*$", re.S)
        placement = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        connections_end = re.compile(r"(^|\s)[+;]")
        section = None
        statement = ""
        net = None
        connecting = False
        wiring = None
        with open(self.path, encoding="utf-8", errors="replace", buffering=1 << 22) as handle:
            for line in handle:
                text = line.strip()
                if section == "NETS":
                    if net is None:
                        if text.startswith("- "):
                            fields = text.split(None, 2)
                            net = plain(fields[1])
                            connecting = True
                            wiring = hashlib.blake2b(digest_size=16)
                            text = fields[2] if len(fields) > 2 else ""
                        elif text.startswith("END NETS"):
                            section = "DONE"
                            continue
                        else:
                            continue
                    if connecting:
                        cut = connections_end.search(text)
                        for instance, pin in connection.findall(text[:cut.start()] if cut else text):
                            self.net_pins[net].append((plain(instance), plain(pin) if instance == "PIN" else pin))
                            self.pin_net[(plain(instance), pin)] = net
                        if cut:
                            connecting = False
                    wiring.update(line.encode())
                    if "ROUTED" in text:
                        self.routed.add(net)
                    if text.endswith(";"):
                        self.wiring[net] = wiring.digest()
                        net = None
                        connecting = False
                    continue

                if section == "COMPONENTS":
                    if text.startswith("END COMPONENTS"):
                        section = None
                        continue
                    statement = f"{statement} {text}" if statement else text
                    if not statement.endswith(";"):
                        continue
                    found = component.match(statement)
                    if not found:
                        raise ValueError(f"{self.path}: unparsed component: {statement[:120]}")
                    placed = placement.search(found.group(3))
                    place = (None, None, None, None)
                    if placed and placed.group(2) is not None:
                        place = (placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4))
                    self.components[plain(found.group(1))] = (found.group(2), *place)
                    statement = ""
                    continue

                if section == "DONE":
                    break
                if text.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("NETS "):
                    section = "NETS"
        if self.dbu is None or not self.components or section != "DONE":
            raise ValueError(f"{self.path}: no units, components or complete NETS section")

    def master(self, instance):
        return self.components[instance][0]

    def place_um(self, instance):
        _, _, x, y, _ = self.components[instance]
        return x / self.dbu, y / self.dbu

    def net(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def register(self, name):
        """The one flip-flop that synthesis named after the RTL register NAME."""
        pattern = re.compile(re.escape(name) + r"(\$\S*)?$")
        found = [instance for instance in self.components if pattern.match(instance)]
        if len(found) != 1:
            raise LookupError(f"{self.path}: register {name} matches {len(found)} cells: {', '.join(found[:4])}")
        instance = found[0]
        for pin in (DATA_PIN, OUTPUT_PIN):
            if self.net(instance, pin) is None:
                raise LookupError(f"{self.path}: register {instance} has no net on pin {pin}")
        return instance

    def tie_driven(self, net):
        for instance, pin in self.net_pins.get(net, ()):
            if instance in self.components and TIE_PINS.get(self.master(instance)) == pin:
                return True
        return False


@dataclass
class Point:
    """One spare a21o: X = (A1 & A2) | B1, with A1 and A2 joined, drives REGISTER's data pin."""
    change: int
    label: str
    register: str
    and_net: str
    or_net: str
    old_data_net: str
    new_net: str
    spare: str = ""
    distance: float = 0.0


def change_points(layout):
    points = []

    # Change 1: the held overflow of each group vetoes the group
    groups = sorted({int(GROUP.match(name).group(1)) for name in layout.components if GROUP.match(name)})
    if not groups:
        raise LookupError(f"{layout.path}: no veto group register {VERDICT.format('N')}")
    for group in groups:
        verdict = layout.register(VERDICT.format(group))
        held = layout.register(HELD_OVERFLOW.format(group))
        data = layout.net(verdict, DATA_PIN)
        points.append(Point(1, f"group {group}", verdict, layout.net(held, OUTPUT_PIN), data, data,
                            f"b0_overflow_veto_{group}"))

    # Change 2: the late event sets the late-record flag
    late_flag = layout.register(LATE_FLAG)
    late_event = layout.register(LATE_EVENT)
    data = layout.net(late_flag, DATA_PIN)
    points.append(Point(2, "status", late_flag, data, layout.net(late_event, OUTPUT_PIN), data, "b0_late_flag_set"))

    for point in points:
        if point.new_net in layout.net_pins:
            raise LookupError(f"{layout.path}: net {point.new_net} exists already")
    return points


def spare_candidates(layout, map_path):
    """Spare a21o gates of the map that are still unused in the layout, with their places."""
    candidates = []
    with open(map_path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != MAP_HEADER:
            raise ValueError(f"{map_path}: header {reader.fieldnames}, expected {MAP_HEADER}")
        for row in reader:
            if row["type"] != SPARE_TYPE:
                continue
            name = row["instance"]
            if name not in layout.components:
                raise LookupError(f"{map_path}: spare {name} is not in {layout.path}")
            if layout.master(name) != SPARE_MASTER or row["master"] != SPARE_MASTER:
                raise LookupError(f"{map_path}: spare {name} is {layout.master(name)}, expected {SPARE_MASTER}")
            x, y = layout.place_um(name)
            if abs(x - float(row["x_um"])) > 0.001 or abs(y - float(row["y_um"])) > 0.001:
                raise LookupError(f"{map_path}: spare {name} stands at ({x:.3f}, {y:.3f}) in the layout, "
                                  f"not at the map's ({row['x_um']}, {row['y_um']})")
            inputs = [layout.net(name, pin) for pin in ("A1", "A2", "B1")]
            unused = layout.net(name, "X") is None and all(net and layout.tie_driven(net) for net in inputs)
            if unused:
                candidates.append((name, x, y))
    return candidates


def choose_spares(layout, points, candidates, limit):
    """The nearest unused spare to each driven register, by Manhattan distance between placement origins."""
    taken = set()
    for point in points:
        x, y = layout.place_um(point.register)
        ranked = sorted((abs(spare_x - x) + abs(spare_y - y), name) for name, spare_x, spare_y in candidates
                        if name not in taken)
        if not ranked:
            raise LookupError(f"no unused {SPARE_TYPE} spare is left for change {point.change} {point.label}")
        point.distance, point.spare = ranked[0]
        taken.add(point.spare)
    counts = Counter(point.change for point in points)
    over = [f"change {change} needs {count}" for change, count in sorted(counts.items()) if count > limit]
    if over:
        raise ValueError(f"over the limit of {limit} spare gates a change: {', '.join(over)}")


# Router script
# Every edit is checked against the nets that the DEF gave, so a database that differs from
# its DEF stops the run before anything is routed.
TCL_HEADER = """\
set flow_corners {{slow fast}}
source {setup}
read_db {database}
set block [ord::get_db_block]

# Names with or without the escapes in front of their brackets
proc plain {{name}} {{
  string map {{\\\\ {{}}}} $name
}}

proc find_object {{kind name}} {{
  set object [$::block find$kind $name]
  if {{$object eq "NULL"}} {{
    set object [$::block find$kind [plain $name]]
  }}
  if {{$object eq "NULL"}} {{
    error "b0 eco: no [string tolower $kind] $name in the A0 database"
  }}
  return $object
}}

# One spare a21o onto a register's data pin
# The spare and its tie net are dont_touch, which the database enforces on every connection, so
# the flags are cleared for the edit and set again after it.
set touched [dict create]
proc connect_spare {{spare_name register_name and_name or_name old_data_name new_name}} {{
  set spare [find_object Inst $spare_name]
  set register [find_object Inst $register_name]
  set data [$register findITerm D]
  if {{[plain [[$data getNet] getName]] ne [plain $old_data_name]}} {{
    error "b0 eco: $register_name D is on [[$data getNet] getName], not on $old_data_name"
  }}
  set and_net [find_object Net $and_name]
  set or_net [find_object Net $or_name]
  $spare setDoNotTouch 0
  foreach pin {{A1 A2 B1}} {{
    set tie [[$spare findITerm $pin] getNet]
    dict set ::touched [$tie getName] $tie
    $tie setDoNotTouch 0
    [$spare findITerm $pin] disconnect
    $tie setDoNotTouch 1
  }}
  if {{[[$spare findITerm X] getNet] ne "NULL"}} {{
    error "b0 eco: spare $spare_name drives a net already"
  }}
  set new_net [odb::dbNet_create $::block $new_name]
  [$spare findITerm A1] connect $and_net
  [$spare findITerm A2] connect $and_net
  [$spare findITerm B1] connect $or_net
  $data disconnect
  [$spare findITerm X] connect $new_net
  $data connect $new_net
  $spare setDoNotTouch 1
  foreach net [list $and_net $or_net $new_net] {{
    dict set ::touched [$net getName] $net
  }}
  puts "b0 eco: $spare_name joins [$and_net getName], [$or_net getName] and $new_name"
}}

global_route -start_incremental
"""

TCL_FOOTER = """\

# Wires of the touched nets
dict for {{name net}} $touched {{
  if {{[$net getWire] ne "NULL"}} {{
    odb::dbWire_destroy [$net getWire]
  }}
}}
puts "b0 eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion
set start [clock seconds]
route_metal_only {drc}
puts "b0 eco: detailed route took [expr {{[clock seconds] - $start}}] s"
check_routed_wires

# B0 views
write_db {out}/final.odb
write_def {out}/final.def
write_verilog {out}/final.v
write_layout_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt \\
  [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_sram/gds/$sram_master.gds] \\
  {{^RM_IHPSG13_1P_BITKIT_16x2_}} {out}/final.gds

# Timing on extracted wires
set ::clock_tree_built 1
read_sdc {sdc}
extract_routed $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
"""


def router_script(points, arguments):
    lines = [TCL_HEADER.format(setup=tcl_word(os.path.abspath(arguments.setup)),
                               database=tcl_word(os.path.abspath(os.path.join(arguments.a0, "final.odb"))))]
    for point in points:
        lines.append(f"# Change {point.change}, {point.label}")
        words = (point.spare, point.register, point.and_net, point.or_net, point.old_data_net, point.new_net)
        lines.append("connect_spare " + " ".join(tcl_word(word) for word in words))
    out = os.path.abspath(arguments.out)
    lines.append(TCL_FOOTER.format(drc=tcl_word(os.path.join(out, "drc.rpt")), out=out,
                                   sdc=tcl_word(os.path.abspath(arguments.sdc))))
    return "\n".join(lines)


def run_router(points, arguments):
    script = os.path.join(arguments.out, "b0_eco.tcl")
    with open(script, "w") as handle:
        handle.write(router_script(points, arguments))
    environment = dict(os.environ, FLOW_RESULTS=os.path.abspath(arguments.out), FLOW_THREADS=str(arguments.threads))
    command = shlex.split(arguments.router) + [script]
    log = os.path.join(arguments.out, "b0_eco.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    print(f"router: exit {status} after {(time.time() - start) / 60:.1f} min, log {log}")
    if status != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-30:]))
        raise RuntimeError(f"the router stopped with exit {status}")


# Checks of B0 against A0
MARKER = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*) on Layer (\S+)")


def markers(path):
    with open(path) as handle:
        report = handle.read()
    found = MARKER.findall(report)
    if report.count("violation type:") != len(found):
        raise ValueError(f"{path}: marker lines that do not parse")
    return Counter(found)


def pending_keys(path):
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}


def check(a0, b0, points, arguments):
    failures = []
    notes = []

    # Cells
    changes = defaultdict(list)
    for name in a0.components.keys() - b0.components.keys():
        changes["removed"].append(name)
    for name in b0.components.keys() - a0.components.keys():
        changes["added"].append(name)
    for name in a0.components.keys() & b0.components.keys():
        master, _, x, y, orient = a0.components[name]
        master_b0, _, x_b0, y_b0, orient_b0 = b0.components[name]
        if master != master_b0:
            changes["resized"].append(f"{name} {master} -> {master_b0}")
        if (x, y) != (x_b0, y_b0):
            changes["moved"].append(f"{name} ({x} {y}) -> ({x_b0} {y_b0})")
        if orient != orient_b0:
            changes["re-oriented"].append(f"{name} {orient} -> {orient_b0}")
    for kind in ("added", "removed", "moved", "resized", "re-oriented"):
        cells = sorted(changes[kind])
        notes.append(f"cells {kind}: {len(cells)}")
        if cells:
            failures.append(f"{len(cells)} cells {kind}, first {'; '.join(cells[:3])}")

    # Spare gates, from the connections of every spare in both layouts
    planned = {point.spare: point for point in points}
    used = Counter()
    spare_pins = defaultdict(set)
    for layout in (a0, b0):
        for instance, pin in layout.pin_net:
            if SPARE_NAME.match(instance):
                spare_pins[instance].add(pin)
    for name, pins in spare_pins.items():
        if all(a0.net(name, pin) == b0.net(name, pin) for pin in pins):
            continue
        if name not in planned:
            failures.append(f"spare {name} was changed but belongs to no change")
            continue
        used[planned[name].change] += 1
    for change in sorted({point.change for point in points}):
        notes.append(f"change {change}: {used[change]} spare gates of {arguments.limit}")
        if used[change] > arguments.limit:
            failures.append(f"change {change} uses {used[change]} spare gates, over the limit of {arguments.limit}")

    # Connections of each point
    for point in points:
        expected = {"A1": point.and_net, "A2": point.and_net, "B1": point.or_net, "X": point.new_net}
        for pin, net in expected.items():
            if b0.net(point.spare, pin) != net:
                failures.append(f"{point.spare} {pin} is on {b0.net(point.spare, pin)}, not on {net}")
        if b0.net(point.register, DATA_PIN) != point.new_net:
            failures.append(f"{point.register} D is on {b0.net(point.register, DATA_PIN)}, not on {point.new_net}")
        for net in expected.values():
            if len(b0.net_pins.get(net, ())) > 1 and net not in b0.routed:
                failures.append(f"net {net} of change {point.change} has no wire")

    # Nets whose wires changed
    # The router may move a neighbour's wires to make way, which a metal-only change allows.
    touched = {net for point in points for net in (point.and_net, point.or_net, point.new_net)}
    touched |= {a0.net(point.spare, pin) for point in points for pin in ("A1", "A2", "B1")}
    rewired = {net for net in a0.wiring.keys() | b0.wiring.keys() if a0.wiring.get(net) != b0.wiring.get(net)}
    notes.append(f"nets with new wires: {len(rewired)}, of which {len(rewired & touched)} of the {len(touched)} "
                 f"that the ECO touched and {len(rewired - touched)} neighbours")

    # Nets without wire
    unrouted = sorted(net for net, pins in b0.net_pins.items()
                      if len(pins) > 1 and net not in b0.routed and not all(i == "PIN" for i, _ in pins))
    notes.append(f"nets of two or more pins without wire: {len(unrouted)}")
    if unrouted:
        failures.append(f"{len(unrouted)} nets without wire, first {', '.join(unrouted[:5])}")

    # Slack on extracted wires, for the record; sign-off judges it
    log = os.path.join(arguments.out, "b0_eco.log")
    if not arguments.check_only and os.path.exists(log):
        with open(log) as handle:
            slack = dict(re.findall(r"^(wns max|tns max|worst slack max|worst slack min) (-?[0-9.]+)$",
                                    handle.read(), re.M))
        notes.append("slack on extracted wires: " + ", ".join(f"{key} {value} ns" for key, value in slack.items()))

    # Router markers
    # Markers that A0 has too are the A0 layout's own; they pass only while the pending
    # list names them, as they do for A0.
    b0_markers = markers(arguments.drc or os.path.join(arguments.out, "drc.rpt"))
    a0_markers = markers(os.path.join(arguments.a0, "9_eco_drc.rpt"))
    new = b0_markers - a0_markers
    inherited = b0_markers - new
    notes.append(f"router markers: {sum(b0_markers.values())}, of which {sum(inherited.values())} as in A0 "
                 f"and {sum(new.values())} new")
    if new:
        first = next(iter(new))
        failures.append(f"{sum(new.values())} router markers that A0 does not have, first {first[0]} on {first[3]} "
                        f"at {first[2]} ({first[1]})")
    if inherited:
        if arguments.pending and "route_markers" in pending_keys(arguments.pending):
            notes.append(f"OPEN route_markers: {sum(inherited.values())} markers as in A0, listed as pending")
        else:
            failures.append(f"{sum(inherited.values())} router markers as in A0, not listed as pending")
    return failures, notes


def write_report(b0, points, out, notes, failures):
    rows = []
    for point in points:
        x, y = b0.place_um(point.spare)
        pins = {pin: b0.net(point.spare, pin) for pin in ("A1", "A2", "B1", "X")}
        rows.append([point.change, point.label, point.spare, b0.master(point.spare), f"{x:.3f}", f"{y:.3f}",
                     f"{point.distance:.1f}", pins["A1"], pins["A2"], pins["B1"], pins["X"], point.register])
    header = ["change", "point", "spare", "master", "x_um", "y_um", "distance_um", "A1", "A2", "B1", "X", "drives"]
    with open(os.path.join(out, "eco_report.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in [header, *rows]]
    lines += ["", *notes, *(f"FAIL {failure}" for failure in failures), "",
              "b0 eco: " + ("FAIL" if failures else "PASS")]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "eco_report.txt"), "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True, help="A0 layout folder: final.odb, final.def, spares.csv, 9_eco_drc.rpt")
    parser.add_argument("--out", required=True, help="folder for the B0 views and the report")
    parser.add_argument("--router", help="command that runs a router script, such as the router with -exit")
    parser.add_argument("--setup", default="flow/setup.tcl", help="the flow's setup script")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="constraints for the timing report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=SPARE_LIMIT, help="spare gates allowed for each change")
    parser.add_argument("--pending", help="list of open items; route_markers there lets A0's own markers pass")
    parser.add_argument("--check-only", action="store_true", help="check the B0 views in --out without routing")
    parser.add_argument("--def", dest="b0_def", help="B0 DEF to check in place of OUT/final.def")
    parser.add_argument("--drc", help="router report to check in place of OUT/drc.rpt")
    arguments = parser.parse_args()
    if not arguments.check_only and not arguments.router:
        parser.error("--router is needed unless --check-only is given")
    os.makedirs(arguments.out, exist_ok=True)

    try:
        # Plan on A0
        a0 = Layout(os.path.join(arguments.a0, "final.def"))
        points = change_points(a0)
        choose_spares(a0, points, spare_candidates(a0, os.path.join(arguments.a0, "spares.csv")), arguments.limit)
        for point in points:
            x, y = a0.place_um(point.spare)
            print(f"change {point.change} {point.label}: {point.spare} at ({x:.3f}, {y:.3f}) um, "
                  f"{point.distance:.1f} um from {point.register}")

        # Route
        if not arguments.check_only:
            run_router(points, arguments)

        # Check
        b0 = Layout(arguments.b0_def or os.path.join(arguments.out, "final.def"))
        failures, notes = check(a0, b0, points, arguments)
    except (LookupError, ValueError, RuntimeError, OSError) as error:
        print(f"b0 eco: FAIL {error}")
        return 1

    sys.stdout.write(write_report(b0, points, arguments.out, notes, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
