#!/usr/bin/env python3
# ==============================================================================
# scan_capture.py
# Netlists and flop map for the scan capture simulation
# ==============================================================================

import argparse
import re
import sys

MACROS = {"fakeram7_64x256": "scan_capture_ram", "fakeregfile_128x64": "scan_capture_regfile"}
HEADER = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)$", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")


class CaptureError(Exception):
    pass


# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

def read_order(path):
    flops = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                raise CaptureError(f"{path}: cannot read '{line.strip()}'")
            chain, position, inward, outward, mux = map(int, fields[:5])
            flops.append((chain, position, inward, outward, mux, fields[5]))
    if not flops:
        raise CaptureError(f"{path}: no flops")
    expected = sorted(flops, key=lambda row: (row[0], row[1]))
    if flops != expected:
        raise CaptureError(f"{path}: rows are not in chain order")
    return flops


# ------------------------------------------------------------------------------
# Register names
# ------------------------------------------------------------------------------

# A register built in metal from a spare flop keeps the spare's name in the
# final netlist. The map gives its name in the reference, one final name
# and one reference name a line.
def read_register_map(path, flops):
    chained = {row[5].lstrip("\\") for row in flops}
    names = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2:
                raise CaptureError(f"{path}:{number}: cannot read '{line.strip()}'")
            final, reference = (field.lstrip("\\") for field in fields)
            if final in names or reference in names.values():
                raise CaptureError(f"{path}:{number}: {final} or {reference} is mapped twice")
            if final not in chained:
                raise CaptureError(f"{path}:{number}: {final} is not a chained flop")
            if reference in chained:
                raise CaptureError(f"{path}:{number}: {reference} is also a chained flop of the final netlist")
            names[final] = reference
    if not names:
        raise CaptureError(f"{path}: no registers")
    return names


# ------------------------------------------------------------------------------
# Macro wrappers
# ------------------------------------------------------------------------------

def macro_indices(path):
    names = {cell: [] for cell in MACROS}
    with open(path) as handle:
        for line in handle:
            match = HEADER.match(line)
            if match and match.group(2) in MACROS:
                names[match.group(2)].append(match.group(3))
    return {cell: sorted(found) for cell, found in names.items()}


def wrap_macro(match, side, indices):
    indent, cell, name, rest = match.groups()
    index = indices[cell].index(name)
    return f"{indent}{MACROS[cell]} #(.SIDE({side}), .INDEX({index})) {name} ({rest}"


# ------------------------------------------------------------------------------
# Design under test
# ------------------------------------------------------------------------------

def write_design(source, target, indices):
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = HEADER.match(line)
            if match and match.group(2) in MACROS:
                line = wrap_macro(match, 0, indices)
            writer.write(line)


# Unused spare flip-flops are on no chain and hold no state the test
# compares.
def spare_flops(path, chained):
    count = 0
    with open(path) as handle:
        for line in handle:
            match = HEADER.match(line)
            if (match and SEQUENTIAL.match(match.group(2)) and match.group(3).startswith("spare_")
                    and match.group(3) not in chained):
                count += 1
    return count


# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

def write_reference(source, target, flops, indices, names):
    """Synthesised netlist as module umon_reference, each chained flop
    replaced by a flop whose state the testbench sets and reads."""
    index_of = {}
    for index, row in enumerate(flops):
        final = row[5].lstrip("\\")
        index_of[names.get(final, final)] = index
    found = set()
    modules = 0
    spares = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("module umon("):
                line = line.replace("module umon(", "module umon_reference(", 1)
                modules += 1
            elif line.startswith("module "):
                raise CaptureError(f"{source}: more than the module umon")
            match = HEADER.match(line)
            if match:
                indent, cell, name, rest = match.groups()
                plain = name.lstrip("\\")
                base = re.sub(r"_ASAP7_75t_(L|SL|R)$", "", cell)
                if cell in MACROS:
                    line = wrap_macro(match, 1, indices)
                elif base.startswith("DFFHQN") and plain.startswith("spare_") and plain not in index_of:
                    # Spare flops are checked as unconnected by the trace,
                    # whose pass this step needs, so they keep a plain model.
                    line = f"{indent}{base}_delayed {name} ({rest}"
                    spares += 1
                elif base.startswith("DFFHQN"):
                    if plain not in index_of:
                        raise CaptureError(f"reference flop {name} is in no chain")
                    if plain in found:
                        raise CaptureError(f"reference flop {name} appears twice")
                    found.add(plain)
                    line = f"{indent}scan_capture_flop #(.INDEX({index_of[plain]})) {name} ({rest}"
                elif base == "DFFASRHQNx1":
                    line = f"{indent}DFFASRHQNx1_delayed {name} ({rest}"
                elif SEQUENTIAL.match(base):
                    raise CaptureError(f"reference cell {cell} {name} has no capture model")
                elif base != cell:
                    line = f"{indent}{base}_ASAP7_75t_R {name} ({rest}"
            writer.write(line)
    if modules != 1:
        raise CaptureError(f"{source}: module umon not found")
    missing = [name for name in index_of if name not in found]
    if missing:
        raise CaptureError(f"{len(missing)} chained flops are not in the reference, e.g. {missing[0]}")
    return len(found), spares


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("order")
    parser.add_argument("design")
    parser.add_argument("reference")
    parser.add_argument("out")
    parser.add_argument("--map", help="final and reference names of registers built from spare flops")
    arguments = parser.parse_args()

    flops = read_order(arguments.order)
    names = read_register_map(arguments.map, flops) if arguments.map else {}
    indices = macro_indices(arguments.design)
    reference_indices = macro_indices(arguments.reference)
    if indices != reference_indices:
        raise CaptureError("the netlists do not have the same macros")

    write_design(arguments.design, f"{arguments.out}/capture_design.v", indices)
    replaced, reference_spares = write_reference(arguments.reference, f"{arguments.out}/capture_reference.v", flops,
                                                 indices, names)

    # One row a chained flop, in the order of the testbench's state arrays
    with open(f"{arguments.out}/capture_map.txt", "w") as handle:
        for chain, position, inward, outward, mux, name in flops:
            plain = name.lstrip("\\")
            handle.write(f"{chain} {position} {inward} {outward} {mux} {plain}\n")

    print(f"capture: {replaced} reference flops mapped, "
          + ", ".join(f"{len(found)} {cell}" for cell, found in indices.items()))
    for final, reference in names.items():
        print(f"capture: {final} compared with reference register {reference}")
    muxes = [row[5].lstrip("\\") for row in flops if row[4]]
    if muxes:
        print(f"capture: flops behind a scan multiplexer: {' '.join(muxes)}")
    design_spares = spare_flops(arguments.design, {row[5] for row in flops})
    print(f"capture: {design_spares} spare flops in the design and {reference_spares} in the reference"
          " left out of capture as unconnected spares")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CaptureError, OSError) as error:
        print(f"SCAN CAPTURE FAIL: {error}")
        sys.exit(1)
