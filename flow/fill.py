"""Fill for the kit's density rules, added to the GDS alone, in the design's top cell.

Three steps:

  scratch  writes a scratch layout that holds what fill must keep clear of:
           the design's metal, a seal-ring frame on the outline, and the
           kit's no-fill layers over everything that takes no fill (cells
           for Activ, SRAMs on their own layers, the partitions at the top,
           pins, a margin inside the outline, and in the partition the
           bands where the top's supply straps cross it).
  (kit)    the kit's own filler script, read in place, fills TopMetal1 and
           TopMetal2 of the scratch layout (its Activ and Metal steps are
           switched off).
  merge    fills Activ and Metal1 to Metal5 itself, in the free space that
           the scratch layout leaves, copies the kit's top-metal fill, and
           writes all of it, flattened, into the design's top cell, with a
           table of fill area per layer.

Activ and Metal1 to Metal5 are not left to the kit's filler because its
patterns (3.4 um Activ squares on a 5 um pitch; 1 um and 3.5 um metal
squares on 2.5 to 5.5 um pitches) left the partition at 34.9% Activ and
22.6% to 26.9% on Metal1 to Metal5, under the 35% minimum: the free space
between routed wires is mostly narrower than its pitches. Here each layer
is filled in tiers, large squares first, then bars along the layer's
routing direction, then small squares, each tier in what the one before
left, with every size and spacing inside the kit's filler rules (width 1
to 5 um, 0.42 um to other fill and to drawn metal, Activ fill 0.42 um to
other fill and away from every cell).

Nothing but fill is added: the scratch layout's frame and no-fill shapes
never reach the design. Device layers are left out of the scratch layout,
so the no-fill shapes over the cells stand in for the spacing rules that a
generator would otherwise work out from them (the cells' wells and
implants reach at most 0.4 um outside their outlines; the rules ask for at
most 1.1 um beyond them). GatPoly takes no fill: the cells and SRAMs bring
it over its 15% minimum, and it has no maximum.

Run with a Python that has the klayout module.
"""

import argparse
import re
import sys

import klayout.db as db

# Layers: (number, drawing datatype). Pins (datatype 2) count as metal.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FRONT = {"Activ": 1, "GatPoly": 5}
NOFILL, FILLER, PIN = 23, 22, 2
EDGE_SEAL = (39, 0)
BOUNDARY = [(189, 0), (189, 4)]

# The SRAMs draw Activ, GatPoly and Metal1 to Metal4; fill stays off those
# layers over them. Metal5 and above take fill there, as they take wires.
SRAM_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4"]

# Margins in um. Fill stays this far inside the outline, so that fill on
# the other side of an outline (the top's around a partition, a chip's
# around the block) keeps the largest fill spacing, 3 um on the top metals.
OUTLINE_MARGIN = 1.5
# Around each instance outline on the front-end layers: covers the cells'
# wells and implants (0.4 um outside) plus the fill's 1.1 um to them.
CELL_MARGIN = 1.6
# Around SRAM outlines on their metal layers, and around partitions at the
# top on every layer (their own fill keeps OUTLINE_MARGIN inside).
MACRO_MARGIN = 1.5
# Around pins: room for the wire that reaches each from outside.
PIN_MARGIN = 2.0
# Around the top's shapes that cross a partition: the top metals' fill
# spacing to drawn metal (3 um) and a little more.
CROSSING_MARGIN = 3.1

# Own fill: tiers of (width, height, spacing) in um, width along x. The
# metal fill keeps METAL_CLEARANCE to drawn metal (rule 0.42 um). Bars run
# along each layer's routing direction. Metal5 is mostly free, so its
# first tier is sparser, to stay well under the 60% maximum.
METAL_CLEARANCE = 0.43
# Half the width of a clock wire, in um, for the clock clearances
CLOCK_WIRE_HALF = 0.1
HORIZONTAL = {"Metal1", "Metal3", "Metal5"}
METAL_TIERS = {
    "default": [(4.0, 4.0, 0.5), (4.0, 1.0, 0.45), (2.0, 1.0, 0.45), (1.0, 1.0, 0.45)],
    "Metal5": [(3.0, 3.0, 1.0), (4.0, 1.0, 0.5), (1.0, 1.0, 0.5)],
}
GROWTH = 0.25
ACTIV_TIERS = [(4.8, 4.8, 0.6), (4.8, 1.2, 0.6), (1.2, 1.2, 0.6)]


def um(layout, value):
    return int(round(value / layout.dbu))


