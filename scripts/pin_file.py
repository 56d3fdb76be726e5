#!/usr/bin/env python3
# ============================================================================
# pin_file.py : port table of a placed DEF
# ============================================================================
"""Usage:
  pin_file.py [DEF [PIN_FILE]]

DEF and PIN_FILE default to the environment variables XCC_DEF and
XCC_PIN_FILE. The table is written only when every signal port has a placed
pin on exactly one die edge. Otherwise each fault is printed, any old table
is removed and the exit status is 1.
"""

import os
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class DefError(Exception):
    pass


# ============================================================================
# DEF reading
# ============================================================================

def read_def(path):
    units = None
    die = None
    pin_count = None
    statements = []
    referenced = set()
    section = None
    pending = ""

    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif re.match(r"PINS \d+", stripped):
                    pin_count = int(stripped.split()[1])
                    section = "PINS"
                elif re.match(r"(SPECIAL)?NETS \d+", stripped):
                    section = "NETS"
                continue

            if stripped.startswith("END "):
                section = None
                continue

            if section == "PINS":
                pending += " " + stripped
                while ";" in pending:
                    statement, pending = pending.split(";", 1)
                    if statement.strip():
                        statements.append(statement.split())
            elif "( PIN " in stripped:
                referenced.update(re.findall(r"\(\s*PIN\s+(\S+)\s*\)", stripped))

    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA statement")
    if pin_count is None:
        raise DefError(f"{path}: no PINS section")
    return units, die, pin_count, statements, referenced


def parse_pin(tokens):
    """One PINS statement as name, net, direction, use and placed shapes."""
    pin = {"name": tokens[1], "net": tokens[1], "direction": "-", "use": "SIGNAL", "ports": []}
    port = None
    index = 2

    def new_port():
        pin["ports"].append({"shapes": [], "origin": None, "orient": "N"})
        return pin["ports"][-1]

    while index < len(tokens):
        token = tokens[index]
        keyword = tokens[index + 1] if token == "+" and index + 1 < len(tokens) else None
        if keyword is None:
            index += 1
            continue
        index += 2

        if keyword == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = new_port()
        elif keyword == "LAYER":
            port = port or new_port()
            layer = tokens[index]
            index += 1
            while tokens[index] != "(":
                index += 2
            numbers = [int(tokens[index + offset]) for offset in (1, 2, 5, 6)]
            index += 8
            port["shapes"].append((layer, numbers))
        elif keyword == "POLYGON":
            port = port or new_port()
            layer = tokens[index]
            index += 1
            while tokens[index] != "(":
                index += 2
            xs, ys = [], []
            while index < len(tokens) and tokens[index] == "(":
                xs.append(int(tokens[index + 1]))
                ys.append(int(tokens[index + 2]))
                index += 4
            port["shapes"].append((layer, [min(xs), min(ys), max(xs), max(ys)]))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            port = port or new_port()
            port["origin"] = (int(tokens[index + 1]), int(tokens[index + 2]))
            port["orient"] = tokens[index + 4]
            index += 5
    return pin


def placed_shapes(pin):
    """Shapes of every placed port in die coordinates."""
    shapes = []
    for port in pin["ports"]:
        if port["origin"] is None:
            continue
        turn = ORIENTATIONS[port["orient"]]
        origin_x, origin_y = port["origin"]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            shapes.append((layer, (origin_x + min(ax, bx), origin_y + min(ay, by),
                                   origin_x + max(ax, bx), origin_y + max(ay, by))))
    return shapes


def edges_touched(box, die):
    x0, y0, x1, y1 = box
    edges = []
    if x0 <= die[0]:
        edges.append("west")
    if x1 >= die[2]:
        edges.append("east")
    if y0 <= die[1]:
        edges.append("south")
    if y1 >= die[3]:
        edges.append("north")
    return edges


# ============================================================================
# Port table
# ============================================================================

def port_table(path):
    units, die, pin_count, statements, referenced = read_def(path)
    faults = []
    rows = []
    supplies = []
    pins = [parse_pin(tokens) for tokens in statements if tokens[0] == "-"]

    if len(pins) != pin_count:
        faults.append(f"PINS section declares {pin_count} pins and holds {len(pins)}")

    # A net that reaches a port names it as ( PIN name ), so a port whose
    # entry was dropped from PINS is still found here.
    named = {pin["name"] for pin in pins}
    for name in sorted(referenced - named):
        faults.append(f"{name}: port is connected in NETS but has no pin")

    for pin in pins:
        name = pin["name"]
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(name)
            continue

        shapes = placed_shapes(pin)
        if not shapes:
            faults.append(f"{name}: no placed pin shape")
            continue

        on_edge = [(layer, box, edges_touched(box, die)) for layer, box in shapes]
        on_edge = [entry for entry in on_edge if entry[2]]
        if not on_edge:
            layer, box = shapes[0]
            faults.append(f"{name}: pin on {layer} at ({box[0] / units:.3f} {box[1] / units:.3f}) "
                          "lies on no die edge")
            continue

        layer, box, edges = on_edge[0]
        if len(edges) > 1:
            faults.append(f"{name}: pin on {layer} sits in a corner, touching {' and '.join(edges)}")
            continue

        centre_x = (box[0] + box[2]) / 2 / units
        centre_y = (box[1] + box[3]) / 2 / units
        rows.append((name, pin["direction"], edges[0], layer, f"{centre_x:.3f}", f"{centre_y:.3f}"))

    return sorted(rows), supplies, faults


def main(arguments):
    if arguments[:1] in (["-h"], ["--help"]):
        print(__doc__.strip())
        return 0
    def_path = arguments[0] if len(arguments) > 0 else os.environ.get("XCC_DEF")
    out_path = arguments[1] if len(arguments) > 1 else os.environ.get("XCC_PIN_FILE")
    if not def_path or not out_path:
        print("pin_file: give DEF and PIN_FILE as arguments or as XCC_DEF and XCC_PIN_FILE",
              file=sys.stderr)
        return 2

    try:
        rows, supplies, faults = port_table(def_path)
    except (OSError, DefError, IndexError, ValueError, KeyError) as error:
        faults = [f"cannot read {def_path}: {error!r}"]
        rows, supplies = [], []

    if not rows and not faults:
        faults.append(f"{def_path}: no signal port found")

    if faults:
        for fault in faults:
            print(f"pin_file: ERROR {fault}", file=sys.stderr)
        print(f"pin_file: FAIL, {len(faults)} fault(s), {out_path} not written", file=sys.stderr)
        if os.path.exists(out_path):
            os.remove(out_path)
        return 1

    # Write through a temporary file, so an interrupted run leaves no
    # partial table behind.
    partial = out_path + ".partial"
    with open(partial, "w") as table:
        table.write("name\tdirection\tedge\tlayer\tx_um\ty_um\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    os.replace(partial, out_path)

    if supplies:
        print(f"pin_file: supply pins left out of the table: {', '.join(sorted(supplies))}")
    print(f"pin_file: {len(rows)} ports written to {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
