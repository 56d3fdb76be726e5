#!/usr/bin/env python3
# ============================================================================
# slvt_units.py : SLVT cells by unit and by setup slack
# ============================================================================
"""Count the lines of slvt_paths.tcl's tables by unit and by slack band,
one column for each table.

usage: slvt_units.py TABLE.tsv [TABLE.tsv ...]

A cell counts to the unit of the register at its worst path's end, else at
its start; a cell on no timed path is counted as untimed.
"""

import collections
import sys

BANDS = (("under 25 ps", 25.0), ("25 to 50 ps", 50.0), ("50 to 100 ps", 100.0), ("100 ps or more", float("inf")))


def unit_of(startpoint, endpoint):
    if not endpoint:
        return "untimed"
    for pin in (endpoint, startpoint):
        head = pin.split("/")[0]
        if head.startswith("u_") and "." in head:
            return head.split(".")[0]
    return "ports and clock gates"


def read_table(path):
    units = collections.Counter()
    bands = collections.Counter()
    slacks = []
    with open(path) as handle:
        for line in handle:
            fields = (line.rstrip("\n").split("\t") + [""] * 5)[:5]
            name, cell, slack, startpoint, endpoint = fields
            units[unit_of(startpoint, endpoint)] += 1
            if slack:
                value = float(slack)
                slacks.append(value)
                bands[next(label for label, top in BANDS if value < top)] += 1
    return units, bands, sorted(slacks)


def main():
    tables = [(path, *read_table(path)) for path in sys.argv[1:]]
    names = sorted({unit for _, units, _, _ in tables for unit in units},
                   key=lambda unit: (unit in ("untimed", "ports and clock gates"), -tables[-1][1][unit], unit))
    width = max(len(path.rsplit("/", 1)[-1]) for path in sys.argv[1:]) + 2
    print(f"{'unit':24s}" + "".join(f"{path.rsplit('/', 1)[-1]:>{width}s}" for path in sys.argv[1:]))
    for unit in names:
        print(f"{unit:24s}" + "".join(f"{units[unit]:>{width}d}" for _, units, _, _ in tables))
    print(f"{'all':24s}" + "".join(f"{sum(units.values()):>{width}d}" for _, units, _, _ in tables))
    for label, _ in BANDS:
        print(f"{'slack ' + label:24s}" + "".join(f"{bands[label]:>{width}d}" for _, _, bands, _ in tables))
    for label, pick in (("least slack", lambda s: s[0]), ("median slack", lambda s: s[len(s) // 2])):
        print(f"{label:24s}" + "".join(f"{pick(slacks) if slacks else float('nan'):>{width}.1f}"
                                       for _, _, _, slacks in tables))


if __name__ == "__main__":
    main()
