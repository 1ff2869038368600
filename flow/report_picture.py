"""Pictures of a layout database with KLayout: cells by unit, and the static drop map of a rail.

usage: report_picture.py units UNITS.tsv OUT.png --title TEXT
       report_picture.py eco CELLS.tsv OUT.png --title TEXT
       report_picture.py drop VOLTAGES.csv OUTLINE.tsv OUT.png --nominal VOLTS --supply VOLTS --title TEXT
"""

import argparse
import collections
import csv
import sys

import klayout.db as kdb
import klayout.lay as klay

# Units first, then the shared categories
PALETTE = ["#4477aa", "#ee6677", "#228833", "#ccbb44", "#66ccee", "#aa3377", "#999933", "#332288",
           "#44aa99", "#882255"]
FIXED = {"port buffers": "#ff7f00", "clock tree": "#555555", "scan": "#aa7744", "unassigned": "#cccccc",
         "taps": "#e4e4e4", "unchanged cells": "#cfd6dd", "moved cells": "#1f77b4", "resized cells": "#2ca02c",
         "ECO cells": "#d62728"}
# Changed cells are drawn at least this wide and tall (um), so that single cells show
MARK_UM = 1.6
# Blue to red, low to high drop
RAMP = ["#313695", "#4575b4", "#74add1", "#abd9e9", "#e0f3f8", "#fee090", "#fdae61", "#f46d43", "#d73027",
        "#a50026"]
MACRO = "#9aa4ae"
PIN = "#e000e0"
INK = "#000000"
TEXT_UM = 2.6
WIDTH_PIXELS = 1600


class Picture:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("lart")
        self.styles = []
        self.words = None

    def layer(self, color, dither=0, frame=None, width=1):
        index = len(self.styles) + 1
        self.styles.append((f"{index}/0", color, frame or color, dither, width))
        return self.layout.layer(index, 0)

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    # Texts on a layer of zero line width, which keeps the viewer from marking each origin with a dot
    def text(self, x, y, words, size=TEXT_UM):
        if self.words is None:
            self.words = self.layer(INK, width=0)
        self.top.shapes(self.words).insert(kdb.DText(words, kdb.DTrans(float(x), float(y)), size, 2))

    def save(self, path, area):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for source, fill, frame, dither, width in self.styles:
            node = klay.LayerPropertiesNode()
            node.source = source
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = dither
            node.width = width
            view.insert_layer(view.end_layers(), node)
        x0, y0, x1, y1 = area
        height = int(WIDTH_PIXELS * (y1 - y0) / (x1 - x0))
        view.save_image_with_options(path, WIDTH_PIXELS, height, 0, 1, 0, kdb.DBox(x0, y0, x1, y1), False)


def read_outline(path):
    outline = {"macro": []}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("die", "core"):
                outline[fields[0]] = [float(value) for value in fields[1:5]]
            elif fields[0] == "macro":
                outline["macro"].append((fields[1], [float(value) for value in fields[2:6]]))
    if "die" not in outline:
        sys.exit(f"report_picture: {path} gives no die area")
    return outline


def draw_frame(picture, outline, title, macro_dither=5):
    ink = picture.layer(INK)
    x0, y0, x1, y1 = outline["die"]
    line = 0.15
    for box in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
        picture.box(ink, *box)
    macros = picture.layer(MACRO, dither=macro_dither, frame=INK)
    for _, box in outline["macro"]:
        picture.box(macros, *box)
    picture.text(x0, y1 + 6, title)
    return ink


