#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from dataclasses import dataclass, field

# FLOORPLAN AND SCAN TARGETS
# The outline is sized for 62% of the synthesized cells at scan-flop area,
# taken 10% larger for the cells that the tree and repairs add later, so the
# placed figure before those cells is 62 / 1.10 = 56.4%.
UTILIZATION_PCT = 62.0 / 1.10
# Rounding the width up to the 4.8 um step, the buffers removed at the
# floorplan and the cells that placement resizes move the placed figure by
# up to about 1.5 points, so 2 points are allowed either way. Cells that
# the placer's repair adds (tie copies and buffers) are left out of it.
UTILIZATION_TOLERANCE_PCT = 2.0
LEAST_HALO_UM = 10.0
LARGEST_CHANNEL_UM = 40.0
DIE_ASPECT = 1.6
PARTITION_ASPECT = 2.0
# The outlines are rounded to the 0.42 um track and the 0.48 um site.
OUTLINE_STEP_UM = 0.48
SRAM_PATTERN = r"RM_IHPSG13_"
PARTITION_MASTER = "ddmp_part"
TOP_PIN_SIDES = [(r"smp_", "west"), (r"rdo_", "east"), (r"", "north")]
FLOP_PATTERN = r"sg13g2_s?df"
SCAN_FLOP_PATTERN = r"sg13g2_sdf"
BUFFER_PATTERN = r"sg13g2_buf_"
INVERTER_PATTERN = r"sg13g2_inv_"
DELAY_PATTERN = r"sg13g2_dlygate"
TIE_PATTERN = r"sg13g2_tie"
TIE_HIGH_PATTERN = r"sg13g2_tiehi"
# Chains of stagger groups 1 to 3 start at a negative-level lockup latch and
# end at a plain retiming flop, both on clk and fixed beside their scan pins.
LOCKUP_NAME = r"scan_lockup_"
LOCKUP_MASTER = r"sg13g2_dllrq_"
RETIMING_NAME = r"scan_retime_"
LOCKUP_CLOCK = "clk"
SCAN_END_DISTANCE_UM = 60.0
# Longest chain, in flip-flops (design plan, section Scan and stagger)
SCAN_CHAIN_MAX_FLOPS = 1950
# Synchronizer stages are registers stage1 and stage2 inside their module.
SYNCHRONIZER_FIRST_STAGE = r"\.stage1\b"
# Supply taps of the top: three a rail on the north edge and three on the
# south, each reached by a straight TopMetal2 strap from its own edge that
# keeps the technology LEF's TopMetal2 spacing to the other rail.
TAP_LAYER = "TopMetal2"
TAPS_PER_EDGE = 3
TAP_SPACING_UM = 2.0


# LEF
@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    block: bool = False
    pins: dict = field(default_factory=dict)      # name: (direction, use, [(layer, x1, y1, x2, y2)])


def read_lef(paths):
    layers, vias, sites, macros = [], {}, {}, {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", match.group(2)) and match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.M | re.S):
            vias[match.group(1)] = re.findall(r"LAYER\s+(\S+)", match.group(2))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            macro = Macro(match.group(1))
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            macro.width, macro.height = float(size.group(1)), float(size.group(2))
            macro.block = bool(re.search(r"CLASS\s+BLOCK", body))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\S+)", pin.group(2))
                use = re.search(r"USE\s+(\S+)", pin.group(2))
                shapes = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        shapes.append((layer, *map(float, words[1:5])))
                macro.pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                            use.group(1) if use else "SIGNAL", shapes)
            macros[macro.name] = macro
    return layers, vias, sites, macros


# DEF
@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orient: str
    status: str
    timing: bool
    halo: tuple = None


