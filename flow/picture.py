#!/usr/bin/env python3
# ============================================================================
# picture.py : placement picture of a DEF
# ============================================================================
"""Usage:
  picture.py [DEF [PNG [CONGESTION]]]

DEF and PNG default to the environment variables XCC_DEF and XCC_PICTURE.
A router congestion report, if given, marks the gcell edges over capacity.
The LEF files are read from $FLOW_HOME/platforms/asap7/lef.
"""

import fnmatch
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

REQUIRED_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_2048x39.lef", "fakeram7_64x256.lef",
                 "fakeregfile_128x64.lef"]
OPTIONAL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# ============================================================================
# Names and colours
# ============================================================================

MACRO_NAMES = [
    (r"u_dir\.u_half(\d)\.", lambda found: f"dir{found[1]}"),
    (r"u_login\.", lambda found: "login"),
    (r"u_xpipe\.u_tag(\d)\.", lambda found: f"tag{found[1]}"),
    (r"u_xpipe\.g_bank\\?\[(\d+)\\?\]\.g_half\\?\[(\d)\\?\]",
     lambda found: f"data{2 * int(found[1]) + int(found[2])}"),
]
MACRO_LEGEND = [
    "dir0/1  u_dir.u_half0/1",
    "login   u_login.u_sram",
    "tag0/1  u_xpipe.u_tag0/1",
    "dataN   u_xpipe.g_bank[N/2]",
    "          .g_half[N%2]",
]

REGION_NOTES = {"north_east": "dma_ flops", "west_edge": "rx input flops"}
REGION_COLOURS = [0x6a3d9a, 0x1a7a3a, 0x8c510a, 0x01665e]

INTERFACES = [
    (r"rx0_", "rx0", 0x08519c),
    (r"rx1_", "rx1", 0x4a90d0),
    (r"tx0_", "tx0", 0xa63603),
    (r"tx1_", "tx1", 0xe8701a),
    (r"dma_", "dma", 0x6a3d9a),
    (r"abt_", "abt", 0x238b45),
    (r"(core|ring)_(clk|rst_n)$", "clk/rst", 0xd01c1c),
    (r"ring_", "ring", 0x01857a),
    (r"scan_", "scan", 0x606060),
    (r"", "other", 0x000000),
]

# placed cell area over free core area, in steps of 12.5 %
OVERFLOW_COLOUR = 0x0050ff
SPARE_COLOUR = 0x00a6d6
DENSITY_COLOURS = [0xfff5eb, 0xfee6ce, 0xfdd0a2, 0xfdae6b, 0xfd8d3c, 0xf16913, 0xd94801, 0x8c2d04]
BIN_UM = 3.0

BACKGROUND = 0xffffff
CORE_COLOUR = 0xe4e4e4
MACRO_FILL = 0xd6e2f0
MACRO_EDGE = 0x28466e
TEXT_COLOUR = 0x202020

# page, in pixels
HEIGHT_PX = 600
CHAR_PX = 9.5
LINE_PX = 14
TICK_PX = 7
BAR_STEP_PX = 8
LEGEND_CHARS = 30
OVERSAMPLING = 3

SIDES = ("west", "east", "south", "north")

# dither pattern, frame width in pixels, line style
LINE_STYLES = {"fill": (0, 1, 0), "frame": (1, 1, 0), "thick": (1, 2, 0), "dashed": (1, 2, 2), "text": (0, 0, 0)}


# ============================================================================
# LEF and DEF reading
# ============================================================================

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, classes


def def_statements(path):
    """(section, tokens) of each statement in the header and the sections in use."""
    wanted = {"COMPONENTS", "PINS", "REGIONS", "GROUPS"}
    skipped = {"NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS"}
    section = None
    pending = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted:
                    section = words[0]
                elif words[0] in skipped:
                    section = "skip"
                elif words[0] in ("DESIGN", "UNITS", "DIEAREA", "ROW"):
                    yield "header", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in wanted | skipped:
                section = None
                pending = []
                continue
            if section == "skip":
                continue
            pending.extend(words)
            if pending[-1].endswith(";"):
                pending[-1] = pending[-1][:-1]
                yield section, [token for token in pending if token]
                pending = []


def placement(tokens):
    for index, token in enumerate(tokens[:-5]):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            return float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5]
    return None


