#!/usr/bin/env python3
"""Drift of clock arrivals from the tree step's estimate to global routing.

Usage: clock_drift.py CTS_FILE GRT_FILE

Reads the two files that scripts/analysis/clock_arrivals.tcl writes for
one variant and prints, per balance group, the mean arrival at each stage
and its drift, the groups that drift most and least, and the spread of
the registers' arrivals at each stage. It stops with an error on a line
that it cannot read or when the two files hold different pins.
"""
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"clock drift: {path}:{number}: expected 6 fields, found {len(fields)}")
            clock, pin, arrival, x, _, group = fields
            rows[pin] = (clock, float(arrival), float(x), group)
    if not rows:
        sys.exit(f"clock drift: {path}: no register")
    return rows


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cts, grt = load(sys.argv[1]), load(sys.argv[2])
    if set(cts) != set(grt):
        sys.exit(f"clock drift: the files differ in {len(set(cts) ^ set(grt))} pins")
    for name, rows in (("tree", cts), ("global route", grt)):
        for clock in ("core_clk", "half_clk"):
            values = [row[1] for row in rows.values() if row[0] == clock]
            print(f"clock drift: {name:12s} {clock} {len(values):6d} registers  "
                  f"min {min(values):6.1f}  1% {percentile(values, 0.01):6.1f}  "
                  f"mean {sum(values) / len(values):6.1f}  99% {percentile(values, 0.99):6.1f}  "
                  f"max {max(values):6.1f} ps")
    groups = {}
    for pin, (clock, arrival, x, group) in cts.items():
        groups.setdefault(group, []).append((arrival, grt[pin][1], x))
    table = []
    for group, members in groups.items():
        count = len(members)
        before = sum(m[0] for m in members) / count
        after = sum(m[1] for m in members) / count
        table.append((after - before, before, after, count, sum(m[2] for m in members) / count, group))
    table.sort()
    drifts = [row[0] for row in table]
    print(f"clock drift: {len(table)} groups, drift of the group means from the tree step to "
          f"global routing: min {drifts[0]:.1f}, median {percentile(drifts, 0.5):.1f}, "
          f"max {drifts[-1]:.1f} ps")
    means = [row[2] for row in table]
    print(f"clock drift: group means at global routing {min(means):.1f} to {max(means):.1f} ps")
    for label, rows in (("most", table[::-1][:8]), ("least", table[:4])):
        for drift, before, after, count, x, group in rows:
            print(f"clock drift: {label:5s} {drift:6.1f} ps  tree {before:6.1f}  grt {after:6.1f}  "
                  f"{count:4d} registers at x {x:5.0f} um  {group}")


if __name__ == "__main__":
    main()
