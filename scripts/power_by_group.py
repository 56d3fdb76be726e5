#!/usr/bin/env python3
# ============================================================================
# power_by_group.py : sign-off instance power by origin and unit
# ============================================================================
"""Sums the sign-off power check's instance table by origin and by unit.

usage: power_by_group.py INSTANCES.TSV [--clocked-uw 0.8]

Flops that draw at least --clocked-uw are counted as clocked on every cycle.
"""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_census import origin  # noqa: E402


def unit_of(name):
    match = re.match(r"\\?(u_[a-z0-9_]+)", name)
    return match.group(1) if match else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--clocked-uw", type=float, default=0.8)
    args = parser.parse_args()

    groups = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0, 0.0])
    total = 0.0
    macros = 0.0
    rows = 0
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"power_by_group: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_by_group: unparsed line {line!r}")
            name, cell = fields[0], fields[1]
            watts = float(fields[5])
            rows += 1
            total += watts
            kind = origin(name, cell)
            if kind == "macros":
                macros += watts
                continue
            groups[kind][0] += 1
            groups[kind][1] += watts
            if kind == "synthesis, flops":
                entry = units[unit_of(name)]
                if watts * 1e6 >= args.clocked_uw:
                    entry[0] += 1
                    entry[1] += watts
                else:
                    entry[2] += 1
                    entry[3] += watts
    if rows == 0:
        sys.exit("power_by_group: empty table")

    print(f"all instances\t{rows}\t{total * 1e3:.2f} mW")
    print(f"macros\t\t{macros * 1e3:.2f} mW")
    print(f"standard cells\t\t{(total - macros) * 1e3:.2f} mW")
    print()
    print("origin\tcells\tmW")
    for kind, (count, watts) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{kind}\t{count}\t{watts * 1e3:.2f}")
    print()
    print(f"unit\tflops clocked (>= {args.clocked_uw} uW)\tmW\tflops held\tmW")
    for unit, (clocked, clocked_w, held, held_w) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit}\t{clocked}\t{clocked_w * 1e3:.2f}\t{held}\t{held_w * 1e3:.2f}")


if __name__ == "__main__":
    main()
