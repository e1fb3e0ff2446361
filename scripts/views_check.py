#!/usr/bin/env python3
# ==============================================================================
# views_check.py
# Liberty port timing against flat timing, on both sides
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01

# A view may be pessimistic by any amount. Optimistic means an output that
# changes later than flat timing for hold or earlier for setup, or an input
# requirement smaller than flat timing's.
LATER_IS_SAFE = {"latest": True, "earliest": False, "setup": True, "hold": True}
COLUMNS = {"output": ("earliest", "latest"), "input": ("hold", "setup")}


def read_figures(path):
    figures = defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("rise", "fall"):
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
            copy, port, rf, kind, value = fields
            if kind not in LATER_IS_SAFE:
                sys.exit(f"{path}:{number}: unknown figure {kind}")
            figures[(f"{port} {rf}", kind)][copy] = None if value == "none" else float(value)
    return figures


def judge(kind, flat_value, view_value):
    """Optimism in ps beyond the tolerance, or None where the view is safe."""
    if flat_value is None:
        return None
    if view_value is None:
        return float("inf")
    optimism = flat_value - view_value if LATER_IS_SAFE[kind] else view_value - flat_value
    allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat_value))
    return optimism if optimism > allowed else None


def order(key):
    """Ports by name and bit, rising before falling."""
    port, rf = key.split()
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    base, bit = (match.group(1), int(match.group(2))) if match else (port, -1)
    return (base, bit, rf != "rise")


def show(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    flat = read_figures(args.flat)
    view = read_figures(args.view)
    failures = []
    rows = []
    worst = {}
    ports = sorted({port for port, _ in set(flat) | set(view)}, key=order)
    for port in ports:
        kinds = {kind for (name, kind) in set(flat) | set(view) if name == port}
        direction = "output" if kinds & {"latest", "earliest"} else "input"
        if kinds - set(COLUMNS[direction]):
            failures.append(f"{port}: figures {sorted(kinds)} of both directions")
            continue
        cells = []
        verdicts = []
        for kind in COLUMNS[direction]:
            flat_value = flat.get((port, kind), {}).get("flat")
            copies = view.get((port, kind), {})
            values = [copies.get(prefix) for prefix in sorted(copies)]
            if len(values) != 4:
                failures.append(f"{port} {kind}: {len(values)} copies in the view, not 4")
                verdicts.append(f"{kind} copies")
                cells += [flat_value, None]
                continue
            if any(value != values[0] for value in values[1:]):
                failures.append(f"{port} {kind}: the four copies differ ({values})")
                verdicts.append(f"{kind} copies differ")
            view_value = values[0]
            cells += [flat_value, view_value]
            optimism = judge(kind, flat_value, view_value)
            if flat_value is not None and view_value is not None:
                margin = view_value - flat_value if LATER_IS_SAFE[kind] else flat_value - view_value
                if kind not in worst or margin < worst[kind][0]:
                    worst[kind] = (margin, port)
            if optimism is None:
                continue
            allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat_value))
            if view_value is None:
                failures.append(f"{port} {kind}: {flat_value:.1f} ps flat, no arc in the view")
                verdicts.append(f"{kind} missing")
            else:
                failures.append(f"{port} {kind}: view {view_value:.1f} ps, flat {flat_value:.1f} ps, "
                                f"{optimism:.1f} ps optimistic beyond {allowed:.1f} ps")
                verdicts.append(f"{kind} {optimism:+.1f}")
        flat_early, view_early, flat_late, view_late = cells
        rows.append((port, direction, flat_early, flat_late, view_early, view_late,
                     "FAIL " + ", ".join(verdicts) if verdicts else "pass"))

    with open(args.table, "w") as handle:
        handle.write(f"# {args.label}: port timing of the view against flat timing, in ps.\n")
        handle.write("# Early is the earliest output change or the input hold requirement,\n")
        handle.write("# late the latest output change or the input setup requirement.\n")
        handle.write(f"{'port':23s} {'dir':6s} {'flat early':>10s} {'flat late':>10s} "
                     f"{'view early':>10s} {'view late':>10s}  verdict\n")
        for port, direction, flat_early, flat_late, view_early, view_late, verdict in rows:
            handle.write(f"{port:23s} {direction:6s} {show(flat_early):>10s} {show(flat_late):>10s} "
                         f"{show(view_early):>10s} {show(view_late):>10s}  {verdict}\n")
    with open(args.table) as handle:
        sys.stdout.write(handle.read())

    count = len({row[0].split()[0] for row in rows})
    print(f"{args.label}: {count} ports rising and falling, view against flat (a view may be pessimistic by any amount, "
          f"optimistic by {TOLERANCE_PS:.0f} ps or {100 * TOLERANCE_SHARE:.0f}%, whichever is larger)")
    for kind, (margin, port) in sorted(worst.items()):
        side = "optimistic" if margin < -0.05 else "pessimistic or equal"
        print(f"  {kind:8s} least margin {margin:+7.1f} ps ({side}) at {port}")
    untimed = sorted({row[0].split()[0] for row in rows if row[2] is None and row[3] is None})
    if untimed:
        print(f"  no path in flat timing at {len(untimed)} ports: {' '.join(untimed[:12])}"
              f"{' and more' if len(untimed) > 12 else ''}")
    for failure in failures[:40]:
        print(f"FAIL {args.label}: {failure}")
    if len(failures) > 40:
        print(f"FAIL {args.label}: {len(failures) - 40} more")
    print(f"{args.label}: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
