#!/usr/bin/env python3
# ============================================================================
# check_overflow.py : no overflow in the global route handed to detailing
# ============================================================================

import argparse
import re
import sys

START = "route_overflow: congestion of the global route that detailed routing follows"
END = "route_overflow: end"
LAYER = re.compile(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def table_lines(log):
    with open(log) as handle:
        lines = handle.read().splitlines()
    if START not in lines:
        sys.exit(f"check_overflow: FAIL, {log} has no congestion table of the final global route")
    first = len(lines) - 1 - lines[::-1].index(START)
    if END not in lines[first:]:
        sys.exit(f"check_overflow: FAIL, the final global route's table in {log} is cut off")
    last = lines.index(END, first)
    return lines[first + 1:last]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the routing stage")
    log = parser.parse_args().log

    layers = {}
    total = None
    in_table = False
    for line in table_lines(log):
        if line.startswith("Layer") and "Resource" in line:
            in_table = True
            continue
        if not in_table or line.startswith("---") or not line.strip():
            continue
        match = LAYER.match(line)
        if match:
            layers[match.group(1)] = int(match.group(7))
            continue
        match = TOTAL.match(line)
        if match:
            total = int(match.group(6))
            in_table = False
            continue
        sys.exit(f"check_overflow: FAIL, line not understood: {line!r}")

    if total is None or not layers:
        sys.exit("check_overflow: FAIL, no congestion table with a total")
    if sum(layers.values()) != total:
        sys.exit(f"check_overflow: FAIL, layer overflows {sum(layers.values())} do not add to the total {total}")

    for layer, count in layers.items():
        print(f"  {layer:<4} overflow {count}")
    if total:
        sys.exit(f"check_overflow: FAIL, the global route for detailing is {total} tracks over capacity")
    print("check_overflow: passed, the global route for detailing has no overflow")


if __name__ == "__main__":
    main()
