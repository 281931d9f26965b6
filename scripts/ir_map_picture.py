#!/usr/bin/env python3
"""Draws the static IR drop of one rail as a heat map over the outline, with the macros outlined."""
import argparse
import csv

import klayout.db as db
import klayout.lay as lay
import numpy as np

# Dark blue through green and yellow to red, for no drop up to the top of the scale
COLOURS = np.array([[20, 30, 120], [30, 110, 200], [40, 180, 120], [230, 220, 50], [220, 40, 30]], dtype=float)
EMPTY = (60, 60, 60)
OUTLINE = (255, 255, 255)
TEXT = (240, 240, 240)


def save_png(path, image, labels=()):
    """Writes an RGB image as PNG through KLayout, which also draws the labels in its own font.

    A label is (x, y, text, colour, align), in pixels from the top left corner, with y at the
    middle of the text and align one of left, centre and right.
    """
    height, width, _ = image.shape
    layout = db.Layout()
    layout.dbu = 0.01
    cell = layout.create_cell("picture")
    layers = {}
    anchors = []
    for x, y, text, colour, align in labels:
        x, y = int(round(x)), int(round(y))
        colour = tuple(int(round(value)) for value in colour)
        if colour not in layers:
            layers[colour] = layout.layer(len(layers) + 1, 0)
        label = db.DText(text, db.DTrans(db.DVector(x, height - y)))
        label.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[align]
        label.valign = db.VAlign.VAlignCenter
        cell.shapes(layers[colour]).insert(label)
        anchors.append((x, y - 1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-font-size", "2")
    view.show_layout(layout, False)
    view.max_hier()
    for colour, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0"
        properties.text_color = properties.frame_color = properties.fill_color = (colour[0] << 16) | (colour[1] << 8) | colour[2]
        view.insert_layer(view.end_layers(), properties)

    # Image rows run from the bottom in the layout.
    flat = np.clip(image[::-1], 0, 255).reshape(-1, 3) / 255.0
    picture = lay.Image(width, height, flat[:, 0].tolist(), flat[:, 1].tolist(), flat[:, 2].tolist())
    picture.trans = db.DCplxTrans(1.0, 0, False, db.DVector(0, 0))
    view.insert_image(picture)
    pixels = view.get_pixels_with_options(width, height, 0, 1, 0, db.DBox(0, 0, width, height))

    # The view marks the origin of every text with a dot, which the image's own pixel covers again.
    for x, y in anchors:
        if 0 <= x < width and 0 <= y < height:
            red, green, blue = (int(value) for value in np.clip(image[y, x], 0, 255))
            pixels.set_pixel(x, y, 0xFF000000 | (red << 16) | (green << 8) | blue)
    pixels.write_png(path)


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


def read_sources(path):
    with open(path) as file:
        return [tuple(float(value) for value in line.split(",")[:2]) for line in file if line.strip()]


def read_summary(path, rail):
    with open(path) as file:
        for row in csv.DictReader(file):
            if row["rail"] == rail:
                return row
    raise SystemExit(f"{path} has no row for {rail}")


def colour(values, top):
    scaled = np.clip(values / top if top > 0 else values * 0, 0, 1) * (len(COLOURS) - 1)
    low = np.floor(scaled).astype(int).clip(0, len(COLOURS) - 2)
    part = (scaled - low)[..., None]
    return COLOURS[low] * (1 - part) + COLOURS[low + 1] * part


def draw_box(image, box, to_pixel):
    x0, y0 = to_pixel(box[0], box[1])
    x1, y1 = to_pixel(box[2], box[3])
    x0, x1 = sorted((x0, x1))
    y0, y1 = sorted((y0, y1))
    image[y0:y1 + 1, x0] = OUTLINE
    image[y0:y1 + 1, x1] = OUTLINE
    image[y0, x0:x1 + 1] = OUTLINE
    image[y1, x0:x1 + 1] = OUTLINE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, help="the grid solver's voltage of each instance pin (CSV)")
    parser.add_argument("--outline", required=True, help="die and macro boxes (CSV)")
    parser.add_argument("--rail", required=True)
    parser.add_argument("--volts", type=float, required=True, help="the rail's voltage at its sources")
    parser.add_argument("--supply", type=float, default=0.7, help="supply for the percentage")
    parser.add_argument("--bin", type=float, default=1.0, help="heat map cell in um")
    parser.add_argument("--scale", type=int, default=4, help="pixels a heat map cell")
    parser.add_argument("--summary", help="the IR map's table of worst drops (CSV); adds power, limit and worst point")
    parser.add_argument("--factor", type=float, help="multiple of the peak workload's power that the map was run at")
    parser.add_argument("--sources", help="the rail's feed points (x, y, width, volts), drawn as dots")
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
    worst_drop = float(np.nanmax(grid))

    # With the summary the scale runs up to the limit, so that both rails read alike.
    summary = read_summary(args.summary, args.rail) if args.summary else None
    limit = float(summary["limit_pct"]) / 100 * args.supply if summary else 0.0
    top = max(worst_drop, limit)

    # North up: image rows run from the top of the die
    heat = colour(np.nan_to_num(grid[::-1], nan=0.0), top)
    heat[np.isnan(grid[::-1])] = EMPTY
    heat = heat.repeat(args.scale, axis=0).repeat(args.scale, axis=1)

    margin = 12
    header = 40 if summary else margin
    legend = 56
    height = heat.shape[0] + header + margin + legend
    width = heat.shape[1] + 2 * margin
    image = np.zeros((height, width, 3))
    image[header:header + heat.shape[0], margin:margin + heat.shape[1]] = heat
    labels = []

    def to_pixel(x, y):
        px = margin + int(round((x - die[0]) / args.bin * args.scale))
        py = header + heat.shape[0] - 1 - int(round((y - die[1]) / args.bin * args.scale))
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

    if args.sources:
        for x, y in read_sources(args.sources):
            px, py = to_pixel(x, y)
            image[py - 1:py + 2, px - 1:px + 2] = OUTLINE

    # Worst point: a ring, with its figures in the header
    if summary:
        px, py = to_pixel(float(summary["x_um"]), float(summary["y_um"]))
        ys, xs = np.ogrid[:height, :width]
        distance = np.hypot(xs - px, ys - py)
        image[(distance >= 6) & (distance < 8)] = OUTLINE
        image[(distance >= 8) & (distance < 9.5)] = (0, 0, 0)
        power = float(summary["power_mw"])
        load = f"{args.factor:g} x peak workload ({power / args.factor:.2f} mW)" if args.factor else "workload"
        labels.append((margin, 11, f"{args.rail} static drop at {power:.2f} mW, {load}, TT {args.supply:.2f} V",
                       TEXT, "left"))
        labels.append((margin, 27, f"worst {float(summary['worst_drop_mv']):.2f} mV ({float(summary['worst_drop_pct']):.2f}%) "
                       f"at x {float(summary['x_um']):.1f}, y {float(summary['y_um']):.1f} um ({summary['instance']}), ringed",
                       TEXT, "left"))

    # Colour bar from no drop to the top of the scale
    bar_top = header + heat.shape[0] + margin
    bar_width = heat.shape[1] // 2
    ramp = colour(np.linspace(0, top, bar_width), top)
    image[bar_top:bar_top + 14, margin:margin + bar_width] = ramp[None, :, :]
    if summary:
        at = margin + int(round(worst_drop / top * (bar_width - 1)))
        image[bar_top - 3:bar_top + 15, at - 1:at + 1] = OUTLINE
    labels.append((margin, bar_top + 26, "0", TEXT, "left"))
    end = "limit " if summary and limit >= worst_drop else ""
    labels.append((margin + bar_width, bar_top + 26, f"{end}{1e3 * top:.1f} mV ({100 * top / args.supply:.2f}%)",
                   TEXT, "right"))
    labels.append((margin + bar_width + 16, bar_top + 7, f"{args.rail}, worst drop in each {args.bin:g} um square",
                   TEXT, "left"))
    labels.append((margin + bar_width + 16, bar_top + 26, ("dots: feed points on M9, " if args.sources else "") + "grey: no pins",
                   TEXT, "left"))

    save_png(args.png, image, labels)
    print(f"{args.png}: {args.rail} worst {1e3 * worst_drop:.2f} mV over {columns} x {rows} cells of {args.bin:g} um")


if __name__ == "__main__":
    main()
