#!/usr/bin/env python3
# ============================================================================
# vt_changes.py : threshold changes of cells between two stage lists
# ============================================================================
"""usage: vt_changes.py BEFORE.tsv AFTER.tsv [--slvt-names FILE] [--kept FILE]

Reads two cell lists of vt_census.tcl (instance and cell, one a line) and
counts the cells of each threshold change, new cells and cells removed.
--slvt-names writes the names of the cells that are SLVT after and were
LVT or RVT before; --kept those that are SLVT in both.
"""

import argparse
import collections


def read_cells(path):
    with open(path) as handle:
        return dict(line.rstrip("\n").split("\t") for line in handle if line.strip())


def threshold(cell):
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[cell.rsplit("_", 1)[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--slvt-names")
    parser.add_argument("--kept")
    args = parser.parse_args()
    before, after = read_cells(args.before), read_cells(args.after)

    changes = collections.Counter()
    for name, cell in after.items():
        changes[(threshold(before[name]) if name in before else "new", threshold(cell))] += 1
    for name, cell in before.items():
        if name not in after:
            changes[(threshold(cell), "removed")] += 1
    for (old, new), count in sorted(changes.items()):
        print(f"{old:7s} -> {new:7s} {count:6d}")

    if args.slvt_names:
        with open(args.slvt_names, "w") as handle:
            for name, cell in after.items():
                if threshold(cell) == "SLVT" and name in before and threshold(before[name]) != "SLVT":
                    handle.write(name + "\n")
    if args.kept:
        with open(args.kept, "w") as handle:
            for name, cell in after.items():
                if threshold(cell) == "SLVT" and name in before and threshold(before[name]) == "SLVT":
                    handle.write(name + "\n")


if __name__ == "__main__":
    main()
