#!/usr/bin/env python3
"""Static IR drop of a level as a heat map, one panel a rail."""

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = {"VDD": "drop", "VSS": "rise"}

WIDTH = 900
MARGIN = 16
PANEL_GAP = 24
LEGEND_GAP = 20
BAR_WIDTH = 16
SCALE = 2
CHAR_WIDTH = 6 * SCALE
TEXT_HEIGHT = 7 * SCALE

BACKGROUND = (255, 255, 255)
EMPTY = (222, 222, 222)
FRAME = (90, 90, 90)
INK = (20, 20, 20)

# colour scale, low to high
ANCHORS = np.array([
    (35, 45, 140),
    (40, 125, 215),
    (60, 200, 195),
    (235, 220, 70),
    (240, 130, 40),
    (175, 20, 25),
], dtype=float)

GLYPHS = {
    " ": "..... ..... ..... ..... ..... ..... .....",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    "-": "..... ..... ..... .###. ..... ..... .....",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
}


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(2)


# reading

def read_rail(path):
    if not path.is_file():
        fail(f"{path} is missing")
    names = []
    values = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            fail(f"{path} is empty")
        if [column.strip() for column in header] != COLUMNS:
            fail(f"{path}:1: unexpected header {','.join(header)}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                point = [float(row[3]), float(row[4]), float(row[5])]
                if not all(math.isfinite(value) for value in point):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot parse: {','.join(row)}")
            names.append(row[0])
            values.append(point)
    if not values:
        fail(f"{path} has a header but no pins")
    return names, np.array(values)


def rail_sources(arguments):
    sources = []
    for argument in arguments:
        path = Path(argument)
        if path.is_dir():
            sources += [(rail, path / f"{rail}.voltage.csv") for rail in RAILS]
            continue
        rail = path.name.split(".")[0]
        if rail not in RAILS or not path.name.endswith(".voltage.csv"):
            fail(f"{path} is not a VDD.voltage.csv or VSS.voltage.csv")
        sources.append((rail, path))
    return sources


def read_die(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not units or not area:
        fail(f"{path} gives no UNITS or DIEAREA")
    points = np.array(re.findall(r"-?\d+", area.group(1)), dtype=float).reshape(-1, 2)
    points /= float(units.group(1))
    return (*points.min(axis=0), *points.max(axis=0))


# drawing

def nice_step(span):
    raw = span / 5
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def colours(fraction):
    position = np.clip(fraction, 0, 1) * (len(ANCHORS) - 1)
    levels = np.arange(len(ANCHORS))
    channels = [np.interp(position, levels, ANCHORS[:, channel]) for channel in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def draw_text(image, text, x, y, colour=INK):
    for char in text:
        rows = GLYPHS[char].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "#":
                    top = y + row * SCALE
                    left = x + column * SCALE
                    image[top:top + SCALE, left:left + SCALE] = colour
        x += CHAR_WIDTH


def text_width(text):
    return len(text) * CHAR_WIDTH - SCALE


def draw_ring(image, x, y, radius, thickness, colour):
    rows, columns = np.ogrid[:image.shape[0], :image.shape[1]]
    distance = np.hypot(columns - x, rows - y)
    image[(distance >= radius) & (distance < radius + thickness)] = colour


def close_holes(grid):
    padded = np.pad(grid, 1, constant_values=-np.inf)
    west, east = padded[1:-1, :-2], padded[1:-1, 2:]
    south, north = padded[:-2, 1:-1], padded[2:, 1:-1]
    across = np.where(np.isfinite(west) & np.isfinite(east), np.maximum(west, east), -np.inf)
    along = np.where(np.isfinite(south) & np.isfinite(north), np.maximum(south, north), -np.inf)
    return np.where(np.isinf(grid), np.maximum(across, along), grid)


def worst_per_pixel(grid, width, height):
    rows, columns = grid.shape
    column_starts = (np.arange(width) * columns) // width
    row_starts = (np.arange(height) * rows) // height
    pixels = np.maximum.reduceat(grid, column_starts, axis=1)
    pixels = np.maximum.reduceat(pixels, row_starts, axis=0)
    return pixels[::-1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = np.zeros((height, width * 3 + 1), dtype=np.uint8)
    raw[:, 1:] = image.reshape(height, -1)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Heat map of static IR drop per rail.")
    parser.add_argument("sources", nargs="+", metavar="SOURCE",
                        help="IR folder with VDD.voltage.csv and VSS.voltage.csv, or one such file")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--def", dest="def_file", help="DEF whose DIEAREA frames the map")
    parser.add_argument("--bin", type=float, default=8.0, help="bin size in um (default 8)")
    parser.add_argument("--supply", type=float, default=1.2, help="nominal supply in V (default 1.2)")
    arguments = parser.parse_args()

    rails = []
    for rail, path in rail_sources(arguments.sources):
        names, values = read_rail(path)
        drop = arguments.supply - values[:, 2] if rail == "VDD" else values[:, 2]
        rails.append((rail, names, values[:, 0], values[:, 1], drop * 1000))

    if arguments.def_file:
        x_min, y_min, x_max, y_max = read_die(Path(arguments.def_file))
    else:
        x_min = min(rail[2].min() for rail in rails)
        y_min = min(rail[3].min() for rail in rails)
        x_max = max(rail[2].max() for rail in rails)
        y_max = max(rail[3].max() for rail in rails)

    if x_max <= x_min or y_max <= y_min or arguments.bin <= 0:
        fail(f"no area to map: die {x_min}..{x_max} by {y_min}..{y_max} um, bins of {arguments.bin} um")

    # A rail's pins lie on every other row boundary, 7.56 um apart, so
    # bins under that size leave empty stripes across the map.
    columns = max(1, math.ceil((x_max - x_min) / arguments.bin))
    rows = max(1, math.ceil((y_max - y_min) / arguments.bin))

    low = min(rail[4].min() for rail in rails)
    high = max(rail[4].max() for rail in rails)
    step = nice_step(max(high - low, 0.01))
    scale_low = math.floor(low / step) * step
    scale_high = max(math.ceil(high / step) * step, scale_low + step)
    decimals = max(0, -math.floor(math.log10(step) + 1e-9))

    # layout
    label_width = text_width(f"{scale_high:.{decimals}f}")
    legend_width = BAR_WIDTH + 6 + max(label_width, text_width("mV"))
    count = len(rails)
    panel_width = (WIDTH - 2 * MARGIN - LEGEND_GAP - legend_width - (count - 1) * PANEL_GAP) // count
    panel_height = round(panel_width * (y_max - y_min) / (x_max - x_min))
    panel_top = MARGIN + TEXT_HEIGHT + 10
    height = panel_top + panel_height + 8 + 2 * TEXT_HEIGHT + 6 + MARGIN
    image = np.full((height, WIDTH, 3), BACKGROUND, dtype=np.uint8)

    # one panel a rail
    for index, (rail, names, x, y, drop) in enumerate(rails):
        column = np.clip(((x - x_min) / arguments.bin).astype(int), 0, columns - 1)
        row = np.clip(((y - y_min) / arguments.bin).astype(int), 0, rows - 1)
        grid = np.full((rows, columns), -np.inf)
        np.maximum.at(grid, (row, column), drop)
        # A cell wider than a bin leaves the bins beside its pin empty,
        # which shows as white specks, so a lone empty bin between two
        # full ones takes their worst value.
        grid = close_holes(grid)
        pixels = worst_per_pixel(grid, panel_width, panel_height)
        tile = colours((pixels - scale_low) / (scale_high - scale_low))
        tile[np.isinf(pixels)] = EMPTY

        left = MARGIN + index * (panel_width + PANEL_GAP)
        image[panel_top:panel_top + panel_height, left:left + panel_width] = tile
        image[panel_top - 1, left - 1:left + panel_width + 1] = FRAME
        image[panel_top + panel_height, left - 1:left + panel_width + 1] = FRAME
        image[panel_top - 1:panel_top + panel_height + 1, left - 1] = FRAME
        image[panel_top - 1:panel_top + panel_height + 1, left + panel_width] = FRAME
        draw_text(image, f"{rail} {RAILS[rail]}", left, MARGIN)

        # Fill pins carry no current of their own; among equal worst
        # pins a working cell is named.
        tied = np.flatnonzero(drop == drop.max())
        working = [pin for pin in tied if not names[pin].startswith("FILLER")]
        worst = working[0] if working else tied[0]
        worst_x = left + (x[worst] - x_min) / (x_max - x_min) * panel_width
        worst_y = panel_top + (y_max - y[worst]) / (y_max - y_min) * panel_height
        draw_ring(image, worst_x, worst_y, 7, 3, (255, 255, 255))
        draw_ring(image, worst_x, worst_y, 4, 3, INK)
        text_top = panel_top + panel_height + 8
        draw_text(image, f"worst {drop[worst]:.2f} mV", left, text_top)
        draw_text(image, f"at {x[worst]:.1f}, {y[worst]:.1f} um", left, text_top + TEXT_HEIGHT + 6)

        name = names[worst].replace("\\", "")
        print(f"{rail} worst {RAILS[rail]} {drop[worst]:.3f} mV "
              f"({drop[worst] / 10 / arguments.supply:.3f}% of {arguments.supply} V) "
              f"at {name} ({x[worst]:.2f}, {y[worst]:.2f}), "
              f"{len(tied)} pins at that value, mean {drop.mean():.3f} mV over {len(drop)} pins")

    # legend bar
    bar_left = MARGIN + count * panel_width + (count - 1) * PANEL_GAP + LEGEND_GAP
    fractions = np.linspace(1, 0, panel_height)[:, None]
    image[panel_top:panel_top + panel_height, bar_left:bar_left + BAR_WIDTH] = colours(fractions)
    image[panel_top - 1, bar_left - 1:bar_left + BAR_WIDTH + 1] = FRAME
    image[panel_top + panel_height, bar_left - 1:bar_left + BAR_WIDTH + 1] = FRAME
    image[panel_top - 1:panel_top + panel_height + 1, bar_left - 1] = FRAME
    image[panel_top - 1:panel_top + panel_height + 1, bar_left + BAR_WIDTH] = FRAME
    draw_text(image, "mV", bar_left, MARGIN)
    ticks = round((scale_high - scale_low) / step)
    for tick in range(ticks + 1):
        value = scale_low + tick * step
        tick_y = panel_top + round((1 - tick / ticks) * (panel_height - 1))
        image[tick_y, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 4] = FRAME
        label_top = min(max(tick_y - TEXT_HEIGHT // 2, panel_top - 4),
                        panel_top + panel_height - TEXT_HEIGHT + 4)
        draw_text(image, f"{value:.{decimals}f}", bar_left + BAR_WIDTH + 6, label_top)

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    write_png(output, image)
    print(f"wrote {output}, {WIDTH} x {height} px, {arguments.bin:g} um bins, "
          f"scale {scale_low:.{decimals}f} to {scale_high:.{decimals}f} mV")


if __name__ == "__main__":
    main()
