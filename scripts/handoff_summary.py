#!/usr/bin/env python3
"""Gathers the hand-off timing reports of one level into one table."""
import argparse
import re
import sys
from pathlib import Path


def read_report(path):
    text = path.read_text()
    figures = {}
    for check in ("setup", "hold"):
        match = re.search(rf"^{check}\s+(\S+)\s+(\S+)\s+(\d+)$", text, re.M)
        if not match:
            raise ValueError(f"{path}: no {check} line in the summary")
        figures[check] = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
    match = re.search(r"^worst setup slack at a flip-flop: (\S+) ns$", text, re.M)
    figures["edge"] = float(match.group(1)) if match else None

    clocks = {}
    section = text.split("\nClock skew and insertion delay\n", 1)
    if len(section) != 2:
        raise ValueError(f"{path}: no clock section")
    for line in section[1].splitlines()[2:]:
        if not line.strip():
            break
        words = line.split()
        if words[0] == "clock":
            continue
        if len(words) == 7:
            clocks[words[0]] = words[2:]
        else:
            clocks[words[0]] = " ".join(words[1:])

    borrows = []
    section = text.split("\nLatch time borrowing\n", 1)
    if len(section) != 2:
        raise ValueError(f"{path}: no latch section")
    rows = section[1].splitlines()[1:]
    if rows and rows[0].split()[:2] == ["latch", "borrow_ns"]:
        for line in rows[1:]:
            if not line.strip():
                break
            borrows.append(float(line.split()[1]))
    elif not rows or not rows[0].endswith("has no latches"):
        raise ValueError(f"{path}: unparsed latch section")
    figures["borrow"] = max(borrows) if borrows else None
    return figures, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--fill", default="none: extracted from the database, which holds no fill (the timing of record)",
                        help="what the parasitics hold of the GDS's fill")
    args = parser.parse_args()

    lines = [f"Timing of {args.design} on the final layout, every mode at {' and '.join(args.corners)}",
             f"Fill in the parasitics: {args.fill}", "",
             f"{'mode':<8} {'corner':<6} {'setup_wns':>9} {'setup_tns':>10} {'setup_viol':>10} {'hold_wns':>9} "
             f"{'hold_tns':>9} {'hold_viol':>9} {'flop_setup':>10} {'max_borrow':>10}"]
    clock_lines = ["", f"{'mode':<8} {'corner':<6} {'clock':<11} {'latency_min':>11} {'latency_max':>11} {'spread':>8} "
                       f"{'setup_skew':>10} {'hold_skew':>10}"]
    failures = []
    for mode in args.modes:
        for corner in args.corners:
            path = args.dir / f"{args.design}_{mode}_{corner}.rpt"
            try:
                figures, clocks = read_report(path)
            except (OSError, ValueError) as error:
                failures.append(f"{mode} {corner}: {error}")
                lines.append(f"{mode:<8} {corner:<6} no report")
                continue
            setup, hold = figures["setup"], figures["hold"]
            edge = f"{figures['edge']:.3f}" if figures["edge"] is not None else "-"
            borrow = f"{figures['borrow']:.3f}" if figures["borrow"] is not None else "-"
            lines.append(f"{mode:<8} {corner:<6} {setup[0]:9.3f} {setup[1]:10.3f} {setup[2]:10d} {hold[0]:9.3f} "
                         f"{hold[1]:9.3f} {hold[2]:9d} {edge:>10} {borrow:>10}")
            for clock in ("clk", "ring_clk"):
                if clock not in clocks:
                    clock_lines.append(f"{mode:<8} {corner:<6} {clock:<11} not a clock in {mode}")
            for clock, values in clocks.items():
                if isinstance(values, str):
                    clock_lines.append(f"{mode:<8} {corner:<6} {clock:<11} {values}")
                else:
                    clock_lines.append(f"{mode:<8} {corner:<6} {clock:<11} {values[0]:>11} {values[1]:>11} "
                                       f"{values[2]:>8} {values[3]:>10} {values[4]:>10}")
    lines += ["", "Slacks in ns. flop_setup is the worst setup slack at a flip-flop, which a borrowing latch",
              "(shown with a setup slack of 0) would hide. max_borrow is the most that a lockup latch borrows."]
    lines += clock_lines
    lines += ["", "Latency in ns from the clock port, early at the minimum and late at the maximum, with the",
              "mode's derates. spread is their difference, and the skews are those of the worst launch and",
              "capture pair, with uncertainty and pessimism removal."]
    lines += [""] + [f"FAIL {failure}" for failure in failures]
    text = "\n".join(lines).rstrip() + "\n"
    args.out.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
