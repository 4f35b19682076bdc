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
import math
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


class Sum(db.TileOutputReceiver):
    """Adds up what each tile reports."""

    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def box_area(box, dbu):
    return box.width() * dbu * box.height() * dbu


def layer_area(layout, iterators, slits, box, threads):
    """Area in um2 of the union of the iterators' shapes, less the slits', inside box."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    # Tiles of at most 100 um that divide the box exactly
    width, height = box.width() * layout.dbu, box.height() * layout.dbu
    columns, rows = max(1, math.ceil(width / 100.0)), max(1, math.ceil(height / 100.0))
    processor.tile_size(width / columns, height / rows)
    processor.tile_origin(box.left * layout.dbu, box.bottom * layout.dbu)
    processor.tiles(columns, rows)
    names = []
    for number, iterator in enumerate(iterators):
        processor.input(f"a{number}", iterator)
        names.append(f"a{number}")
    for number, iterator in enumerate(slits):
        processor.input(f"s{number}", iterator)
    total = Sum()
    processor.output("o", total)
    if not names:
        return 0.0
    union = " + ".join(names)
    cut = "".join(f" - s{number}" for number in range(len(slits)))
    processor.queue(f"_output(o, to_f((({union}){cut}).area(_tile.bbox)) * {layout.dbu ** 2})")
    processor.execute("density")
    return total.total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--without-fill", action="store_true", help="leave the filler shapes (datatype 22) out, at every level")
    parser.add_argument("--threads", type=int, default=2)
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
    left, bottom = outline.left * dbu, outline.bottom * dbu
    width, height = outline.width() * dbu, outline.height() * dbu
    windows = [db.DBox(x, y, min(x + WINDOW, left + width), min(y + WINDOW, bottom + height)).to_itype(dbu)
               for x in starts(left, width, WINDOW, STEP) for y in starts(bottom, height, WINDOW, STEP)]

    rows = []
    for name, (sources, slit) in LAYERS.items():
        iterators = []
        for number, datatype in sources:
            if args.without_fill and datatype == 22:
                continue
            index = layout.find_layer(number, datatype)
            if index is not None:
                iterators.append(top.begin_shapes_rec(index))
        slits = [top.begin_shapes_rec(layout.find_layer(*slit))] if slit is not None and layout.find_layer(*slit) is not None else []
        # The layer's area in each window, window by window, in tiles, so
        # that only one tile's shapes are held at a time.
        shares = [(layer_area(layout, iterators, slits, box, args.threads) / box_area(box, dbu), box)
                  for box in windows] if name in WINDOWED else []
        whole = layer_area(layout, iterators, slits, outline, args.threads) / box_area(outline, dbu)
        low = min(shares, key=lambda item: item[0]) if shares else None
        high = max(shares, key=lambda item: item[0]) if shares else None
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
