#!/usr/bin/env python3
# ============================================================================
# def_edit.py : faults planted in a copy of a DEF for the flow's checks
# ============================================================================
"""Usage:
  def_edit.py IN OUT move-pin PORT        the port's pin goes to the east edge
  def_edit.py IN OUT stack-macro A B      macro A is placed on top of macro B
  def_edit.py IN OUT drop-supply NET      the net no longer reaches the cells
  def_edit.py IN OUT detach-pin INST PIN  the pin leaves its net
"""

import re
import sys


def die_right(lines):
    for line in lines:
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            return int(found.group(3))
    raise SystemExit("def_edit: no DIEAREA")


def move_pin(lines, port):
    right = die_right(lines)
    inside = False
    for index, line in enumerate(lines):
        if re.match(rf"\s*- {re.escape(port)} \+ NET ", line):
            inside = True
        elif inside:
            found = re.match(r"(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)", line)
            if found:
                x = int(found.group(2))
                lines[index] = f"{found.group(1)}{right - x} {found.group(3)}{found.group(4)}\n"
                return
    raise SystemExit(f"def_edit: no pin {port}")


def stack_macro(lines, moved, target):
    place = re.compile(r"(\s*- (\S+) \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)")
    where = None
    for line in lines:
        found = place.match(line)
        if found and found.group(2) == target:
            where = (found.group(3), found.group(4))
    if where is None:
        raise SystemExit(f"def_edit: no macro {target}")
    for index, line in enumerate(lines):
        found = place.match(line)
        if found and found.group(2) == moved:
            lines[index] = f"{found.group(1)}{where[0]} {where[1]}{found.group(5)}\n"
            return
    raise SystemExit(f"def_edit: no macro {moved}")


def drop_supply(lines, net):
    for index, line in enumerate(lines):
        if re.match(rf"\s*- {net} \( PIN {net} \) \( \* {net} \)", line):
            lines[index] = line.replace(f" ( * {net} )", "")
            return
    raise SystemExit(f"def_edit: no special net {net} with a wildcard connection")


def detach_pin(lines, instance, pin):
    connection = f" ( {instance} {pin} )"
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and connection in line:
            lines[index] = line.replace(connection, "", 1)
            return
    raise SystemExit(f"def_edit: no connection{connection}")


def unfix(lines, instance):
    for index, line in enumerate(lines):
        if re.match(rf"\s*- {re.escape(instance)} \S+ \+ FIXED ", line):
            lines[index] = line.replace("+ FIXED ", "+ PLACED ", 1)
            return
    raise SystemExit(f"def_edit: no fixed component {instance}")


def main():
    source, target, fault, *names = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()
    if fault == "move-pin":
        move_pin(lines, *names)
    elif fault == "stack-macro":
        stack_macro(lines, *names)
    elif fault == "drop-supply":
        drop_supply(lines, *names)
    elif fault == "detach-pin":
        detach_pin(lines, *names)
    elif fault == "unfix":
        unfix(lines, *names)
    else:
        raise SystemExit(f"def_edit: unknown fault {fault}")
    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