def write(layout, path):
    """GDS without time stamps, so that the same fill gives the same file."""
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def outline(cell):
    """The cell's outline: its boundary shape, else its extent."""
    layout = cell.layout()
    for number, datatype in BOUNDARY:
        index = layout.find_layer(number, datatype)
        if index is not None and not cell.shapes(index).is_empty():
            return db.Region(cell.shapes(index)).bbox()
    return cell.bbox()


def shapes_of(layout, top, numbers, skip):
    """Flat region of the drawing and pin shapes on a layer, leaving out the cells in skip."""
    region = db.Region()
    for datatype in (0, PIN):
        index = layout.find_layer(numbers, datatype)
        if index is None:
            continue
        found = top.begin_shapes_rec(index)
        if skip:
            found.unselect_cells(list(skip))
        region.insert(found)
    return region


def instance_boxes(top, names=None):
    """Boxes of the top cell's instances, all or those of the named masters."""
    region = db.Region()
    for instance in top.each_inst():
        if names is None or instance.cell.name in names:
            region.insert(instance.bbox())
    return region


def def_crossings(path, master):
    """From a DEF: {layer: Region} of the special wires that cross an instance of master, in the
    instance's own coordinates, over every instance (all must stand unturned)."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    boxes = []
    width, height = None, None
    for name, x, y, orient in re.findall(rf"^\s*- (\S+) {re.escape(master)} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if orient != "N":
            sys.exit(f"fill: {name} stands turned ({orient}); the crossing bands assume unturned partitions")
        boxes.append((int(x), int(y)))
    if not boxes:
        sys.exit(f"fill: {path} places no {master}")
    special = text[text.find("\nSPECIALNETS"):text.find("\nEND SPECIALNETS")]
    wires = {}
    for layer, w, x0, y0, x1, y1 in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1, half = int(x0), int(y0), int(x1), int(y1), int(w) // 2
        # Taken with square ends half a width long, the larger reading.
        if y0 == y1:
            box = (min(x0, x1) - half, y0 - half, max(x0, x1) + half, y0 + half)
        else:
            box = (x0 - half, min(y0, y1) - half, x0 + half, max(y0, y1) + half)
        wires.setdefault(layer, []).append(box)
    return units, boxes, wires


def def_clock_wires(path, long_um=0.0):
    """From a DEF, in DEF units, with the DEF's units: {layer: [box]} of the patches (RECT) of the nets
    that it marks USE CLOCK, which stand at their pins, and {layer: [box]} of all the routed wires of
    those among them with at least long_um of wire (none if long_um is 0). A wire is its centre line,
    a via a point."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    nets = text[text.find("\nNETS "):text.find("\nEND NETS")]
    all_patches = {}
    long_wires = {}
    for entry in re.split(r";\s*$", nets, flags=re.M):
        if "+ USE CLOCK" not in entry:
            continue
        wires = {}
        patches = {}
        for path_text in re.split(r"\n\s+(?:NEW|\+ ROUTED|\+ FIXED) ", entry)[1:]:
            words = re.findall(r"\([^)]*\)|\S+", path_text.split(" + ")[0])
            layer, last, patch = words[0], None, False
            for word in words[1:]:
                if word.startswith("(") and patch:
                    # A patch, relative to the last point
                    x0, y0, x1, y1 = map(int, word[1:-1].split())
                    box = (last[0] + min(x0, x1), last[1] + min(y0, y1), last[0] + max(x0, x1), last[1] + max(y0, y1))
                    wires.setdefault(layer, []).append(box)
                    patches.setdefault(layer, []).append(box)
                    patch = False
                elif word.startswith("("):
                    values = word[1:-1].split()
                    if len(values) < 2:
                        continue
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None and (x, y) != last:
                        wires.setdefault(layer, []).append((min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1])))
                    last = (x, y)
                elif word == "RECT":
                    patch = last is not None
                elif word.startswith("TAPER") or word == "MASK":
                    continue
                elif last is not None and re.match(r"^[A-Za-z]", word):
                    # A via: the wire goes on from the same point on another layer.
                    wires.setdefault(layer, []).append((last[0], last[1], last[0], last[1]))
                    last = None
        length = sum(max(box[2] - box[0], box[3] - box[1]) for boxes in wires.values() for box in boxes) / units
        for layer, boxes in patches.items():
            all_patches.setdefault(layer, []).extend(boxes)
        if long_um > 0 and length >= long_um:
            for layer, boxes in wires.items():
                long_wires.setdefault(layer, []).extend(boxes)
    return units, all_patches, long_wires


