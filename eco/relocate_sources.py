#!/usr/bin/env python3
"""Points design.json and the bench's file list of a patched copy of the sources at the copy."""

import argparse
import json
import sys
from pathlib import Path

# Keys whose files are copied, so they must be found in the copy
COPIED_KEYS = ("files", "inc", "verilog", "model")
COPIED_BENCH_KEYS = ("files", "inc", "data")


class RelocationError(Exception):
    pass


def in_copy(copy, name):
    return (copy / name).exists()


def relocate(copy, name, what):
    if not in_copy(copy, name):
        raise RelocationError(f"{what}: {name} is not in {copy}")
    return str(copy / name)


def relocate_value(copy, value, what):
    if value is None:
        return None
    if isinstance(value, list):
        return [relocate(copy, name, what) for name in value]
    return relocate(copy, value, what)


def relocate_plusarg(copy, word):
    # A value that names a file or folder of the copy, such as a case folder, is moved with it
    if not word.startswith("+"):
        raise RelocationError(f"bench plusarg {word} does not start with +")
    name, equals, value = word.partition("=")
    if equals and value and in_copy(copy, value):
        return f"{name}={copy / value}"
    return word


# Sign-off and the bench run from the repository's root, so a path that names a file of the copy gets
# the copy's folder in front. Paths to files that are not copied (the specification, the flow) stay.
def relocate_design(copy):
    path = copy / "design.json"
    design = json.loads(path.read_text())

    for key in COPIED_KEYS:
        if design.get(key):
            design[key] = relocate_value(copy, design[key], key)

    bench = design.get("bench")
    if not isinstance(bench, dict):
        raise RelocationError("design.json has no bench")
    for key in COPIED_BENCH_KEYS:
        if bench.get(key):
            bench[key] = relocate_value(copy, bench[key], f"bench {key}")
    plusargs = bench.get("plusargs") or []
    if not plusargs:
        raise RelocationError("design.json lists no bench runs")
    bench["plusargs"] = [" ".join(relocate_plusarg(copy, word) for word in run.split()) for run in plusargs]

    path.write_text(json.dumps(design, indent=2) + "\n")
    return bench["plusargs"]


def relocate_file_list(copy, path):
    lines = []
    for line in path.read_text().splitlines():
        entry = line.strip()
        if not entry or entry.startswith(("//", "#", "$", "/")):
            lines.append(line)
        elif entry.startswith("+incdir+"):
            lines.append("+incdir+" + relocate(copy, entry[len("+incdir+"):], path.name))
        elif entry.startswith(("-", "+")):
            lines.append(line)
        else:
            lines.append(relocate(copy, entry, path.name))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("copy", type=Path, help="folder of the patched copy, relative to the repository's root")
    parser.add_argument("--file-list", default="tb/files.f", help="the bench's file list inside the copy")
    parser.add_argument("--runs", type=Path, required=True, help="where to write the bench runs for tb/run.sh")
    arguments = parser.parse_args()

    copy = arguments.copy
    try:
        if copy.is_absolute() or ".." in copy.parts:
            raise RelocationError(f"{copy} must lie below the repository's root, named relative to it")
        if not (copy / "design.json").is_file():
            raise RelocationError(f"{copy} has no design.json")
        plusargs = relocate_design(copy)
        relocate_file_list(copy, copy / arguments.file_list)
    except (RelocationError, OSError, ValueError) as error:
        print(f"relocate: {error}", file=sys.stderr)
        return 1

    # tb/run.sh takes one word per run, with the plusargs of a run joined by commas
    runs = [",".join(word[1:] for word in run.split()) for run in plusargs]
    arguments.runs.write_text(" ".join(runs) + "\n")
    print(f"relocate: {copy}, {len(runs)} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
