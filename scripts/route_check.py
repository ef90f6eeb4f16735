#!/usr/bin/env python3
"""Holds the routed layout to its targets: no router marker, no unrouted net, no negative slack, unless listed."""

import argparse
import re
import sys
from collections import Counter

MARKER = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = .* on Layer (\S+)")
SLACK = re.compile(r"^(wns max|tns max|worst slack min) (-?[0-9.]+)$", re.M)


def pending_keys(path):
    keys = set()
    with open(path) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def unrouted_nets(def_path):
    """Signal nets of two or more pins that have no routed wire."""
    unrouted = []
    inside = False
    name, pins, routed = None, 0, False
    with open(def_path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name, pins, routed = text.split()[1], 0, False
            pins += text.count("( ")
            routed = routed or "ROUTED" in text
            if text.endswith(";") and name is not None:
                if pins >= 2 and not routed:
                    unrouted.append(name)
                name = None
    if not inside:
        raise ValueError(f"{def_path}: no NETS section")
    return unrouted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("drc", help="the router's report of the markers left at the end")
    parser.add_argument("--final-log", required=True, help="log of the final stage, with its slack on extracted wires")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    failed = False

    def judge(key, ok, text):
        nonlocal failed
        verdict = "PASS" if ok else ("OPEN" if key in pending else "FAIL")
        failed = failed or verdict == "FAIL"
        print(f"{verdict}  {key}: {text}")

    # Router markers
    with open(args.drc) as file:
        report = file.read()
    markers = MARKER.findall(report)
    if report.count("violation type:") != len(markers):
        sys.exit(f"route check: {args.drc} has marker lines that do not parse")
    kinds = Counter((kind, layer) for kind, _, layer in markers)
    detail = ", ".join(f"{count} {kind} on {layer}" for (kind, layer), count in kinds.most_common())
    judge("route_markers", not markers, f"{len(markers)} router markers" + (f" ({detail})" if detail else ""))

    # Unrouted nets
    unrouted = unrouted_nets(args.def_path)
    judge("route_unrouted", not unrouted, f"{len(unrouted)} signal nets without wire" +
          (f", first {', '.join(unrouted[:5])}" if unrouted else ""))

    # Slack on extracted wires
    with open(args.final_log) as file:
        figures = dict(SLACK.findall(file.read()))
    for name in ("wns max", "tns max", "worst slack min"):
        if name not in figures:
            sys.exit(f"route check: no '{name}' line in {args.final_log}")
    setup, total, hold = (float(figures[name]) for name in ("wns max", "tns max", "worst slack min"))
    judge("routed_setup_slack", setup >= 0, f"worst setup slack {setup:.3f} ns, TNS {total:.3f} ns at the slow corner")
    judge("routed_hold_slack", hold >= 0, f"worst hold slack {hold:.3f} ns")

    print("route check:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
