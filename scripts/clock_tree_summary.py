#!/usr/bin/env python3
"""Reads a level's clock trees from root to leaf: stages, cells, wires, insertion and common tree."""
import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

SINK_KINDS = ("register", "memory")


# TREE TABLE
def read_tree(path):
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 9:
            raise ValueError(f"{path.name}:{number}: unparsed line: {line}")
        name, driver, net, cell, kind, clocks, late, early, slew = words
        try:
            late, early, slew = float(late), float(early), float(slew)
        except ValueError:
            raise ValueError(f"{path.name}:{number}: unparsed line: {line}") from None
        pins[name] = dict(driver=driver, net=net, cell=cell, kind=kind, clocks=clocks, late=late,
                          early=early, slew=slew)
    if not any(pin["kind"] in SINK_KINDS for pin in pins.values()):
        raise ValueError(f"{path.name}: no register or memory clock pin")
    return pins


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def build_parents(pins):
    inputs = defaultdict(list)
    for name, pin in pins.items():
        if pin["kind"] in ("input", "register", "memory") and "/" in name:
            inputs[instance_of(name)].append(name)
    parents = {}
    for name, pin in pins.items():
        if pin["kind"] == "driver" and "/" in name:
            # The input whose edge the output follows: the latest one that
            # still comes before the output's own arrival.
            candidates = [other for other in inputs[instance_of(name)] if pins[other]["late"] <= pin["late"] + 1e-4]
            parents[name] = max(candidates, key=lambda other: pins[other]["late"]) if candidates else None
        elif pin["kind"] != "driver":
            parents[name] = pin["driver"] if pin["driver"] in pins else None
    return parents


def path_to_root(name, parents):
    path = [name]
    while True:
        parent = parents.get(path[-1])
        if parent is None or parent in path:
            return path
        path.append(parent)


def stage_cells(path, pins):
    """The driving pins along a path, from the root down."""
    return [pin for pin in reversed(path) if pins[pin]["kind"] == "driver" and "/" in pin]


def group_of(path):
    root = path[-1]
    label = root
    for pin in reversed(path):
        match = re.search(r"u_group(\d)_mux", pin)
        if match:
            label = f"group{match.group(1)}"
        elif "u_ring_tail_clock_mux" in pin:
            label = "ring_tail" if label == root else label
        elif "u_ring_clock_mux" in pin:
            label = "ring" if label == root else label
    if label == "clk":
        label = "group0"
    return label


