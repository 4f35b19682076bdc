#!/usr/bin/env python3
"""Judges the clock arrival and flip-flop share of each stagger group in shift mode."""
import argparse
import hashlib
import re
import sys
import time
from pathlib import Path

GROUPS = range(4)


def read_flops(path):
    flops = []
    latches = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        name, group, early, late = words
        if group == "L":
            latches.append((name, float(early), float(late)))
            continue
        if group == "-":
            flops.append((name, None, None, None))
            continue
        early, late = float(early), float(late)
        if abs(early) > 1e3 or abs(late) > 1e3:
            flops.append((name, None, None, None))
            continue
        flops.append((name, int(group), early, late))
    if not flops:
        raise ValueError(f"{path}: no flip-flops")
    return flops, latches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--latest-corner", required=True)
    parser.add_argument("--latest-ns", required=True, type=float,
                        help="latest arrival of group 3 after the earliest lockup latch's clock edge")
    parser.add_argument("--gap-corner", required=True)
    parser.add_argument("--gap-ns", required=True, type=float, help="least spacing of adjacent groups")
    parser.add_argument("--share", required=True, type=float, help="largest share of the flip-flops in one group")
    parser.add_argument("--fill", action="store_true", help="the parasitics hold the fill as grounded metal")
    parser.add_argument("--inputs", nargs="*", default=[], help="netlists and parasitics, for the record")
    args = parser.parse_args()

    label = "stagger with fill" if args.fill else "stagger"
    lines = ["Stagger groups in shift mode"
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
    for corner in args.corners:
        path = args.dir / f"{corner}.flops"
        if not path.exists():
            failures.append(f"{corner}: no measurement ({path}); see {corner}.log")
            continue
        try:
            flops, latches = read_flops(path)
        except ValueError as error:
            failures.append(f"{corner}: {error}")
            continue

        # A partition's flip-flops must all be in its own group.
        unclocked = [name for name, group, _, _ in flops if group is None]
        strays = []
        for name, group, _, _ in flops:
            match = re.match(r"u_part(\d)/", name)
            if match and group is not None and int(match.group(1)) != group:
                strays.append(f"{name} in group {group}")

        reference = min((early for _, early, _ in latches), default=None)
        if reference is None:
            failures.append(f"{corner}: no lockup latch clock pin, so group 3 has no reference edge")
        lines += ["", f"Corner {corner}: {len(flops)} flip-flops, {len(latches)} lockup latches"
                  + (f" clocked from {reference:.3f} ns" if reference is not None else ""), "",
                  f"{'group':5} {'flops':>6} {'top':>6} {'share':>6} {'min ns':>7} {'max ns':>7} {'mean ns':>8} "
                  f"{'mean gap':>9} {'edge gap':>9}"]
        means = {}
        for group in GROUPS:
            members = [(early, late) for _, member, early, late in flops if member == group]
            top = sum(1 for name, member, _, _ in flops if member == group and not name.startswith("u_part"))
            if not members:
                failures.append(f"{corner}: group {group} has no flip-flops")
                continue
            share = len(members) / len(flops)
            earliest = min(early for early, _ in members)
            latest = max(late for _, late in members)
            means[group] = sum((early + late) / 2 for early, late in members) / len(members)
            mean_gap = edge_gap = ""
            if group - 1 in means:
                mean_gap = f"{means[group] - means[group - 1]:9.3f}"
                edge_gap = f"{earliest - previous_latest:9.3f}"
            lines.append(f"{group:5} {len(members):6} {top:6} {share:6.1%} {earliest:7.3f} {latest:7.3f} {means[group]:8.3f} "
                         f"{mean_gap:>9} {edge_gap:>9}")
            previous_latest = latest

            if share > args.share:
                failures.append(f"{corner}: group {group} has {share:.1%} of the flip-flops, over {args.share:.0%}")
            if group == 3 and reference is not None:
                lines.append(f"group 3 latest edge after the earliest latch edge: {latest - reference:.3f} ns")
                if corner == args.latest_corner and latest - reference > args.latest_ns:
                    failures.append(f"{corner}: group 3 clocks as late as {latest - reference:.3f} ns after the "
                                    f"lockup latches, over {args.latest_ns} ns")
            if group - 1 in means and corner == args.gap_corner and means[group] - means[group - 1] < args.gap_ns:
                failures.append(f"{corner}: groups {group - 1} and {group} are {means[group] - means[group - 1]:.3f} ns "
                                f"apart on average, under {args.gap_ns} ns")
        if unclocked:
            lines.append(f"no group clock: {len(unclocked)}, such as {', '.join(unclocked[:3])}")
            failures.append(f"{corner}: {len(unclocked)} flip-flops reached by no group clock")
        if strays:
            lines.append(f"outside their partition's group: {len(strays)}, such as {', '.join(strays[:3])}")
            failures.append(f"{corner}: {len(strays)} partition flip-flops outside their own group")

    lines.append("")
    lines += [f"FAIL {label} {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS {label} at {', '.join(args.corners)}")
    text = "\n".join(lines) + "\n"
    (args.dir / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
