#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : read-back of the hand-off views
# ============================================================================
"""Usage:
  check_handoff.py lef DEF LEF_PINS
  check_handoff.py arcs READBACK_DIR CORNER [CORNER ...]
  check_handoff.py pins BASE_PINS ECO_PINS
  check_handoff.py same-pins START_PINS NEW_PINS

lef   compares the pins of the LEF, as the router read them (LEF_PINS, written
      by check_handoff.tcl), with the pins of the routed DEF: names, layers
      and rectangles, and the macro size against the die.
arcs  compares, at each corner, the port paths timed on the block's Liberty
      (READBACK_DIR/model_CORNER) with the same paths on the flat netlist
      and SPEF (READBACK_DIR/flat_CORNER).
pins  passes when the two pin files hold the same ports, every dma_ port
      differs between them and every other port is unchanged.
same-pins passes when the two pin files are the same, port by port (the
      metal-only revision against the ECO revision).

Each prints one line per item, 'ok' or 'MISS', and exits 1 on any miss."""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_file  # noqa: E402

TOLERANCE_PS = 5.0


def report(name, misses, passed):
    for line in passed:
        print(f"ok    {line}")
    for line in misses:
        print(f"MISS  {line}")
    verdict = "failed" if misses else "passed"
    print(f"check_handoff {name}: {verdict}, {len(passed)} ok, {len(misses)} missed")
    return 1 if misses else 0


# ============================================================================
# LEF pins against the routed DEF
# ============================================================================

def read_lef_pins(path):
    units = size = None
    pins = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if fields[0] == "units":
                units = int(fields[1])
            elif fields[0] == "size":
                size = (int(fields[1]), int(fields[2]))
            else:
                name, layer = fields[:2]
                pins.setdefault(name, set()).add((layer, tuple(int(value) for value in fields[2:6])))
    if units is None or size is None:
        raise ValueError(f"{path}: no units or size line")
    return units, size, pins


def check_lef(def_path, lef_pins_path):
    misses, passed = [], []
    lef_units, size, lef_pins = read_lef_pins(lef_pins_path)
    def_units, die, _, statements, _ = pin_file.read_def(def_path)

    # DEF coordinates in the LEF's units, from the die's lower left corner
    def scaled(box):
        return tuple((value - die[index % 2]) * lef_units // def_units for index, value in enumerate(box))

    def_pins = {}
    for tokens in statements:
        if tokens[0] != "-":
            continue
        pin = pin_file.parse_pin(tokens)
        if pin["use"] in ("POWER", "GROUND"):
            continue
        def_pins[pin["name"]] = {(layer, scaled(box)) for layer, box in pin_file.placed_shapes(pin)}

    die_size = scaled(die)[2:]
    if die_size != size:
        misses.append(f"macro size {size} against the die's {die_size}")
    else:
        passed.append(f"macro size {size[0] / lef_units} x {size[1] / lef_units} um equals the die")

    for name in sorted(set(def_pins) - set(lef_pins)):
        misses.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"{name}: in the LEF, not in the DEF")

    same = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        if def_pins[name] == lef_pins[name]:
            same += 1
        else:
            misses.append(f"{name}: LEF {sorted(lef_pins[name])} against DEF {sorted(def_pins[name])}")
    passed.append(f"{same} of {len(def_pins)} signal pins of the DEF have the LEF's layers and rectangles")
    return report("lef", misses, passed)


# ============================================================================
# Liberty arcs against the flat netlist
# ============================================================================

def read_path(path):
    """The worst path of one report as (kind, start, end, figure in ps).

    An input path gives the port's setup time: the delay from the port to
    the register, plus the register's setup, less the capture clock's
    latency. On the block's Liberty this is the setup arc of the pin. An
    output path gives the delay from the clock edge at the port to the
    output."""
    with open(path) as text:
        checks = json.load(text)["checks"]
    if not checks:
        raise ValueError(f"{path}: no path")
    check = checks[0]
    arrival = check["data_arrival_time"]
    if check["type"] == "check":
        port_arrival = check["source_path"][0]["arrival"]
        latency = check["target_clock_path"][-1]["arrival"]
        figure = arrival - port_arrival + check["margin"] - latency - check["crpr"]
        kind = "setup at the input"
    elif check["type"] == "output_delay":
        figure = arrival - check["source_clock_path"][0]["arrival"]
        kind = "clock to output"
    else:
        raise ValueError(f"{path}: path of type {check['type']}")
    return kind, check["startpoint"], check["endpoint"], figure * 1e12


