#!/usr/bin/env python3
"""Compares a level's hand-off timing without fill and with the fill extracted as grounded metal.

Reads the two timing summaries that scripts/handoff_summary.py wrote, and
writes one table: each mode and corner with the worst setup slack, the
worst setup slack at a flip-flop and the worst hold slack, without and
with fill, and how far each moved. It fails where a row is missing from
either summary or cannot be read, and where a slack with fill is negative.
"""
import argparse
import re
import sys
from pathlib import Path

COLUMNS = ("setup_wns", "flop_setup", "hold_wns")
ROW = re.compile(r"^(\w+)\s+(slow|typ|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(\S+)\s+(\S+)$")


def read_summary(path, modes, corners, failures, label):
    rows = {}
    try:
        text = path.read_text()
    except OSError as error:
        failures.append(f"{label}: {error}")
        return rows
    for line in text.splitlines():
        found = ROW.match(line.strip())
        if found:
            mode, corner = found.group(1), found.group(2)
            flop = found.group(9)
            rows[(mode, corner)] = {"setup_wns": float(found.group(3)), "hold_wns": float(found.group(6)),
                                    "flop_setup": None if flop == "-" else float(flop)}
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in rows:
                failures.append(f"{label}: no row for {mode} {corner} in {path}")
    if re.search(r"^FAIL ", text, re.M):
        failures.append(f"{label}: {path} reports a failure")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--without", required=True, type=Path, help="timing summary without fill")
    parser.add_argument("--with", dest="filled", required=True, type=Path, help="timing summary with fill")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    failures = []
    before = read_summary(args.without, args.modes, args.corners, failures, "without fill")
    after = read_summary(args.filled, args.modes, args.corners, failures, "with fill")
    lines = [f"Timing of {args.design} without fill and with the fill extracted as grounded metal", "",
             f"{'mode':<8} {'corner':<6} " + " ".join(f"{column + ' ' + part:>17}" for column in COLUMNS
                                                      for part in ("before", "fill", "moved"))]
    worst_move = {column: 0.0 for column in COLUMNS}
    for mode in args.modes:
        for corner in args.corners:
            key = (mode, corner)
            if key not in before or key not in after:
                lines.append(f"{mode:<8} {corner:<6} missing")
                continue
            cells = []
            for column in COLUMNS:
                one, two = before[key][column], after[key][column]
                if one is None or two is None:
                    cells += [f"{'-':>17}"] * 3
                    continue
                move = two - one
                worst_move[column] = min(worst_move[column], move)
                cells += [f"{one:17.3f}", f"{two:17.3f}", f"{move:+17.3f}"]
                if two < 0:
                    failures.append(f"{mode} {corner}: {column} with fill is {two:.3f} ns")
            lines.append(f"{mode:<8} {corner:<6} " + " ".join(cells))
    lines += ["", "Slacks in ns. 'moved' is the slack with fill less the slack without it; a negative figure",
              "is a loss. The fill is held at ground in the extraction, which gives every wire at least the",
              "capacitance of the real, floating fill. setup_wns is 0 where a lockup latch borrows;",
              "flop_setup is then the worst setup slack at a flip-flop.", "",
              "largest loss: " + ", ".join(f"{column} {move:+.3f} ns" for column, move in worst_move.items())]
    lines += [""] + [f"FAIL {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS {args.design}: every slack with fill is met")
    text = "\n".join(lines).rstrip() + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
