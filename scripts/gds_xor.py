#!/usr/bin/env python3
# ============================================================================
# gds_xor.py : metal-only GDS against its start, layer by layer
# ============================================================================
"""Usage: gds_xor.py START.gds NEW.gds --layers M2,V2,M3 [--top xcc]
                  [--report FILE] [--tech asap7.lyt] [--jobs 4]

Every layer/datatype found in either file is flattened below the top cell
and compared by XOR, polygons and text labels alike. Layers named in
--layers may differ and every other layer must XOR to nothing. Every cell
other than the top must exist in both files with the same contents, unless
it holds named layers only. Exits 0 only on a pass."""

import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import traceback

import klayout.db as db

LAYER_MAP_ENTRY = re.compile(r"'\s*([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)\s*'")
SUBTYPES = (".LABEL", ".PIN")


class CheckError(Exception):
    """A condition under which the comparison cannot be made."""


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

def read_layer_map(path):
    """Map of layer name to (layer, datatype) from the kit's technology file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"layer map {path} cannot be read ({error.strerror})")
    names = {}
    for block in re.findall(r"<layer-map>(.*?)</layer-map>", text, re.S):
        for name, layer, datatype in LAYER_MAP_ENTRY.findall(block):
            names[name.upper()] = (int(layer), int(datatype))
    if not names:
        raise CheckError(f"layer map {path} holds no 'NAME : layer/datatype' entries")
    return names


def named_layers(argument, layer_map):
    """(layer, datatype) pairs that the names in --layers cover."""
    allowed = {}
    for token in filter(None, (part.strip().upper() for part in argument.split(","))):
        if token not in layer_map:
            raise CheckError(f"--layers names {token}, which is not in the layer map")
        allowed[layer_map[token]] = token
        if "." not in token:
            for suffix in SUBTYPES:
                if token + suffix in layer_map:
                    allowed[layer_map[token + suffix]] = token + suffix
    return allowed


# ----------------------------------------------------------------------------
# Reading and top cells
# ----------------------------------------------------------------------------

def read_gds(path):
    if not os.path.exists(path):
        raise CheckError(f"{path}: no such file")
    if not os.path.isfile(path):
        raise CheckError(f"{path}: not a regular file")
    with open(path, "rb") as handle:
        header = handle.read(4)
    # A GDSII stream opens with a 6-byte HEADER record (length 6, type 0x0002).
    if header != b"\x00\x06\x00\x02":
        raise CheckError(f"{path}: not a GDSII stream")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: unreadable ({error})")
    return layout


def top_cell(layout, path, name):
    if name is not None:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError(f"{path}: no cell named {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        listed = ", ".join(cell.name for cell in tops) or "none"
        raise CheckError(f"{path}: {len(tops)} top cells ({listed}), give --top")
    return tops[0]


def layer_index(layout, info):
    index = layout.find_layer(info)
    if index is None:
        index = layout.layer(info)
    return index


# ----------------------------------------------------------------------------
# Texts
# ----------------------------------------------------------------------------

def text_labels(cell, index):
    """Counter of (string, x, y, orientation, size) of every text below the cell."""
    labels = collections.Counter()
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        labels[(text.string, text.x, text.y, text.trans.rot, text.size)] += 1
        iterator.next()
    return labels


def text_difference(first, second):
    return sum(((first - second) + (second - first)).values())


# ----------------------------------------------------------------------------
# Flattened XOR, one layer per task
# ----------------------------------------------------------------------------

# The workers are forked after both files are read and the deep shape store
# holds the hierarchy of both top cells, so they share all of it through
# copy-on-write instead of reading and building it once per layer.
SHARED = {}


def compare_layer(key):
    start, new = SHARED["start"], SHARED["new"]
    info = db.LayerInfo(*key)
    start_index = layer_index(start.layout(), info)
    new_index = layer_index(new.layout(), info)

    store = SHARED["store"]
    first = db.Region(start.begin_shapes_rec(start_index), store)
    second = db.Region(new.begin_shapes_rec(new_index), store)
    difference = first ^ second
    polygons = difference.count()
    area = difference.area()

    texts = text_difference(text_labels(start, start_index), text_labels(new, new_index))
    return key, polygons, area, texts


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

def cell_layers(cell, layout, keys):
    """Layer/datatypes that hold a shape in the cell or below it."""
    used = set()
    for key in keys:
        index = layout.find_layer(db.LayerInfo(*key))
        # A text has a point as its box, which is not empty.
        if index is not None and not cell.bbox(index).empty():
            used.add(key)
    return used


def cell_changes(first, first_layout, second, second_layout, keys):
    """Layer/datatypes on which two versions of a cell differ."""
    changed = set()
    for key in keys:
        info = db.LayerInfo(*key)
        first_index = first_layout.find_layer(info)
        second_index = second_layout.find_layer(info)
        first_region = db.Region() if first_index is None else db.Region(first.begin_shapes_rec(first_index))
        second_region = db.Region() if second_index is None else db.Region(second.begin_shapes_rec(second_index))
        if not (first_region ^ second_region).is_empty():
            changed.add(key)
            continue
        first_texts = collections.Counter() if first_index is None else text_labels(first, first_index)
        second_texts = collections.Counter() if second_index is None else text_labels(second, second_index)
        if first_texts != second_texts:
            changed.add(key)
    return changed


def compare_library(start, new, top_name, keys, allowed, label):
    """Findings for every cell but the top: (message, passes)."""
    findings = []
    start_names = {cell.name for cell in start.each_cell()}
    new_names = {cell.name for cell in new.each_cell()}
    for name in sorted((start_names | new_names) - {top_name}):
        if name not in new_names or name not in start_names:
            side, layout = ("start", start) if name in start_names else ("new", new)
            layers = cell_layers(layout.cell(name), layout, keys)
            where = f"only in the {side} file"
        else:
            layers = cell_changes(start.cell(name), start, new.cell(name), new, keys)
            if not layers:
                continue
            where = "differs"
        # Routed vias are cells of their own, so a reroute may add or change
        # via cells. Those pass when every layer they hold is named.
        passes = bool(layers) and layers <= set(allowed)
        listed = ", ".join(label(key) for key in sorted(layers)) or "no shapes"
        verdict = "allowed" if passes else "base"
        findings.append((f"cell {name} {where} on {listed}: {verdict}", passes))
    return findings


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def parse_arguments(arguments):
    parser = argparse.ArgumentParser(prog="gds_xor.py", description="Metal-only GDS against its start, layer by layer")
    parser.add_argument("start")
    parser.add_argument("new")
    parser.add_argument("--layers", required=True, help="named layers that may differ, comma-separated")
    parser.add_argument("--top")
    parser.add_argument("--report")
    flow_home = os.environ.get("FLOW_HOME", "")
    parser.add_argument("--tech", default=os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt")
                        if flow_home else None)
    parser.add_argument("--jobs", type=int, default=4)
    return parser.parse_args(arguments)


def run(options, say):
    began = time.time()
    if options.tech is None:
        raise CheckError("FLOW_HOME is not set and no --tech file is given")
    if options.jobs < 1:
        raise CheckError("--jobs must be at least 1")
    layer_map = read_layer_map(options.tech)
    allowed = named_layers(options.layers, layer_map)
    names = {key: name for name, key in layer_map.items()}

    def label(key):
        number = f"{key[0]}/{key[1]}"
        return f"{names[key]} {number}" if key in names else number

    start = read_gds(options.start)
    new = read_gds(options.new)
    if abs(start.dbu - new.dbu) > 1e-12:
        raise CheckError(f"database units differ: {start.dbu} um against {new.dbu} um")
    start_top = top_cell(start, options.start, options.top)
    new_top = top_cell(new, options.new, options.top)
    if start_top.name != new_top.name:
        raise CheckError(f"top cells differ: {start_top.name} in {options.start}, {new_top.name} in {options.new}")

    keys = sorted({(info.layer, info.datatype)
                   for layout in (start, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if not keys:
        raise CheckError("neither file holds a shape on any layer")
    for key in keys:
        layer_index(start, db.LayerInfo(*key))
        layer_index(new, db.LayerInfo(*key))

    named = ", ".join(label(key) for key in sorted(allowed)) or "none"
    say(f"gds_xor: start {options.start}")
    say(f"gds_xor: new   {options.new}")
    say(f"gds_xor: top {start_top.name}, named layers {named}")

    # Cell library
    findings = compare_library(start, new, start_top.name, keys, allowed, label)
    for message, passes in findings:
        say(f"gds_xor: {message}")
    library_failures = [message for message, passes in findings if not passes]

    # Flattened XOR
    # The deep shape store ran no faster with more threads, so the layers
    # are spread over processes instead, one thread each.
    store = db.DeepShapeStore()
    store.threads = 1
    SHARED.update(start=start_top, new=new_top, store=store)
    SHARED["warm"] = [db.Region(cell.begin_shapes_rec(layout.find_layer(db.LayerInfo(*keys[0]))), store)
                      for cell, layout in ((start_top, start), (new_top, new))]
    jobs = min(options.jobs, len(keys))
    if jobs == 1:
        results = [compare_layer(key) for key in keys]
    else:
        # A pool that loses a worker raises BrokenProcessPool instead of
        # waiting for its result forever.
        context = multiprocessing.get_context("fork")
        with concurrent.futures.ProcessPoolExecutor(jobs, mp_context=context) as pool:
            results = list(pool.map(compare_layer, keys))

    area_unit = start.dbu * start.dbu
    say(f"{'layer':<10} {'gds':>7} {'polygons':>9} {'area_um2':>12} {'texts':>6}  class")
    changed = []
    base_changed = []
    for key, polygons, area, texts in sorted(results):
        kind = "allowed" if key in allowed else "base"
        say(f"{names.get(key, '-'):<10} {f'{key[0]}/{key[1]}':>7} {polygons:>9} "
            f"{area * area_unit:>12.4f} {texts:>6}  {kind}")
        if polygons or texts:
            changed.append(label(key))
            if kind == "base":
                base_changed.append(label(key))

    say(f"masks changed: {', '.join(changed) if changed else 'none'}")
    say(f"gds_xor: {len(keys)} layer/datatypes compared in {time.time() - began:.1f} s, "
        f"{jobs} worker{'s' if jobs > 1 else ''}")

    reasons = []
    if base_changed:
        reasons.append(f"{len(base_changed)} layers outside the named set differ: {', '.join(base_changed)}")
    if library_failures:
        reasons.append(f"{len(library_failures)} cells of the library differ on base layers")
    if reasons:
        say(f"gds_xor: FAILED ({'; '.join(reasons)})")
        return 1
    say("gds_xor: passed")
    return 0


def main(arguments):
    options = parse_arguments(arguments)
    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    try:
        status = run(options, say)
    except CheckError as error:
        say(f"gds_xor: FAILED ({error})")
        status = 2
    except Exception as error:
        traceback.print_exc()
        say(f"gds_xor: FAILED (the check stopped on an internal error: {error})")
        status = 3

    if options.report:
        try:
            with open(options.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"gds_xor: FAILED (report {options.report} cannot be written: {error.strerror})")
            status = status or 2
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
