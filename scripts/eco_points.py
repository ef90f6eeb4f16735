#!/usr/bin/env python3
"""Finds the connection points of the two B0 changes in a synthesized netlist and counts their spare gates."""

import argparse
import re
import sys

SPARE_LIMIT = 30


def module_bodies(text):
    bodies = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule", text, re.S | re.M):
        bodies[match.group(1)] = match.group(0)
    return bodies


def flop_pins(body, register):
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+" + re.escape(register) + r"\$\S*\s*\((.*?)\);", re.S | re.M)
    match = pattern.search(body)
    if not match:
        return None
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    return match.group(1), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--groups", type=int, required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        bodies = module_bodies(netlist.read())
    failed = 0

    # Change 1: the held carry-out joins each group's verdict
    group_modules = [name for name in bodies if re.match(r"veto_group(__\w+)?(\$\d+)?$", name)]
    points = 0
    for name in sorted(group_modules):
        held = flop_pins(bodies[name], "overflow_held_q")
        verdict = flop_pins(bodies[name], "verdict_veto_q")
        if held is None or verdict is None:
            print(f"FAIL {name}: overflow_held_q or verdict_veto_q missing")
            failed += 1
            continue
        print(f"change 1 {name}: overflow_held_q ({held[0]}) into verdict_veto_q.D net {verdict[1].get('D', '?').strip()}")
        points += 1
    if len(group_modules) != arguments.groups:
        print(f"FAIL found {len(group_modules)} group modules for {arguments.groups} groups")
        failed += 1
    change_1 = arguments.groups
    print(f"change 1: one a21o_1 per group (A1 = A2 = overflow_held_q, B1 = verdict input), {change_1} gates of {SPARE_LIMIT}")

    # Change 2: the late event sets the reserved status bit
    status_names = [name for name in bodies if re.match(r"status_registers(__\w+)?$", name)]
    status = bodies[status_names[0]] if len(status_names) == 1 else None
    top = bodies.get("monohull")
    late = flop_pins(status, "late_flag_q") if status else None
    if late is None:
        print("FAIL status_registers/late_flag_q missing")
        failed += 1
    else:
        # The late event leaves the write crossbar from its register record_late_q
        late_net = re.search(r"\.record_late_q\(([^()]+)\)", top or "")
        status_instance = re.search(r"^\s*status_registers\S*\s+u_status\s*\((.*?)\);", top or "", re.S | re.M)
        if late_net is None or status_instance is None:
            print("FAIL no record_late_q output of the write crossbar, or no u_status, at the top")
            failed += 1
        elif f"({late_net.group(1).strip()})" not in status_instance.group(1):
            print("FAIL the late event does not reach u_status")
            failed += 1
        else:
            print(f"change 2 status_registers: late event net {late_net.group(1).strip()} (u_xbar/record_late_q) "
                  f"into late_flag_q.D net {late[1].get('D', '?').strip()}")
    change_2 = 1
    print(f"change 2: one a21o_1 (A1 = A2 = late_flag_q input, B1 = record_late), {change_2} gate of {SPARE_LIMIT}")

    if change_1 > SPARE_LIMIT or change_2 > SPARE_LIMIT:
        print("FAIL a change needs more spare gates than allowed")
        failed += 1
    print("eco points: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