def units(args, eco=False):
    outline = read_outline(args.units)
    cells = collections.defaultdict(list)
    pins = []
    totals = []
    with open(args.units) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("cell", "tap"):
                cells[fields[1]].append([float(value) for value in fields[2:6]])
            elif fields[0] == "pin":
                pins.append([float(value) for value in fields[2:6]])
            elif fields[0] == "unit":
                totals.append((fields[1], int(fields[2]), float(fields[3])))
            elif fields[0] not in ("die", "core", "macro") and not line.startswith("#"):
                sys.exit(f"report_picture: unparsed line in {args.units}: {line.strip()}")
    if not totals or not pins or not outline["macro"]:
        sys.exit(f"report_picture: {args.units} has no units, pins or macros")
    totals.sort(key=lambda total: (total[0] in FIXED, -total[1]))

    picture = Picture()
    colors = {}
    spare = iter(PALETTE)
    for name, _, _ in totals:
        colors[name] = FIXED.get(name) or next(spare, "#000000")
    colors["taps"] = FIXED["taps"]
    order = [name for name, _, _ in reversed(totals)]
    if eco:
        order = ["unchanged cells"] + [name for name in order if name != "unchanged cells"]
    for name in ["taps"] + order:
        layer = picture.layer(colors[name])
        for box in cells[name]:
            if eco and name != "unchanged cells":
                middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                half_x, half_y = max(box[2] - box[0], MARK_UM) / 2, max(box[3] - box[1], MARK_UM) / 2
                box = [middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y]
            picture.box(layer, *box)
    draw_frame(picture, outline, args.title)

    # Pins as ticks out of their edge, so that the pin edges show at this scale
    x0, y0, x1, y1 = outline["die"]
    marks = picture.layer(PIN)
    for px0, py0, px1, py1 in pins:
        middle_x, middle_y = (px0 + px1) / 2, (py0 + py1) / 2
        if py1 >= y1 - 0.5:
            picture.box(marks, middle_x - 0.1, y1, middle_x + 0.1, y1 + 2.5)
        elif py0 <= y0 + 0.5:
            picture.box(marks, middle_x - 0.1, y0 - 2.5, middle_x + 0.1, y0)
        elif px0 <= x0 + 0.5:
            picture.box(marks, x0 - 2.5, middle_y - 0.1, x0, middle_y + 0.1)
        else:
            picture.box(marks, x1, middle_y - 0.1, x1 + 2.5, middle_y + 0.1)

    # Legend
    left = x1 + 8
    top = y1 - 2
    step = 5.0
    picture.text(left, top, "cells against the ECO's start" if eco else "cells by top-level unit")
    row = top - step
    for name, count, area in totals:
        picture.box(picture.layer(colors[name]), left, row, left + 3.5, row + 3)
        picture.text(left + 5, row, f"{name}  {count:,} cells  {area:,.0f} um2")
        row -= step
    picture.box(picture.layer(FIXED["taps"]), left, row, left + 3.5, row + 3)
    picture.text(left + 5, row, f"tap cells  {len(cells['taps']):,}")
    row -= step
    picture.box(picture.layer(MACRO, dither=5, frame=INK), left, row, left + 3.5, row + 3)
    picture.text(left + 5, row, f"SRAM macros  {len(outline['macro'])}")
    row -= step
    picture.box(picture.layer(PIN), left, row, left + 3.5, row + 3)
    picture.text(left + 5, row, f"signal pins  {len(pins)}")
    row -= step
    if eco:
        picture.text(left, row, f"Changed cells are drawn at least {MARK_UM} um wide.", size=TEXT_UM * 0.8)
        row -= 3.5
    else:
        picture.text(left, row, "A cell takes the unit of its name, else that of", size=TEXT_UM * 0.8)
        row -= 3.5
        picture.text(left, row, "the nets it drives or of its neighbours.", size=TEXT_UM * 0.8)
        row -= 3.5
    picture.text(left, row, "Fill and all routing are hidden.", size=TEXT_UM * 0.8)
    picture.save(args.out, (x0 - 6, y0 - 8, x1 + (110 if eco else 95), y1 + 12))


