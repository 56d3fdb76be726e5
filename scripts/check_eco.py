#!/usr/bin/env python3
# ============================================================================
# check_eco.py : ECO layout against the base: macros, flops, pins
# ============================================================================
"""Usage: check_eco.py BASE.def ECO.def [ECO.toml]

Passes when every SRAM keeps its origin and orientation, the ECO holds
exactly the base's flops and latches by name, every dma_ pin lies on the
upper third of the east edge clear of the directory SRAMs and their halo,
and every other pin keeps its layer, shape and place. Given the ECO's
sign-off configuration, it also passes only when the count of the base's
placed standard cells in its goal of cells added or moved is the base's
own count (taps, fill and SRAMs not counted)."""

import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GOAL_BASE = re.compile(r'^value\s*=\s*"\(cells_added \+ cells_moved\) \* 100\.0 / (\d+)"', re.M)
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC_DFF)")
MACRO = re.compile(r"^fake(ram|regfile)")
DIRECTORY = "fakeram7_2048x39"
DIRECTORY_HEIGHT_UM = 166.6
HALO_UM = 2.0


def read_def(path):
    """Die, components {name: (master, x, y, orient)} and pins {name: text}."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit(f"check_eco: {path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                          entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name] = (master, int(x), int(y), orient)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        sys.exit(f"check_eco: {path} has no PINS section")
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not found:
            continue
        name = found.group(1)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if layer is None or place is None:
            pins[name] = None
            continue
        pins[name] = (layer.group(1), tuple(int(v) for v in layer.groups()[1:]),
                      int(place.group(1)), int(place.group(2)), place.group(3))
    return units, die, components, pins


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    units, base_die, base, base_pins = read_def(sys.argv[1])
    eco_units, eco_die, eco, eco_pins = read_def(sys.argv[2])
    misses = []

    if units != eco_units or base_die != eco_die:
        misses.append(f"outline: die {eco_die} against the base's {base_die}")

    # SRAMs
    macros = {name: entry for name, entry in base.items() if MACRO.match(entry[0])}
    for name, entry in sorted(macros.items()):
        if eco.get(name) != entry:
            misses.append(f"macro {name}: {eco.get(name)} against the base's {entry}")
    extra = [name for name, entry in eco.items() if MACRO.match(entry[0]) and name not in macros]
    for name in extra:
        misses.append(f"macro {name} is not in the base")
    print(f"check_eco: {len(macros)} SRAMs compared")

    # Flops and latches
    base_flops = {name for name, entry in base.items() if SEQUENTIAL.match(entry[0])}
    eco_flops = {name for name, entry in eco.items() if SEQUENTIAL.match(entry[0])}
    for name in sorted(eco_flops - base_flops)[:20]:
        misses.append(f"flop {name} is new")
    for name in sorted(base_flops - eco_flops)[:20]:
        misses.append(f"flop {name} is gone")
    print(f"check_eco: {len(base_flops)} flops in the base, {len(eco_flops)} in the ECO")

    # Pins
    right = base_die[2]
    height = base_die[3] - base_die[1]
    directory_top = max((entry[2] + round(DIRECTORY_HEIGHT_UM * units)
                         for entry in base.values() if entry[0] == DIRECTORY), default=None)
    if directory_top is None:
        misses.append("no directory SRAM in the base")
        directory_top = 0
    lowest = max(base_die[1] + height * 2 / 3, directory_top + HALO_UM * units)
    moved = 0
    for name in sorted(set(base_pins) | set(eco_pins)):
        before, after = base_pins.get(name), eco_pins.get(name)
        if after is None:
            misses.append(f"pin {name}: not placed in the ECO")
            continue
        if before is None:
            misses.append(f"pin {name}: not in the base")
            continue
        if not name.startswith("dma_"):
            if before != after:
                misses.append(f"pin {name}: {after} against the base's {before}")
            continue
        layer, shape, x, y, orient = after
        top = y + max(shape[1], shape[3])
        bottom = y + min(shape[1], shape[3])
        if x + max(shape[0], shape[2]) != right:
            misses.append(f"pin {name}: at x {x / units:.3f} um, not on the east edge")
        elif bottom < lowest or top > base_die[3]:
            misses.append(f"pin {name}: at y {y / units:.3f} um, outside {lowest / units:.3f} to "
                          f"{base_die[3] / units:.3f} um")
        if layer not in ("M2", "M4", "M6"):
            misses.append(f"pin {name}: on {layer}, not a horizontal layer")
        moved += 1
    print(f"check_eco: {moved} dma_ pins checked, {len(base_pins) - moved} others compared")

    # The base's count in the ECO's goal
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as handle:
            found = GOAL_BASE.search(handle.read())
        cells = sum(1 for entry in base.values()
                    if not PHYSICAL.match(entry[0]) and not MACRO.match(entry[0]))
        if found is None:
            misses.append(f"goal: {sys.argv[3]} has no goal of cells added or moved")
        elif int(found.group(1)) != cells:
            misses.append(f"goal: counts {int(found.group(1))} base cells, the base has {cells}")
        else:
            print(f"check_eco: the goal counts the base's {cells} placed standard cells")

    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        print(f"check_eco: FAILED, {len(misses)} misses")
        return 1
    print("check_eco: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
