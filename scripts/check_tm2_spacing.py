#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db
import klayout.tl as tl

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and the
# two run side by side for more than 50 um.
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
GDS_LAYERS = [(134, 0), (134, 2)]                 # drawing and pin
DEF_LAYERS = ["TopMetal2", "TopMetal2.PIN"]


def load(args):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if args.def_file:
        # Cell masters missing from the technology LEF are only warned about,
        # and hold no TopMetal2.
        tl.Logger.set_verbosity(-1)
        config = db.LEFDEFReaderConfiguration()
        config.lef_files = args.lef
        config.read_lef_with_def = False
        config.produce_cell_outlines = False
        options.lefdef_config = config
    layout.read(args.def_file or args.gds, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells, not one")
    region = db.Region()
    found = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        wanted = info.name in DEF_LAYERS if args.def_file else (info.layer, info.datatype) in GDS_LAYERS
        if wanted:
            found = True
            region.insert(db.Region(tops[0].begin_shapes_rec(index)))
    if not found or region.is_empty():
        raise ValueError("no TopMetal2 shapes")
    return layout, tops[0].name, region


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines with a long parallel run")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds", help="final GDS of the level")
    source.add_argument("--def", dest="def_file", help="DEF of the level, read with --lef")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for --def")
    parser.add_argument("--report", help="file for the findings and verdict, besides standard output")
    parser.add_argument("--markers", help="text file listing each violation's edge pair")
    args = parser.parse_args()

    lines, failures = [], []
    try:
        layout, top, shapes = load(args)
    except (ValueError, RuntimeError) as error:
        failures.append(f"cannot read TopMetal2 of {args.gds or args.def_file}: {error}")
    else:
        dbu = layout.dbu
        space = round(SPACE_UM / dbu)
        run = round(RUN_UM / dbu)
        half_wide = round(WIDE_UM / 2 / dbu)
        merged = shapes.merged()

        # WIDE LINES
        # An opening by half the width keeps what is wider than 5 um; a line
        # of exactly 5 um vanishes.
        wide = merged.sized(-half_wide).sized(half_wide) & merged
        widths = [min(shape.bbox().width(), shape.bbox().height()) * dbu for shape in shapes.each() if shape.is_box()]
        lines.append(f"{top}: {shapes.count()} TopMetal2 shapes, {merged.count()} merged lines, "
                     f"widest rectangle {max(widths, default=0):.3f} um, {wide.count()} parts wider than {WIDE_UM:g} um")

        # SPACING
        # Pairs of edges closer than 5 um whose projection onto each other
        # exceeds 50 um, kept where either edge bounds a wide part.
        close = list(merged.space_check(space, False, db.Region.Euclidian, None, run + 1, None).each())

        def bounds_wide(edge):
            return not (wide & db.Region(edge.bbox().enlarged(1, 1))).is_empty()

        violations = [pair for pair in close if bounds_wide(pair.first) or bounds_wide(pair.second)]
        lines.append(f"{top}: {len(violations)} pairs closer than {SPACE_UM:g} um beside a wide line "
                     f"over more than {RUN_UM:g} um (TM2.bR)")
        lines.append(f"{top}: {len(close)} pairs of lines of any width closer than {SPACE_UM:g} um "
                     f"over more than {RUN_UM:g} um (not judged)")
        if args.markers:
            with open(args.markers, "w") as stream:
                for pair in violations:
                    box = pair.bbox()
                    stream.write(f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} "
                                 f"{box.top * dbu:.3f} distance {pair.distance() * dbu:.3f}\n")
        for pair in violations[:10]:
            box = pair.bbox()
            lines.append(f"  violation at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
                         f"({box.right * dbu:.2f}, {box.top * dbu:.2f}), {pair.distance() * dbu:.3f} um apart")
        if violations:
            failures.append(f"{top}: {len(violations)} TM2.bR violations")

    output = lines + [""] + [f"FAIL {failure}" for failure in failures]
    output.append("FAIL tm2-spacing" if failures else "PASS tm2-spacing")
    text = "\n".join(output)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