def drop(args):
    outline = read_outline(args.outline)
    x0, y0, x1, y1 = outline["die"]
    tile = args.tile
    columns = int((x1 - x0) / tile) + 1
    macro_boxes = dict(outline["macro"])
    macro_drops = {}
    worst_in_tile = {}
    worst = (-1.0, None)
    nodes = 0
    with open(args.voltages, newline="") as handle:
        for row in csv.DictReader(handle):
            x, y = float(row["X location"]), float(row["Y location"])
            value = abs(float(row["Voltage"]) - args.nominal)
            if row["Instance"] in macro_boxes:
                macro_drops[row["Instance"]] = max(value, macro_drops.get(row["Instance"], 0.0))
            else:
                key = (int((x - x0) / tile), int((y - y0) / tile))
                if value > worst_in_tile.get(key, -1.0):
                    worst_in_tile[key] = value
            if value > worst[0]:
                worst = (value, (x, y, row["Instance"]))
            nodes += 1
    if not nodes or worst[1] is None or columns <= 0:
        sys.exit(f"report_picture: no nodes in {args.voltages}")

    # The solver gives each macro one node, so a macro is filled with its node's drop
    picture = Picture()
    top_drop = worst[0]
    levels = [picture.layer(color) for color in RAMP]

    def level_of(value):
        return min(int(len(RAMP) * value / top_drop), len(RAMP) - 1) if top_drop > 0 else 0

    for (column, row), value in worst_in_tile.items():
        tx, ty = x0 + column * tile, y0 + row * tile
        picture.box(levels[level_of(value)], tx, ty, tx + tile, ty + tile)
    for name, value in macro_drops.items():
        picture.box(levels[level_of(value)], *macro_boxes[name])
    ink = draw_frame(picture, outline, args.title, macro_dither=1)
    for name, value in macro_drops.items():
        mx0, my0, mx1, my1 = macro_boxes[name]
        picture.text(mx0 + 1, my1 - 5, f"{1000 * value:.2f}", size=TEXT_UM * 0.9)

    # Worst node
    wx, wy, name = worst[1]
    picture.box(ink, wx - 1.5, wy - 0.15, wx + 1.5, wy + 0.15)
    picture.box(ink, wx - 0.15, wy - 1.5, wx + 0.15, wy + 1.5)

    # Legend
    left = x1 + 8
    row = y1 - 2
    picture.text(left, row, "worst drop in each tile and macro, mV")
    row -= 5
    for level in reversed(range(len(RAMP))):
        low = 1000 * top_drop * level / len(RAMP)
        high = 1000 * top_drop * (level + 1) / len(RAMP)
        picture.box(levels[level], left, row, left + 3.5, row + 3)
        picture.text(left + 5, row, f"{low:5.2f} to {high:5.2f}")
        row -= 4.2
    row -= 2
    picture.text(left, row, f"+ worst node {1000 * top_drop:.2f} mV", size=TEXT_UM * 0.8)
    row -= 3.5
    picture.text(left, row, f"  ({100 * top_drop / args.supply:.2f}% of {args.supply:g} V)", size=TEXT_UM * 0.8)
    row -= 3.5
    picture.text(left, row, f"{tile:g} um tiles, {nodes:,} nodes", size=TEXT_UM * 0.8)
    picture.save(args.out, (x0 - 6, y0 - 8, x1 + 100, y1 + 12))
    print(f"{args.out}: worst {1000 * top_drop:.3f} mV at ({wx:.2f}, {wy:.2f}) {name}, {nodes} nodes")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    unit_parser = commands.add_parser("units")
    unit_parser.add_argument("units")
    unit_parser.add_argument("out")
    unit_parser.add_argument("--title", required=True)
    eco_parser = commands.add_parser("eco")
    eco_parser.add_argument("units")
    eco_parser.add_argument("out")
    eco_parser.add_argument("--title", required=True)
    drop_parser = commands.add_parser("drop")
    drop_parser.add_argument("voltages")
    drop_parser.add_argument("outline")
    drop_parser.add_argument("out")
    drop_parser.add_argument("--nominal", type=float, required=True)
    drop_parser.add_argument("--supply", type=float, required=True)
    drop_parser.add_argument("--tile", type=float, default=1.08)
    drop_parser.add_argument("--title", required=True)
    args = parser.parse_args()
    if args.command in ("units", "eco"):
        units(args, eco=args.command == "eco")
    else:
        drop(args)


if __name__ == "__main__":
    main()
