#!/usr/bin/env python3
# ============================================================================
# layout_maps.py : density, clock arrival and congestion pictures of a level
# ============================================================================

import argparse
import math
import struct
import sys
import zlib

import numpy as np

PIXELS_PER_UM = 2.0
BIN_UM = 2.16
LEGEND_PX = 26

WHITE = (255, 255, 255)
MACRO = (200, 200, 205)
MACRO_EDGE = (90, 90, 100)
LANE_EDGE = (27, 120, 55)
CORE_EDGE = (150, 150, 150)
TEXT = (0, 0, 0)

DENSITY_STOPS = [(0.0, (255, 255, 255)), (0.3, (198, 219, 239)), (0.6, (66, 146, 198)),
                 (0.8, (8, 81, 156)), (1.0, (8, 29, 70))]
ARRIVAL_STOPS = [(0.0, (49, 54, 149)), (0.25, (69, 160, 200)), (0.5, (140, 200, 90)),
                 (0.75, (250, 170, 40)), (1.0, (200, 20, 30))]
STREAM_STOPS = [(0.0, (60, 20, 90)), (0.5, (150, 60, 160)), (1.0, (240, 150, 220))]
CONGESTION_STOPS = [(0.0, (255, 255, 255)), (0.5, (255, 240, 160)), (0.8, (250, 140, 60)),
                    (1.0, (180, 10, 30))]
OVERFLOW = (64, 0, 75)
BLOCKED = (215, 215, 215)

# Digits and the few signs that the legends use, 3 by 5 pixels each
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001010010010", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    "-": "000000111000000", " ": "000000000000000", "p": "000111101111100",
    "s": "000011010001110", "m": "000110111101101", "c": "000011100100011",
    "l": "110010010010111", "k": "100101110101101", "_": "000000000000111",
    "o": "000010101101010", "r": "000011100100100", "e": "010101111100011",
    "t": "010111010010011", "a": "000011101101011",
}


class FactsError(Exception):
    pass