def check_arcs(folder, corners):
    misses, passed = [], []
    for corner in corners:
        flat_dir = os.path.join(folder, f"flat_{corner}")
        model_dir = os.path.join(folder, f"model_{corner}")
        labels = sorted(name for name in os.listdir(flat_dir) if name.endswith(".json")) \
            if os.path.isdir(flat_dir) else []
        if not labels:
            misses.append(f"{corner}: no flat paths in {flat_dir}")
            continue
        for label in labels:
            flat = read_path(os.path.join(flat_dir, label))
            model_path = os.path.join(model_dir, label)
            if not os.path.exists(model_path):
                misses.append(f"{corner} {label}: no path on the Liberty view")
                continue
            model = read_path(model_path)

            # The flat path must start or end at the port that the wrapper's
            # path does.
            port = model[1] if model[0] == "setup at the input" else model[2]
            flat_port = flat[1] if flat[0] == "setup at the input" else flat[2]
            if model[0] != flat[0] or port != flat_port:
                misses.append(f"{corner} {label}: Liberty path {model[:3]} against flat {flat[:3]}")
                continue

            difference = round(model[3] - flat[3], 1) + 0.0
            line = (f"{corner} {port:<16} {model[0]:<18} Liberty {model[3]:8.1f} ps  "
                    f"flat {flat[3]:8.1f} ps  difference {difference:+6.1f} ps")
            (misses if abs(difference) > TOLERANCE_PS else passed).append(line)
    passed.append(f"tolerance {TOLERANCE_PS} ps")
    return report("arcs", misses, passed)


# ============================================================================
# Pin files of the two revisions
# ============================================================================

def read_pin_file(path):
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        rows = {}
        for line in text:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = fields[1:]
    return header, rows


def check_pins(base_path, eco_path):
    misses, passed = [], []
    base_header, base = read_pin_file(base_path)
    eco_header, eco = read_pin_file(eco_path)
    if base_header != eco_header:
        misses.append(f"columns {eco_header} against the base's {base_header}")

    for name in sorted(set(base) - set(eco)):
        misses.append(f"{name}: in the base, not in the ECO")
    for name in sorted(set(eco) - set(base)):
        misses.append(f"{name}: in the ECO, not in the base")

    moved = kept = 0
    common = sorted(set(base) & set(eco))
    for name in common:
        changed = base[name] != eco[name]
        if name.startswith("dma_"):
            if changed:
                moved += 1
            else:
                misses.append(f"{name}: dma_ port unchanged at {' '.join(base[name])}")
        elif changed:
            misses.append(f"{name}: {' '.join(eco[name])} against the base's {' '.join(base[name])}")
        else:
            kept += 1
    dma = sum(1 for name in common if name.startswith("dma_"))
    passed.append(f"{moved} of {dma} dma_ ports differ")
    passed.append(f"{kept} of {len(common) - dma} other ports unchanged")
    return report("pins", misses, passed)


def check_same_pins(start_path, new_path):
    misses, passed = [], []
    start_header, start = read_pin_file(start_path)
    new_header, new = read_pin_file(new_path)
    if start_header != new_header:
        misses.append(f"columns {new_header} against {start_header}")
    for name in sorted(set(start) ^ set(new)):
        misses.append(f"{name}: in one file only")
    same = 0
    for name in sorted(set(start) & set(new)):
        if start[name] == new[name]:
            same += 1
        else:
            misses.append(f"{name}: {' '.join(new[name])} against {' '.join(start[name])}")
    passed.append(f"{same} of {len(start)} ports unchanged")
    return report("same pins", misses, passed)


def main(arguments):
    try:
        if len(arguments) == 3 and arguments[0] == "lef":
            return check_lef(arguments[1], arguments[2])
        if len(arguments) >= 3 and arguments[0] == "arcs":
            return check_arcs(arguments[1], arguments[2:])
        if len(arguments) == 3 and arguments[0] == "pins":
            return check_pins(arguments[1], arguments[2])
        if len(arguments) == 3 and arguments[0] == "same-pins":
            return check_same_pins(arguments[1], arguments[2])
    except (OSError, ValueError, KeyError, IndexError, pin_file.DefError) as error:
        print(f"MISS  cannot read the views: {error!r}")
        print(f"check_handoff {arguments[0]}: failed")
        return 1
    print(__doc__.strip(), file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