def rotate(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def read_design(def_path, sizes, classes):
    """Die, rows, cells, macros, pins, regions and groups, all in microns."""
    design = {"name": "", "die": None, "rows": [], "cells": [], "macros": [], "pins": [],
              "regions": {}, "groups": {}, "unplaced": 0}
    units = 1000.0
    missing = set()

    for section, tokens in def_statements(def_path):
        if section == "header":
            if tokens[0] == "DESIGN":
                design["name"] = tokens[1]
            elif tokens[0] == "UNITS":
                units = float(tokens[3])
            elif tokens[0] == "DIEAREA":
                numbers = [float(token) / units for token in tokens if re.fullmatch(r"-?\d+", token)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif tokens[0] == "ROW" and tokens[2] in sizes:
                x, y = float(tokens[3]) / units, float(tokens[4]) / units
                count_x, count_y = int(tokens[7]), int(tokens[9])
                step_x = float(tokens[11]) / units if len(tokens) > 11 else 0.0
                width, height = sizes[tokens[2]]
                design["rows"].append((x, y, x + (count_x - 1) * step_x + width, y + count_y * height))
            continue

        if tokens[0] != "-":
            continue
        name = tokens[1]

        if section == "COMPONENTS":
            master = tokens[2]
            if master not in sizes:
                missing.add(master)
                continue
            placed = placement(tokens)
            if placed is None:
                design["unplaced"] += 1
                continue
            x, y, orient = placed[0] / units, placed[1] / units, placed[2]
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
            kind = classes.get(master, "CORE")
            if kind.startswith("BLOCK"):
                design["macros"].append((name, master, box))
            elif not kind.startswith(PHYSICAL_CLASSES):
                design["cells"].append((name, box))

        elif section == "PINS":
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            placed = placement(tokens)
            if use in ("POWER", "GROUND") or "LAYER" not in tokens or placed is None:
                continue
            at = tokens.index("LAYER") + 2
            while tokens[at] != "(":
                at += 2
            x0, y0 = rotate(placed[2], float(tokens[at + 1]), float(tokens[at + 2]))
            x1, y1 = rotate(placed[2], float(tokens[at + 5]), float(tokens[at + 6]))
            design["pins"].append((name, (placed[0] + (x0 + x1) / 2) / units, (placed[1] + (y0 + y1) / 2) / units))

        elif section == "REGIONS":
            end = tokens.index("+") if "+" in tokens else len(tokens)
            numbers = [float(token) / units for token in tokens[2:end] if re.fullmatch(r"-?\d+", token)]
            design["regions"][name] = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]

        elif section == "GROUPS":
            end = tokens.index("+") if "+" in tokens else len(tokens)
            region = tokens[end + 2] if end + 2 < len(tokens) and tokens[end + 1] == "REGION" else None
            design["groups"][name] = (region, tokens[2:end])

    if design["die"] is None:
        raise SystemExit(f"picture: {def_path} has no DIEAREA")
    if missing:
        raise SystemExit(f"picture: masters missing from the LEFs: {', '.join(sorted(missing))}")
    if not design["cells"] and not design["macros"]:
        raise SystemExit(f"picture: {def_path} has no placed components")
    return design


# ============================================================================
# Placement density
# ============================================================================

def read_overflow(path):
    """Gcell edges over capacity from the router's congestion report."""
    with open(path) as handle:
        text = handle.read()
    found = re.findall(r"congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if "violation type" in text and not found:
        raise OSError(f"{path}: no congestion entry could be read")
    return [(int(tracks), tuple(float(v) for v in box)) for tracks, *box in found]


def overlaps(low, high, edges):
    return numpy.clip(numpy.minimum(high, edges[1:]) - numpy.maximum(low, edges[:-1]), 0, None)


def density_map(design, core):
    die = design["die"]
    x_edges = numpy.append(numpy.arange(die[0], die[2], BIN_UM), die[2])
    y_edges = numpy.append(numpy.arange(die[1], die[3], BIN_UM), die[3])

    free = numpy.outer(overlaps(core[0], core[2], x_edges), overlaps(core[1], core[3], y_edges))
    for _, _, box in design["macros"]:
        free -= numpy.outer(overlaps(box[0], box[2], x_edges), overlaps(box[1], box[3], y_edges))

    used = numpy.zeros_like(free)
    if design["cells"]:
        boxes = numpy.array([box for _, box in design["cells"]])
        centre_x = (boxes[:, 0] + boxes[:, 2]) / 2
        centre_y = (boxes[:, 1] + boxes[:, 3]) / 2
        column = numpy.clip(numpy.searchsorted(x_edges, centre_x, side="right") - 1, 0, len(x_edges) - 2)
        row = numpy.clip(numpy.searchsorted(y_edges, centre_y, side="right") - 1, 0, len(y_edges) - 2)
        area = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
        numpy.add.at(used, (column, row), area)

    # Bins mostly under a macro or outside the core stay blank, because a
    # few cells over a sliver of free area read as a hot spot.
    density = numpy.where(free > 0.25 * BIN_UM * BIN_UM, used / numpy.maximum(free, 1e-9), 0.0)
    return x_edges, y_edges, density


# ============================================================================
# Edge pins
# ============================================================================

def interface_of(port):
    for pattern, name, colour in INTERFACES:
        if re.match(pattern, port):
            return name, colour
    return "other", 0x000000


def edge_pins(design):
    """Per edge, each interface's span and pin count, and one tick per pin."""
    die = design["die"]
    spans = {side: {} for side in SIDES}
    ticks = []
    for port, x, y in design["pins"]:
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        name, colour = interface_of(port)
        along = y if side in ("west", "east") else x
        low, high, count = spans[side].get(name, (along, along, 0))
        spans[side][name] = (min(low, along), max(high, along), count + 1)
        ticks.append((side, colour, along))
    return spans, ticks


def pack_lanes(spans):
    """Lane of each (low, high) span, the narrowest spans nearest the die."""
    lanes = []
    result = [0] * len(spans)
    for index in sorted(range(len(spans)), key=lambda i: spans[i][1] - spans[i][0]):
        low, high = spans[index]
        for number, lane in enumerate(lanes):
            if all(high < other_low or low > other_high for other_low, other_high in lane):
                lane.append((low, high))
                result[index] = number
                break
        else:
            lanes.append([(low, high)])
            result[index] = len(lanes) - 1
    return result


def assign_lanes(spans, scale):
    """Lane of each interface bar. North and south labels sit right of their bar."""
    lanes = {}
    for side in SIDES:
        names = sorted(spans[side])
        if side in ("south", "north"):
            reach = [(len(name) * CHAR_PX + 10) / scale for name in names]
        else:
            reach = [2 / scale] * len(names)
        numbers = pack_lanes([(spans[side][name][0] - 1 / scale, spans[side][name][1] + extra)
                              for name, extra in zip(names, reach)])
        lanes[side] = dict(zip(names, numbers))
    return lanes


# ============================================================================
# Canvas
# ============================================================================

class Canvas:
    """A layout in microns whose layers carry their own colours, later layers on top."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []
        self.indices = {}

    def layer(self, colour, style="fill"):
        key = (colour, style)
        if key not in self.indices:
            self.indices[key] = self.layout.layer(len(self.styles) + 1, 0)
            self.styles.append((self.indices[key], colour, style))
        return self.indices[key]

    def box(self, colour, x0, y0, x1, y1, style="fill"):
        self.top.shapes(self.layer(colour, style)).insert(db.DBox(x0, y0, x1, y1))

    def text(self, colour, string, x, y, halign="left", valign="center"):
        label = db.DText(string, x, y)
        label.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[halign]
        label.valign = {"top": db.VAlign.VAlignTop, "center": db.VAlign.VAlignCenter,
                        "bottom": db.VAlign.VAlignBottom}[valign]
        self.top.shapes(self.layer(colour, "text")).insert(label)

    def outline_text(self, colour, string, height, centre_x, centre_y, vertical):
        """Scalable text, for labels that must turn or shrink to fit a macro."""
        region = db.TextGenerator.default_generator().text(string, self.layout.dbu, height)
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        centre = region.bbox().center()
        region.move(db.Vector(round(centre_x / self.layout.dbu) - centre.x,
                              round(centre_y / self.layout.dbu) - centre.y))
        self.top.shapes(self.layer(colour, "text")).insert(region)

    def save(self, path, area, width_px, height_px):
        view = lay.LayoutView()
        for name, value in (("background-color", f"#{BACKGROUND:06x}"), ("grid-visible", "false"),
                            ("text-lazy-rendering", "false"), ("default-font-size", "1"),
                            ("drawing-workers", "2")):
            view.set_config(name, value)
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, colour, style in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern, properties.width, properties.line_style = LINE_STYLES[style]
            view.insert_layer(view.end_layers(), properties)
        view.save_image_with_options(path, width_px, height_px, 0, OVERSAMPLING, 0, area, False)


# ============================================================================
# Picture
# ============================================================================

def short_name(instance):
    for pattern, label in MACRO_NAMES:
        found = re.search(pattern, instance)
        if found:
            return label(found)
    return instance.split(".")[-1]


def draw(design, def_path, png_path, overflow=None):
    die = design["die"]
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows)) if rows else die
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    spans, ticks = edge_pins(design)

    # Page layout: the lanes around the die set the scale, and the scale
    # sets how far a label reaches along its lane, so settle it twice.
    scale = (HEIGHT_PX - 120) / die_height
    for _ in range(2):
        lanes = assign_lanes(spans, scale)
        depth = {side: max(lanes[side].values(), default=-1) + 1 for side in SIDES}
        south_px = TICK_PX + 6 + depth["south"] * LINE_PX + 4
        north_px = TICK_PX + 6 + depth["north"] * LINE_PX + 4
        scale = (HEIGHT_PX - south_px - north_px) / die_height
    pixel = 1 / scale

    label_chars = {side: max((len(name) for name in spans[side]), default=0) for side in ("west", "east")}
    west_px = TICK_PX + 4 + depth["west"] * BAR_STEP_PX + 6 + label_chars["west"] * CHAR_PX + 6
    east_px = TICK_PX + 4 + depth["east"] * BAR_STEP_PX + 6 + label_chars["east"] * CHAR_PX + 16
    width_px = round(west_px + die_width * scale + east_px + LEGEND_CHARS * CHAR_PX + 10)
    area = db.DBox(die[0] - west_px * pixel, die[1] - south_px * pixel,
                   die[0] + (width_px - west_px) * pixel, die[3] + north_px * pixel)
    canvas = Canvas()

    # Core and cell density
    canvas.box(CORE_COLOUR, *core)
    x_edges, y_edges, density = density_map(design, core)
    levels = numpy.minimum((density * len(DENSITY_COLOURS)).astype(int), len(DENSITY_COLOURS) - 1)
    for colour in DENSITY_COLOURS:
        canvas.layer(colour)
    for column, row in zip(*numpy.nonzero(density)):
        canvas.box(DENSITY_COLOURS[levels[column, row]],
                   max(x_edges[column], core[0]), max(y_edges[row], core[1]),
                   min(x_edges[column + 1], core[2]), min(y_edges[row + 1], core[3]))

    # Group members in their region colour
    region_colour = {name: REGION_COLOURS[index % len(REGION_COLOURS)]
                     for index, name in enumerate(sorted(design["regions"]))}
    cell_boxes = dict(design["cells"])
    members_placed = {}
    for region, members in design["groups"].values():
        colour = region_colour.get(region, 0x000000)
        for member in members:
            for name in fnmatch.filter(cell_boxes, member) if "*" in member else [member]:
                if name in cell_boxes:
                    x0, y0, x1, y1 = cell_boxes[name]
                    x, y = (x0 + x1) / 2, (y0 + y1) / 2
                    canvas.box(colour, x - pixel, y - pixel, x + pixel, y + pixel)
                    members_placed[region] = members_placed.get(region, 0) + 1

    # Spare cell clusters, each as the box around its cells
    clusters = {}
    for name, (x0, y0, x1, y1) in design["cells"]:
        match = re.match(r"(spare_\d+)_", name)
        if match:
            box = clusters.get(match.group(1), (x0, y0, x1, y1))
            clusters[match.group(1)] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    spare_cells = sum(1 for name, _ in design["cells"] if name.startswith("spare_"))
    canvas.layer(SPARE_COLOUR)
    for x0, y0, x1, y1 in clusters.values():
        canvas.box(SPARE_COLOUR, x0 - 2 * pixel, y0 - 2 * pixel, x1 + 2 * pixel, y1 + 2 * pixel)

    # Macros
    for instance, master, (x0, y0, x1, y1) in design["macros"]:
        canvas.box(MACRO_FILL, x0, y0, x1, y1)
        canvas.box(MACRO_EDGE, x0, y0, x1, y1, "frame")
        label = short_name(instance).upper()
        long_side, short_side = max(x1 - x0, y1 - y0), min(x1 - x0, y1 - y0)
        height = min(11 * pixel, 0.55 * short_side, long_side / len(label))
        canvas.outline_text(MACRO_EDGE, label, height, (x0 + x1) / 2, (y0 + y1) / 2, y1 - y0 > x1 - x0)

    # Global route overflow, drawn over the macros it crosses
    if overflow is not None:
        canvas.layer(OVERFLOW_COLOUR)
        for _, (x0, y0, x1, y1) in overflow:
            canvas.box(OVERFLOW_COLOUR, x0 - pixel, y0 - pixel, x1 + pixel, y1 + pixel)

    # Placement regions
    for name, boxes in sorted(design["regions"].items()):
        colour = region_colour[name]
        for x0, y0, x1, y1 in boxes:
            canvas.box(colour, x0, y0, x1, y1, "dashed")
            if (x1 - x0) * scale > len(name) * CHAR_PX + 10:
                canvas.text(colour, name, x0 + 5 * pixel, y1 - 5 * pixel, "left", "top")

    canvas.box(0x000000, *die, style="frame")

    # Pin ticks
    tick = TICK_PX * pixel
    half = 0.5 * pixel
    for side, colour, along in ticks:
        if side == "west":
            canvas.box(colour, die[0] - tick, along - half, die[0], along + half)
        elif side == "east":
            canvas.box(colour, die[2], along - half, die[2] + tick, along + half)
        elif side == "south":
            canvas.box(colour, along - half, die[1] - tick, along + half, die[1])
        else:
            canvas.box(colour, along - half, die[3], along + half, die[3] + tick)

    # Interface bars and labels
    colours = {name: colour for _, name, colour in INTERFACES}
    for side in SIDES:
        for name, (low, high, _) in spans[side].items():
            colour = colours[name]
            lane = lanes[side][name]
            high = max(high, low + 2 * pixel)
            if side in ("south", "north"):
                offset = (TICK_PX + 6 + (lane + 0.5) * LINE_PX) * pixel
                y = die[1] - offset if side == "south" else die[3] + offset
                canvas.box(colour, low, y - 1.5 * pixel, high, y + 1.5 * pixel)
                canvas.text(colour, name, high + 5 * pixel, y)
            else:
                offset = (TICK_PX + 4 + (lane + 0.5) * BAR_STEP_PX) * pixel
                label_offset = (TICK_PX + 4 + depth[side] * BAR_STEP_PX + 6) * pixel
                if side == "west":
                    canvas.box(colour, die[0] - offset - 1.5 * pixel, low, die[0] - offset + 1.5 * pixel, high)
                    canvas.text(colour, name, die[0] - label_offset, (low + high) / 2, "right")
                else:
                    canvas.box(colour, die[2] + offset - 1.5 * pixel, low, die[2] + offset + 1.5 * pixel, high)
                    canvas.text(colour, name, die[2] + label_offset, (low + high) / 2, "left")

    # Legend
    left = die[2] + east_px * pixel
    indent = left + 20 * pixel
    line = LINE_PX * pixel
    y = area.top - 12 * pixel

    def swatch(colour, style="fill"):
        canvas.box(colour, left + 2 * pixel, y - 4 * pixel, left + 14 * pixel, y + 4 * pixel, style)

    canvas.text(TEXT_COLOUR, f"{design['name']}  {os.path.basename(def_path)}", left, y)
    y -= line
    canvas.text(TEXT_COLOUR, f"die {die_width:.1f} x {die_height:.1f} um", left, y)
    y -= line
    canvas.text(TEXT_COLOUR, f"{len(design['cells']):,} cells, {len(design['macros'])} macros", left, y)
    y -= 1.6 * line

    canvas.text(TEXT_COLOUR, "Macros", left, y)
    y -= line
    for index, string in enumerate(MACRO_LEGEND):
        if index == 0:
            swatch(MACRO_FILL)
            swatch(MACRO_EDGE, "frame")
        canvas.text(TEXT_COLOUR, string, indent, y)
        y -= line
    y -= 0.6 * line

    canvas.text(TEXT_COLOUR, "Regions, placed members", left, y)
    y -= line
    for name in sorted(design["regions"]):
        colour = region_colour[name]
        swatch(colour, "thick")
        canvas.text(colour, f"{name}  {members_placed.get(name, 0)}", indent, y)
        y -= line
        if name in REGION_NOTES:
            canvas.text(colour, REGION_NOTES[name], indent, y)
            y -= line
    y -= 0.6 * line

    if clusters:
        swatch(SPARE_COLOUR)
        canvas.text(SPARE_COLOUR, f"spare clusters  {len(clusters)}", indent, y)
        y -= line
        canvas.text(SPARE_COLOUR, f"{spare_cells} cells", indent, y)
        y -= 1.6 * line

    if overflow is not None:
        swatch(OVERFLOW_COLOUR)
        canvas.text(TEXT_COLOUR, "gcell edges over capacity", indent, y)
        y -= line
        canvas.text(TEXT_COLOUR, f"{len(overflow):,} edges, {sum(t for t, _ in overflow):,} tracks", indent, y)
        y -= 1.6 * line

    canvas.text(TEXT_COLOUR, f"Cell area per {BIN_UM:g} um bin", left, y)
    y -= line
    step = 24 * pixel
    for level, colour in enumerate(DENSITY_COLOURS):
        canvas.box(colour, indent + level * step, y - 4 * pixel, indent + (level + 1) * step, y + 4 * pixel)
    canvas.box(0x808080, indent, y - 4 * pixel, indent + len(DENSITY_COLOURS) * step, y + 4 * pixel, "frame")
    y -= line
    for fraction in (0, 50, 100):
        x = indent + fraction / 100 * len(DENSITY_COLOURS) * step
        canvas.text(TEXT_COLOUR, f"{fraction}%", x, y, {0: "left", 50: "center", 100: "right"}[fraction])
    y -= 1.6 * line

    canvas.text(TEXT_COLOUR, "Pins per edge", left, y)
    y -= line
    for side in SIDES:
        entries = [(name, spans[side][name][2]) for name in sorted(spans[side], key=lambda n: spans[side][n][0])]
        for start in range(0, len(entries), 2):
            canvas.text(TEXT_COLOUR, side if start == 0 else "", indent, y)
            for column, (name, count) in enumerate(entries[start:start + 2]):
                canvas.text(colours[name], f"{name} {count}", indent + (6 + 10 * column) * CHAR_PX * pixel, y)
            y -= line

    canvas.save(png_path, area, width_px, HEIGHT_PX)


# ============================================================================
# Main
# ============================================================================

def main(arguments):
    def_path = arguments[0] if len(arguments) > 0 else os.environ.get("XCC_DEF")
    png_path = arguments[1] if len(arguments) > 1 else os.environ.get("XCC_PICTURE")
    congestion_path = arguments[2] if len(arguments) > 2 else None
    flow_home = os.environ.get("FLOW_HOME")
    if not def_path or not png_path or not flow_home:
        print("picture: give DEF and PNG (arguments, or XCC_DEF and XCC_PICTURE) and set FLOW_HOME",
              file=sys.stderr)
        return 2

    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, name) for name in REQUIRED_LEFS]
    absent = [path for path in lefs if not os.path.exists(path)]
    if absent:
        print(f"picture: LEF not found: {', '.join(absent)}", file=sys.stderr)
        return 1
    lefs += [path for path in (os.path.join(lef_dir, name) for name in OPTIONAL_LEFS) if os.path.exists(path)]

    try:
        sizes, classes = read_lef_sizes(lefs)
        design = read_design(def_path, sizes, classes)
        overflow = read_overflow(congestion_path) if congestion_path else None
    except OSError as error:
        print(f"picture: {error}", file=sys.stderr)
        return 1
    draw(design, def_path, png_path, overflow)
    print(f"picture: {png_path} from {def_path}: {len(design['cells'])} cells, {len(design['macros'])} macros, "
          f"{len(design['pins'])} pins, {len(design['regions'])} regions, {design['unplaced']} unplaced")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