def scratch(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: {args.gds} has no cell {args.top}")
    die = outline(top)
    srams = {c.cell_index() for c in layout.each_cell() if c.name.startswith("RM_IHPSG13_")}
    partitions = {c.cell_index() for c in layout.each_cell() if c.name == args.partition and c.cell_index() != top.cell_index()}
    sram_names = {layout.cell(i).name for i in srams}
    part_names = {layout.cell(i).name for i in partitions}

    out = db.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell(args.top)

    def put(number, datatype, region):
        cell.shapes(out.layer(number, datatype)).insert(region.merged())

    frame = db.Region(die.enlarged(um(layout, 20.0), um(layout, 20.0))) - db.Region(die)
    put(*EDGE_SEAL, frame)

    margin = db.Region(die) - db.Region(die).sized(-um(layout, OUTLINE_MARGIN))
    sram_boxes = instance_boxes(top, sram_names)
    part_boxes = instance_boxes(top, part_names)
    crossings = {}
    if args.crossings:
        units, places, wires = def_crossings(args.crossings, args.top)
        scale = 1.0 / (units * layout.dbu)
        for layer, boxes in wires.items():
            region = db.Region()
            for x, y in places:
                for box in boxes:
                    region.insert(db.Box(*(round(value * scale) for value in (box[0] - x, box[1] - y, box[2] - x, box[3] - y))))
            region &= db.Region(die)
            if not region.is_empty():
                crossings[layer] = region.sized(um(layout, CROSSING_MARGIN))

    clock_bands = {}
    if args.clock_def:
        units, patches, long_wires = def_clock_wires(args.clock_def, args.clock_long_um)
        scale = 1.0 / (units * layout.dbu)
        names = list(METALS)
        # The clock nets' pin patches keep the clearances; all wires of long clock nets keep the long ones.
        for kind, own, adjacent, reach in ((patches, args.clock_clearance, args.clock_clearance_adjacent, 1),
                                           (long_wires, args.clock_long_clearance, args.clock_long_clearance_adjacent,
                                            args.clock_long_reach)):
            for layer, boxes in kind.items():
                if layer not in METALS:
                    continue
                # The DEF gives wire centre lines and via points; each is taken half a wire width
                # wider all round, since a region drops boxes without area.
                half = round(CLOCK_WIRE_HALF / layout.dbu)
                region = db.Region([db.Box(*(round(value * scale) for value in box)).enlarged(half, half)
                                    for box in boxes])
                # The clock's own layer and the layers within reach above and below it
                index = names.index(layer)
                for near in names[max(index - reach, 0):index + reach + 1]:
                    clearance = own if near == layer else adjacent
                    if clearance > 0:
                        band = region.sized(um(layout, clearance))
                        clock_bands[near] = clock_bands.get(near, db.Region()) + band

    for name, number in METALS.items():
        metal = shapes_of(layout, top, number, srams | partitions)
        put(number, 0, metal)
        keep = margin.dup()
        if name in SRAM_LAYERS:
            keep += sram_boxes.sized(um(layout, MACRO_MARGIN))
        keep += part_boxes.sized(um(layout, MACRO_MARGIN))
        pins = top.shapes(layout.find_layer(number, PIN)) if layout.find_layer(number, PIN) is not None else None
        if pins is not None:
            keep += db.Region(pins).sized(um(layout, PIN_MARGIN))
        if name in crossings:
            keep += crossings[name]
        if name in clock_bands:
            keep += clock_bands[name]
        put(number, NOFILL, keep)

    cells = instance_boxes(top).sized(um(layout, CELL_MARGIN))
    for name, number in FRONT.items():
        put(number, NOFILL, margin + cells)

    write(out, args.out)
    print(f"scratch layout {args.out}: outline {die.to_dtype(layout.dbu)}, {sram_boxes.count()} SRAMs, "
          f"{part_boxes.count()} partitions, crossings on {sorted(crossings) or 'no layer'}")


def tiered_fill(region, tiers, dbu, turn=False):
    """Fill region with the tiers in turn, each in what the ones before left. Returns the shapes."""
    scratch = db.Layout()
    scratch.dbu = dbu
    layer = scratch.layer(1, 0)
    placed = db.Region()
    left = region.dup()
    for width, height, gap in tiers:
        if turn:
            width, height = height, width
        w, h, half = round(width / dbu), round(height / dbu), round(gap / 2 / dbu)
        tile = scratch.create_cell(f"T{w}x{h}")
        tile.shapes(layer).insert(db.Box(0, 0, w, h))
        # Each tile's box reaches half a spacing round its shape, so shapes
        # of a tier stand a whole spacing apart. The region is grown by up
        # to GROWTH, which lets shapes reach its edge where the half
        # spacing is no larger, and which is too little to close any gap
        # across a drawn wire (at least 0.2 um of wire and twice the
        # clearance).
        grow = min(half, round(GROWTH / dbu))
        # A cell of its own for each tier: filling a cell that already
        # holds the tiles of a tier before placed new tiles over them.
        holder = scratch.create_cell(f"TIER{len(tiers)}_{w}x{h}")
        holder.fill_region(left.sized(grow), tile.cell_index(), db.Box(-half, -half, w + half, h + half), None)
        new = db.Region(holder.begin_shapes_rec(layer))
        new.merged_semantics = False
        if not (new - left).is_empty() or not (new & placed).is_empty():
            sys.exit(f"fill: a {width} x {height} um tile reaches outside the free space or over another tile")
        placed += new
        left -= new.sized(half * 2)
    return placed


def merge(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    die = outline(top)
    filled = db.Layout()
    filled.read(args.filled)
    source = filled.cell(args.top)
    dbu = layout.dbu
    inside = db.Region(die)

    def scratch_layer(number, datatype):
        index = filled.find_layer(number, datatype)
        return db.Region(source.shapes(index)) if index is not None else db.Region()

    rows = []
    area = die.width() * die.height() * dbu ** 2
    for name, number in {**FRONT, **METALS}.items():
        if name in METALS and METALS[name] >= METALS["TopMetal1"]:
            index = filled.find_layer(number, FILLER)
            region = db.Region(source.begin_shapes_rec(index)) if index is not None else db.Region()
            origin = "kit's filler"
        elif name == "Activ":
            region = tiered_fill(inside - scratch_layer(number, NOFILL), ACTIV_TIERS, dbu)
            origin = "own tiers"
        elif name in METALS:
            free = inside - scratch_layer(number, NOFILL) - scratch_layer(number, 0).sized(round(METAL_CLEARANCE / dbu))
            region = tiered_fill(free, METAL_TIERS.get(name, METAL_TIERS["default"]), dbu, turn=name not in HORIZONTAL)
            origin = "own tiers"
        else:
            continue
        # The fill lies inside the outline by construction; anything else is an error.
        if not (region - inside).is_empty():
            sys.exit(f"fill: {name} fill reaches outside the outline")
        top.shapes(layout.layer(number, FILLER)).insert(region)
        rows.append((name, f"{number}/{FILLER}", origin, region.count(), region.area() * dbu ** 2))
    write(layout, args.out)
    if args.shapes:
        # The metal fill as boxes in database units, for the extraction
        # that bounds its effect on timing.
        with open(args.shapes, "w") as listing:
            for number, name in ((number, name) for name, number in METALS.items()):
                region = db.Region(top.shapes(layout.layer(number, FILLER)))
                for polygon in region.each():
                    box = polygon.bbox()
                    listing.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
    with open(args.report, "w") as report:
        report.write(f"# Fill added to {args.top}, generated by flow/fill.py\n")
        report.write(f"# outline area {area:.0f} um2\n")
        report.write("layer\tgds\tfrom\tshapes\tfill_um2\tfill_share\n")
        for name, layer, origin, shapes, fill in rows:
            report.write(f"{name}\t{layer}\t{origin}\t{shapes}\t{fill:.0f}\t{100 * fill / area:.2f}%\n")
    print(open(args.report).read())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    one = steps.add_parser("scratch")
    one.add_argument("--gds", required=True)
    one.add_argument("--top", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--partition", default="ddmp_part", help="master whose outline takes no fill at the top")
    one.add_argument("--crossings", help="the top's DEF, whose supply straps cross this partition")
    one.add_argument("--clock-def", help="the level's DEF, whose clock nets keep fill farther off")
    one.add_argument("--clock-clearance", type=float, default=0.0,
                     help="um from a clock net's pin patches to fill on their layer")
    one.add_argument("--clock-long-um", type=float, default=0.0,
                     help="clock nets with at least this much wire keep the long clearances below (0: none)")
    one.add_argument("--clock-long-clearance", type=float, default=0.0, help="um from a long clock net's wire to fill on its layer")
    one.add_argument("--clock-long-clearance-adjacent", type=float, default=0.0,
                     help="um from a long clock net's wire to fill on the layers above and below it")
    one.add_argument("--clock-long-reach", type=int, default=1,
                     help="layers above and below a long clock net's wire that keep the adjacent clearance")
    one.add_argument("--clock-clearance-adjacent", type=float, default=0.0,
                     help="um from a clock net's pin patches to fill on the layers above and below them")
    two = steps.add_parser("merge")
    two.add_argument("--gds", required=True)
    two.add_argument("--top", required=True)
    two.add_argument("--filled", required=True)
    two.add_argument("--out", required=True)
    two.add_argument("--report", required=True)
    two.add_argument("--shapes", help="list of the metal fill's boxes, one a line")
    args = parser.parse_args()
    {"scratch": scratch, "merge": merge}[args.step](args)


if __name__ == "__main__":
    main()
