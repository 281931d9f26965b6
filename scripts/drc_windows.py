#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off runs drew, from the window layouts in their drc folders."""
import argparse
import glob
import math
import os
import statistics
import sys

import pya


def window_of(path, columns, rows, width, height):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            # Straps and the outline cross many windows; the cells' own shapes mark this one.
            if box.width() * layout.dbu < 5.0 and box.height() * layout.dbu < 5.0:
                xs.append(box.center().x * layout.dbu)
                ys.append(box.center().y * layout.dbu)
            shapes.next()
    if not xs:
        sys.exit(f"{path}: no shapes to place the window by")
    column = min(columns - 1, int(statistics.median(xs) / (width / columns)))
    row = min(rows - 1, int(statistics.median(ys) / (height / rows)))
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off output folders, each with a drc/ folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--size", type=float, default=10.0, help="window size the sign-off command counts by (um)")
    args = parser.parse_args()

    width, height = args.die
    columns, rows = math.ceil(width / args.size), math.ceil(height / args.size)
    union = set()
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            sys.exit(f"{folder}: no window layouts in drc/")
        drawn = {window_of(path, columns, rows, width, height) for path in files}
        if len(drawn) != len(files):
            sys.exit(f"{folder}: {len(files)} window layouts fall in only {len(drawn)} windows")
        new = drawn - union
        union |= drawn
        print(f"{folder}: {len(drawn)} windows, {len(new)} new, union {len(union)} of {columns * rows}")
    missing = sorted((column, row) for column in range(columns) for row in range(rows) if (column, row) not in union)
    print(f"union: {len(union)} of {columns * rows} windows ({100.0 * len(union) / (columns * rows):.1f}%), "
          f"{len(missing)} not drawn")
    if missing:
        print("not drawn (column, row from the south-west, "
              f"{width / columns:.3f} x {height / rows:.3f} um each): " + " ".join(f"{c},{r}" for c, r in missing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
