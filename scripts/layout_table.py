import re
from dataclasses import dataclass

# Fill and decap cells hold no logic and are left out of the cell area.
FILLER_PATTERN = r"sg13g2_(fill|decap)_"


@dataclass
class Instance:
    name: str
    master: str
    kind: str               # master type: CORE, CORE_SPACER, BLOCK and so on
    source: str             # NETLIST, TIMING, DIST or NONE
    status: str
    box: tuple              # x1, y1, x2, y2 in um
    halo: tuple             # left, bottom, right, top margins in um

    @property
    def area(self):
        x1, y1, x2, y2 = self.box
        return (x2 - x1) * (y2 - y1)

    @property
    def block(self):
        return self.kind == "BLOCK"

    @property
    def filler(self):
        return self.kind == "CORE_SPACER" or re.match(FILLER_PATTERN, self.master) is not None

    @property
    def standard_cell(self):
        return not self.block and not self.filler


@dataclass
class Layout:
    path: str
    design: str
    stage: str              # file name of the database, such as 6_final.odb
    die: tuple
    core: tuple
    instances: list

    def standard_cells(self):
        return [inst for inst in self.instances if inst.standard_cell]

    def cell_area(self):
        return sum(inst.area for inst in self.standard_cells())


def read_layout(path):
    """Reads the table that scripts/layout_cells.tcl writes; raises ValueError on any fault."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is cut short (no end line)")
    design, stage, die, core, instances = None, None, None, None, []
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            if fields[0] == "design" and len(fields) == 2:
                design = fields[1]
            elif fields[0] == "layout" and len(fields) == 2:
                stage = fields[1]
            elif fields[0] in ("die", "core") and len(fields) == 5:
                box = tuple(float(value) for value in fields[1:])
                if box[2] <= box[0] or box[3] <= box[1]:
                    raise ValueError
                if fields[0] == "die":
                    die = box
                else:
                    core = box
            elif fields[0] == "inst" and len(fields) == 14:
                instances.append(Instance(fields[1], fields[2], fields[3], fields[4], fields[5],
                                          tuple(float(value) for value in fields[6:10]),
                                          tuple(float(value) for value in fields[10:14])))
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: unreadable line: {line[:80]}")
    if design is None or stage is None or die is None or core is None:
        raise ValueError(f"{path} lacks the design, layout, die or core line")
    if not instances:
        raise ValueError(f"{path} lists no instance")
    return Layout(path, design, stage, die, core, instances)
