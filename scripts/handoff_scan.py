#!/usr/bin/env python3
"""Reports the scan chains of the design as traced on the final layouts, with the stagger groups in shift."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def read_chains(path):
    """{bit: [(kind, instance, master, detail)]} in order from scan input to scan output."""
    chains = defaultdict(list)
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["chain", "kind"]:
        raise ValueError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 5 or not words[0].isdigit():
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        chains[int(words[0])].append(tuple(words[1:]))
    for bit, elements in chains.items():
        if elements[0][0] != "in" or elements[-1][0] != "out":
            raise ValueError(f"{path}: chain {bit} is not whole")
    return dict(chains)


def read_flops(path):
    """{instance: group} of the flip-flops, and {latch: early arrival}, {instance: (early, late)}."""
    groups, latches, arrivals = {}, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        name, group, early, late = words
        if group == "L":
            latches[name] = (float(early), float(late))
        elif group == "-":
            groups[name] = None
        else:
            groups[name] = int(group)
            arrivals[name] = (float(early), float(late))
    if not groups:
        raise ValueError(f"{path}: no flip-flops")
    return groups, latches, arrivals


def expand(bit, top, partition):
    """The flat flip-flops of a top chain in order, its latch and retiming flop, and its partition segments."""
    flops, latch, retime, segments, buffers = [], "-", "-", [], 0
    for kind, name, master, detail in top[bit]:
        if kind == "flop":
            flops.append(name)
        elif kind == "latch":
            latch = name
        elif kind == "retime":
            retime = name
        elif kind == "block":
            inner = int(detail)
            if inner not in partition:
                raise ValueError(f"chain {bit} enters {name} at scan_in[{inner}], which the partition lacks")
            segments.append(f"{name} chain {inner}")
            for inner_kind, inner_name, _, inner_detail in partition[inner]:
                if inner_kind == "flop":
                    flops.append(f"{name}/{inner_name}")
                elif inner_kind == "out":
                    buffers += int(inner_detail)
                elif inner_kind != "in":
                    raise ValueError(f"partition chain {inner} holds a {inner_kind} ({inner_name})")
        elif kind == "out":
            buffers += int(detail)
    return flops, latch, retime, segments, buffers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, type=Path, help="chain trace of the top")
    parser.add_argument("--partition", required=True, type=Path, help="chain trace of the partition")
    parser.add_argument("--stagger", required=True, type=Path, help="folder of the stagger run, one .flops file a corner")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--verdict", required=True, type=Path, nargs="+", help="the stagger check's summaries")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    failures, notes = [], []
    try:
        top = read_chains(args.top)
        partition = read_chains(args.partition)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    flops_by_corner = {}
    for corner in args.corners:
        try:
            flops_by_corner[corner] = read_flops(args.stagger / f"{corner}.flops")
        except (OSError, ValueError) as error:
            failures.append(f"stagger {corner}: {error}")
    if not flops_by_corner:
        failures.append("no stagger run to take the groups from")

    lines = ["Scan chains and stagger groups", "",
             f"chains     {args.top}, {args.partition} (traced on the final layouts)",
             f"stagger    {args.stagger} (shift, flat top with the partitions' netlists)"]
    for summary in args.verdict:
        if summary.exists():
            verdicts = [line for line in summary.read_text().splitlines() if line.startswith(("PASS", "FAIL"))]
            lines += [f"verdict    {line}" for line in verdicts] or [f"verdict    none in {summary}"]
        else:
            failures.append(f"no stagger summary {summary}")

    group_of = {}
    if flops_by_corner:
        first = next(iter(flops_by_corner))
        group_of, latches, _ = flops_by_corner[first]
        for corner, (groups, _, _) in flops_by_corner.items():
            if groups != group_of:
                failures.append(f"group membership at {corner} differs from that at {first}")

        # GROUPS
        counted = Counter(group_of.values())
        total = len(group_of)
        lines += ["", f"Groups in shift ({total} flip-flops, {len(latches)} lockup latches; membership from the {first} run)", "",
                  f"{'group':>5} {'flops':>7} {'share':>7} {'top':>7} {'partitions':>10}"]
        for group in sorted(key for key in counted if key is not None):
            members = [name for name, member in group_of.items() if member == group]
            in_partitions = sum(1 for name in members if "/" in name)
            lines.append(f"{group:>5} {len(members):>7} {len(members) / total:>7.1%} {len(members) - in_partitions:>7} "
                         f"{in_partitions:>10}")
        if counted.get(None):
            lines.append(f"{'none':>5} {counted[None]:>7} {counted[None] / total:>7.1%}")

        # CLOCK EDGES
        lines += ["", "Group clock edges in shift: the rising edge at the clock pins in ns from the clk port, with",
                  "the early derate for the earliest and the late derate for the latest; gap is the mean against",
                  "the group before; the latch row is the undelayed edge at the lockup latches.", "",
                  f"{'corner':<6} {'group':>5} {'earliest':>9} {'latest':>9} {'mean':>9} {'gap':>7}"]
        for corner, (groups, corner_latches, arrivals) in flops_by_corner.items():
            if corner_latches:
                early = min(value[0] for value in corner_latches.values())
                late = max(value[1] for value in corner_latches.values())
                mean = sum(sum(value) / 2 for value in corner_latches.values()) / len(corner_latches)
                lines.append(f"{corner:<6} {'latch':>5} {early:9.3f} {late:9.3f} {mean:9.3f}")
            previous = None
            latest = None
            for group in sorted(key for key in set(groups.values()) if key is not None):
                times = [arrivals[name] for name, member in groups.items() if member == group and name in arrivals]
                times = [value for value in times if abs(value[0]) < 1e3 and abs(value[1]) < 1e3]
                if not times:
                    failures.append(f"{corner}: group {group} has no clock arrivals")
                    continue
                mean = sum(sum(value) / 2 for value in times) / len(times)
                gap = f"{mean - previous:7.3f}" if previous is not None else ""
                lines.append(f"{corner:<6} {group:>5} {min(v[0] for v in times):9.3f} {max(v[1] for v in times):9.3f} "
                             f"{mean:9.3f} {gap:>7}")
                previous = mean
                latest = (group, max(v[1] for v in times))
            if corner_latches and latest:
                lines.append(f"{corner:<6} group {latest[0]} latest edge after the earliest latch edge: "
                             f"{latest[1] - min(value[0] for value in corner_latches.values()):.3f}")

    # CHAINS
    lines += ["", "Chains from scan_in[k] to scan_out[k]. A lockup latch adds no shift cycle, and a retiming flop adds",
              "one, so a load takes 'cycles' shift clocks. Buffers are those on the scan nets between the elements.",
              "The full order of each level is in its chain trace.", "",
              f"{'chain':>5} {'group':>5} {'flops':>6} {'cycles':>6} {'buffers':>7}  {'lockup latch':<15} {'retiming flop':<15} "
              f"{'partition':<17} first flop / last flop"]
    lengths = []
    for bit in sorted(top):
        try:
            flops, latch, retime, segments, buffers = expand(bit, top, partition)
        except ValueError as error:
            failures.append(str(error))
            continue
        if not flops:
            failures.append(f"chain {bit} holds no flip-flop")
            continue
        groups = sorted({group_of.get(name, "?") for name in flops}, key=str)
        group = str(groups[0]) if len(groups) == 1 else "mixed " + ",".join(map(str, groups))
        if len(groups) != 1:
            notes.append(f"chain {bit} holds flip-flops of groups {', '.join(map(str, groups))}")
        cycles = len(flops) + (retime != "-")
        lengths.append(cycles)
        lines.append(f"{bit:>5} {group:>5} {len(flops):>6} {cycles:>6} {buffers:>7}  {latch:<15} {retime:<15} "
                     f"{', '.join(segments) or '-':<17} {flops[0]}")
        lines.append(f"{'':>66}{flops[-1]}")
    if lengths:
        lines += ["", f"{len(lengths)} chains, longest {max(lengths)} shift cycles, shortest {min(lengths)}"]

    lines += [""] + [f"NOTE {note}" for note in notes] + [f"FAIL {failure}" for failure in failures]
    text = "\n".join(lines).rstrip() + "\n"
    args.out.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
