#!/usr/bin/env python3
"""Judges the slew at every pin of the clock network against the clock-path limit."""
import argparse
import hashlib
import re
import sys
import time
from pathlib import Path

KINDS = ("port", "buffer", "inverter", "clock_gate", "logic", "register", "memory")


def read_slews(path):
    pins = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or words[2] not in KINDS:
            raise ValueError(f"{path.name}:{number}: unparsed line: {line}")
        name, cell, kind, clocks, rise, fall = words
        try:
            rise, fall = float(rise), float(fall)
        except ValueError:
            raise ValueError(f"{path.name}:{number}: unparsed line: {line}") from None
        if not (0.0 <= rise < 1e3 and 0.0 <= fall < 1e3):
            raise ValueError(f"{path.name}:{number}: slew out of range: {line}")
        pins.append((name, cell, kind, clocks, max(rise, fall), "rise" if rise >= fall else "fall"))
    if not pins:
        raise ValueError(f"{path.name}: no pins")
    if not any(kind == "register" for _, _, kind, *_ in pins):
        raise ValueError(f"{path.name}: no register clock pin, so the clock network was not found")
    return pins


def constraint_limits(files):
    """Clock-path limits that the level's constraints set, followed through their sourced files."""
    limits = set()
    pending = [Path(name) for name in files]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        for line in path.read_text().splitlines():
            sourced = re.match(r"\s*source\s+(sdc/\S+)\s*$", line)
            if sourced:
                pending.append(Path(sourced.group(1)))
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                value = re.search(r"\s(\d+(?:\.\d*)?)\s", line)
                if not value:
                    raise ValueError(f"{path}: unparsed limit: {line.strip()}")
                limits.add(float(value.group(1)))
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--limit-ns", required=True, type=float)
    parser.add_argument("--sdc", nargs="*", default=[], help="the level's constraints, whose clock-path limit must agree")
    parser.add_argument("--fill", action="store_true", help="the parasitics hold the fill as grounded metal")
    parser.add_argument("--inputs", nargs="*", default=[], help="netlists and parasitics, for the record")
    args = parser.parse_args()

    label = f"{args.level} with fill" if args.fill else args.level
    lines = [f"Clock network slew of {args.level}, limit {args.limit_ns:.3f} ns"
             + (", with every metal fill shape of the GDS as grounded metal (a bound)" if args.fill else ""), ""]
    for name in args.inputs:
        path = Path(name)
        if path.exists():
            stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(path.stat().st_mtime))
            digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
            lines.append(f"  {name} ({stamp}, sha256 {digest})")
        else:
            lines.append(f"  {name} (missing)")
    failures = []

    # The constraints may set the limit too, and then it must be this one.
    try:
        limits = constraint_limits(args.sdc)
    except (OSError, ValueError) as error:
        failures.append(f"constraints: {error}")
        limits = set()
    if args.sdc:
        if not limits:
            lines.append("  The constraints set no clock-path slew limit.")
        for limit in sorted(limits):
            lines.append(f"  The constraints set a clock-path slew limit of {limit:.3f} ns.")
            if abs(limit - args.limit_ns) > 5e-4:
                failures.append(f"constraints: clock-path limit {limit:.3f} ns differs from {args.limit_ns:.3f} ns")

    lines += ["", f"{'mode':8} {'corner':6} {'pins':>6} {'over':>5} {'worst ns':>9} {'edge':4}  pin (cell)"]
    worst_by_kind = {}
    for mode in args.modes:
        for corner in args.corners:
            path = args.dir / f"{mode}_{corner}.slews"
            if not path.exists():
                failures.append(f"{mode} {corner}: no measurement ({path}); see {mode}_{corner}.log")
                continue
            try:
                pins = read_slews(path)
            except ValueError as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            over = [pin for pin in pins if pin[4] > args.limit_ns]
            name, cell, kind, clocks, slew, edge = max(pins, key=lambda pin: pin[4])
            lines.append(f"{mode:8} {corner:6} {len(pins):6} {len(over):5} {slew:9.4f} {edge:4}  {name} ({cell})")
            for pin in pins:
                key = (corner, pin[2])
                if key not in worst_by_kind or pin[4] > worst_by_kind[key][4]:
                    worst_by_kind[key] = pin + (mode,)
            if over:
                over.sort(key=lambda pin: -pin[4])
                examples = ", ".join(f"{pin[0]} ({pin[1]}) {pin[4]:.4f}" for pin in over[:3])
                failures.append(f"{mode} {corner}: {len(over)} of {len(pins)} pins over {args.limit_ns:.3f} ns, "
                                f"worst {examples}")

    if worst_by_kind:
        lines += ["", "Worst by kind of pin", "",
                  f"{'corner':6} {'kind':10} {'worst ns':>9} {'mode':8} pin (cell, clocks)"]
        for corner in args.corners:
            for kind in KINDS:
                if (corner, kind) in worst_by_kind:
                    name, cell, _, clocks, slew, _, mode = worst_by_kind[(corner, kind)]
                    lines.append(f"{corner:6} {kind:10} {slew:9.4f} {mode:8} {name} ({cell}, {clocks})")

    lines.append("")
    lines += [f"FAIL {label} {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS {label} clock slew at {', '.join(args.corners)} in {', '.join(args.modes)}")
    text = "\n".join(lines) + "\n"
    args.dir.mkdir(parents=True, exist_ok=True)
    (args.dir / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
