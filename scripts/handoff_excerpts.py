#!/usr/bin/env python3
"""Takes a few lines of each hand-off report, with the commit and build that made them, for the run records."""
import argparse
import re
import sys
from pathlib import Path

LEVELS = ["ddmp_part", "ddmp_top"]


def block(text, start, count=None):
    """The lines from the first that starts with start up to a blank line, or count lines."""
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.startswith(start):
            taken = []
            for line in lines[index:]:
                if not line.strip() or (count is not None and len(taken) == count):
                    break
                taken.append(line)
            return taken
    raise ValueError(f"no line starting with {start!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=Path, help="the hand-off folder")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    manifest = (args.folder / "MANIFEST").read_text()
    head = {}
    for line in manifest.splitlines():
        match = re.match(r"^(commit|tree|run|build)\s+(.*)$", line)
        if match:
            head.setdefault(match.group(1), match.group(2))
    missing = [key for key in ("commit", "tree", "run", "build") if key not in head]
    if missing:
        print(f"FAIL the manifest lacks {', '.join(missing)}")
        return 1
    stamp = [f"make handoff at commit {head['commit'][:12]} (tree {head['tree']}), build {head['build']}",
             f"{head['run']}", ""]

    excerpts = {}

    # MANIFEST
    files = block(manifest, f"{'bytes':>12}")
    excerpts["manifest.txt"] = block(manifest, "commit", count=2) + [""] + files[:2] + ["..."] + [files[-1]]

    # TIMING
    lines = []
    for level in LEVELS:
        summary = (args.folder / level / "timing" / f"{level}_timing_summary.rpt").read_text()
        lines += block(summary, "Timing of", count=2) + [""]
        lines += block(summary, f"{'mode':<8} {'corner':<6} {'setup_wns':>9}") + [""]
    excerpts["timing.txt"] = lines

    # TIMING WITH FILL
    lines = []
    for level in LEVELS:
        report = (args.folder / level / "fill" / f"{level}_fill_timing.rpt").read_text()
        lines += block(report, "Timing of", count=1) + [""] + block(report, f"{'mode':<8} {'corner':<6}") + [""]
        lines += block(report, "largest loss", count=1) + re.findall(r"^(?:PASS|FAIL) .*$", report, re.M) + [""]
    excerpts["fill_timing.txt"] = lines

    lines = []
    for level in LEVELS:
        summary = (args.folder / level / "timing" / f"{level}_timing_summary.rpt").read_text()
        clocks = block(summary, f"{'mode':<8} {'corner':<6} {'clock':<11}")
        lines += [f"{level}"] + [clocks[0]] + [line for line in clocks[1:] if line.split()[:2] in (["func", "slow"], ["shift", "slow"])] + [""]
    report = (args.folder / "ddmp_top" / "timing" / "ddmp_top_shift_slow.rpt").read_text()
    lines += ["ddmp_top shift slow, lockup latches"] + block(report, "latch ", count=5)
    excerpts["clocks.txt"] = lines

    # CONSTRAINTS
    lines = []
    for level in LEVELS:
        for mode in ("func", "shift"):
            sdc = (args.folder / level / f"{level}_{mode}.sdc").read_text().splitlines()
            commands = [line for line in sdc if line and not line.startswith(("#", " "))]
            lines.append(f"{level}_{mode}.sdc: {len(commands)} commands")
            lines += [line for line in commands if line.startswith(("create_clock", "create_generated_clock"))][:2]
    excerpts["sdc.txt"] = lines

    # IR
    ir = (args.folder / "ir_static.rpt").read_text()
    excerpts["ir.txt"] = (block(ir, "limit", count=1) + block(ir, "verdict", count=1) + [""]
                          + block(ir, "mode     level") + [""] + block(ir, "mode     rail"))

    # SCAN AND STAGGER
    scan = (args.folder / "scan_stagger.rpt").read_text()
    excerpts["scan.txt"] = (block(scan, "verdict", count=1) + [""] + block(scan, "group   flops") + [""]
                            + block(scan, "corner group") + [""] + block(scan, "chain group", count=7) + ["..."]
                            + re.findall(r"^\d+ chains, longest .*$", scan, re.M))

    args.out.mkdir(parents=True, exist_ok=True)
    for name, lines in excerpts.items():
        (args.out / name).write_text("\n".join(stamp + lines).rstrip() + "\n")
        print(f"wrote {args.out / name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
