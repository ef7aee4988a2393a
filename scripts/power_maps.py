#!/usr/bin/env python3
"""Supply drop and current density maps"""

import argparse
import json
import math
import os
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

MAP_PIXELS = 400
MARGIN_LEFT = 58
MARGIN_TOP = 44
MARGIN_BOTTOM = 36
BAR_WIDTH = 16
MARGIN_RIGHT = 86
TEXT_PIXELS = 10
TEXT_BASELINE = 10
TICK_UM = 500.0
EMPTY = (40, 40, 40)
INK = (0, 0, 0)
PAPER = (255, 255, 255)


def fail(message):
    print(f"maps: FAIL {message}")
    sys.exit(1)


def colour(values):
    """Blue to red through cyan, green and yellow, for shares from 0 to 1"""
    share = numpy.clip(values, 0.0, 1.0)
    red = numpy.clip(1.5 - numpy.abs(4.0 * share - 3.0), 0.0, 1.0)
    green = numpy.clip(1.5 - numpy.abs(4.0 * share - 2.0), 0.0, 1.0)
    blue = numpy.clip(1.5 - numpy.abs(4.0 * share - 1.0), 0.0, 1.0)
    return (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)


def shrink(grid, size):
    """Largest value of each block, so that no peak is lost"""
    factor = int(numpy.ceil(grid.shape[0] / size))
    rows = -(-grid.shape[0] // factor) * factor
    padded = numpy.full((rows, rows), numpy.nan)
    padded[:grid.shape[0], :grid.shape[1]] = grid
    blocks = padded.reshape(rows // factor, factor, rows // factor, factor)
    filled = ~numpy.isnan(blocks)
    largest = numpy.where(filled, blocks, -numpy.inf).max(axis=(1, 3))
    return numpy.where(filled.any(axis=(1, 3)), largest, numpy.nan), factor


def spread(grid, passes):
    """Fill empty pixels from their filled neighbours, for maps of scattered pins"""
    for _ in range(passes):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:1 + dy + grid.shape[0], 1 + dx:1 + dx + grid.shape[1]]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        found = ~numpy.isnan(neighbours).all(axis=0)
        grid = numpy.where(numpy.isnan(grid) & found, numpy.nanmax(numpy.where(numpy.isnan(neighbours), -numpy.inf, neighbours), axis=0), grid)
    return grid


def lettering(string):
    """Pixels of a line of text, cap height to descender, as the layout viewer draws it"""
    # The viewer skips a layer that holds nothing but text, so a box far outside the picture goes with it.
    layout = db.Layout()
    layout.dbu = 0.001
    shapes = layout.create_cell("TEXT").shapes(layout.layer(1, 0))
    shapes.insert(db.DText(string, db.DTrans(db.DPoint(0, 0))))
    shapes.insert(db.DBox(-1000, -1000, -999, -999))
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.add_missing_layers()
    for key, value in {"background-color": "#ffffff", "text-color": "#000000", "text-visible": "true", "text-font": "0",
                       "grid-visible": "false", "grid-show-ruler": "false", "cell-box-visible": "false"}.items():
        view.set_config(key, value)
    view.max_hier()
    width = 8 * len(string) + 8
    view.zoom_box(db.DBox(-2, -8, width - 2, 22))
    buffer = view.get_pixels(width, 30)
    ink = numpy.array([[buffer.pixel(column, row) & 0xFF < 128 for column in range(width)] for row in range(4, 19)])
    used = numpy.flatnonzero(ink.any(axis=0))
    if used.size == 0:
        return numpy.zeros((ink.shape[0], 1), dtype=bool)
    return ink[:, used[0]:used[-1] + 1]


class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.empty((height, width, 3), dtype=numpy.uint8)
        self.pixels[:] = PAPER

    def text(self, string, x, y, anchor="left"):
        """Write a line in the layout viewer's bitmap font with its baseline on row y"""
        ink = lettering(string)
        rows, columns = ink.shape
        left = {"left": x, "right": x - columns, "centre": x - columns // 2}[anchor]
        top = y - TEXT_BASELINE
        area = self.pixels[top:top + rows, left:left + columns]
        area[ink[:area.shape[0], :area.shape[1]]] = INK

    def line(self, x0, y0, x1, y1):
        self.pixels[min(y0, y1):max(y0, y1) + 1, min(x0, x1):max(x0, x1) + 1] = INK

    def save(self, path):
        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(self.pixels.shape[0]))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.pixels.shape[1], self.pixels.shape[0], 8, 2, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def round_up(value):
    """Smallest of 1, 2, 2.5 and 5 times a power of ten that is not below value"""
    power = 10.0 ** math.floor(math.log10(value))
    return next(step * power for step in (1.0, 2.0, 2.5, 5.0, 10.0) if step * power >= value)


def draw(path, grid, summary, limit, unit, ticks, title, subtitle):
    """Map with north up, axes in um and a labelled colour scale, empty places dark grey and values over the scale white"""
    grid, factor = shrink(grid, MAP_PIXELS)
    size = grid.shape[0]
    pixel_um = summary["pixel_um"] * factor
    canvas = Canvas(MARGIN_LEFT + size + MARGIN_RIGHT, MARGIN_TOP + size + MARGIN_BOTTOM)

    # Map
    filled = ~numpy.isnan(grid)
    values = numpy.where(filled, grid, 0.0)
    picture = colour(values / limit)
    picture[~filled] = EMPTY
    picture[filled & (values > limit)] = PAPER
    canvas.pixels[MARGIN_TOP:MARGIN_TOP + size, MARGIN_LEFT:MARGIN_LEFT + size] = picture[::-1]
    canvas.line(MARGIN_LEFT - 1, MARGIN_TOP - 1, MARGIN_LEFT + size, MARGIN_TOP - 1)
    canvas.line(MARGIN_LEFT - 1, MARGIN_TOP + size, MARGIN_LEFT + size, MARGIN_TOP + size)
    canvas.line(MARGIN_LEFT - 1, MARGIN_TOP - 1, MARGIN_LEFT - 1, MARGIN_TOP + size)
    canvas.line(MARGIN_LEFT + size, MARGIN_TOP - 1, MARGIN_LEFT + size, MARGIN_TOP + size)

    # Axes in um of the layout
    bottom = MARGIN_TOP + size
    for axis, origin in (("x", summary["x0_um"]), ("y", summary["y0_um"])):
        first = numpy.ceil(origin / TICK_UM) * TICK_UM
        for value in numpy.arange(first, origin + size * pixel_um + 1e-6, TICK_UM):
            offset = int(round((value - origin) / pixel_um))
            if axis == "x":
                canvas.line(MARGIN_LEFT + offset, bottom, MARGIN_LEFT + offset, bottom + 4)
                canvas.text(f"{value:.0f}", MARGIN_LEFT + offset, bottom + 6 + TEXT_PIXELS, "centre")
            else:
                canvas.line(MARGIN_LEFT - 5, bottom - offset, MARGIN_LEFT - 1, bottom - offset)
                canvas.text(f"{value:.0f}", MARGIN_LEFT - 7, bottom - offset + TEXT_PIXELS // 2, "right")
    canvas.text("um", MARGIN_LEFT + size, bottom + 6 + TEXT_PIXELS, "right")

    # Colour scale
    left = MARGIN_LEFT + size + 14
    scale = numpy.linspace(1.0, 0.0, size)[:, None].repeat(BAR_WIDTH, axis=1)
    canvas.pixels[MARGIN_TOP:MARGIN_TOP + size, left:left + BAR_WIDTH] = colour(scale)
    for value in ticks:
        row = MARGIN_TOP + int(round((1.0 - value / limit) * (size - 1)))
        canvas.line(left + BAR_WIDTH, row, left + BAR_WIDTH + 3, row)
        canvas.text(f"{value:g}", left + BAR_WIDTH + 6, row + TEXT_PIXELS // 2)
    canvas.text(unit, left, bottom + 6 + TEXT_PIXELS)

    # Titles
    canvas.text(title, MARGIN_LEFT - 1, 16)
    canvas.text(subtitle, MARGIN_LEFT - 1, 33)
    canvas.save(path)
    print(f"maps: wrote {path}, {canvas.pixels.shape[1]} x {canvas.pixels.shape[0]} pixels, {os.path.getsize(path) // 1024} kB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grid", help="output folder of the grid check, with maps.npz")
    parser.add_argument("--run", required=True, help="the run whose sign-off output the maps show")
    parser.add_argument("--out", default="build/maps")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    source = os.path.join(arguments.grid, "maps.npz")
    if not os.path.exists(source):
        fail(f"missing {source}, run the grid check first")
    data = numpy.load(source)
    summary = json.loads(str(data["summary"]))
    corner = f"{summary['drop_corner']} {summary['supply_v']:.2f} V"
    load = f"{summary['scale']} x {summary['peak_ma']:.1f} mA"
    method = "busiest window" if summary.get("method", "scaled") == "window" else "scaled average"
    print(f"maps: {arguments.run}, {load}")

    # Drop of each rail
    # End the scale just above the worst drop so that the pattern shows. The limit is given in the title.
    for net in ("VDD", "VSS"):
        worst = summary[f"{net}_drop_mv"]
        top = round_up(max(worst, 0.1))
        draw(os.path.join(arguments.out, f"{net}_drop.png"), spread(data[f"{net}_drop_mv"], 3), summary, top, "mV",
             numpy.linspace(0.0, top, 5), f"{net} drop, {arguments.run}, {corner}, {load}",
             f"worst {worst:.2f} mV ({100.0 * worst / 1e3 / summary['supply_v']:.2f}% of supply), limit 2%, {method}")

    # Current density
    worst = 100.0 * summary["density_worst"]
    draw(os.path.join(arguments.out, "current_density.png"), 100.0 * spread(data["current_density"], 1), summary, 100.0,
         "%", [0, 25, 50, 75, 100], f"Current density, {arguments.run}, {summary['peak_corner']}, {load}",
         f"worst {worst:.1f}% of allowed density (VDD, VSS), {method}")


if __name__ == "__main__":
    main()
