#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold buffers of a netlist by the pin they protect
# ============================================================================
"""Follows each chain of hold buffers to the register pins that it feeds.

usage: hold_buffers.py NETLIST.v

A flop pin is counted once, by the kind of pin (D or SI), by whether the
flop's clock passes a clock gate, and by unit.
"""

import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "GCLK", "QN", "Q"}


def read(path):
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    text = open(path).read()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    if not cells:
        sys.exit(f"hold_buffers: no cells in {path}")
    return cells, drivers, loads


def gated(cells, drivers, flop):
    net = cells[flop][1].get("CLK")
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return False
        master, pins = cells[driver]
        if master.startswith("ICG"):
            return True
        net = pins.get("A")
    sys.exit(f"hold_buffers: clock of {flop} not traced")


def unit_of(name):
    match = re.match(r"\\?(u_[a-z0-9_]+)", name)
    return match.group(1) if match else "(top)"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    cells, drivers, loads = read(sys.argv[1])
    holds = [name for name in cells if name.lstrip("\\").startswith("hold")]
    if not holds:
        sys.exit("hold_buffers: no hold buffer in the netlist")

    # the chain heads: hold buffers not driven by another hold buffer
    pins = Counter()
    per_unit = Counter()
    buffers_by_kind = Counter()
    seen_buffers = set()
    for head in holds:
        driver = drivers.get(cells[head][1].get("A"))
        if driver is not None and driver.lstrip("\\").startswith("hold"):
            continue
        stack = [head]
        chain = set()
        ends = set()
        while stack:
            name = stack.pop()
            if name in chain:
                continue
            chain.add(name)
            for load, pin in loads[cells[name][1]["Y"]]:
                if load.lstrip("\\").startswith("hold"):
                    stack.append(load)
                elif cells[load][0].startswith("SDFH") and pin in ("D", "SI"):
                    ends.add((load, pin))
                else:
                    ends.add((load, "other"))
        seen_buffers |= chain
        for load, pin in ends:
            if pin == "other":
                key = ("other cell", "-")
            else:
                key = (pin, "gated clock" if gated(cells, drivers, load) else "free clock")
            pins[key] += 1
            per_unit[unit_of(load)] += 1
            buffers_by_kind[key] += len(chain) / len(ends)

    print(f"hold buffers\t{len(holds)}\t(chains reached {len(seen_buffers)})")
    print("pin\tclock\tpins\tbuffers (shared chains split evenly)")
    for (pin, clock), count in pins.most_common():
        print(f"{pin}\t{clock}\t{count}\t{buffers_by_kind[(pin, clock)]:.0f}")
    print("unit\tpins")
    for unit, count in per_unit.most_common():
        print(f"{unit}\t{count}")


if __name__ == "__main__":
    main()
