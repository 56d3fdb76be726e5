#!/usr/bin/env python3
# ============================================================================
# metal_stubs.py : wire left above each cut of a metal-only change
# ============================================================================
"""Usage: metal_stubs.py FINAL.def WIRE_REPORT.txt [--report FILE]

For every cut that the metal wiring stage lists (lines "cut NET X Y" in
microns), follows the net's wiring in the DEF from the M2 landing of the cut
up to the first point where the wire branches or meets a pin, and reports
that stub's layers and length. A cut whose landing lies on a wire that
still runs on to a pin leaves no stub and is reported as such. Exits 1 if a
listed net is missing, its routing has a line that is not understood, or a
cut's landing is not on the net's wire."""

import argparse
import collections
import re
import sys

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
SEGMENT = re.compile(rf"^(?:\+ ROUTED|NEW)\s+(M\d)\s+{POINT}\s+{POINT}\s*$")
VIA = re.compile(rf"^(?:\+ ROUTED|NEW)\s+(M\d)\s+{POINT}\s+VIA(\d)(\d)\s*$")
PATCH = re.compile(rf"^(?:\+ ROUTED|NEW)\s+(M\d)\s+{POINT}\s+RECT\s+\(.*\)\s*$")


class ReadError(Exception):
    pass


def net_lines(path, names):
    """Routing lines of the named nets."""
    lines = collections.defaultdict(list)
    current = None
    in_nets = False
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if line.startswith("- "):
                name = line.split()[1]
                current = name if name in names else None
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
    return lines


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


def stub(edges, start):
    """Edges of the dead wire from start, or None if it meets a pin."""
    taken = set()
    seen = {start}
    todo = [start]
    while todo:
        node = todo.pop()
        if node[0] == "M1":
            return None
        onward = [edge for edge in edges[node] if edge[0] not in seen]
        if node != start and len(edges[node]) >= 3:
            continue
        for target, layer, length in onward:
            seen.add(target)
            taken.add((min(node, target), max(node, target), layer, length))
            todo.append(target)
    return taken


def per_layer(taken):
    layers = collections.Counter()
    for *_, layer, length in taken:
        layers[layer] += length
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("wire_report")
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
        lines = net_lines(args.definition, {net for net, _, _ in cuts})
        graphs = {net: graph(lines[net], net) for net in lines}
    except ReadError as error:
        sys.exit(f"metal_stubs: {error}")

    out = [f"# stubs of {args.definition}: net, cut at x_um y_um, wire left per layer in um"]
    left_wire = set()
    left = 0
    for net, x, y in cuts:
        start = ("M2", x, y)
        if start not in graphs[net]:
            sys.exit(f"metal_stubs: the cut of {net} at {x / 1000:.3f} {y / 1000:.3f} is not on its M2 wire")
        taken = stub(graphs[net], start)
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
