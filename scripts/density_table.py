#!/usr/bin/env python3
"""Density of each layer of a GDS: the whole outline, and the lowest and highest 800 um window.

A record of what fill gave, not a check: the sign-off DRC runs the kit's
density deck, whose figures for the whole outline it writes to its log.
This script reads the same layers as that deck, with the fill or, with
--without-fill, as the layout stood before it (drawing, filler and, for
Activ, mask shapes; metal slits taken out) and places windows the way the
deck does: 800 um square, 400 um apart from the outline's lower left
corner, with a last row and column that end on the outline's top and
right edges. The outline is the boundary shape 189/0, else 189/4, else the
extent.

Run with a Python that has the klayout module.
"""
import argparse
import sys

import klayout.db as db

LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], None),
    "GatPoly": ([(5, 0), (5, 22)], None),
    "Metal1": ([(8, 0), (8, 22)], (8, 24)),
    "Metal2": ([(10, 0), (10, 22)], (10, 24)),
    "Metal3": ([(30, 0), (30, 22)], (30, 24)),
    "Metal4": ([(50, 0), (50, 22)], (50, 24)),
    "Metal5": ([(67, 0), (67, 22)], (67, 24)),
    "TopMetal1": ([(126, 0), (126, 22)], (126, 24)),
    "TopMetal2": ([(134, 0), (134, 22)], (134, 24)),
}
# The deck's window rules: Activ and Metal1 to Metal5
WINDOWED = {"Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
WINDOW, STEP = 800.0, 400.0


def starts(low, length, window, step):
    """Window origins along one axis, as the deck places them."""
    count = max(1 + int((length - window) // step), 1)
    found = [low + i * step for i in range(count)]
    if length > window + (count - 1) * step:
        found.append(low + max(length - window, 0))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--without-fill", action="store_true", help="leave the filler shapes (datatype 22) out, at every level")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        sys.exit(f"density: {args.gds} has no cell {args.top}")
    top = layout.cell(args.top)
    dbu = layout.dbu
    outline = None
    for number, datatype in ((189, 0), (189, 4)):
        index = layout.find_layer(number, datatype)
        if index is not None and not top.shapes(index).is_empty():
            outline = db.Region(top.shapes(index)).bbox()
            break
    outline = outline or top.bbox()
    chip = db.Region(outline)
    area = chip.area()
    left, bottom = outline.left * dbu, outline.bottom * dbu
    width, height = outline.width() * dbu, outline.height() * dbu
    windows = [db.DBox(x, y, min(x + WINDOW, left + width), min(y + WINDOW, bottom + height)).to_itype(dbu)
               for x in starts(left, width, WINDOW, STEP) for y in starts(bottom, height, WINDOW, STEP)]

    rows = []
    for name, (sources, slit) in LAYERS.items():
        region = db.Region()
        for number, datatype in sources:
            if args.without_fill and datatype == 22:
                continue
            index = layout.find_layer(number, datatype)
            if index is not None:
                region.insert(top.begin_shapes_rec(index))
        if slit is not None and layout.find_layer(*slit) is not None:
            region -= db.Region(top.begin_shapes_rec(layout.find_layer(*slit)))
        region = (region & chip).merged()
        whole = region.area() / area
        low = high = None
        if name in WINDOWED:
            shares = []
            for box in windows:
                shares.append(((region & db.Region(box)).area() / db.Region(box).area(), box))
            low, high = min(shares, key=lambda item: item[0]), max(shares, key=lambda item: item[0])
        rows.append((name, whole, low, high))
        print(f"{name}: {100 * whole:.2f}%", file=sys.stderr)

    with open(args.out, "w") as table:
        what = "without its fill" if args.without_fill else "with its fill"
        table.write(f"# Density of {args.top} in {args.gds}, {what}, written by scripts/density_table.py\n")
        table.write(f"# outline {outline.to_dtype(dbu)}, {len(windows)} windows of {WINDOW:.0f} um\n")
        table.write("layer\tglobal\twindow_min\twindow_min_at\twindow_max\twindow_max_at\n")
        for name, whole, low, high in rows:
            if low is None:
                table.write(f"{name}\t{100 * whole:.2f}%\t-\t-\t-\t-\n")
            else:
                table.write(f"{name}\t{100 * whole:.2f}%\t{100 * low[0]:.2f}%\t{low[1].to_dtype(dbu)}\t"
                            f"{100 * high[0]:.2f}%\t{high[1].to_dtype(dbu)}\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