# ROUTED WIRES
def read_def(path, wanted, prefix=""):
    """Wire length per layer of the wanted nets, and placed instances."""
    lengths, places, scale = {}, {}, 1000.0
    section = None
    current, layer, last = None, None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                scale = float(words[3])
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and "PLACED" in words or section == "COMPONENTS" and "FIXED" in words:
                if words[0] == "-":
                    status = "PLACED" if "PLACED" in words else "FIXED"
                    at = words.index(status)
                    places[prefix + words[1].replace("\\", "")] = (words[2], float(words[at + 2]) / scale,
                                                                    float(words[at + 3]) / scale)
            if section != "NETS":
                continue
            if words[0] == "-":
                name = prefix + words[1].replace("\\", "")
                current = name if name in wanted else None
                if current is not None:
                    lengths[current] = Counter()
                layer, last = None, None
            if current is None:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    layer, last = words[index + 1], None
                    index += 2
                    continue
                if word == "RECT":
                    index = words.index(")", index) + 1
                    continue
                if word == "(" and layer is not None:
                    x, y = words[index + 1], words[index + 2]
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    if last is not None:
                        lengths[current][layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                    last = (x, y)
                    index = words.index(")", index) + 1
                    continue
                if word == ";":
                    current = None
                index += 1
    return lengths, places


def describe(values):
    if not values:
        return "-"
    return f"{min(values):.3f} / {statistics.mean(values):.3f} / {max(values):.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, type=Path)
    parser.add_argument("--def", dest="defs", nargs=2, action="append", default=[], metavar=("PREFIX", "DEF"),
                        help="a routed DEF and the instance prefix of its nets ('-' for none)")
    parser.add_argument("--compare", type=Path, help="another tree table of the same layout, such as with fill")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    try:
        pins = read_tree(args.tree)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    parents = build_parents(pins)
    sinks = [name for name, pin in pins.items() if pin["kind"] in SINK_KINDS]
    paths = {name: path_to_root(name, parents) for name in sinks}
    unrooted = [name for name, path in paths.items() if "/" in path[-1]]
    groups = defaultdict(list)
    for name, path in paths.items():
        groups[group_of(path)].append(name)

    nets = {pins[name]["net"] for name in pins if pins[name]["net"] != "-"}
    lengths, places = Counter(), {}
    wires = {}
    for prefix, def_path in args.defs:
        prefix = "" if prefix == "-" else prefix
        if prefix:
            copies = sorted({net.split("/", 1)[0] for net in nets if net.startswith(prefix)})
            wanted = {net.split("/", 1)[1] for net in nets if "/" in net and net.split("/", 1)[0] in copies}
            found, placed = read_def(def_path, wanted)
            for copy in copies:
                for net, layers in found.items():
                    wires[f"{copy}/{net}"] = layers
        else:
            found, placed = read_def(def_path, nets)
            wires.update(found)
            places.update(placed)

    def wire(pin):
        return sum(wires.get(pins[pin]["net"], Counter()).values())

    lines = [f"Clock trees of {args.tree.stem}: {len(sinks)} clock pins of registers and memories", ""]
    if unrooted:
        lines.append(f"FAIL {len(unrooted)} sinks whose path stops short of a port, such as {unrooted[0]}")

    # INSERTION AND STAGES PER GROUP
    lines.append(f"{'tree':<10} {'sinks':>6} {'memories':>8} {'insertion min/mean/max ns':>27} {'skew':>6} "
                 f"{'stages min/mean/max':>20} {'wire to sink um mean':>20}")
    for label in sorted(groups):
        members = groups[label]
        late = [pins[name]["late"] for name in members]
        stages = [len(stage_cells(paths[name], pins)) for name in members]
        memories = sum(1 for name in members if pins[name]["kind"] == "memory")
        path_wire = [sum(wire(pin) for pin in paths[name] if pins[pin]["kind"] != "driver") for name in members]
        lines.append(f"{label:<10} {len(members):>6} {memories:>8} {describe(late):>27} {max(late) - min(late):>6.3f} "
                     f"{min(stages):>6} {statistics.mean(stages):>6.1f} {max(stages):>6} {statistics.mean(path_wire):>20.0f}")
    lines.append("")

    # STAGES OF THE TREES
    # Each driving pin by its depth below the root: cells, fanout, wire.
    load_net = {pin["driver"]: pin["net"] for pin in pins.values() if pin["kind"] != "driver"}
    fanout = Counter(pin["driver"] for pin in pins.values() if pin["kind"] != "driver")
    lines.append("Stages: depth, drivers, cells, mean fanout, wire per net um (min/mean/max), layers")
    for label in sorted(groups):
        by_depth = defaultdict(set)
        for name in groups[label]:
            for depth, pin in enumerate(stage_cells(paths[name], pins), 1):
                by_depth[depth].add(pin)
        lines.append(f"  {label}")
        for depth in sorted(by_depth):
            drivers = sorted(by_depth[depth])
            cells = Counter(pins[pin]["cell"].replace("sg13g2_", "") for pin in drivers)
            loads = [fanout[pin] for pin in drivers]
            lengths, layers = [], Counter()
            for pin in drivers:
                net = load_net.get(pin)
                if net in wires:
                    lengths.append(sum(wires[net].values()))
                    layers.update(wires[net])
            total = sum(layers.values()) or 1.0
            layer_text = " ".join(f"{layer} {100 * value / total:.0f}%" for layer, value in layers.most_common(3))
            cell_text = ", ".join(f"{count} {cell}" for cell, count in cells.most_common(4))
            lines.append(f"    {depth:>2} {len(drivers):>5}  {cell_text:<58} {statistics.mean(loads):>4.1f} "
                         f"{describe(lengths) if lengths else '-':>24}  {layer_text}")
    lines.append("")

    # HEADS OF THE TREES
    # The path from the port to each group's first tree cell, with places.
    lines.append("Heads: port to each tree's mux or first branching, cell, arrival ns, wire um, place um")
    for label in sorted(groups):
        sample = groups[label][0]
        heads = stage_cells(paths[sample], pins)
        shown = []
        for pin in heads:
            shown.append(pin)
            if "mux" in pins[pin]["cell"] and re.search(r"u_group\d_mux|u_ring", pin):
                break
            if len(shown) >= 4:
                break
        lines.append(f"  {label}")
        for pin in shown:
            instance = instance_of(pin)
            place = places.get(instance)
            where = f"({place[1]:.0f}, {place[2]:.0f})" if place else "-"
            net = load_net.get(pin)
            length = sum(wires[net].values()) if net in wires else float("nan")
            lines.append(f"    {pin:<52} {pins[pin]['cell']:<18} {pins[pin]['late']:>6.3f} {length:>8.0f} {where}")
    lines.append("")

    # MEMORIES
    memories = sorted(name for name in sinks if pins[name]["kind"] == "memory")
    if memories:
        lines.append("Memory clock pins: tree, arrival ns, stages, slew ns")
        for name in memories:
            lines.append(f"  {name:<60} {group_of(paths[name]):<8} {pins[name]['late']:>6.3f} "
                         f"{len(stage_cells(paths[name], pins)):>3} {pins[name]['slew']:>6.3f}")
        lines.append("")

    # COMMON TREE BETWEEN GROUPS
    # For a pair of trees, the deepest pin that every path of both shares,
    # and how much insertion and wire each side has below it.
    labels = sorted(label for label in groups if label.startswith("group"))
    if len(labels) > 1:
        lines.append("Common tree per pair: last common pin, its arrival ns, insertion below it ns (mean, max) "
                     "and wire below it um (mean) for each side")
        ancestry = {label: None for label in labels}
        for label in labels:
            common = None
            for name in groups[label]:
                chain = list(reversed(paths[name]))
                common = chain if common is None else [a for a, b in zip(common, chain) if a == b]
                if len(common) < len(chain):
                    common = common[:next((i for i, (a, b) in enumerate(zip(common, chain)) if a != b), len(common))]
            ancestry[label] = common
        for index, first in enumerate(labels):
            for second in labels[index + 1:]:
                shared = [a for a, b in zip(ancestry[first], ancestry[second]) if a == b]
                split = shared[-1] if shared else None
                split_arrival = pins[split]["late"] if split else 0.0
                sides = []
                for label in (first, second):
                    below = [pins[name]["late"] - split_arrival for name in groups[label]]
                    below_wire = []
                    for name in groups[label]:
                        chain = list(reversed(paths[name]))
                        cut = chain.index(split) + 1 if split in chain else 0
                        below_wire.append(sum(wire(pin) for pin in chain[cut:] if pins[pin]["kind"] != "driver"))
                    sides.append(f"{label} {statistics.mean(below):.3f} {max(below):.3f} {statistics.mean(below_wire):.0f}")
                lines.append(f"  {first}-{second}: {split} at {split_arrival:.3f}; " + "; ".join(sides))
        lines.append("")

    # AGAINST ANOTHER EXTRACTION
    if args.compare:
        other = read_tree(args.compare)
        lines.append(f"Against {args.compare}: mean insertion per tree ns, this, other, difference, and worst slew")
        for label in sorted(groups):
            members = [name for name in groups[label] if name in other]
            this = statistics.mean(pins[name]["late"] for name in members)
            that = statistics.mean(other[name]["late"] for name in members)
            slew = max(other[name]["slew"] for name in members)
            lines.append(f"  {label:<10} {this:>7.3f} {that:>7.3f} {that - this:>+7.3f}   worst sink slew {slew:.3f}")
        lines.append("")

    text = "\n".join(lines)
    print(text)
    if args.out:
        args.out.write_text(text + "\n")
    return 1 if unrooted else 0


if __name__ == "__main__":
    sys.exit(main())
