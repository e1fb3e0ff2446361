#!/usr/bin/env python3
# ==============================================================================
# handoff_sdc.py
# Stand-alone hand-off SDC for each mode
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
ARRIVAL = re.compile(r"^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$")
MODE_TEST = re.compile(r"^if \{\$umon_mode (eq|in) (\"\w+\"|\{[\w ]+\})\} \{\s*$")


def read_arrivals(path):
    chosen, means, pins = {}, {}, {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = [word.strip("{}") for word in line.split()]
        if words[0] == "chosen":
            chosen[words[1]] = words[2]
        elif words[0] == "mean":
            means[words[1]] = float(words[2])
        elif words[0] == "pin":
            pins.setdefault(words[1], {})[words[2]] = float(words[3])
    return chosen, means, pins


# The register nearest the mean at every corner, ties by name: the rule of
# at_mean_arrival with all corners loaded, on arrivals taken one corner at a
# time, as sign-off reads them.
def reference(clock, arrivals):
    common = None
    for corner in CORNERS:
        names = set(arrivals[corner][2].get(clock, {}))
        common = names if common is None else common & names
    if not common:
        raise ValueError(f"{clock}: no register reached at every corner")
    ranked = []
    for name in sorted(common):
        offset = max(abs(arrivals[c][2][clock][name] - arrivals[c][1][clock]) for c in CORNERS)
        ranked.append((offset, name))
    offset, name = min(ranked)
    return name, offset


def body(path):
    """The file without its banner."""
    lines = path.read_text().splitlines()
    rule = [index for index, line in enumerate(lines[:6]) if line.startswith("# ====")]
    if len(rule) < 2:
        raise ValueError(f"{path}: no banner")
    return lines[rule[1] + 1:]


def depth_change(line):
    return line.count("{") - line.count("}")


# A top-level 'if' on the mode is settled here, so that each file holds only
# the branch its mode takes.
def settle_mode(lines, mode):
    settled = []
    index = 0
    while index < len(lines):
        match = MODE_TEST.match(lines[index])
        if not match:
            if "umon_mode" in lines[index] and not lines[index].startswith("set umon_mode"):
                raise ValueError(f"cannot settle '{lines[index].strip()}'")
            settled.append(lines[index])
            index += 1
            continue
        operator, operand = match.groups()
        taken = mode == operand.strip('"') if operator == "eq" else mode in operand.strip("{}").split()
        branches = [[]]
        depth = 1
        index += 1
        while depth > 0:
            line = lines[index]
            index += 1
            if depth == 1 and re.match(r"^\} else \{\s*$", line):
                branches.append([])
                continue
            depth += depth_change(line)
            if depth > 0:
                branches[-1].append(line[2:] if line.startswith("  ") else line)
        branch = branches[0] if taken else (branches[1] if len(branches) > 1 else [])
        while branch and not branch[0].strip():
            branch.pop(0)
        settled.extend(branch)
    return settled


def standalone(mode, constraints, arrivals):
    notes = []
    lines = []
    for line in body(constraints / f"umon_{mode}.sdc"):
        if re.match(r"^set umon_sdc_dir\b", line):
            continue
        if re.match(r"^source \$umon_sdc_dir/umon_common\.sdc\s*$", line):
            lines.extend(common(mode, constraints, arrivals, notes))
            continue
        if "source" in line.split():
            raise ValueError(f"umon_{mode}.sdc sources another file: {line}")
        lines.append(line)
    squeezed = []
    for line in lines:
        if line.strip() or (squeezed and squeezed[-1].strip()):
            squeezed.append(line)
    return squeezed, notes


def common(mode, constraints, arrivals, notes):
    lines = []
    for line in settle_mode(body(constraints / "umon_common.sdc"), mode):
        if re.match(r"^source /opt/signoff/sdc\.tcl\s*$", line):
            lines.append("# Clocks are propagated on the final layout, and the reference registers")
            lines.append("# below were chosen on it.")
            lines.append("set_propagated_clock [all_clocks]")
            continue
        match = ARRIVAL.match(line)
        if match:
            indent, variable, clock = match.groups()
            pin, offset = reference(clock, arrivals)
            singles = sorted({arrivals[c][0].get(clock, "") for c in CORNERS})
            notes.append((clock, pin, offset, singles))
            lines.append(f"{indent}set {variable} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]")
            continue
        if "at_mean_arrival" in line or "mean_clock_arrival" in line or "source" in line.split():
            raise ValueError(f"umon_common.sdc: cannot resolve '{line.strip()}'")
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--arrivals", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("modes", nargs="+")
    args = parser.parse_args()

    status = 0
    for mode in args.modes:
        arrivals = {}
        for corner in CORNERS:
            path = args.arrivals / f"arrival_{mode}_{corner}.txt"
            if not path.is_file():
                print(f"FAIL {mode}: {path} missing", file=sys.stderr)
                return 1
            arrivals[corner] = read_arrivals(path)
        lines, notes = standalone(mode, args.constraints, arrivals)
        header = [
            "# " + "=" * 78,
            f"# umon_{mode}.sdc",
            f"# Hand-off constraints of umon, {mode} mode",
            "# " + "=" * 78,
            "",
            "# Generated by make handoff (scripts/handoff_sdc.py) from the project",
            f"# constraints (umon_{mode}.sdc, umon_common.sdc) on the final layout.",
            "# Do not edit. The file sources nothing and holds at every corner.",
            "",
        ]
        target = args.out / f"umon_{mode}.sdc"
        target.write_text("\n".join(header + lines) + "\n")
        for clock, pin, offset, singles in notes:
            agree = "as" if singles == [pin] else "unlike"
            print(f"{mode}: {clock} reference {pin}, {offset:.1f} ps from the mean at worst, "
                  f"{agree} the single-corner choice ({', '.join(singles)})")
        print(f"wrote {target}")
    return status


if __name__ == "__main__":
    sys.exit(main())
