#!/usr/bin/env python3
"""Holds a revision's LEF abstract and macro placement to those of the revision whose footprint it keeps."""

import argparse
import re
import sys
from collections import defaultdict

SRAM_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"


class LefError(Exception):
    pass


def read_lef(path, top):
    """Size, outline layer and pins (direction, use, shapes) of one macro."""
    macro = {"size": None, "class": None, "foreign": None, "overlap": [], "pins": {}}
    inside = False
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            if not inside:
                inside = words[:2] == ["MACRO", top]
                continue
            keyword = words[0]
            if keyword == "END" and len(words) > 1 and words[1] == top:
                inside = False
                break
            if pin is None and section is None:
                if keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif keyword == "FOREIGN":
                    macro["foreign"] = " ".join(words[1:]).rstrip(" ;")
                elif keyword == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
                elif keyword == "OBS":
                    section = "obs"
                    layer = None
                continue
            if section == "obs":
                if keyword == "END":
                    section = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and layer == "OVERLAP":
                    macro["overlap"].append(tuple(round(float(value), 3) for value in words[1:5]))
                continue
            # Inside a pin
            entry = macro["pins"][pin]
            if keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif keyword == "DIRECTION":
                entry["direction"] = words[1]
            elif keyword == "USE":
                entry["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    raise LefError(f"{path}:{number}: pin {pin} has a shape before any layer")
                entry["shapes"].append((layer,) + tuple(round(float(value), 3) for value in words[1:5]))
            elif keyword == "POLYGON":
                raise LefError(f"{path}:{number}: pin {pin} has a polygon, which this check does not read")
    if macro["size"] is None:
        raise LefError(f"{path}: no macro {top} with a SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: macro {top} has no pins")
    return macro


def read_macros(path):
    """Name, place and orientation of every SRAM in a DEF."""
    placed = {}
    text = open(path).read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise LefError(f"{path}: no COMPONENTS section")
    for component in match.group(1).split(";"):
        words = component.split()
        if len(words) >= 3 and words[0] == "-" and words[2] == SRAM_MASTER:
            place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", component)
            if not place:
                raise LefError(f"{path}: {words[1]} is not placed")
            placed[words[1]] = (int(place.group(2)), int(place.group(3)), place.group(4))
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    return placed, die.group(1).split() if die else None


def compare(reference, revision, verdicts):
    verdicts.append(("size", reference["size"] == revision["size"],
                     f"{revision['size'][0]} x {revision['size'][1]} um against {reference['size'][0]} x {reference['size'][1]}"))
    verdicts.append(("class", (reference["class"], reference["foreign"]) == (revision["class"], revision["foreign"]),
                     f"CLASS {revision['class']}, FOREIGN {revision['foreign']}"))
    verdicts.append(("outline", sorted(reference["overlap"]) == sorted(revision["overlap"]) and reference["overlap"] != [],
                     f"{len(revision['overlap'])} overlap boxes against {len(reference['overlap'])}"))

    missing = sorted(set(reference["pins"]) - set(revision["pins"]))
    extra = sorted(set(revision["pins"]) - set(reference["pins"]))
    verdicts.append(("pin_names", not missing and not extra,
                     f"{len(revision['pins'])} pins against {len(reference['pins'])}"
                     + (f", missing {missing[:5]}" if missing else "") + (f", added {extra[:5]}" if extra else "")))

    kinds = []
    moved = []
    for name in sorted(set(reference["pins"]) & set(revision["pins"])):
        old = reference["pins"][name]
        new = revision["pins"][name]
        if (old["direction"], old["use"]) != (new["direction"], new["use"]):
            kinds.append(f"{name} {new['direction']}/{new['use']} was {old['direction']}/{old['use']}")
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            first_old = sorted(old["shapes"])[:1]
            first_new = sorted(new["shapes"])[:1]
            moved.append(f"{name} {first_new} was {first_old}")
    verdicts.append(("pin_kinds", not kinds, f"{len(kinds)} pins with another direction or use" + (f": {kinds[:3]}" if kinds else "")))
    verdicts.append(("pin_shapes", not moved,
                     f"{len(moved)} pins with another shape, layer or place" + (f": {moved[:3]}" if moved else "")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the revision whose footprint is kept")
    parser.add_argument("revision", help="LEF of the new revision")
    parser.add_argument("--top", default="monohull")
    parser.add_argument("--reference-def", help="final DEF of the kept revision, for the macro placement")
    parser.add_argument("--revision-def", help="final DEF of the new revision")
    args = parser.parse_args()

    verdicts = []
    try:
        compare(read_lef(args.reference, args.top), read_lef(args.revision, args.top), verdicts)
        if bool(args.reference_def) != bool(args.revision_def):
            raise LefError("give both DEFs or neither")
        if args.reference_def:
            old_macros, old_die = read_macros(args.reference_def)
            new_macros, new_die = read_macros(args.revision_def)
            verdicts.append(("die", old_die is not None and old_die == new_die, f"DIEAREA {' '.join(new_die or [])}"))
            differing = sorted(name for name in set(old_macros) | set(new_macros) if old_macros.get(name) != new_macros.get(name))
            verdicts.append(("macros", len(old_macros) == 16 and not differing,
                             f"{len(new_macros)} SRAMs against {len(old_macros)}, {len(differing)} placed otherwise"
                             + (f": {differing[:4]}" if differing else "")))
    except (LefError, OSError, ValueError, IndexError) as error:
        verdicts.append(("read", False, str(error)))

    failed = 0
    for item, passed, detail in verdicts:
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        failed += not passed
    print(f"footprint check: {len(verdicts) - failed} of {len(verdicts)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
