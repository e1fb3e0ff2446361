#!/usr/bin/env python3
# ==============================================================================
# views_check.py
# Liberty port timing against flat timing
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01
GROUPS = [
    ("sample inputs", r"^smp\d_(valid|class|addr)"),
    ("AXI4-Lite inputs", r"^axi_(awvalid|awaddr|wvalid|wdata|wstrb|bready|arvalid|araddr|rready)"),
    ("scan inputs", r"^scan_in"),
    ("way masks", r"^way_mask"),
    ("ready outputs", r"^(smp\d_ready|axi_\w*ready)$"),
    ("axi_phase", r"^axi_phase$"),
    ("scan outputs", r"^scan_out"),
    ("other ports", r""),
]


def read_figures(path):
    figures = defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            copy, port, kind, value = line.split()
            figures[(port, kind)][copy] = None if value == "none" else float(value)
    return figures


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other ports"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    flat = read_figures(args.flat)
    view = read_figures(args.view)
    failures = []
    worst = {}
    gaps = []
    for key in sorted(set(flat) | set(view)):
        port, kind = key
        flat_value = flat.get(key, {}).get("flat")
        copies = view.get(key, {})
        values = [copies.get(prefix) for prefix in sorted(copies)]
        if len(values) != 4:
            failures.append(f"{port} {kind}: {len(values)} copies in the view, not 4")
            continue
        if any(value != values[0] for value in values[1:]):
            failures.append(f"{port} {kind}: the four copies differ ({values})")
        view_value = values[0]

        # The view holds one clock-to-output delay, the latest, which also
        # serves hold at the top. The gap to the earliest is reported.
        if kind == "earliest":
            if flat_value is not None and view_value is not None:
                gaps.append((view_value - flat_value, port))
            continue
        if flat_value is None and view_value is None:
            continue
        if flat_value is None:
            failures.append(f"{port} {kind}: {view_value:.1f} ps in the view, unconstrained flat")
            continue
        if view_value is None:
            failures.append(f"{port} {kind}: {flat_value:.1f} ps flat, no arc in the view")
            continue
        difference = view_value - flat_value
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat_value))
        group = (group_of(port), kind)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port, flat_value, view_value)
        if abs(difference) > allowed:
            failures.append(f"{port} {kind}: view {view_value:.1f} ps, flat {flat_value:.1f} ps, "
                            f"{difference:+.1f} ps beyond {allowed:.1f} ps")

    print(f"{args.label}: view against flat, worst difference by group "
          f"(tolerance {TOLERANCE_PS:.0f} ps or {100 * TOLERANCE_SHARE:.0f}%, whichever is larger)")
    for (group, kind), (difference, port, flat_value, view_value) in sorted(worst.items()):
        print(f"  {group:18s} {kind:7s} {difference:+7.2f} ps  {port} (flat {flat_value:.1f}, view {view_value:.1f})")
    if gaps:
        gaps.sort(reverse=True)
        median = gaps[len(gaps) // 2][0]
        print(f"  earliest clock-to-output, view later than flat (optimistic for hold at the top): "
              f"median {median:.1f} ps, largest " + ", ".join(f"{port} {gap:.1f}" for gap, port in gaps[:4]))
    for failure in failures[:40]:
        print(f"FAIL {args.label}: {failure}")
    if len(failures) > 40:
        print(f"FAIL {args.label}: {len(failures) - 40} more")
    print(f"{args.label}: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
