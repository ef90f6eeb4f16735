#!/usr/bin/env python3
"""Lockstep check of C0 against B0: renamed reference copy, register pairs, run summary."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# Storage cells of Yosys' internal library
STORAGE_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
                 "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
SAFE_NAME = re.compile(r"^[A-Za-z_][\w\[\]\.:]*$")

# The clock gate cell's latch only holds its enable, and the flops behind it are compared.
GATE_CELLS = {"sg13g2_slgcp_1"}

# State of the SRAM macro's functional model, which Yosys only sees as a black box
MACRO_STATE = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": {
        "words": ("i_SRAM_1P_behavioral_bm_bist.memory", 256),
        "registers": ["i_SRAM_1P_behavioral_bm_bist.dr_r"],
        "width": 64,
    },
}

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(\w+)", re.MULTILINE)


class LockstepError(Exception):
    pass


# Renamed copy
def rename(arguments):
    texts = {Path(name): Path(name).read_text() for name in arguments.files}
    declared = sorted({match.group(2) for text in texts.values() for match in DECLARATION.finditer(text)})
    if not declared:
        raise LockstepError("no module or package declared in the given files")
    clashes = [name for name in declared if name + arguments.suffix in declared]
    if clashes:
        raise LockstepError(f"renamed names already declared: {', '.join(clashes)}")

    pattern = re.compile(r"\b(" + "|".join(map(re.escape, declared)) + r")\b")
    arguments.out.mkdir(parents=True, exist_ok=True)
    for path, text in texts.items():
        target = arguments.out / path.name
        if target.resolve() == path.resolve():
            raise LockstepError(f"{path} would be overwritten")
        target.write_text(pattern.sub(lambda match: match.group(1) + arguments.suffix, text))
    print(f"lockstep: {len(declared)} modules and packages renamed with {arguments.suffix} in {arguments.out}")
    return 0


# Flattened design from Yosys
def elaborate(top, files, liberty, work):
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / f"{top}.json"
    script = work / f"{top}.ys"
    lines = [f"read_liberty -lib {library}" for library in liberty]
    lines += [
        f"read_slang --top {top} {' '.join(str(name) for name in files)}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        f"write_json {netlist}",
    ]
    script.write_text("\n".join(lines) + "\n")
    log = work / f"{top}.log"
    return subprocess.Popen(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT), netlist, log


def storage(netlist, top):
    module = json.loads(netlist.read_text())["modules"][top]
    nets = {name: net["bits"] for name, net in module["netnames"].items() if not name.startswith("$")}
    holders = {}
    for name, bits in nets.items():
        for bit in bits:
            if isinstance(bit, int):
                holders.setdefault(bit, set()).add(name)

    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}

    # Each storage cell is one unit of its variable, a bit range of the variable's bits
    registers = {}
    macros = {}
    gates = 0
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in MACRO_STATE:
            macros[cell_name] = kind
            continue
        if kind in GATE_CELLS:
            gates += 1
            continue
        if kind.startswith("$mem") or kind.startswith("$_") or not kind.startswith("$"):
            raise LockstepError(f"{top}: cell {cell_name} of type {kind} may hold state that is not paired")
        if kind not in STORAGE_CELLS:
            continue

        bits = cell["connections"]["Q"]
        if not all(isinstance(bit, int) for bit in bits):
            raise LockstepError(f"{top}: storage cell {cell_name} drives a constant")
        candidates = set.intersection(*(holders.get(bit, set()) for bit in bits))

        # The frontend names each storage cell after what it drives, a variable or a select of one. An
        # unpacked array is a single net, whose elements can only be reached by such a select.
        if "$driver$" not in cell_name:
            raise LockstepError(f"{top}: storage cell {cell_name} is not named after a variable")
        unit = cell_name.split("$driver$", 1)[1]
        variable = unit
        while variable not in candidates:
            stripped = re.sub(r"\[[^\[\]]*\]$", "", variable)
            if stripped == variable:
                raise LockstepError(f"{top}: no variable found for storage cell {cell_name}")
            variable = stripped

        positions = [nets[variable].index(bit) for bit in bits]
        low, high = positions[0], positions[-1]
        if positions != list(range(low, high + 1)):
            raise LockstepError(f"{top}: storage cell {cell_name} drives scattered bits of {variable}")
        if unit == variable and (low, high) != (0, len(nets[variable]) - 1):
            raise LockstepError(f"{top}: storage cell {cell_name} drives part of {variable} without a select")
        units = registers.setdefault(variable, {})
        if any(low <= other_high and other_low <= high for other_low, other_high in units):
            raise LockstepError(f"{top}: storage cell {cell_name} overlaps another one of {variable}")
        units[(low, high)] = reference_path(unit)
    return ports, registers, macros, gates


def reference_path(name):
    if not SAFE_NAME.match(name):
        raise LockstepError(f"{name} cannot be written as a hierarchical reference")
    return name


def refines(fine, coarse):
    for low, high in coarse:
        inside = [(a, b) for a, b in fine if low <= a and b <= high]
        if sum(b - a + 1 for a, b in inside) != high - low + 1:
            return False
    return all(any(low <= a and b <= high for low, high in coarse) for a, b in fine)


# Units of one variable in both designs. Where the two split a variable differently, the finer split is
# compared, since its selects are valid in both.
def pair_units(variable, revision, reference):
    def alone(units, others):
        return {key: name for key, name in units.items()
                if not any(key[0] <= high and low <= key[1] for low, high in others)}

    revision_alone = alone(revision, reference)
    reference_alone = alone(reference, revision)
    revision_shared = {key: name for key, name in revision.items() if key not in revision_alone}
    reference_shared = {key: name for key, name in reference.items() if key not in reference_alone}
    if set(revision_shared) == set(reference_shared) or refines(revision_shared, reference_shared):
        shared = revision_shared
    elif refines(reference_shared, revision_shared):
        shared = reference_shared
    else:
        raise LockstepError(f"{variable} is split into registers differently in C0 and B0")
    return shared, revision_alone, reference_alone


# The values are formatted only for a difference that is still reported, since formatting every one of a
# run that keeps differing takes most of its time.
def compare_line(name, revision, reference, indent="    "):
    values = f'$sformatf("%h", {revision}), $sformatf("%h", {reference})'
    return f"{indent}if ({revision} !== {reference}) if (counted()) differ({name}, clock_name, cycle, {values});"


def pairs(arguments):
    jobs = [
        elaborate(arguments.revision_top, arguments.revision, arguments.liberty, arguments.work / "revision"),
        elaborate(arguments.reference_top, arguments.reference, arguments.liberty, arguments.work / "reference"),
    ]
    designs = []
    for (process, netlist, log), top in zip(jobs, (arguments.revision_top, arguments.reference_top)):
        if process.wait() != 0:
            raise LockstepError(f"Yosys failed on {top}, see {log}")
        designs.append(storage(netlist, top))
    revision_ports, revision_registers, revision_macros, revision_gates = designs[0]
    reference_ports, reference_registers, reference_macros, reference_gates = designs[1]

    if revision_ports != reference_ports:
        raise LockstepError("the two designs have different ports: "
                            f"{sorted(set(revision_ports.items()) ^ set(reference_ports.items()))}")
    outputs = sorted(name for name, (direction, _) in revision_ports.items() if direction == "output")
    inputs = sorted(name for name, (direction, _) in revision_ports.items() if direction == "input")
    if not outputs or not inputs:
        raise LockstepError("no inputs or no outputs found")
    if sorted(revision_macros.items()) != sorted(reference_macros.items()):
        raise LockstepError("the two designs place different SRAM macros")

    # Pairs by variable, then by unit
    compared = {}
    revision_only = {}
    reference_only = {}
    for variable in sorted(set(revision_registers) | set(reference_registers)):
        shared, revision_alone, reference_alone = pair_units(
            variable, revision_registers.get(variable, {}), reference_registers.get(variable, {}))
        if shared:
            compared[variable] = shared
        revision_only.update({name: key for key, name in revision_alone.items()})
        reference_only.update({name: key for key, name in reference_alone.items()})
    if not compared:
        raise LockstepError("no register has the same name in both designs")
    units = [(name, high - low + 1) for variable in compared for (low, high), name in sorted(compared[variable].items())]
    macro_words = sum(MACRO_STATE[kind]["words"][1] + len(MACRO_STATE[kind]["registers"])
                      for kind in revision_macros.values())

    # Checker body, included by c0/lockstep_check.sv
    body = ["// Generated by c0/lockstep.py", ""]
    for name in outputs:
        body.append(f"  wire [{revision_ports[name][1] - 1}:0] reference_{name};")
    body += ["", f"  {arguments.reference_top} u_reference ("]
    connections = [f"    .{name}(monohull_tb.dut.{name})" for name in inputs]
    connections += [f"    .{name}(reference_{name})" for name in outputs]
    body += [",\n".join(connections), "  );", ""]

    body += [f"  localparam int OUTPUTS = {len(outputs)};",
             f"  localparam int REGISTERS = {len(units)};",
             f"  localparam int MACRO_WORDS = {macro_words};",
             ""]

    body.append("  function automatic void compare_outputs(string clock_name, longint cycle);")
    body += [compare_line(f'"{name}"', f"monohull_tb.dut.{name}", f"reference_{name}") for name in outputs]
    body += ["  endfunction", ""]

    # Chunks, so that no C++ function grows too large
    chunk = 200
    groups = [units[start:start + chunk] for start in range(0, len(units), chunk)]
    for index, group in enumerate(groups):
        body.append(f"  function automatic void compare_registers_{index}(string clock_name, longint cycle);")
        body += [compare_line(f'"{name}"', f"monohull_tb.dut.{name}", f"u_reference.{name}") for name, _ in group]
        body += ["  endfunction", ""]
    body.append("  function automatic void compare_registers(string clock_name, longint cycle);")
    body += [f"    compare_registers_{index}(clock_name, cycle);" for index in range(len(groups))]
    body += ["  endfunction", ""]

    body.append("  function automatic void compare_macros(string clock_name, longint cycle);")
    for path, kind in sorted(revision_macros.items()):
        words, depth = MACRO_STATE[kind]["words"]
        revision = f"monohull_tb.dut.{reference_path(path)}"
        reference = f"u_reference.{path}"
        body.append(f"    for (int word = 0; word < {depth}; word++)")
        body.append(compare_line(f'$sformatf("{path}.{words}[%0d]", word)', f"{revision}.{words}[word]",
                                 f"{reference}.{words}[word]", "      "))
        for register in MACRO_STATE[kind]["registers"]:
            body.append(compare_line(f'"{path}.{register}"', f"{revision}.{register}", f"{reference}.{register}"))
    body += ["  endfunction", ""]
    arguments.output.write_text("\n".join(body))

    # Register report
    def width(key):
        return key[1] - key[0] + 1

    report = [
        f"outputs compared: {len(outputs)} ({sum(revision_ports[name][1] for name in outputs)} bits)",
        f"registers compared: {len(compared)} variables, {len(units)} storage units, "
        f"{sum(bits for _, bits in units)} flops",
        f"SRAM macros compared: {len(revision_macros)}, {macro_words} words and output registers",
        f"clock gate cells, latch not compared: {revision_gates} in C0, {reference_gates} in B0",
        f"registers in C0 only, not compared: {len(revision_only)} ({sum(map(width, revision_only.values()))} flops)",
    ]
    report += [f"  {name} [{width(key)}]" for name, key in sorted(revision_only.items())]
    report.append(f"registers in B0 only, not compared: {len(reference_only)} "
                  f"({sum(map(width, reference_only.values()))} flops)")
    report += [f"  {name} [{width(key)}]" for name, key in sorted(reference_only.items())]
    arguments.report.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


# Run summary
SUMMARY = re.compile(r"^- lockstep: (\d+) signals compared after (\d+) clk and (\d+) rx_clk edges, (\d+) differences")


def summary(arguments):
    runs = arguments.runs.read_text().split()
    if not runs:
        raise LockstepError(f"{arguments.runs} lists no run")
    failed = 0
    column = max(len(run) for run in runs)
    print(f"{'run':<{column}} {'signals':>8} {'clk':>8} {'rx_clk':>8} {'differ':>7}  result")
    for run in runs:
        # The log's name as tb/run.sh of the copy forms it
        log = arguments.logs / (re.sub(r"[=,/]", "_", run) + ".log")
        found = None
        if log.is_file():
            for line in log.read_text(errors="replace").splitlines():
                match = SUMMARY.match(line)
                if match:
                    found = [int(value) for value in match.groups()]
        if found is None:
            print(f"{run:<{column}} no lockstep summary in {log}, the run stopped early  FAIL")
            failed += 1
            continue
        signals, clk_edges, rx_edges, differences = found
        good = signals > 0 and clk_edges > 0 and rx_edges > 0 and differences == 0
        failed += not good
        print(f"{run:<{column}} {signals:>8} {clk_edges:>8} {rx_edges:>8} {differences:>7}  {'PASS' if good else 'FAIL'}")
    print(f"lockstep: {len(runs) - failed} of {len(runs)} runs pass")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("rename", help="copy RTL files with every module and package renamed")
    command.add_argument("files", nargs="+")
    command.add_argument("--suffix", default="_b0")
    command.add_argument("--out", type=Path, required=True)
    command.set_defaults(run=rename)

    command = commands.add_parser("pairs", help="pair the registers of both designs by name")
    command.add_argument("--revision", nargs="+", type=Path, required=True)
    command.add_argument("--revision-top", default="monohull")
    command.add_argument("--reference", nargs="+", type=Path, required=True)
    command.add_argument("--reference-top", default="monohull_b0")
    command.add_argument("--liberty", nargs="+", type=Path, required=True)
    command.add_argument("--work", type=Path, required=True)
    command.add_argument("--report", type=Path, required=True)
    command.add_argument("-o", "--output", type=Path, required=True)
    command.set_defaults(run=pairs)

    command = commands.add_parser("summary", help="check every run's lockstep summary")
    command.add_argument("--runs", type=Path, required=True)
    command.add_argument("--logs", type=Path, required=True)
    command.set_defaults(run=summary)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (LockstepError, OSError, ValueError, KeyError) as error:
        print(f"lockstep: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
