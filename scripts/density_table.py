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


class Tiles(db.TileOutputReceiver):
    """Keeps what each tile reports, by its column and row."""

    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(ix, iy)] = value


def grid_areas(layout, iterators, slits, left, bottom, columns, rows, threads):
    """Area in um2 of the union of the iterators' shapes, less the slits', in each STEP x STEP tile of
    a grid from (left, bottom) in um: {(column, row): um2}. Only one tile's shapes are held at a time."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(STEP, STEP)
    processor.tile_origin(left, bottom)
    processor.tiles(columns, rows)
    names = []
    for number, iterator in enumerate(iterators):
        processor.input(f"a{number}", iterator)
        names.append(f"a{number}")
    for number, iterator in enumerate(slits):
        processor.input(f"s{number}", iterator)
    found = Tiles()
    processor.output("o", found)
    if not names:
        return {(column, row): 0.0 for column in range(columns) for row in range(rows)}
    union = " + ".join(names)
    cut = "".join(f" - s{number}" for number in range(len(slits)))
    processor.queue(f"_output(o, to_f((({union}){cut}).area(_tile.bbox)) * {layout.dbu ** 2})")
    processor.execute("density")
    return found.areas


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

    # Window origins along each axis: the deck's base grid, STEP apart,
    # and a last one that ends on the top or right edge. Each window is
    # two by two tiles of a grid that starts at its own origin's grid.
    xs, ys = starts(left, width, WINDOW, STEP), starts(bottom, height, WINDOW, STEP)
    base_x, base_y = xs[0], ys[0]

    def grids_for(origins, base):
        """Grid starts (in um) that the windows along one axis need: the base grid, and the edge one."""
        return sorted({base if abs((origin - base) / STEP - round((origin - base) / STEP)) < 1e-9 else origin
                       for origin in origins})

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
        columns = math.ceil(width / STEP) + 1
        lines = math.ceil(height / STEP) + 1
        base = grid_areas(layout, iterators, slits, base_x, base_y, columns, lines, args.threads)
        whole = sum(base.values()) / (width * height)
        shares = []
        if name in WINDOWED:
            grids = {}
            for grid_x in grids_for(xs, base_x):
                for grid_y in grids_for(ys, base_y):
                    grids[(grid_x, grid_y)] = base if (grid_x, grid_y) == (base_x, base_y) else \
                        grid_areas(layout, iterators, slits, grid_x, grid_y, columns, lines, args.threads)
            for x in xs:
                for y in ys:
                    grid_x = base_x if (x - base_x) / STEP == round((x - base_x) / STEP) else x
                    grid_y = base_y if (y - base_y) / STEP == round((y - base_y) / STEP) else y
                    areas = grids[(grid_x, grid_y)]
                    column, row = round((x - grid_x) / STEP), round((y - grid_y) / STEP)
                    inside = sum(areas.get((column + i, row + j), 0.0) for i in range(2) for j in range(2))
                    box = db.DBox(x, y, min(x + WINDOW, left + width), min(y + WINDOW, bottom + height))
                    shares.append((inside / (box.width() * box.height()), box.to_itype(dbu)))
        low = min(shares, key=lambda item: item[0]) if shares else None
        high = max(shares, key=lambda item: item[0]) if shares else None
        rows.append((name, whole, low, high))
        print(f"{name}: {100 * whole:.2f}%", file=sys.stderr)

    with open(args.out, "w") as table:
        what = "without its fill" if args.without_fill else "with its fill"
        table.write(f"# Density of {args.top} in {args.gds}, {what}, written by scripts/density_table.py\n")
        table.write(f"# outline {outline.to_dtype(dbu)}, {len(xs) * len(ys)} windows of {WINDOW:.0f} um\n")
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
