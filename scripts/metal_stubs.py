#!/usr/bin/env python3
# ============================================================================
# metal_stubs.py : wire left above each cut of a metal-only change
# ============================================================================
"""Usage: metal_stubs.py FINAL.def WIRE_REPORT.txt --lef FILE [--lef FILE ..] [--report FILE]

For every cut that the metal wiring stage lists (lines "cut NET X Y" in
microns), follows the net's wiring in the DEF from the M2 landing of the cut
over the wire that leads to no pin, and reports that stub's layers and
length. Wire leads to no pin when it is removed by pruning, again and
again, every wire end that is not on a pin. A wire end is on a pin when it
lies in a shape of one of the net's cell pins on its layer (from the LEF
files, placed and oriented as in the DEF) or ends in a via12. A cut whose
landing has no such wire leaves no stub and is reported as such. Exits 1 if
a listed net is missing, its routing has a line that is not understood, a
cell or pin of the net is not in the LEF files, or a cut's landing is not
on the net's wire."""

import argparse
import collections
import re
import sys

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
SEGMENT = re.compile(rf"^(?:\+ ROUTED|NEW)\s+(M\d)\s+{POINT}\s+{POINT}\s*$")
VIA = re.compile(rf"^(?:\+ ROUTED|NEW)\s+(M\d)\s+{POINT}\s+VIA(\d)(\d)\s*$")
PATCH = re.compile(rf"^(?:\+ ROUTED|NEW)\s+(M\d)\s+{POINT}\s+RECT\s+\(.*\)\s*$")
COMPONENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


class ReadError(Exception):
    pass


def net_lines(path, names):
    """Routing lines and cell pins of the named nets, and every placed cell."""
    lines = collections.defaultdict(list)
    pins = collections.defaultdict(list)
    cells = {}
    current = None
    section = None
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
                continue
            if section != "nets":
                continue
            if line.startswith("- "):
                name = line.split()[1]
                current = name if name in names else None
                if current is not None:
                    pins[current] = [tuple(pin.split()) for pin in re.findall(r"\(\s*([^()]+?)\s*\)", line)
                                     if not pin.startswith("PIN ")]
                continue
            if current is None:
                continue
            text = line.rstrip(";").strip()
            for part in re.split(r"(?=\bNEW\b|\+ ROUTED)", text):
                part = part.strip()
                if part.startswith("NEW") or part.startswith("+ ROUTED"):
                    lines[current].append(part)
    missing = set(names) - set(lines)
    if missing:
        raise ReadError(f"{path}: no routing for {', '.join(sorted(missing))}")
    return lines, pins, cells


def lef_pins(paths, masters):
    """Size and pin rectangles by layer, in DEF units, of the named masters."""
    found = {}
    for path in paths:
        macro = pin = None
        layer = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                    if macro:
                        found[macro] = {"size": None, "pins": collections.defaultdict(list)}
                    continue
                if macro is None:
                    continue
                if words[0] == "SIZE":
                    found[macro]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    box = [round(float(value) * 1000) for value in words[1:5]]
                    found[macro]["pins"][pin].append((layer, *box))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return found


def pin_shapes(pins, cells, library):
    """Rectangles (layer, x0, y0, x1, y1) of the given cell pins, placed."""
    shapes = []
    for inst, pin in pins:
        name = inst.replace("\\", "")
        cell = cells.get(inst) or cells.get(name)
        if cell is None:
            raise ReadError(f"cell {inst} is not in the DEF's components")
        master, x, y, orient = cell
        if master not in library or library[master]["size"] is None or pin not in library[master]["pins"]:
            raise ReadError(f"pin {pin} of {master} is not in the LEF files")
        width, height = library[master]["size"]
        for layer, x0, y0, x1, y1 in library[master]["pins"][pin]:
            if orient in ("FS", "S"):
                y0, y1 = height - y1, height - y0
            if orient in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            if orient not in ("N", "FS", "S", "FN"):
                raise ReadError(f"cell {inst} has orientation {orient}")
            shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
    return shapes


