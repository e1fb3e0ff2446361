#!/usr/bin/env python3
# ==============================================================================
# views_liberty.py
# Early and late Liberty views from the model and the bounds
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{\s*$')
TIMING = re.compile(r'^\s*timing\(\) \{\s*$')
TEMPLATE = re.compile(r'lu_table_template\((\w+)\)\s*\{[^}]*index_1\("([^"]*)"\)', re.S)


def fail(message):
    print(f"views_liberty: {message}", file=sys.stderr)
    sys.exit(1)


def read_bounds(paths):
    """Figures of every load session; each load of the axis exactly once."""
    bounds = defaultdict(dict)
    loads = None
    indices = []
    for path in paths:
        header = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("#"):
                    header = line.split()
                    continue
                fields = line.split()
                if len(fields) != 5:
                    fail(f"{path}: unreadable line: {line.rstrip()}")
                name, kind, rf, index, value = fields
                key = (kind, rf) if index == "-" else (kind, rf, int(index))
                if key in bounds[name]:
                    fail(f"{path}: {name} {kind} {rf} given twice")
                bounds[name][key] = None if value == "none" else float(value)
        if header is None or "loads" not in header or "index" not in header:
            fail(f"{path}: no header with the load axis and index")
        axis = [float(value) for value in header[header.index("loads") + 1].split(",")]
        if loads is not None and axis != loads:
            fail(f"{path}: another load axis")
        loads = axis
        indices.append(int(header[header.index("index") + 1]))
    if sorted(indices) != list(range(len(loads))):
        fail(f"load sessions {sorted(indices)} do not cover the {len(loads)} loads")
    return bounds, loads


def blocks(lines, start):
    """Line index just past the group that opens at lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index + 1
    fail(f"group at line {start + 1} is not closed")


def split_pin(lines):
    """Attribute lines and timing groups of one pin group, without its braces."""
    attributes = []
    groups = []
    index = 1
    while index < len(lines) - 1:
        if TIMING.match(lines[index]):
            end = blocks(lines, index)
            groups.append(lines[index:end])
            index = end
        else:
            attributes.append(lines[index])
            index += 1
    return attributes, groups


def group_type(group):
    for line in group:
        match = re.match(r'\s*timing_type : (\w+);', line)
        if match:
            return match.group(1)
    return None


def group_related(group):
    for line in group:
        match = re.match(r'\s*related_pin : "([^"]*)";', line)
        if match:
            return match.group(1)
    return None


def values_line(indent, values):
    return f'{indent}values("{",".join(f"{value:.5f}" for value in values)}");'


def constraint_group(indent, timing_type, values):
    lines = [f"{indent}timing() {{",
             f'{indent}  related_pin : "clk";',
             f"{indent}  timing_type : {timing_type};"]
    for rf in ("rise", "fall"):
        if values.get(rf) is None:
            continue
        lines += [f"{indent}  {rf}_constraint(scalar) {{",
                  values_line(indent + "    ", [values[rf]]),
                  f"{indent}  }}"]
    lines.append(f"{indent}}}")
    return lines


def delay_group(indent, template, axis, delays, slews):
    lines = [f"{indent}timing() {{",
             f'{indent}  related_pin : "clk";',
             f"{indent}  timing_type : rising_edge;"]
    for rf in ("rise", "fall"):
        if delays.get(rf) is None:
            continue
        for table, values in ((f"cell_{rf}", delays[rf]), (f"{rf}_transition", slews[rf])):
            lines += [f"{indent}  {table}({template}) {{",
                      f'{indent}    index_1("{axis}");',
                      values_line(indent + "    ", values),
                      f"{indent}  }}"]
    lines.append(f"{indent}}}")
    return lines


def measured(bounds, kind, rf, count):
    values = [bounds.get((kind, rf, index)) for index in range(count)]
    if all(value is None for value in values):
        return None
    if any(value is None for value in values):
        fail(f"{kind} {rf} has a path at some loads only")
    return values


def rebuild_pin(name, lines, bounds, side, template, axis, count, notes):
    attributes, groups = split_pin(lines)
    indent = PIN.match(lines[0]).group(1) + "  "
    kinds = {group_type(group) for group in groups}
    related = {group_related(group) for group in groups}
    if related - {"clk"}:
        fail(f"pin {name}: arcs related to {sorted(related - {'clk'})}")
    direction = next((line.split(":")[1].strip(" ;") for line in attributes if "direction" in line), None)
    new_groups = []
    if direction == "input":
        if kinds - {"setup_rising", "hold_rising"}:
            fail(f"pin {name}: model arcs {sorted(kinds)} on an input")
        for timing_type, kind in (("hold_rising", "hold"), ("setup_rising", "setup")):
            values = {rf: bounds.get((kind, rf)) for rf in ("rise", "fall")}
            has_value = any(value is not None for value in values.values())
            if timing_type in kinds and not has_value:
                fail(f"pin {name}: the model has a {kind} arc and no path was measured")
            if has_value:
                if timing_type not in kinds:
                    notes["added"] += 1
                new_groups.append(constraint_group(indent, timing_type, values))
    elif direction == "output":
        if kinds - {"rising_edge"}:
            fail(f"pin {name}: model arcs {sorted(kinds)} on an output")
        for group in groups:
            for line in group:
                match = re.search(r'index_1\("([^"]*)"\)', line)
                if match and [float(v) for v in match.group(1).split(",")] != \
                        [float(v) for v in axis.split(",")]:
                    fail(f"pin {name}: model table on another load axis")
        kind = {"early": "earliest", "late": "latest"}[side]
        delays = {rf: measured(bounds, kind, rf, count) for rf in ("rise", "fall")}
        slews = {rf: measured(bounds, f"{kind}_slew", rf, count) for rf in ("rise", "fall")}
        has_value = any(value is not None for value in delays.values())
        if kinds and not has_value:
            fail(f"pin {name}: the model has a clock-to-output arc and no path was measured")
        if has_value:
            if not kinds:
                notes["added"] += 1
            new_groups.append(delay_group(indent, template, axis, delays, slews))
    else:
        fail(f"pin {name}: direction {direction}")
    notes["rebuilt"] += 1
    if direction == "output":
        attributes = [re.sub(r"capacitance : [-\d.]+;", "capacitance : 0.0000;", line) for line in attributes]
    body = [lines[0]] + attributes
    for group in new_groups:
        body += group
    body.append(lines[-1])
    return body


def unique_groups(name, lines, notes):
    attributes, groups = split_pin(lines)
    seen = []
    for group in groups:
        if group not in seen:
            seen.append(group)
        else:
            notes["repeated"] += 1
    body = [lines[0]] + attributes
    for group in seen:
        body += group
    body.append(lines[-1])
    notes["kept"] += 1
    return body


HEADER = """/* Generated by make handoff (flow/views.tcl, flow/views_bounds.tcl and
   scripts/views_liberty.py), {mode} mode at {corner}, {side} view, from the
   final layout and its extraction. Do not edit.

   A top reads this file for {analysis} analysis and its twin
   umon_{mode}_{corner_lower}_{other}.lib for {other_analysis} (read_liberty -{minmax} here,
   -{other_minmax} for the twin). The two differ only in the clock-to-output
   arcs. This one gives the {change} output change at each load, with its
   transition. Both give the same setup and hold requirement at every input.

   write_timing_model wrote the pins, the table axes and the arcs of the
   clock and reset pins, without derates. Every arc of the other ports was
   then replaced by a measurement of the block's own timing
   (flow/views_bounds.tcl), because the tool writes no earliest output
   change and leaves the derates out. Those arcs include the block's 5% cell
   and net derate and the macros' 10%, early and late, and no clock
   uncertainty. The top therefore sets a derate of 1.0 on the block's cell
   delays and checks, and applies its own derate to its nets and cells and
   its own uncertainty. Each arc counts from clk at the block's pin, and an
   input requirement was measured with an ideal edge at the pin. An output
   pin carries no capacitance: the tables are indexed by the load outside
   the block, and the net inside is part of every measured delay.
{extra}*/
"""

REGISTER_NOTE = """
   The AXI4-Lite ports are timed against clk at the register clock's edges,
   every other rising edge, which axi_phase marks. The top gives them two
   core cycles for setup.
"""

DRIVER_NOTE = """
   This copy was written with the port driving cell kept, as a bad input
   for the views check.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--bounds", required=True, nargs="+")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--driven", action="store_true")
    args = parser.parse_args()

    with open(args.raw) as handle:
        lines = handle.read().split("\n")
    text = "\n".join(lines)
    templates = TEMPLATE.findall(text)
    if len(templates) != 1:
        fail(f"{args.raw}: {len(templates)} table templates, not one")
    template, axis = templates[0]
    bounds, loads = read_bounds(args.bounds)
    if [float(value) for value in axis.split(",")] != loads:
        fail("the bounds were measured on another load axis")
    library = f"umon_{args.mode}_{args.corner.lower()}"
    if not any(re.match(rf"^library \({library}\) \{{", line) for line in lines):
        fail(f"{args.raw}: no library {library}")

    register_clock = args.mode in ("func", "bist")
    sides = {"early": ("min", "max", "hold", "setup", "late"),
             "late": ("max", "min", "setup", "hold", "early")}
    for side, (minmax, other_minmax, analysis, other_analysis, other) in sides.items():
        notes = defaultdict(int)
        output = []
        index = 0
        while index < len(lines):
            line = lines[index]
            match = PIN.match(line)
            if match:
                end = blocks(lines, index)
                name = match.group(2)
                if name in bounds:
                    output += rebuild_pin(name, lines[index:end], bounds[name], side,
                                          template, axis, len(loads), notes)
                else:
                    output += unique_groups(name, lines[index:end], notes)
                index = end
                continue
            if re.match(rf"^library \({library}\) \{{", line):
                line = f"library ({library}_{side}) {{"
            output.append(line)
            index += 1
        missing = sorted(set(bounds) - {PIN.match(line).group(2) for line in lines if PIN.match(line)})
        if missing:
            fail(f"measured ports missing from the model: {missing[:5]}")
        extra = (REGISTER_NOTE if register_clock else "") + (DRIVER_NOTE if args.driven else "")
        header = HEADER.format(mode=args.mode, corner=args.corner, corner_lower=args.corner.lower(),
                               side=side, change={"early": "earliest", "late": "latest"}[side], other=other, analysis=analysis,
                               other_analysis=other_analysis, minmax=minmax,
                               other_minmax=other_minmax, extra=extra)
        path = f"{args.out}/{library}_{side}.lib"
        with open(path, "w") as handle:
            handle.write(header)
            handle.write("\n".join(output))
        print(f"wrote {path} ({notes['rebuilt']} pins measured, {notes['added']} arcs beyond the model's, "
              f"{notes['kept']} pins as modelled, {notes['repeated']} repeated groups dropped)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
