#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from layout_table import read_layout

HOLD_AREA_LIMIT_PCT = 2.0
# Hold repair names its buffers hold<N>. Delay cells that appear only after
# placement are counted too, whatever their name, in case a repair step
# names them otherwise. Delay cells of the netlist (the stagger chain) are
# in the placed layout and so are not counted.
HOLD_NAME = r"hold\d+$"
DELAY_MASTER = r"sg13g2_dlygate"


def hold_cells(final, placed):
    placed_names = {inst.name for inst in placed.instances}
    cells = []
    for inst in final.standard_cells():
        if inst.name in placed_names:
            continue
        if re.match(HOLD_NAME, inst.name) or re.match(DELAY_MASTER, inst.master):
            cells.append(inst)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area per level and for the whole design")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FINAL", "PLACED"),
                        help="a level, the cell table of its layout and that of its placed layout")
    parser.add_argument("--top", required=True, help="name of the top level")
    parser.add_argument("--limit-pct", type=float, default=HOLD_AREA_LIMIT_PCT)
    parser.add_argument("--report", help="file for the table and verdict, besides standard output")
    args = parser.parse_args()

    lines, failures = [], []
    figures = {}
    for name, final_path, placed_path in args.level:
        try:
            final = read_layout(final_path)
            placed = read_layout(placed_path)
            if final.design != name or placed.design != name:
                raise ValueError(f"tables are of {final.design} and {placed.design}, not {name}")
        except ValueError as error:
            failures.append(f"{name}: {error}")
            continue
        cells = hold_cells(final, placed)
        cell_area = final.cell_area()
        hold_area = sum(inst.area for inst in cells)
        figures[name] = (final, len(final.standard_cells()), cell_area, len(cells), hold_area)
        masters = Counter(inst.master for inst in cells)
        unnamed = sum(1 for inst in cells if not re.match(HOLD_NAME, inst.name))
        lines.append(f"{name} ({final.stage} against {placed.stage}): {len(cells)} hold cells ({unnamed} delay cells without a hold name), "
                     + ", ".join(f"{count} {master}" for master, count in masters.most_common()))

    # WHOLE DESIGN
    # The top counts once and every other level once for each of its
    # instances in the top.
    design_row = None
    if args.top not in figures:
        failures.append(f"design: no readable layout of the top level {args.top}, so the whole design is not measured")
    else:
        top_layout = figures[args.top][0]
        copies = {name: sum(1 for inst in top_layout.instances if inst.master == name) for name in figures}
        copies[args.top] = 1
        unused = [name for name, count in copies.items() if count == 0]
        if unused or len(figures) != len(args.level):
            failures.append("design: every level must be read and placed in the top" +
                            (f" ({', '.join(unused)} is not)" if unused else ""))
        else:
            total = [0, 0.0, 0, 0.0]
            for name, (_, cells, cell_area, hold_count, hold_area) in figures.items():
                for index, value in enumerate((cells, cell_area, hold_count, hold_area)):
                    total[index] += copies[name] * value
            label = " + ".join(name if name == args.top else f"{copies[name]} x {name}" for name in figures)
            design_row = (f"design ({label})", *total)

    table = [f"{'level':<34} {'cells':>8} {'cell_area_um2':>14} {'hold_cells':>10} {'hold_area_um2':>14} "
             f"{'hold_pct':>9} {'limit_pct':>9}  result"]
    rows = [(name, *figure[1:]) for name, figure in figures.items()]
    for name, cells, cell_area, hold_count, hold_area in rows + ([design_row] if design_row else []):
        share = 100 * hold_area / cell_area if cell_area else float("inf")
        verdict = "PASS" if share < args.limit_pct else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{name}: hold cells take {share:.2f}% of the cell area, limit {args.limit_pct:g}%")
        table.append(f"{name:<34} {cells:>8.0f} {cell_area:>14.0f} {hold_count:>10.0f} {hold_area:>14.0f} "
                     f"{share:>9.2f} {args.limit_pct:>9.2f}  {verdict}")

    output = table + [""] + lines + [""] + [f"FAIL {failure}" for failure in failures]
    output.append("FAIL hold-area" if failures else "PASS hold-area")
    text = "\n".join(output)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