# ---------------------------------------------------------------- facts
def read_facts(path):
    facts = {"cells": [], "macros": [], "sinks": [], "gcells": {}, "unreached": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            try:
                if key in ("die", "core"):
                    facts[key] = [float(value) for value in fields[1:5]]
                elif key == "design":
                    facts["design"] = fields[1]
                elif key == "parasitics":
                    facts["parasitics"] = fields[1]
                elif key == "cell":
                    facts["cells"].append([float(value) for value in fields[1:5]])
                elif key == "macro":
                    facts["macros"].append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
                elif key == "gcell_layers":
                    facts["gcell_layers"] = fields[1:]
                elif key in ("gcell_x", "gcell_y"):
                    facts[key] = np.array([float(value) for value in fields[1:]])
                elif key == "gcell":
                    facts["gcells"][int(fields[1])] = [tuple(float(part) for part in value.split("/"))
                                                       for value in fields[2:]]
                elif key == "sink":
                    facts["sinks"].append((fields[1], float(fields[2]), float(fields[3]),
                                           float(fields[4]), fields[5]))
                elif key == "unreached":
                    facts["unreached"] = int(fields[1])
                else:
                    raise ValueError(f"unknown record {key}")
            except (ValueError, IndexError) as error:
                raise FactsError(f"{path}:{number}: {error}")
    for key in ("design", "die", "core"):
        if key not in facts:
            raise FactsError(f"{path}: no {key} record")
    return facts


def place_lane(lane, box, orient):
    """Cells and macros of the lane moved into one of its instances."""
    x0, y0, x1, y1 = lane["die"]

    def moved(inner):
        left, bottom, right, top = inner
        if orient in ("MY", "R180"):
            left, right = x1 - (right - x0), x1 - (left - x0)
        if orient in ("MX", "R180"):
            bottom, top = y1 - (top - y0), y1 - (bottom - y0)
        return [left - x0 + box[0], bottom - y0 + box[1], right - x0 + box[0], top - y0 + box[1]]

    if orient not in ("R0", "MY", "MX", "R180"):
        raise FactsError(f"lane orientation {orient} is not drawn")
    return ([moved(cell) for cell in lane["cells"]],
            [(master, name, moved(inner)) for master, name, inner in lane["macros"]])


# ---------------------------------------------------------------- canvas
class Canvas:
    def __init__(self, die):
        self.die = die
        self.width = int(math.ceil((die[2] - die[0]) * PIXELS_PER_UM))
        self.height = int(math.ceil((die[3] - die[1]) * PIXELS_PER_UM))
        self.pixels = np.full((self.height + LEGEND_PX, self.width, 3), 255, dtype=np.uint8)

    def span(self, box):
        """Pixel columns and rows of a box in microns, rows counted from the top."""
        left = int(round((box[0] - self.die[0]) * PIXELS_PER_UM))
        right = int(round((box[2] - self.die[0]) * PIXELS_PER_UM))
        top = self.height - int(round((box[3] - self.die[1]) * PIXELS_PER_UM))
        bottom = self.height - int(round((box[1] - self.die[1]) * PIXELS_PER_UM))
        return (max(left, 0), min(max(right, left + 1), self.width),
                max(top, 0), min(max(bottom, top + 1), self.height))

    def fill(self, box, colour):
        left, right, top, bottom = self.span(box)
        self.pixels[top:bottom, left:right] = colour

    def frame(self, box, colour, thickness=1):
        left, right, top, bottom = self.span(box)
        self.pixels[top:top + thickness, left:right] = colour
        self.pixels[bottom - thickness:bottom, left:right] = colour
        self.pixels[top:bottom, left:left + thickness] = colour
        self.pixels[top:bottom, right - thickness:right] = colour

    def text(self, x, y, string, colour=TEXT, scale=2):
        for character in string:
            glyph = FONT[character]
            for index, bit in enumerate(glyph):
                if bit == "1":
                    row, column = divmod(index, 3)
                    self.pixels[y + row * scale:y + (row + 1) * scale,
                                x + column * scale:x + (column + 1) * scale] = colour
            x += 4 * scale
        return x

    def colour_bar(self, x, stops, low, high, unit, label="", overflow=None, width=160):
        """Scale from low to high in the legend strip, and where it ends."""
        y = self.height + 8
        if label:
            x = self.text(x, y, label) + 8
        x = self.text(x, y, low) + 6
        for column in range(width):
            self.pixels[y:y + 10, x + column] = blend(stops, np.array([column / (width - 1)]))[0]
        self.frame_pixels(x, y, width, 10)
        end = self.text(x + width + 6, y, high + unit)
        if overflow is not None:
            self.pixels[y:y + 10, end + 10:end + 30] = overflow
            self.frame_pixels(end + 10, y, 20, 10)
            end += 30
        return end

    def frame_pixels(self, x, y, width, height):
        self.pixels[y, x:x + width] = TEXT
        self.pixels[y + height - 1, x:x + width] = TEXT
        self.pixels[y:y + height, x] = TEXT
        self.pixels[y:y + height, x + width - 1] = TEXT

    def write_png(self, path, comment):
        raw = b"".join(b"\x00" + row.tobytes() for row in self.pixels)

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.pixels.shape[0], 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1", "replace")))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def blend(stops, values):
    """RGB of each value on a piecewise-linear colour scale from 0 to 1."""
    values = np.clip(values, 0.0, 1.0)
    positions = [position for position, _ in stops]
    channels = [np.interp(values, positions, [colour[index] for _, colour in stops]) for index in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


# ---------------------------------------------------------------- maps
def density_map(facts, cells, macros):
    """Cell area over free area in bins of eight rows, and the free share of each bin."""
    die = facts["die"]
    columns = int(math.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(math.ceil((die[3] - die[1]) / BIN_UM))
    area = np.zeros((rows, columns))
    boxes = np.array(cells).reshape(-1, 4)
    if len(boxes):
        centre_x = ((boxes[:, 0] + boxes[:, 2]) / 2 - die[0]) / BIN_UM
        centre_y = ((boxes[:, 1] + boxes[:, 3]) / 2 - die[1]) / BIN_UM
        np.add.at(area, (np.clip(centre_y.astype(int), 0, rows - 1), np.clip(centre_x.astype(int), 0, columns - 1)),
                  (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1]))

    # Macro cover per bin, from a mask at a tenth of a bin
    fine = 10
    mask = np.zeros((rows * fine, columns * fine), dtype=bool)
    for _, _, box in macros:
        left = int((box[0] - die[0]) / BIN_UM * fine)
        right = int(math.ceil((box[2] - die[0]) / BIN_UM * fine))
        bottom = int((box[1] - die[1]) / BIN_UM * fine)
        top = int(math.ceil((box[3] - die[1]) / BIN_UM * fine))
        mask[bottom:top, left:right] = True
    free = 1.0 - mask.reshape(rows, fine, columns, fine).mean(axis=(1, 3))
    with np.errstate(divide="ignore", invalid="ignore"):
        density = np.where(free > 0.25, area / (free * BIN_UM * BIN_UM), 0.0)
    return density, free


def paint_bins(canvas, values, free, colours):
    """Bins drawn at pixel resolution, macros left for later."""
    die = canvas.die
    ys = (die[3] - (np.arange(canvas.height) + 0.5) / PIXELS_PER_UM - die[1]) / BIN_UM
    xs = ((np.arange(canvas.width) + 0.5) / PIXELS_PER_UM) / BIN_UM
    row_index = np.clip(ys.astype(int), 0, values.shape[0] - 1)
    column_index = np.clip(xs.astype(int), 0, values.shape[1] - 1)
    picked = colours[row_index][:, column_index]
    canvas.pixels[:canvas.height] = picked


def draw_outlines(canvas, facts, macros, lanes, filled):
    core = facts["core"]
    canvas.frame(core, CORE_EDGE)
    for master, _, box in macros:
        if filled:
            canvas.fill(box, MACRO)
        canvas.frame(box, MACRO_EDGE)
    for _, _, box in lanes:
        canvas.frame(box, LANE_EDGE, 2)


# ---------------------------------------------------------------- pictures
def level_contents(facts, lane):
    """Cells and macros of the level, with each lane's own drawn inside it."""
    cells = list(facts["cells"])
    macros = []
    lanes = []
    for master, orient, box in facts["macros"]:
        if lane is not None and master == lane["design"]:
            lanes.append((master, orient, box))
            lane_cells, lane_macros = place_lane(lane, box, orient)
            cells += lane_cells
            macros += lane_macros
        else:
            macros.append((master, orient, box))
    return cells, macros, lanes


def placement_picture(facts, lane, path, comment):
    cells, macros, lanes = level_contents(facts, lane)
    density, free = density_map(facts, cells, macros)
    canvas = Canvas(facts["die"])
    paint_bins(canvas, density, free, blend(DENSITY_STOPS, density))
    draw_outlines(canvas, facts, macros, lanes, True)
    canvas.colour_bar(8, DENSITY_STOPS, "0", "100", "%")
    canvas.write_png(path, comment)
    placeable = free > 0.25
    print(f"layout_maps: {path}: {len(cells)} cells, {len(macros)} macros, {len(lanes)} lanes, "
          f"bins at {BIN_UM} um, peak density {100 * density[placeable].max():.0f}%, "
          f"{100 * (density[placeable] > 0.9).mean():.1f}% of placeable bins above 90%")


def clock_picture(facts, lane, path, comment):
    sinks = facts["sinks"]
    if not sinks:
        raise FactsError("no clock sinks in the facts, which were read without PICTURE_TIMING = 1")
    print(f"layout_maps: {path}: slow corner, parasitics from {facts.get('parasitics')}")
    if facts["unreached"]:
        print(f"layout_maps: note: {facts['unreached']} clock pins are not reached by a rising edge")
    cells, macros, lanes = level_contents(facts, lane)
    density, free = density_map(facts, cells, macros)
    canvas = Canvas(facts["die"])
    grey = (255 - 70 * np.clip(density, 0, 1)).astype(np.uint8)
    paint_bins(canvas, density, free, np.stack([grey] * 3, axis=-1))
    draw_outlines(canvas, facts, macros, lanes, True)

    # Each clock has its own scale, since their edges are unrelated
    legend = 8
    for clock, stops in zip(sorted({sink[0] for sink in sinks}), (ARRIVAL_STOPS, STREAM_STOPS)):
        chosen = [sink for sink in sinks if sink[0] == clock]
        arrivals = np.array([sink[3] for sink in chosen])
        low, high = math.floor(arrivals.min()), math.ceil(arrivals.max())
        colours = blend(stops, (arrivals - low) / max(high - low, 1))
        for index in np.argsort(arrivals):
            _, x, y, _, kind = chosen[index]
            half = 3.0 if kind == "block" else 0.75
            box = [x - half, y - half, x + half, y + half]
            canvas.fill(box, colours[index])
            if kind == "block":
                canvas.frame(box, TEXT)
        legend = canvas.colour_bar(legend, stops, str(low), str(high), " ps", clock, width=110) + 24

        registers = [sink[3] for sink in chosen if sink[4] == "register"]
        blocks = [sink[3] for sink in chosen if sink[4] == "block"]
        line = (f"layout_maps: {path}: {clock} {len(registers)} registers "
                f"{min(registers):.0f} to {max(registers):.0f} ps")
        if blocks:
            line += f", {len(blocks)} block pins {min(blocks):.0f} to {max(blocks):.0f} ps"
        print(line)
    canvas.write_png(path, comment)


def congestion_picture(facts, lane, path, comment):
    if not facts["gcells"] or "gcell_x" not in facts:
        raise FactsError("the database holds no global-route congestion map")
    xs, ys = facts["gcell_x"], facts["gcell_y"]
    columns, rows = len(xs) - 1, len(ys) - 1
    usage = np.zeros((rows, columns))
    capacity = np.zeros((rows, columns))
    for column, values in facts["gcells"].items():
        if len(values) != rows:
            raise FactsError(f"gcell column {column} holds {len(values)} of {rows} rows")
        usage[:, column] = [value[0] for value in values]
        capacity[:, column] = [value[1] for value in values]
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.where(capacity > 0, usage / capacity, 0.0)
    colours = blend(CONGESTION_STOPS, ratio)
    colours[ratio > 1.0] = OVERFLOW

    canvas = Canvas(facts["die"])
    die = canvas.die
    centre_x = die[0] + (np.arange(canvas.width) + 0.5) / PIXELS_PER_UM
    centre_y = die[3] - (np.arange(canvas.height) + 0.5) / PIXELS_PER_UM
    column_index = np.clip(np.searchsorted(xs, centre_x, side="right") - 1, 0, columns - 1)
    row_index = np.clip(np.searchsorted(ys, centre_y, side="right") - 1, 0, rows - 1)
    # Macros and lanes block most layers, so they are drawn blocked and left
    # out of the figures.
    _, macros, lanes = level_contents(facts, None)
    centre_columns = (xs[:-1] + xs[1:]) / 2
    centre_rows = (ys[:-1] + ys[1:]) / 2
    for _, _, box in macros + lanes:
        inside_columns = (centre_columns > box[0]) & (centre_columns < box[2])
        inside_rows = (centre_rows > box[1]) & (centre_rows < box[3])
        capacity[np.ix_(inside_rows, inside_columns)] = 0
    colours[capacity <= 0] = BLOCKED
    canvas.pixels[:canvas.height] = colours[row_index][:, column_index]
    draw_outlines(canvas, facts, macros, lanes, False)
    canvas.colour_bar(8, CONGESTION_STOPS, "0", "100", "%", overflow=OVERFLOW)
    canvas.write_png(path, comment)
    open_cells = capacity > 0
    layers = " ".join(facts.get("gcell_layers", []))
    print(f"layout_maps: {path}: {columns} x {rows} gcells on {layers}, outside macros and lanes "
          f"{100 * (ratio[open_cells] > 0.8).mean():.1f}% above 80%, "
          f"{100 * (ratio[open_cells] > 0.9).mean():.1f}% above 90%, "
          f"{int((ratio[open_cells] > 1.0).sum())} above 100% of capacity, peak {100 * ratio[open_cells].max():.0f}%")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="pictures of a level from layout_facts.tcl")
    parser.add_argument("facts", help="facts of the level")
    parser.add_argument("--lane", help="facts of the lane, drawn inside each lane instance")
    parser.add_argument("--placement", help="PNG of the placement density")
    parser.add_argument("--clocks", help="PNG of the clock arrival at each sink")
    parser.add_argument("--congestion", help="PNG of the global-route congestion")
    parser.add_argument("--run", default="", help="run that made the database, kept in the PNG")
    args = parser.parse_args()

    try:
        facts = read_facts(args.facts)
        lane = read_facts(args.lane) if args.lane else None
        comment = f"Generated by scripts/layout_maps.py from {facts.get('design')} {args.run}".strip()
        for picture, path in ((placement_picture, args.placement), (clock_picture, args.clocks),
                              (congestion_picture, args.congestion)):
            if path:
                picture(facts, lane, path, comment)
    except (OSError, FactsError) as error:
        print(f"layout_maps: ERROR: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
