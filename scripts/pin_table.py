#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

EDGES = ["north", "east", "south", "west"]
# DEF orientations as maps of a pin's own offsets (dx, dy)
ORIENTATIONS = {
    "N": lambda dx, dy: (dx, dy),
    "S": lambda dx, dy: (-dx, -dy),
    "W": lambda dx, dy: (-dy, dx),
    "E": lambda dx, dy: (dy, -dx),
    "FN": lambda dx, dy: (-dx, dy),
    "FS": lambda dx, dy: (dx, -dy),
    "FW": lambda dx, dy: (dy, dx),
    "FE": lambda dx, dy: (-dy, -dx),
}


class LayoutError(Exception):
    pass


class Pin:
    def __init__(self, name, direction, use):
        self.name = name
        self.direction = direction
        self.use = use
        self.shapes = []        # (layer, x1, y1, x2, y2) in um

    @property
    def supply(self):
        return self.use in ("POWER", "GROUND")


# DEF

def def_statements(text, section):
    match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END {section}\b", text, re.S | re.M)
    if match is None:
        raise LayoutError(f"no {section} section")
    statements = [item.strip() for item in match.group(2).split(";") if item.strip()]
    if len(statements) != int(match.group(1)):
        raise LayoutError(f"{section} announces {match.group(1)} entries and holds {len(statements)}")
    return statements


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if units is None:
        raise LayoutError("no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    design = re.search(r"^DESIGN (\S+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if design is None or die is None:
        raise LayoutError("no DESIGN line, or a DIEAREA that is not one rectangle")
    outline = tuple(int(value) / scale for value in die.groups())

    pins = []
    for statement in def_statements(text, "PINS"):
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$", statement, re.S)
        if head is None:
            raise LayoutError(f"unparsed pin: {statement[:80]}")
        body = head.group(2)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", body)
        use = re.search(r"\+\s+USE\s+(\S+)", body)
        pin = Pin(head.group(1), direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")

        # A port is its layer rectangles and the one placement after them.
        ports = re.split(r"\+\s+PORT\b", body)[1:] or [body]
        for port in ports:
            rectangles = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\S+\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                    r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            placement = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not rectangles or placement is None:
                raise LayoutError(f"pin {pin.name} has a port without a layer rectangle or a placement")
            if re.search(r"\+\s+(POLYGON|VIA)\b", port):
                raise LayoutError(f"pin {pin.name} has a polygon or via shape, which is not read")
            x, y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
            if orientation not in ORIENTATIONS:
                raise LayoutError(f"pin {pin.name} has the orientation {orientation}")
            for layer, *corners in rectangles:
                corners = [int(value) for value in corners]
                ax, ay = ORIENTATIONS[orientation](corners[0], corners[1])
                bx, by = ORIENTATIONS[orientation](corners[2], corners[3])
                pin.shapes.append((layer, (x + min(ax, bx)) / scale, (y + min(ay, by)) / scale,
                                   (x + max(ax, bx)) / scale, (y + max(ay, by)) / scale))
        pins.append(pin)
    return design.group(1), outline, pins, {}


# LEF

def read_lef(path, macro):
    lines = [line.split("#", 1)[0].strip() for line in open(path)]
    lines = [line for line in lines if line]
    try:
        start = lines.index(f"MACRO {macro}")
        end = lines.index(f"END {macro}", start)
    except ValueError:
        raise LayoutError(f"no MACRO {macro}")
    size, pins, obstructions = None, [], {}
    pin, layer, in_port, in_obstruction = None, None, False, False
    for line in lines[start + 1:end]:
        words = line.rstrip(";").split()
        if words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LayoutError(f"unparsed line: {line}")
            size = (0.0, 0.0, float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = Pin(words[1], "", "SIGNAL")
        elif pin is not None and words[0] == "END" and words[1:] == [pin.name]:
            if not pin.shapes:
                raise LayoutError(f"pin {pin.name} has no rectangle")
            pins.append(pin)
            pin = None
        elif words[0] == "OBS":
            in_obstruction, layer = True, None
        elif words[0] == "PORT":
            in_port, layer = True, None
        elif words == ["END"]:
            in_port = in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise LayoutError(f"unparsed line: {line}")
            box = tuple(float(value) for value in words[1:])
            if pin is not None and in_port:
                pin.shapes.append((layer, *box))
            elif in_obstruction:
                obstructions.setdefault(layer, []).append(box)
            else:
                raise LayoutError(f"rectangle outside a port or obstruction: {line}")
        elif words[0] in ("POLYGON", "VIA"):
            raise LayoutError(f"{words[0]} shapes are not read: {line}")
        elif pin is not None and words[0] == "DIRECTION":
            pin.direction = words[1]
        elif pin is not None and words[0] == "USE":
            pin.use = words[1]
        elif words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SHAPE") or words[0].startswith("ANTENNA"):
            continue
        else:
            raise LayoutError(f"unparsed line: {line}")
    if size is None:
        raise LayoutError(f"MACRO {macro} has no SIZE")
    if pin is not None:
        raise LayoutError(f"pin {pin.name} is not closed")
    return macro, size, pins, obstructions


# GEOMETRY

def edges_touched(box, outline):
    _, x1, y1, x2, y2 = box
    left, bottom, right, top = outline
    touched = []
    if y2 >= top - 1e-6:
        touched.append("north")
    if x2 >= right - 1e-6:
        touched.append("east")
    if y1 <= bottom + 1e-6:
        touched.append("south")
    if x1 <= left + 1e-6:
        touched.append("west")
    return touched


def nearest_edge(box, outline):
    _, x1, y1, x2, y2 = box
    left, bottom, right, top = outline
    gaps = {"north": top - y2, "east": right - x2, "south": y1 - bottom, "west": x1 - left}
    edge = min(gaps, key=gaps.get)
    return edge, gaps[edge]


def along(edge, box):
    _, x1, y1, x2, y2 = box
    return (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2


def drop_covered(shapes):
    """Leaves out rectangles that lie inside another of the same layer."""
    kept = []
    for shape in shapes:
        layer, x1, y1, x2, y2 = shape
        inside = any(other is not shape and other[0] == layer and other[1] <= x1 and other[2] <= y1
                     and other[3] >= x2 and other[4] >= y2 and other[1:] != shape[1:] for other in shapes)
        if not inside and shape not in kept:
            kept.append(shape)
    return kept


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_list(bits):
    bits = sorted(bits, reverse=True)
    runs, start = [], 0
    for index in range(1, len(bits) + 1):
        if index == len(bits) or bits[index] != bits[index - 1] - 1:
            high, low = bits[start], bits[index - 1]
            runs.append(f"{high}:{low}" if high != low else f"{high}")
            start = index
    return ",".join(runs)


# TABLES

def number(value):
    return f"{value:,.2f}"


def signal_rows(pins, outline, gap):
    placed = {}
    for pin in pins:
        if pin.supply:
            continue
        shapes = drop_covered(pin.shapes)
        layers = sorted({shape[0] for shape in shapes})
        touched = sorted({edge for shape in shapes for edge in edges_touched(shape, outline)})
        if len(touched) != 1:
            raise LayoutError(f"pin {pin.name} touches {len(touched)} edges ({', '.join(touched) or 'none'})")
        edge = touched[0]
        base, bit = split_name(pin.name)
        key = (edge, base, pin.direction, "/".join(layers))
        position = sum(along(edge, shape) for shape in shapes) / len(shapes)
        size = shapes[0][3] - shapes[0][1], shapes[0][4] - shapes[0][2]
        placed.setdefault(key, []).append((position, bit, size))

    rows = []
    for (edge, base, direction, layers), members in placed.items():
        members.sort()
        cluster = [members[0]]
        for member in members[1:] + [None]:
            if member is not None and member[0] - cluster[-1][0] <= gap:
                cluster.append(member)
                continue
            bits = [bit for _, bit, _ in cluster if bit is not None]
            name = f"{base}[{bit_list(bits)}]" if bits else base
            sizes = sorted({f"{number(width)} x {number(height)}" for _, _, (width, height) in cluster})
            rows.append((EDGES.index(edge), cluster[0][0], edge, name, direction.lower(), layers,
                         cluster[0][0], cluster[-1][0], len(cluster), ", ".join(sizes)))
            cluster = [member]
    rows.sort()
    return [row[2:] for row in rows]


def supply_rows(pins, outline):
    rows = []
    for pin in pins:
        if not pin.supply:
            continue
        for layer in sorted({shape[0] for shape in pin.shapes}):
            shapes = [shape for shape in drop_covered(pin.shapes) if shape[0] == layer]
            groups = {}
            for shape in shapes:
                touched = edges_touched(shape, outline)
                edge, distance = nearest_edge(shape, outline)
                place = " and ".join(touched) if touched else f"{edge}, {number(distance)} um in"
                size = f"{number(shape[3] - shape[1])} x {number(shape[4] - shape[2])}"
                centre = ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
                groups.setdefault((place, size), []).append(centre)
            for (place, size), centres in sorted(groups.items()):
                centres.sort()
                if place == "north and south":
                    where = "x " + ", ".join(f"{x:,.2f}" for x, _ in centres)
                elif place == "east and west":
                    where = "y " + ", ".join(f"{y:,.2f}" for _, y in sorted(centres, key=lambda centre: centre[1]))
                elif len({y for _, y in centres}) == 1:
                    where = "x " + ", ".join(f"{x:,.2f}" for x, _ in centres) + f" at y {centres[0][1]:,.2f}"
                else:
                    where = ", ".join(f"({x:,.2f}, {y:,.2f})" for x, y in centres)
                rows.append((pin.name, layer, place, size, len(centres), where))
    return rows


def obstruction_rows(obstructions, outline):
    rows = []
    for layer, boxes in obstructions.items():
        whole = any(abs(box[0] - outline[0]) < 1e-6 and abs(box[1] - outline[1]) < 1e-6
                    and abs(box[2] - outline[2]) < 1e-6 and abs(box[3] - outline[3]) < 1e-6 for box in boxes)
        if whole:
            rows.append((layer, "the whole outline"))
        else:
            rows.append((layer, "; ".join(f"{x1:,.2f} {y1:,.2f} to {x2:,.2f} {y2:,.2f}" for x1, y1, x2, y2 in boxes)))
    return rows


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Pin, supply and obstruction tables of a layout, as a "
                                                 "reStructuredText include")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", metavar="DEF", help="a placed or routed DEF")
    source.add_argument("--lef", metavar="LEF", help="an abstract LEF; --macro names the block")
    parser.add_argument("--macro", help="the MACRO to read from --lef")
    parser.add_argument("--run", default="", help="the run or commit that made the layout, for the captions")
    parser.add_argument("--gap", type=float, default=20.0,
                        help="pins of one bus further apart than this (um) go into separate rows")
    parser.add_argument("--out", required=True, help="the .rst file to write")
    args = parser.parse_args()

    path = args.def_file or args.lef
    try:
        if args.def_file:
            name, outline, pins, obstructions = read_def(path)
        else:
            if not args.macro:
                raise LayoutError("--lef needs --macro")
            name, outline, pins, obstructions = read_lef(path, args.macro)
        signals = signal_rows(pins, outline, args.gap)
        supplies = supply_rows(pins, outline)
        if not signals or not supplies:
            raise LayoutError(f"{len(signals)} signal rows and {len(supplies)} supply rows")
    except (OSError, LayoutError) as error:
        print(f"FAIL pin_table: {path}: {error}", file=sys.stderr)
        return 1

    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()[:12]
    run = f", {args.run}" if args.run else ""
    width = outline[2] - outline[0]
    height = outline[3] - outline[1]
    lines = [f".. Generated by scripts/pin_table.py from {os.path.basename(path)} (sha256 {digest}{run}).",
             "   Regenerate it rather than editing it.", ""]
    signal_count = sum(row[6] for row in signals)
    lines += list_table(f"Signal pins of {name}, {signal_count} in all, on the {number(width)} x {number(height)} um "
                        f"outline{run}",
                        ["Edge", "Ports", "Dir", "Layer", "From (um)", "To (um)", "Pins", "Shape (um)"],
                        [(edge, f"``{port}``", direction, layer, number(start), number(end), count, size)
                         for edge, port, direction, layer, start, end, count, size in signals],
                        [8, 26, 6, 8, 11, 11, 6, 12])
    lines += ["Positions are pin centres, along the edge from the west (north and south edges) or from the",
              "south (east and west edges).", ""]
    lines += list_table(f"Supply pins of {name}{run}",
                        ["Net", "Layer", "Edge", "Shape (um)", "Pins", "Centres (um)"],
                        [(net, layer, place, size, count, where) for net, layer, place, size, count, where in supplies],
                        [8, 10, 16, 12, 6, 48])
    if obstructions:
        lines += list_table(f"Obstructions of {name}{run}", ["Layer", "Obstructed"],
                            obstruction_rows(obstructions, outline), [20, 80])
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"pin_table: {name}, {signal_count} signal pins in {len(signals)} rows, {len(supplies)} supply rows, "
          f"{len(obstructions)} obstructed layers, to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
