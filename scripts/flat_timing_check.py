#!/usr/bin/env python3
"""Fails on negative setup slack, or hold slack under a margin, in any mode and corner of a timing run."""
import argparse
import hashlib
import math
import sys
import time
from pathlib import Path

FIGURES = ("setup_wns_ns", "setup_tns_ns", "setup_wns_edge_ns", "hold_wns_ns", "hold_tns_ns", "unannotated_drivers")


def read_figures(path):
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            values[words[0]] = words[1]
    found = {}
    for name in FIGURES:
        try:
            found[name] = float(values[name])
        except (KeyError, ValueError):
            raise ValueError(f"{path}: no number for {name}")
        if not math.isfinite(found[name]) or abs(found[name]) > 1e6:
            raise ValueError(f"{path}: {name} is {values[name]}, so no path was timed")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--hold-margin-ns", type=float, default=0.0, help="least hold slack that passes")
    parser.add_argument("--fill", action="store_true", help="the parasitics hold the fill as grounded metal")
    parser.add_argument("--inputs", nargs="*", default=[], help="netlists and parasitics, for the record")
    args = parser.parse_args()

    label = f"{args.level} with fill" if args.fill else args.level
    lines = [f"Flat timing of {args.level}"
             + (", with every metal fill shape of the GDS as grounded metal (a bound)" if args.fill else ""),
             f"Limits: setup slack 0 ns or more, hold slack {args.hold_margin_ns:.3f} ns or more", ""]
    for name in args.inputs:
        path = Path(name)
        if path.exists():
            stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(path.stat().st_mtime))
            digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
            lines.append(f"  {name} ({stamp}, sha256 {digest})")
        else:
            lines.append(f"  {name} (missing)")
    lines += ["", f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11} {'flop setup':>11}"]

    failures = []
    for mode in args.modes:
        for corner in args.corners:
            path = args.dir / f"{mode}_{corner}.figures"
            if not path.exists():
                failures.append(f"{mode} {corner}: no figures ({path}); see {mode}_{corner}.log")
                lines.append(f"{mode:8} {corner:6} {'missing':>10}")
                continue
            try:
                found = read_figures(path)
            except ValueError as error:
                failures.append(f"{mode} {corner}: {error}")
                lines.append(f"{mode:8} {corner:6} {'unread':>10}")
                continue
            lines.append(f"{mode:8} {corner:6} {found['setup_wns_ns']:10.3f} {found['setup_tns_ns']:11.3f} "
                         f"{found['hold_wns_ns']:10.3f} {found['hold_tns_ns']:11.3f} {found['setup_wns_edge_ns']:11.3f}")
            if found["setup_wns_ns"] < 0:
                failures.append(f"{mode} {corner}: setup WNS {found['setup_wns_ns']:.3f} ns, "
                                f"TNS {found['setup_tns_ns']:.3f} ns (paths in {mode}_{corner}.rpt)")
            if found["hold_wns_ns"] < args.hold_margin_ns:
                under = f", under {args.hold_margin_ns:.3f} ns" if args.hold_margin_ns > 0 else ""
                failures.append(f"{mode} {corner}: hold WNS {found['hold_wns_ns']:.4f} ns{under}, "
                                f"TNS {found['hold_tns_ns']:.3f} ns (paths in {mode}_{corner}.rpt)")
            if found["unannotated_drivers"] > 0:
                failures.append(f"{mode} {corner}: {found['unannotated_drivers']:.0f} drivers other than ties "
                                f"have no parasitics (listed in {mode}_{corner}.rpt)")

    lines += ["", "flop setup: worst setup slack at flip-flops and memories, which a borrowing latch (slack 0) can hide", ""]
    lines += [f"FAIL {label} {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS {label}: every slack within its limit in {len(args.modes)} modes at {len(args.corners)} corners")
    text = "\n".join(lines) + "\n"
    (args.dir / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