@dataclass
class Pin:
    name: str
    net: str
    use: str
    x: float
    y: float
    layers: list


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path, lef_vias):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y = float(match.group(2)) / units, float(match.group(3)) / units
        count_x, count_y = int(match.group(4)), int(match.group(5))
        step_x, step_y = float(match.group(6)) / units, float(match.group(7)) / units
        rows.append((match.group(1), x, y, count_x, count_y, step_x, step_y))

    vias = dict(lef_vias)
    if re.search(r"^VIAS ", text, re.M):
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "VIAS"), re.M | re.S):
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", match.group(2))
            vias[match.group(1)] = list(layers.groups()) if layers else re.findall(r"\+ (?:RECT|POLYGON) (\S+)", match.group(2))

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(\S+) (\S+) (\S+) (\S+)", entry)
        components.append(Component(
            words[1], words[2],
            float(place.group(2)) / units if place else None,
            float(place.group(3)) / units if place else None,
            place.group(4) if place else None,
            place.group(1) if place else "UNPLACED",
            "+ SOURCE TIMING" in entry,
            tuple(float(v) / units for v in halo.groups()) if halo else None))

    pins = []
    for entry in section(text, "PINS").split(";"):
        head = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not head:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", entry)
        pins.append(Pin(head.group(1), head.group(2), use.group(1) if use else "SIGNAL",
                        float(place.group(1)) / units if place else None,
                        float(place.group(2)) / units if place else None,
                        re.findall(r"\+ LAYER (\S+)", entry)))

    special = {}
    for entry in section(text, "SPECIALNETS").split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        used = set()
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) \d+[^\n]*", entry):
            used.add(match.group(1))
            words = match.group(0).split()
            if words[-1] in vias:
                used.update(vias[words[-1]])
        special[head.group(1)] = used

    nets = {}
    for entry in section(text, "NETS").split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if head:
            nets[head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return die, rows, components, pins, special, nets


def read_supply_geometry(path, layer):
    """Each supply net's pin ports and special shapes on one layer, as boxes in um."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    ports, shapes = {}, {}
    for entry in section(text, "PINS").split(";"):
        head = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not head or not re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        for port in re.finditer(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s+"
                                r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) N\b", entry):
            if port.group(1) != layer:
                continue
            x1, y1, x2, y2, x, y = (float(v) / units for v in port.groups()[1:])
            ports.setdefault(head.group(2), []).append((x + x1, y + y1, x + x2, y + y2))

    # Generated vias: the layer's metal is the cut array with its enclosure.
    via_boxes = {}
    if re.search(r"^VIAS ", text, re.M):
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "VIAS"), re.M | re.S):
            body = match.group(2)
            names = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
            if not names or layer not in names.groups():
                continue
            cut = [float(v) / units for v in re.search(r"\+ CUTSIZE (\S+) (\S+)", body).groups()]
            spacing = [float(v) / units for v in re.search(r"\+ CUTSPACING (\S+) (\S+)", body).groups()]
            enclosure = [float(v) / units for v in re.search(r"\+ ENCLOSURE (\S+) (\S+) (\S+) (\S+)", body).groups()]
            rows, columns = (int(v) for v in re.search(r"\+ ROWCOL (\d+) (\d+)", body).groups())
            ex, ey = enclosure[0:2] if names.group(1) == layer else enclosure[2:4]
            half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2 + ex
            half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2 + ey
            via_boxes[match.group(1)] = (half_x, half_y)

    for entry in section(text, "SPECIALNETS").split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        boxes = shapes.setdefault(head.group(1), [])
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)([^\n]*)", entry):
            if match.group(1) != layer and not any(name in via_boxes for name in match.group(3).split()):
                continue
            half = float(match.group(2)) / units / 2
            points = [(float(x) / units, float(y) / units)
                      for x, y in re.findall(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)", match.group(3))]
            via = [name for name in match.group(3).split() if name in via_boxes]
            if via and points:
                half_x, half_y = via_boxes[via[0]]
                x, y = points[-1]
                boxes.append((x - half_x, y - half_y, x + half_x, y + half_y))
            elif match.group(1) == layer and len(points) >= 2:
                for (xa, ya), (xb, yb) in zip(points, points[1:]):
                    boxes.append((min(xa, xb) - (half if ya != yb else 0), min(ya, yb) - (half if xa != xb else 0),
                                  max(xa, xb) + (half if ya != yb else 0), max(ya, yb) + (half if xa != xb else 0)))
    return ports, shapes


# GEOMETRY
def transform(orient, width, height, x, y):
    return {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_size(orient, macro):
    return (macro.height, macro.width) if orient in ("W", "E", "FW", "FE") else (macro.width, macro.height)


def pin_side(macro, orient):
    """Edge of the placed macro on which its signal pins lie."""
    points = []
    for _, use, shapes in macro.pins.values():
        if use in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in shapes:
            points += [transform(orient, macro.width, macro.height, x1, y1),
                       transform(orient, macro.width, macro.height, x2, y2)]
    if not points:
        return None
    width, height = placed_size(orient, macro)
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    sides = {"south": max(ys), "north": height - min(ys), "west": max(xs), "east": width - min(xs)}
    side, depth = min(sides.items(), key=lambda item: item[1])
    return side if depth < 1.0 else None


def edge_of(die, x, y):
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    side, distance = min(distances.items(), key=lambda item: item[1])
    return side if distance < 1.0 else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CHECKS
class Report:
    def __init__(self, level):
        self.level = level
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {self.level}:{name}  {detail}")
        self.failed += not passed

    def info(self, name, detail):
        print(f"INFO {self.level}:{name}  {detail}")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"([A-Z_]+): (.*)$", line.rstrip("\n"))
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def layer_rank(layers, name):
    if name not in layers:
        raise ValueError(f"layer {name} is not a routing layer of the technology LEF")
    return layers.index(name)


def check_level(level, def_path, settings, limits, report, max_chain_flops=SCAN_CHAIN_MAX_FLOPS):
    tech = [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()
    layers, vias, sites, macros = read_lef(tech)
    die, rows, components, pins, special, nets = read_def(def_path, vias)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    missing = sorted({c.master for c in components} - set(macros))
    if missing:
        raise ValueError(f"no LEF for {', '.join(missing[:5])}")

    def box(component):
        width, height = placed_size(component.orient, macros[component.master])
        return (component.x, component.y, component.x + width, component.y + height)

    srams = [c for c in components if re.match(SRAM_PATTERN, c.master)]
    partitions = [c for c in components if c.master == PARTITION_MASTER]
    cells = [c for c in components if not macros[c.master].block]
    unplaced = [c.name for c in components if c.status == "UNPLACED"]
    report.check("placed", not unplaced, f"{len(components)} instances, {len(unplaced)} unplaced")

    # OUTLINE
    if level == "partition":
        exact = die_width * PARTITION_ASPECT
        report.check("outline", abs(die_height - exact) <= OUTLINE_STEP_UM,
                     f"{die_width:.2f} x {die_height:.2f} um, height {die_height / die_width:.3f} times the width "
                     f"(target {PARTITION_ASPECT}, {OUTLINE_STEP_UM} um)")
    else:
        exact = die_width / DIE_ASPECT
        report.check("outline", abs(die_height - exact) <= OUTLINE_STEP_UM,
                     f"{die_width:.2f} x {die_height:.2f} um, aspect {die_width / die_height:.4f}:1 "
                     f"(target {DIE_ASPECT}:1, {OUTLINE_STEP_UM} um)")

    # UTILIZATION
    row_boxes = [(x, y, x + count_x * step_x, y + count_y * sites[site][1])
                 for site, x, y, count_x, count_y, step_x, _ in rows]
    row_area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in row_boxes)
    cell_area = sum(macros[c.master].width * macros[c.master].height for c in cells)
    added_area = sum(macros[c.master].width * macros[c.master].height for c in cells if c.timing)
    base = 100 * (cell_area - added_area) / row_area
    total = 100 * cell_area / row_area
    if level == "partition":
        report.check("utilization", abs(base - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                     f"{base:.1f}% before repair growth (target {UTILIZATION_PCT:.1f} +/- {UTILIZATION_TOLERANCE_PCT:.0f}), "
                     f"{cell_area - added_area:.0f} of {row_area:.0f} um2 of rows")
    report.info("utilization_placed", f"{total:.1f}% with the {sum(c.timing for c in cells)} cells "
                f"({added_area:.0f} um2) that placement added")

    # KEEP-OUTS
    halo_setting = float(settings["MACRO_PLACE_HALO"].split()[0])
    report.check("halo_setting", halo_setting >= LEAST_HALO_UM,
                 f"MACRO_PLACE_HALO {halo_setting:g} um (at least {LEAST_HALO_UM:g})")
    bad_halos = [s.name for s in srams if not s.halo or min(s.halo) < max(LEAST_HALO_UM, halo_setting) - 1e-6]
    report.check("halos", srams and not bad_halos,
                 f"{len(srams) - len(bad_halos)} of {len(srams)} SRAMs with a halo of "
                 f"{max(LEAST_HALO_UM, halo_setting):g} um or more" + (f", not {bad_halos[0]}" if bad_halos else ""))
    intruders = []
    for sram in srams:
        x1, y1, x2, y2 = box(sram)
        west, south, east, north = sram.halo or (0, 0, 0, 0)
        keep_out = (x1 - west, y1 - south, x2 + east, y2 + north)
        intruders += [c.name for c in cells if c.x is not None and overlaps(box(c), keep_out)]
        intruders += [f"row at {row[0]:.2f}, {row[1]:.2f}" for row in row_boxes if overlaps(row, keep_out)]
    report.check("keep_outs", not intruders,
                 f"cells and rows inside the SRAM halos: {len(intruders)}" + (f", such as {intruders[0]}" if intruders else ""))

    # PINS
    wrong = []
    signal_pins = [p for p in pins if p.use not in ("POWER", "GROUND")]
    for pin in signal_pins:
        side = edge_of(die, pin.x, pin.y) if pin.x is not None else None
        wanted = "north"
        if level == "top":
            wanted = next(s for pattern, s in TOP_PIN_SIDES if re.match(pattern, pin.name))
        if side != wanted:
            wrong.append(f"{pin.name} on {side or 'no edge'}, not {wanted}")
    rule = "all north" if level == "partition" else "smp_* west, rdo_* east, the rest north"
    report.check("pin_sides", signal_pins and not wrong,
                 f"{len(signal_pins) - len(wrong)} of {len(signal_pins)} signal pins as planned ({rule})"
                 + (f"; {wrong[0]}" if wrong else ""))

    # MACROS
    middle = (die[0] + die[2]) / 2
    wrong = []
    for sram in srams:
        side = pin_side(macros[sram.master], sram.orient)
        if level == "partition":
            x1, _, x2, _ = box(sram)
            wanted = "east" if (x1 + x2) / 2 < middle else "west"
            if sram.orient not in ("W", "E", "FW", "FE"):
                wrong.append(f"{sram.name} is {sram.orient}, not turned by 90 degrees")
        else:
            wanted = "south"
        if side != wanted:
            wrong.append(f"{sram.name} ({sram.orient}) has its pins {side or 'on no edge'}, not {wanted}")
    facing = "turned by 90 degrees, pins facing the centre" if level == "partition" else "pins facing south"
    report.check("sram_orientation", srams and not wrong,
                 f"{len(srams)} SRAMs, {facing}" + (f"; {wrong[0]}" if wrong else ""))

    if level == "top":
        partitions.sort(key=lambda c: c.x)
        boxes = [box(p) for p in partitions]
        south = [b[1] - die[1] for b in boxes]
        channels = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
        report.check("partitions_south", len(partitions) == 4 and max(south) - min(south) < 1e-3
                     and max(south) <= LARGEST_CHANNEL_UM,
                     f"{len(partitions)} partitions, south edges {min(south):.2f} to {max(south):.2f} um "
                     f"above the die's (at most {LARGEST_CHANNEL_UM:g})")
        report.check("channels", channels and 0 < min(channels) and max(channels) <= LARGEST_CHANNEL_UM,
                     "channels " + ", ".join(f"{c:.2f}" for c in channels) + f" um (at most {LARGEST_CHANNEL_UM:g})")
        block = macros[PARTITION_MASTER]
        report.check("partition_view", abs(block.height - PARTITION_ASPECT * block.width) <= OUTLINE_STEP_UM,
                     f"partition view {block.width:.2f} x {block.height:.2f} um")
        wrong = [p.name for p in partitions if pin_side(block, p.orient) != "north"]
        report.check("partition_pins", not wrong, "partition pins face north, into the logic band"
                     + (f"; not {wrong[0]}" if wrong else ""))

    # ROUTING LAYERS
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    report.check("signal_layer_setting", settings["MAX_ROUTING_LAYER"] == top_layer,
                 f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']} (target {top_layer})")
    high = [p.name for p in signal_pins if any(layer_rank(layers, l) > layer_rank(layers, top_layer) for l in p.layers)]
    report.check("signal_pin_layers", not high, f"signal pins on {top_layer} or below"
                 + (f"; {high[0]} is above" if high else ""))
    for net in ("VDD", "VSS"):
        used = [l for l in special.get(net, ()) if l in layers]
        highest = max(used, key=lambda l: layers.index(l)) if used else None
        pin_layers = sorted({l for p in pins if p.net == net for l in p.layers})
        report.check(f"supply_layer_{net}", highest == supply_layer and pin_layers == [supply_layer],
                     f"grid up to {highest}, pins on {', '.join(pin_layers) or 'nothing'} (target {supply_layer})")

    # SUPPLY TAPS
    # Each tap must be reached from its die edge by a straight strap of its
    # own width, which must keep clear of the other rail.
    if level == "top":
        ports, shapes = read_supply_geometry(def_path, TAP_LAYER)
        for net, other in (("VDD", "VSS"), ("VSS", "VDD")):
            faults, counts = [], {"north": 0, "south": 0}
            blocking = shapes.get(other, []) + ports.get(other, [])
            for x1, y1, x2, y2 in ports.get(net, []):
                side = "north" if die[3] - y2 < y1 - die[1] else "south"
                counts[side] += 1
                strap = (x1 - TAP_SPACING_UM, y2, x2 + TAP_SPACING_UM, die[3]) if side == "north" else \
                        (x1 - TAP_SPACING_UM, die[1], x2 + TAP_SPACING_UM, y1)
                crossed = [b for b in blocking if overlaps(strap, b)]
                if crossed:
                    faults.append(f"the tap at x {(x1 + x2) / 2:.1f} um, {die[3] - y2 if side == 'north' else y1 - die[1]:.2f} um "
                                  f"inside the {side} edge, is cut off by {other} at y {crossed[0][1]:.2f} to {crossed[0][3]:.2f} um")
            report.check(f"supply_taps_{net}",
                         counts == {"north": TAPS_PER_EDGE, "south": TAPS_PER_EDGE} and not faults,
                         f"{counts['north']} taps on the north edge and {counts['south']} on the south on {TAP_LAYER} "
                         f"(target {TAPS_PER_EDGE} each), {len(faults)} cut off from their edge "
                         f"with {TAP_SPACING_UM:g} um of spacing" + (f"; {faults[0]}" if faults else ""))

    # NAMES
    # A Verilog netlist cannot give a net and a cell one name.
    shared = sorted(set(nets) & {c.name for c in components})
    report.check("net_names", not shared, f"{len(shared)} nets named as a cell" + (f", such as {shared[0]}" if shared else ""))

    # SCAN
    flops = [c for c in cells if re.match(FLOP_PATTERN, c.master) and not re.match(RETIMING_NAME, c.name)]
    plain = [c for c in flops if not re.match(SCAN_FLOP_PATTERN, c.master)]
    report.check("scan_flops", flops and not plain,
                 f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops" + (f"; not {plain[0].name}" if plain else ""))

    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin.replace("\\", ""))] = net
    # The placer's repair buffers scan_en with buffers and inverter pairs.
    polarity = {pin_net.get(("PIN", "scan_en")): True}
    repeaters = [(c.name, "X", False) for c in cells if re.match(BUFFER_PATTERN, c.master)]
    repeaters += [(c.name, "Y", True) for c in cells if re.match(INVERTER_PATTERN, c.master)]
    grown = True
    while grown:
        grown = False
        for name, output, inverting in repeaters:
            source, sink = pin_net.get((name, "A")), pin_net.get((name, output))
            if source in polarity and sink is not None and sink not in polarity:
                polarity[sink] = polarity[source] != inverting
                grown = True
    enable = {net for net, positive in polarity.items() if positive and net is not None}
    scan = [c for c in flops if c not in plain]
    free = [c.name for c in scan if pin_net.get((c.name, "SCE")) not in enable]
    report.check("scan_enable", enable and not free,
                 f"{len(scan) - len(free)} of {len(scan)} scan enables on scan_en" + (f"; not {free[0]}" if free else ""))
    ties = {c.name for c in cells if re.match(TIE_PATTERN, c.master)}
    tied = {net for net, terms in nets.items() if any(inst in ties for inst, _ in terms)}
    unstitched = [c for c in scan if pin_net.get((c.name, "SCD")) in (None, *tied)]
    report.info("scan_unstitched", f"{len(unstitched)} of {len(scan)} scan flops have no scan input")

    # CHAINS
    # Each chain is traced from its scan_in port, through repair buffers,
    # inverters and delay cells, from scan input to output, until it reaches
    # a scan_out port.
    # It passes a lockup latch or a retiming flop from D to Q, and a
    # partition from its scan_in[j] pin to its scan_out[j] pin.
    masters = {c.name: c.master for c in cells}
    scan_names = {c.name for c in scan}
    lockups = {c.name for c in cells if re.match(LOCKUP_NAME, c.name)}
    retimers = {c.name for c in cells if re.match(RETIMING_NAME, c.name)}
    partition_names = {c.name for c in partitions}
    outputs = [(BUFFER_PATTERN, "X"), (INVERTER_PATTERN, "Y"), (DELAY_PATTERN, "X")]

    def stops(net):
        found, seen, queue = [], {net}, [net]
        while queue:
            for inst, pin in nets.get(queue.pop(), ()):
                pin = pin.replace("\\", "")
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SCD" and inst in scan_names:
                    found.append(("flop", inst))
                elif pin == "D" and inst in lockups | retimers:
                    found.append(("lockup" if inst in lockups else "retime", inst))
                elif inst in partition_names and re.match(r"scan_in\[\d+\]$", pin):
                    found.append(("partition", f"{inst}/{pin}"))
                elif pin == "A":
                    for pattern, output in outputs:
                        after = pin_net.get((inst, output))
                        if re.match(pattern, masters.get(inst, "")) and after and after not in seen:
                            seen.add(after)
                            queue.append(after)
        return found

    def output_net(kind, name):
        if kind == "partition":
            inst, pin = name.split("/")
            return pin_net.get((inst, "scan_out" + pin[len("scan_in"):]))
        return pin_net.get((name, "Q"))

    chains, faults, on_chain = [], [], {}
    for port in sorted((p.name for p in pins if re.match(r"scan_in\[\d+\]$", p.name)), key=lambda n: int(n[8:-1])):
        net, path = pin_net.get(("PIN", port)), []
        while net is not None:
            found = stops(net)
            if len(found) != 1:
                if path or len(found) > 1:
                    faults.append(f"{port} branches or stops after {len(path)} stages")
                break
            kind, name = found[0]
            if kind == "PIN":
                chains.append((port, name, path))
                if name != "scan_out" + port[7:]:
                    faults.append(f"{port} ends at {name}")
                break
            if name in on_chain:
                faults.append(f"{name} is on {on_chain[name]} and {port}")
                break
            on_chain[name] = port
            path.append((kind, name))
            net = output_net(kind, name)
            if net is None:
                faults.append(f"{port} stops at {name}, whose scan output is open")
    on_flops = [name for name in on_chain if name in scan_names]
    missing = len(scan) - len(on_flops)
    if missing:
        faults.append(f"{missing} scan flops on no chain")
    lengths = ", ".join(" ".join(name.split("/")[0] for kind, name in path if kind == "partition")
                        or str(sum(kind == "flop" for kind, _ in path)) for _, _, path in chains)
    report.check("scan_chains", chains and not faults,
                 f"{len(on_flops)} of {len(scan)} scan flops on {len(chains)} chains ({lengths})"
                 + (f"; {faults[0]}" if faults else ""))
    long_chains = [(port, sum(kind == "flop" for kind, _ in path)) for port, _, path in chains]
    long_chains = [(port, count) for port, count in long_chains if count > max_chain_flops]
    report.check("scan_chain_length", chains and not long_chains,
                 f"no chain holds more than {max_chain_flops} flip-flops"
                 + (f"; {long_chains[0][0]} holds {long_chains[0][1]}" if long_chains else ""))
    first_stages = []
    for port, _, path in chains:
        ends = [name for kind, name in path if kind != "retime"][-1:]
        if ends and ends[0] in scan_names and re.search(SYNCHRONIZER_FIRST_STAGE, ends[0]):
            first_stages.append(f"{port} ends on {ends[0]}")
    report.check("scan_chain_ends", chains and not first_stages,
                 "no chain ends on the first stage of a synchronizer" + (f"; {first_stages[0]}" if first_stages else ""))

    if level == "top":
        check_scan_ends(chains, components, pins, pin_net, nets, ties, box, report)


def chain_group(port):
    """Stagger group of chain k: 4j to 4j+3 run through partition j, 16+j through the top's group j."""
    index = int(port[8:-1])
    return index // 4 if index < 16 else index - 16


def check_scan_ends(chains, components, pins, pin_net, nets, ties, box, report):
    by_name = {c.name: c for c in components}
    pin_at = {p.name: (p.x, p.y) for p in pins}
    clock = pin_net.get(("PIN", LOCKUP_CLOCK))
    tied_high = {net for net, terms in nets.items() if any(inst in ties and re.match(TIE_HIGH_PATTERN, by_name[inst].master)
                                                           for inst, _ in terms if inst in by_name)}
    faults, latches, far = [], 0, []
    for port, out_port, path in chains:
        kinds = [kind for kind, _ in path]
        delayed = chain_group(port) > 0
        if not delayed:
            if "lockup" in kinds or "retime" in kinds:
                faults.append(f"{port} of group 0 has a lockup latch or retiming flop")
            continue
        if not path or kinds[0] != "lockup" or kinds[-1] != "retime" or kinds.count("lockup") != 1 \
                or kinds.count("retime") != 1:
            faults.append(f"{port} of group {chain_group(port)} does not run from a lockup latch to a retiming flop")
            continue
        latch, flop = path[0][1], path[-1][1]
        if not re.match(LOCKUP_MASTER, by_name[latch].master):
            faults.append(f"{latch} is a {by_name[latch].master}, not a negative-level latch")
        for name, clock_pin in ((latch, "GATE_N"), (flop, "CLK")):
            if pin_net.get((name, clock_pin)) != clock:
                faults.append(f"{name}/{clock_pin} is not on {LOCKUP_CLOCK}")
            if pin_net.get((name, "RESET_B")) not in tied_high:
                faults.append(f"{name}/RESET_B is not tied high")
        for name, scan_pin in ((latch, port), (flop, out_port)):
            x1, y1, x2, y2 = box(by_name[name])
            x, y = pin_at[scan_pin]
            distance = abs((x1 + x2) / 2 - x) + abs((y1 + y2) / 2 - y)
            far.append(distance)
            if distance > SCAN_END_DISTANCE_UM:
                faults.append(f"{name} is {distance:.0f} um from {scan_pin}")
        latches += 1
    report.check("scan_lockups", latches and not faults,
                 f"{latches} chains of groups 1 to 3 run from a lockup latch to a retiming flop on {LOCKUP_CLOCK}, "
                 f"at most {max(far, default=0):.0f} um from their scan pins (limit {SCAN_END_DISTANCE_UM:g})"
                 + (f"; {faults[0]}" if faults else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan.")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the level's flow variables, as NAME: value lines")
    parser.add_argument("--limits", required=True, help="the level's sign-off limits (TOML)")
    parser.add_argument("--max-chain-flops", type=int, default=SCAN_CHAIN_MAX_FLOPS,
                        help="longest chain allowed; lowered only by the self-test")
    args = parser.parse_args()

    report = Report(args.level)
    try:
        settings = read_settings(args.settings)
        with open(args.limits, "rb") as stream:
            limits = tomllib.load(stream)
        check_level(args.level, args.def_path, settings, limits, report, args.max_chain_flops)
    except (OSError, KeyError, ValueError, AttributeError, tomllib.TOMLDecodeError) as error:
        report.check("run", False, f"the check could not run: {error!r}")
    print(f"{report.level}: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
