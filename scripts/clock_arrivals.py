#!/usr/bin/env python3
"""Compare the clock pin arrivals of two layouts.

Reads two files written by scripts/clock_arrivals.tcl (pin, net, direction,
early and late rising arrival in ps) and prints, for each clock net whose
pins moved, the smallest and largest change of the mean of early and late
arrival, largest first, and the pins found in one file alone.

    scripts/clock_arrivals.py BEFORE AFTER [--nets N] [--min-ps P]

Exits 1 if a file is missing, holds no pin, or has a line it cannot read.
"""

import argparse
import sys


def read(path):
    pins = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 5:
                    sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
                pin, net, direction, early, late = fields
                try:
                    pins[pin] = (net, direction, float(early), float(late))
                except ValueError:
                    sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    if not pins:
        sys.exit(f"{path}: no pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", type=int, default=12, help="nets to print")
    parser.add_argument("--min-ps", type=float, default=0.05, help="smallest change to print")
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    nets = {}
    for pin, (net, _direction, early, late) in before.items():
        if pin not in after:
            continue
        change = (after[pin][2] + after[pin][3]) / 2 - (early + late) / 2
        nets.setdefault(net, []).append(change)

    rows = sorted(((max(abs(min(c)), abs(max(c))), min(c), max(c), net, len(c)) for net, c in nets.items()),
                  reverse=True)
    print(f"clock arrivals: {len(before)} pins before, {len(after)} after, {len(nets)} nets compared")
    for size, low, high, net, count in rows[:args.nets]:
        if size < args.min_ps:
            break
        print(f"  {net:40s} {count:4d} pins  {low:+8.3f} to {high:+8.3f} ps")
    for pin in sorted(set(after) - set(before)):
        print(f"  only after:  {pin} on {after[pin][0]}, {(after[pin][2] + after[pin][3]) / 2:.3f} ps")
    for pin in sorted(set(before) - set(after)):
        print(f"  only before: {pin} on {before[pin][0]}")


if __name__ == "__main__":
    main()
