#!/usr/bin/env python3
import argparse
import sys

from layout_table import read_layout

# The outline of each level is sized so that its cells fill at most 62% of
# the core left after the macros and their halos. A level below that is not
# at fault (the partition has a least size, the top band is planned near
# 57%), so 62% is a ceiling.
UTILIZATION_CEILING_PCT = 62.0


def union_area(boxes):
    """Area covered by a few axis-parallel boxes, by compressed coordinates."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(b[0] <= x1 and x2 <= b[2] and b[1] <= y1 and y2 <= b[3] for b in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


def keep_out(layout):
    """Blocks grown by their halos and clipped to the core; their union area, and the halos seen."""
    cx1, cy1, cx2, cy2 = layout.core
    boxes, halos = [], set()
    for inst in layout.instances:
        if not inst.block:
            continue
        x1, y1, x2, y2 = inst.box
        left, bottom, right, top = inst.halo
        halos.add(f"{inst.master} {left:g}/{bottom:g}/{right:g}/{top:g}")
        box = (max(x1 - left, cx1), max(y1 - bottom, cy1), min(x2 + right, cx2), min(y2 + top, cy2))
        if box[0] < box[2] and box[1] < box[3]:
            boxes.append(box)
    return union_area(boxes), sorted(halos)


def utilization(layout):
    cx1, cy1, cx2, cy2 = layout.core
    core_area = (cx2 - cx1) * (cy2 - cy1)
    blocked, halos = keep_out(layout)
    free = core_area - blocked
    if free <= 0:
        raise ValueError(f"{layout.path}: the macros and halos cover the whole core")
    return core_area, blocked, free, layout.cell_area(), halos, layout.stage


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area over the core left after macros and halos")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "TABLE"),
                        help="a level and the cell table of its layout")
    parser.add_argument("--placed", nargs=2, action="append", default=[], metavar=("NAME", "TABLE"),
                        help="the cell table of a level's placed layout, reported for comparison")
    parser.add_argument("--ceiling-pct", type=float, default=UTILIZATION_CEILING_PCT)
    parser.add_argument("--report", help="file for the table and verdict, besides standard output")
    args = parser.parse_args()

    failures, notes = [], []
    table = [f"{'level':<12} {'layout':<14} {'core_um2':>11} {'macros_halos_um2':>17} {'free_um2':>11} "
             f"{'cells_um2':>11} {'util_pct':>9} {'ceiling_pct':>11}  result"]
    placed = dict(args.placed)
    for name, path in args.level:
        rows = [(path, True)]
        if name in placed:
            rows.append((placed[name], False))
        for table_path, judged in rows:
            try:
                layout = read_layout(table_path)
                if layout.design != name:
                    raise ValueError(f"{table_path} is of {layout.design}, not {name}")
                core_area, blocked, free, cells, halos, stage = utilization(layout)
            except ValueError as error:
                failures.append(f"{name}: {error}")
                continue
            share = 100 * cells / free
            verdict = "info"
            if judged:
                verdict = "PASS" if share <= args.ceiling_pct else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"{name}: cells fill {share:.1f}% of the free core, over the "
                                    f"{args.ceiling_pct:g}% ceiling")
                notes.append(f"{name}: halos (left/bottom/right/top um) " + ", ".join(halos))
            table.append(f"{name:<12} {stage:<14} {core_area:>11.0f} {blocked:>17.0f} {free:>11.0f} "
                         f"{cells:>11.0f} {share:>9.1f} {args.ceiling_pct:>11.1f}  {verdict}")

    output = table + [""] + notes + [""] + [f"FAIL {failure}" for failure in failures]
    output.append("FAIL utilization" if failures else "PASS utilization")
    text = "\n".join(output)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
