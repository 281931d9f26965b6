#!/usr/bin/env python3
"""Draws the static IR drop of one rail as a heat map over the outline, with the macros outlined."""
import argparse
import csv
import struct
import zlib

import numpy as np

# Dark blue through green and yellow to red, for no drop up to the worst
COLOURS = np.array([[20, 30, 120], [30, 110, 200], [40, 180, 120], [230, 220, 50], [220, 40, 30]], dtype=float)
EMPTY = (60, 60, 60)
OUTLINE = (255, 255, 255)
TEXT = (240, 240, 240)

# 3 x 5 glyphs, one string a row
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], "%": ["101", "001", "010", "100", "101"],
    " ": ["000", "000", "000", "000", "000"], "m": ["000", "110", "111", "101", "101"],
    "V": ["101", "101", "101", "101", "010"], "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"], "x": ["000", "101", "010", "101", "000"],
    "a": ["000", "011", "101", "101", "011"], "t": ["010", "111", "010", "010", "011"],
    "o": ["000", "111", "101", "101", "111"], "(": ["010", "100", "100", "100", "010"],
    ")": ["010", "001", "001", "001", "010"], ",": ["000", "000", "000", "010", "100"],
    "u": ["000", "101", "101", "101", "111"],
}


def read_outline(path):
    die = None
    macros = []
    with open(path) as file:
        for row in csv.DictReader(file):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if row["kind"] == "die":
                die = box
            else:
                macros.append(box)
    return die, macros


def read_drops(path, volts):
    points = []
    with open(path) as file:
        for row in csv.DictReader(file):
            points.append((float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - volts)))
    return np.array(points)


def colour(values, top):
    scaled = np.clip(values / top if top > 0 else values * 0, 0, 1) * (len(COLOURS) - 1)
    low = np.floor(scaled).astype(int).clip(0, len(COLOURS) - 2)
    part = (scaled - low)[..., None]
    return COLOURS[low] * (1 - part) + COLOURS[low + 1] * part


def draw_text(image, x, y, text, scale):
    for index, char in enumerate(text):
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    left = x + (4 * index + column) * scale
                    top = y + row * scale
                    image[top:top + scale, left:left + scale] = TEXT


def draw_box(image, box, to_pixel):
    x0, y0 = to_pixel(box[0], box[1])
    x1, y1 = to_pixel(box[2], box[3])
    x0, x1 = sorted((x0, x1))
    y0, y1 = sorted((y0, y1))
    image[y0:y1 + 1, x0] = OUTLINE
    image[y0:y1 + 1, x1] = OUTLINE
    image[y0, x0:x1 + 1] = OUTLINE
    image[y1, x0:x1 + 1] = OUTLINE


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, help="the grid solver's voltage of each instance pin (CSV)")
    parser.add_argument("--outline", required=True, help="die and macro boxes (CSV)")
    parser.add_argument("--rail", required=True)
    parser.add_argument("--volts", type=float, required=True, help="the rail's voltage at its sources")
    parser.add_argument("--supply", type=float, default=0.7, help="supply for the percentage")
    parser.add_argument("--bin", type=float, default=1.0, help="heat map cell in um")
    parser.add_argument("--scale", type=int, default=4, help="pixels a heat map cell")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    die, macros = read_outline(args.outline)
    points = read_drops(args.voltage, args.volts)
    columns = int(np.ceil((die[2] - die[0]) / args.bin))
    rows = int(np.ceil((die[3] - die[1]) / args.bin))

    # Worst drop in each cell
    column = ((points[:, 0] - die[0]) / args.bin).astype(int).clip(0, columns - 1)
    row = ((points[:, 1] - die[1]) / args.bin).astype(int).clip(0, rows - 1)
    worst = np.full(rows * columns, -np.inf)
    np.maximum.at(worst, row * columns + column, points[:, 2])
    grid = worst.reshape(rows, columns)
    grid[np.isinf(grid)] = np.nan
    top = float(np.nanmax(grid))

    # North up: image rows run from the top of the die
    heat = colour(np.nan_to_num(grid[::-1], nan=0.0), top)
    heat[np.isnan(grid[::-1])] = EMPTY
    heat = heat.repeat(args.scale, axis=0).repeat(args.scale, axis=1)

    margin = 8 * args.scale
    legend = 14 * args.scale
    height = heat.shape[0] + 2 * margin + legend
    width = heat.shape[1] + 2 * margin
    image = np.zeros((height, width, 3))
    image[margin:margin + heat.shape[0], margin:margin + heat.shape[1]] = heat

    def to_pixel(x, y):
        px = margin + int(round((x - die[0]) / args.bin * args.scale))
        py = margin + heat.shape[0] - 1 - int(round((y - die[1]) / args.bin * args.scale))
        return min(max(px, 0), width - 1), min(max(py, 0), height - 1)

    # Each macro is filled with the worst drop at its own pins.
    draw_box(image, die, to_pixel)
    for box in macros:
        inside = (points[:, 0] >= box[0]) & (points[:, 0] <= box[2]) & (points[:, 1] >= box[1]) & (points[:, 1] <= box[3])
        if inside.any():
            x0, y1 = to_pixel(box[0], box[1])
            x1, y0 = to_pixel(box[2], box[3])
            image[y0:y1 + 1, x0:x1 + 1] = colour(np.array([points[inside, 2].max()]), top)[0]
        draw_box(image, box, to_pixel)

    # Colour bar from no drop to the worst, with the figures
    bar_top = margin + heat.shape[0] + 3 * args.scale
    bar_width = heat.shape[1] // 2
    ramp = colour(np.linspace(0, top, bar_width), top)
    image[bar_top:bar_top + 3 * args.scale, margin:margin + bar_width] = ramp[None, :, :]
    text_top = bar_top + 4 * args.scale
    draw_text(image, margin, text_top, "0", args.scale // 2 or 1)
    label = f"{1e3 * top:.1f} mV ({100 * top / args.supply:.2f}%)"
    draw_text(image, margin + bar_width - 4 * len(label) * (args.scale // 2 or 1), text_top, label, args.scale // 2 or 1)
    draw_text(image, margin + bar_width + 6 * args.scale, bar_top, args.rail, args.scale)

    write_png(args.png, image)
    print(f"{args.png}: {args.rail} worst {1e3 * top:.2f} mV over {columns} x {rows} cells of {args.bin:g} um")


if __name__ == "__main__":
    main()