def graph(lines, net):
    """Edges between (layer, x, y) nodes; segments split where others end on them."""
    segments = []
    vias = []
    for line in lines:
        match = SEGMENT.match(line)
        if match:
            layer, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            segments.append((layer, int(x1), int(y1), int(x2), int(y2)))
            continue
        match = VIA.match(line)
        if match:
            layer, x, y, bottom, top = match.groups()
            vias.append((f"M{bottom}", f"M{top}", int(x), int(y)))
            continue
        if PATCH.match(line):
            continue
        raise ReadError(f"{net}: routing line not understood: {line}")

    points = collections.defaultdict(set)
    for layer, x1, y1, x2, y2 in segments:
        points[layer].update({(x1, y1), (x2, y2)})
    for bottom, top, x, y in vias:
        points[bottom].add((x, y))
        points[top].add((x, y))

    edges = collections.defaultdict(list)
    for layer, x1, y1, x2, y2 in segments:
        inner = sorted(p for p in points[layer]
                       if min(x1, x2) <= p[0] <= max(x1, x2) and min(y1, y2) <= p[1] <= max(y1, y2))
        for a, b in zip(inner, inner[1:]):
            length = abs(a[0] - b[0]) + abs(a[1] - b[1])
            edges[(layer, *a)].append(((layer, *b), layer, length))
            edges[(layer, *b)].append(((layer, *a), layer, length))
    for bottom, top, x, y in vias:
        name = f"V{bottom[1:]}"
        edges[(bottom, x, y)].append(((top, x, y), name, 0))
        edges[(top, x, y)].append(((bottom, x, y), name, 0))
    return edges


def dead_edges(edges, shapes):
    """Edges that lie on no path to a pin, found by pruning wire ends that
    are not on a pin until none is left."""
    def on_pin(node):
        layer, x, y = node
        return layer == "M1" or any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                                    for shape in shapes)

    degree = {node: len(targets) for node, targets in edges.items()}
    removed = set()
    ends = [node for node, count in degree.items() if count == 1 and not on_pin(node)]
    while ends:
        node = ends.pop()
        for target, layer, length in edges[node]:
            edge = (min(node, target), max(node, target), layer, length)
            if edge in removed:
                continue
            removed.add(edge)
            degree[node] -= 1
            degree[target] -= 1
            if degree[target] == 1 and not on_pin(target):
                ends.append(target)
    return removed


def stub(edges, dead, start):
    """Dead edges reached from start without passing a live node, or None."""
    live = {node for edge in
            ((min(node, target), max(node, target), layer, length)
             for node, targets in edges.items() for target, layer, length in targets)
            if edge not in dead for node in edge[:2]}
    taken = set()
    seen = {start}
    todo = [start]
    while todo:
        node = todo.pop()
        if node != start and node in live:
            continue
        for target, layer, length in edges[node]:
            edge = (min(node, target), max(node, target), layer, length)
            if edge not in dead or edge in taken:
                continue
            taken.add(edge)
            if target not in seen:
                seen.add(target)
                todo.append(target)
    return taken or None


def per_layer(taken):
    layers = collections.Counter()
    for *_, layer, length in taken:
        layers[layer] += length
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("wire_report")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    cuts = []
    with open(args.wire_report) as handle:
        for line in handle:
            if line.startswith("cut "):
                _, net, x, y = line.split()
                cuts.append((net, round(float(x) * 1000), round(float(y) * 1000)))
    if not cuts:
        sys.exit(f"metal_stubs: no cut in {args.wire_report}")

    try:
        lines, pins, cells = net_lines(args.definition, {net for net, _, _ in cuts})
        library = lef_pins(args.lef, {cells[inst][0] for net in pins for inst, _ in pins[net] if inst in cells})
        graphs = {net: graph(lines[net], net) for net in lines}
        dead = {net: dead_edges(graphs[net], pin_shapes(pins[net], cells, library)) for net in graphs}
    except ReadError as error:
        sys.exit(f"metal_stubs: {error}")

    out = [f"# stubs of {args.definition}: net, cut at x_um y_um, wire left per layer in um"]
    left_wire = set()
    left = 0
    for net, x, y in cuts:
        start = ("M2", x, y)
        if start not in graphs[net]:
            sys.exit(f"metal_stubs: the cut of {net} at {x / 1000:.3f} {y / 1000:.3f} is not on its M2 wire")
        taken = stub(graphs[net], dead[net], start)
        where = f"{net} {x / 1000:.3f} {y / 1000:.3f}"
        if taken is None:
            out.append(f"{where}: no stub, the landing lies on wire that runs on to a pin")
            continue
        left += 1
        left_wire.update((net, *edge) for edge in taken)
        layers = per_layer(taken)
        wire = " ".join(f"{layer} {length / 1000:.3f}" for layer, length in sorted(layers.items()) if length)
        vias = " ".join(layer for layer in sorted(layers) if layer.startswith("V"))
        out.append(f"{where}: {wire or 'landing pad only'}{'; vias ' + vias if vias else ''}")
    total = per_layer(edge[1:] for edge in left_wire)
    out.append(f"# {len(cuts)} cuts, {left} with a stub; wire left, each piece once: "
               + " ".join(f"{layer} {length / 1000:.3f} um" for layer, length in sorted(total.items()) if length))
    text = "\n".join(out) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
