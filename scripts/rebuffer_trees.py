#!/usr/bin/env python3
# ============================================================================
# rebuffer_trees.py : repair cells of a netlist by the net they serve
# ============================================================================
"""Walks each repair-made cell (rebuffer*) back through other such cells to
the first cell that synthesis made, and counts the repair cells by that
root net and by their fanout.

usage: rebuffer_trees.py NETLIST.v [INSTANCES.TSV]

With the sign-off power check's instance table, the power of each group is
given too.
"""

import sys
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from hold_buffers import read  # noqa: E402


def made_by_repair(name):
    return name.lstrip("\\").startswith("rebuffer")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    cells, drivers, loads = read(sys.argv[1])
    power = {}
    if len(sys.argv) == 3:
        with open(sys.argv[2]) as handle:
            if not handle.readline().startswith("instance\tcell\t"):
                sys.exit("rebuffer_trees: unexpected header in the power table")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                power[fields[0].replace("\\", "")] = float(fields[5])
    repairs = [name for name in cells if made_by_repair(name)]
    if not repairs:
        sys.exit("rebuffer_trees: no repair cell in the netlist")

    roots = Counter()
    root_power = Counter()
    root_fanout = {}
    kinds = Counter()
    for name in repairs:
        master, pins = cells[name]
        inputs = [net for pin, net in pins.items() if pin not in ("Y",)]
        kinds["buffer or inverter" if master.startswith(("BUF", "INV")) else "logic"] += 1
        if len(inputs) != 1:
            roots["(rebuilt logic)"] += 1
            continue
        net = inputs[0]
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or not made_by_repair(driver):
                break
            driver_pins = cells[driver][1]
            net = driver_pins.get("A", net)
        roots[net] += 1
        root_power[net] += power.get(name.replace("\\", ""), 0.0)
        if net not in root_fanout:
            root_fanout[net] = len(loads[net])

    print(f"repair cells\t{len(repairs)}")
    for kind, count in kinds.most_common():
        print(f"{kind}\t{count}")
    print(f"root nets\t{len([net for net in roots if net != '(rebuilt logic)'])}")
    print("cells per root net\troots\tcells\tmW")
    bands = Counter()
    band_cells = Counter()
    band_power = Counter()
    for net, count in roots.items():
        if net == "(rebuilt logic)":
            continue
        band = "1" if count == 1 else "2-3" if count <= 3 else "4-15" if count <= 15 else "16 and more"
        bands[band] += 1
        band_cells[band] += count
        band_power[band] += root_power[net]
    for band in ("1", "2-3", "4-15", "16 and more"):
        print(f"{band}\t{bands[band]}\t{band_cells[band]}\t{band_power[band] * 1e3:.2f}")
    print(f"(rebuilt logic)\t-\t{roots['(rebuilt logic)']}")
    print("largest trees\tcells\tfanout of the root net\tmW")
    for net, count in roots.most_common(8):
        if net != "(rebuilt logic)":
            print(f"{net}\t{count}\t{root_fanout[net]}\t{root_power[net] * 1e3:.3f}")


if __name__ == "__main__":
    main()
