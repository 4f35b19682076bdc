#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from pathlib import Path

from check_hold_area import hold_cells
from layout_table import read_layout

TEST_MODES = {"capture", "shift"}
PATH_FIELDS = 20


class TableError(Exception):
    pass


# HOLD CELL LIST
# The timer reads it, and the tables take the areas from it.
def write_cells(args):
    try:
        final = read_layout(args.final)
        placed = read_layout(args.placed)
        if final.design != args.level or placed.design != args.level:
            raise ValueError(f"tables are of {final.design} and {placed.design}, not {args.level}")
    except ValueError as error:
        print(f"FAIL {args.level}: {error}")
        return 1
    cells = hold_cells(final, placed)

    # The stage that inserted each cell: the first of the given layouts that
    # holds it, or the rest label for cells added after them all
    stages = []
    for name, path in args.stage or []:
        try:
            layout = read_layout(path)
        except ValueError as error:
            print(f"FAIL {args.level}: {error}")
            return 1
        stages.append((name, {inst.name for inst in layout.instances}))
    with open(args.out, "w") as stream:
        stream.write(f"level\t{args.level}\t{final.cell_area():.3f}\t{final.stage}\n")
        for inst in cells:
            stage = next((name for name, names in stages if inst.name in names), args.rest)
            stream.write(f"cell\t{inst.name}\t{inst.master}\t{inst.area:.3f}\t{stage}\n")
        stream.write("end\n")
    print(f"{args.level}: {len(cells)} hold cells listed in {args.out}")
    return 0


@dataclass
class CellList:
    level: str
    cell_area: float
    stage: str
    cells: dict             # name: (master, area, stage of insertion)


def read_cells(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "end" or not lines[0].startswith("level\t"):
        raise TableError(f"{path} is cut short or has no level line")
    try:
        _, level, cell_area, stage = lines[0].split("\t")
        cells = {}
        for line in lines[1:-1]:
            kind, name, master, area, inserted = line.split("\t")
            if kind != "cell":
                raise ValueError
            cells[name] = (master, float(area), inserted)
        return CellList(level, float(cell_area), stage, cells)
    except ValueError:
        raise TableError(f"{path}: unreadable line")


# SESSION TABLES
@dataclass
class TimingPath:
    chain: str
    endpoint: str
    endpoint_cell: str
    role: str
    startpoint: str
    startpoint_cell: str
    launch_clock: str
    capture_clock: str
    slack: float
    chain_delay: float
    launch: float
    capture: float
    crpr: float
    common_pin: str
    launch_noncommon: float
    capture_noncommon: float
    launch_path_group: str
    capture_path_group: str
    other_startpoints: str
    session: str = ""

    @property
    def without(self):
        return self.slack - self.chain_delay


@dataclass
class Session:
    mode: str
    corner: str
    chains: dict = field(default_factory=dict)      # chain: (driver, members)
    paths: list = field(default_factory=list)
    open_chains: set = field(default_factory=set)
    groups: dict = field(default_factory=dict)      # instance: group
    seconds: float = 0.0
    peak_mb: str = "-"
    zeroed: tuple = None                            # endpoints failing with every hold cell at zero delay, worst slack

    @property
    def name(self):
        return f"{self.mode}/{self.corner}"


def read_session(path, level, mode, corner):
    if not path.exists():
        raise TableError(f"{level} {mode} {corner}: no table {path.name} (see {path.with_suffix('.log')})")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise TableError(f"{level} {mode} {corner}: {path.name} is cut short (no end line)")
    if lines[0].split("\t") != ["session", level, mode, corner]:
        raise TableError(f"{level} {mode} {corner}: {path.name} is of another session: {lines[0]}")
    session = Session(mode, corner)
    summary = None
    for number, line in enumerate(lines[1:-1], 2):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind == "chain" and len(fields) == 4:
                session.chains[fields[1]] = (fields[2], fields[3].split(","))
            elif kind == "open" and len(fields) == 2:
                session.open_chains.add(fields[1])
            elif kind == "path" and len(fields) == PATH_FIELDS:
                values = fields[1:]
                for index in (8, 9, 10, 11, 12, 14, 15):
                    values[index] = float(values[index])
                session.paths.append(TimingPath(*values, session=session.name))
            elif kind == "group" and len(fields) == 4:
                if fields[3] != "-" and not fields[3].isdigit():
                    raise ValueError
                session.groups.setdefault(fields[1], fields[3])
            elif kind == "chains" and len(fields) == 4:
                summary = tuple(int(value) for value in fields[1:])
            elif kind == "zeroed" and len(fields) == 3:
                session.zeroed = (int(fields[1]), fields[2] if fields[2] == "-" else f"{float(fields[2]):.3f}")
            elif kind == "seconds" and len(fields) == 3:
                session.seconds = float(fields[1])
                session.peak_mb = fields[2]
            else:
                raise ValueError
        except (ValueError, TypeError):
            raise TableError(f"{level} {mode} {corner}: {path.name}:{number}: unparsed line: {line[:100]}")
    if summary is None or session.zeroed is None:
        raise TableError(f"{level} {mode} {corner}: {path.name} has no chain count or zero-delay figure")
    if summary != (len(session.chains), sum(len(members) for _, members in session.chains.values()),
                   len(session.paths)):
        raise TableError(f"{level} {mode} {corner}: {path.name} counts {summary}, not what it lists")
    unknown = {p.chain for p in session.paths} | session.open_chains
    unknown -= set(session.chains)
    if unknown:
        raise TableError(f"{level} {mode} {corner}: paths of unlisted chains {sorted(unknown)[:3]}")
    return session


def read_derates(folder):
    early, late = set(), set()
    for path in sorted(Path(folder).glob("*")):
        if path.suffix not in (".sdc", ".tcl"):
            continue
        for line in path.read_text().splitlines():
            found = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
            if found:
                (early if found.group(1) == "early" else late).add(float(found.group(2)))
    if len(early) != 1 or len(late) != 1:
        raise TableError(f"{folder}: expected one early and one late derate, found {sorted(early)} and {sorted(late)}")
    return early.pop(), late.pop()


# NAMES
def base_name(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def split_pin(pin, cell):
    """Instance and pin of a cell pin, or the port itself."""
    if cell == "port":
        return pin, ""
    instance, _, pin_name = pin.rpartition("/")
    return instance, pin_name


def unit_of(instance, cell):
    """Instance path prefix: the block instance at the top, else the module path of at most three levels."""
    if cell == "port":
        return "port " + base_name(instance)
    block, _, inner = instance.rpartition("/")
    if block:
        return block
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", instance)
    modules = [re.sub(r"^(g_\w+)\[\d+\]$", r"\1[*]", part) for part in parts[:-1]]
    return ".".join(modules[:3]) if modules else "(top)"


def register_of(instance, cell):
    if cell == "port":
        return base_name(instance)
    return base_name(re.findall(r"(?:[^.\[/]|\[[^\]]*\])+", instance)[-1])


def endpoint_kind(path):
    instance, pin = split_pin(path.endpoint, path.endpoint_cell)
    cell = path.endpoint_cell
    pin = base_name(pin)
    if cell == "port":
        return "output port"
    if cell.startswith("RM_IHPSG13"):
        return f"SRAM {pin}"
    if re.match(r"sg13g2_dl", cell):
        return f"latch {pin}"
    if re.match(r"sg13g2_slgcp", cell):
        return f"clock gate {pin}"
    if re.match(r"sg13g2_s?df", cell):
        return f"flop {pin}"
    return f"{cell} {pin}"


def category(path, start_group, end_group, top):
    kind = endpoint_kind(path)
    if kind.startswith("SRAM"):
        return "SRAM input"
    if path.startpoint_cell == "port":
        return "input port"
    if path.endpoint_cell == "port":
        return "output port"
    if path.role == "removal":
        return "reset removal"
    if kind.endswith(" SCD"):
        return "scan chain (SCD)"
    if top and start_group != end_group:
        return "between groups"
    return "within a group"


# CHAINS
@dataclass
class Chain:
    name: str
    driver: str
    cells: list
    area: float
    paths: list = field(default_factory=list)
    worst: dict = field(default_factory=dict)       # session: worst path without the chain
    binding: TimingPath = None

    def fails(self):
        return sorted(session for session, path in self.worst.items() if path.without < 0)


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else float("nan")


def pessimism(path, derates):
    early, late = derates
    return path.launch_noncommon * (1 - early) / early + path.capture_noncommon * (late - 1) / late


@dataclass
class Level:
    name: str
    cells: CellList
    sessions: list
    chains: dict
    derates: tuple
    groups: dict
    top: bool
    out: Path

    def group(self, pin, cell):
        if not self.top or cell == "port":
            return "-"
        instance, _ = split_pin(pin, cell)
        return self.groups[instance]

    def pair(self, path):
        """Stagger groups of a register-to-register path, or None."""
        if path.startpoint_cell == "port" or path.endpoint_cell == "port":
            return None
        return self.group(path.startpoint, path.startpoint_cell), self.group(path.endpoint, path.endpoint_cell)

    def key(self, path):
        start_instance, _ = split_pin(path.startpoint, path.startpoint_cell)
        end_instance, _ = split_pin(path.endpoint, path.endpoint_cell)
        return (unit_of(start_instance, path.startpoint_cell), unit_of(end_instance, path.endpoint_cell),
                self.group(path.startpoint, path.startpoint_cell), self.group(path.endpoint, path.endpoint_cell),
                endpoint_kind(path))

    def category(self, path):
        _, _, start_group, end_group, _ = self.key(path)
        return category(path, start_group, end_group, self.top)


def load_level(name, cells_path, folder, constraints, modes, corners, top, out):
    cells = read_cells(cells_path)
    if cells.level != name:
        raise TableError(f"{cells_path} lists the hold cells of {cells.level}, not {name}")
    derates = read_derates(constraints)
    sessions = [read_session(Path(folder) / f"{mode}_{corner}.paths", name, mode, corner)
                for mode in modes for corner in corners]

    # Every session must cover exactly the listed cells, in the same chains.
    listed = set(cells.cells)
    reference = sessions[0].chains
    covered = {member for _, members in reference.values() for member in members}
    if covered != listed:
        missing = sorted(listed - covered)
        extra = sorted(covered - listed)
        raise TableError(f"{name}: the timer's chains cover {len(covered)} of {len(listed)} hold cells"
                         + (f", missing {', '.join(missing[:3])}" if missing else "")
                         + (f", unlisted {', '.join(extra[:3])}" if extra else ""))
    for session in sessions[1:]:
        if session.chains != reference:
            raise TableError(f"{name}: chains of {session.name} differ from those of {sessions[0].name}")

    groups = {}
    if top:
        tables = [session.groups for session in sessions if session.groups]
        if not tables:
            raise TableError(f"{name}: no stagger groups, which only a shift session writes")
        groups = tables[0]
        for table in tables[1:]:
            if table != groups:
                raise TableError(f"{name}: the shift sessions disagree on the stagger groups")

        # A register's group must be known, and where the clock path of a
        # mode passes a group mux, or leaves clk without one, it must agree.
        for session in sessions:
            for path in session.paths:
                for pin, cell, seen in ((path.startpoint, path.startpoint_cell, path.launch_path_group),
                                        (path.endpoint, path.endpoint_cell, path.capture_path_group)):
                    if cell == "port":
                        continue
                    instance, _ = split_pin(pin, cell)
                    if instance not in groups:
                        raise TableError(f"{name} {session.name}: no stagger group for {instance}")
                    seen = seen.rstrip("r")
                    if seen.isdigit() and seen != groups[instance]:
                        raise TableError(f"{name} {session.name}: {instance} is in group {groups[instance]} by its "
                                         f"shift clock, but its clock path here passes group {seen}")

    chains = {}
    for chain, (driver, members) in reference.items():
        chains[chain] = Chain(chain, driver, sorted(members), sum(cells.cells[member][1] for member in members))
    for session in sessions:
        for path in session.paths:
            chain = chains[path.chain]
            chain.paths.append(path)
            if session.name not in chain.worst or path.without < chain.worst[session.name].without:
                chain.worst[session.name] = path
    for chain in chains.values():
        if chain.worst:
            chain.binding = min(chain.worst.values(), key=lambda path: path.without)
    return Level(name, cells, sessions, chains, derates, groups, top, out)


# TABLES
def format_table(header, rows, aligns):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if align == "<" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def cell_count(chains):
    return sum(len(chain.cells) for chain in chains)


def area_of(chains):
    return sum(chain.area for chain in chains)


def session_counts(chains, sessions):
    counts = Counter()
    for chain in chains:
        for name in chain.fails():
            counts[name] += len(chain.cells)
    return ", ".join(f"{name} {counts[name]}" for name in sessions if counts[name]) or "none"


FIGURE_HEADER = ["chains", "cells", "area_um2", "cell_pct", "hold_pct", "launch_ns", "capture_ns", "crpr_ns",
                 "noncommon_ns", "derate_ns", "chain_ns", "median_without_ns", "worst_without_ns",
                 "cells failing without them, by mode/corner"]
FIGURE_ALIGN = [">"] * 13 + ["<"]


def figures(level, chains, session_names):
    binding = [chain.binding for chain in chains if chain.binding]
    area = area_of(chains)
    hold_area = area_of(level.chains.values())
    return [len(chains), cell_count(chains), f"{area:.0f}", f"{100 * area / level.cells.cell_area:.3f}",
            f"{100 * area / hold_area:.1f}",
            f"{median([path.launch for path in binding]):.3f}", f"{median([path.capture for path in binding]):.3f}",
            f"{median([path.crpr for path in binding]):.3f}",
            f"{median([path.launch_noncommon + path.capture_noncommon for path in binding]):.3f}",
            f"{median([pessimism(path, level.derates) for path in binding]):.3f}",
            f"{median([path.chain_delay for path in binding]):.3f}",
            f"{median([path.without for path in binding]):.3f}",
            f"{min([path.without for path in binding], default=float('nan')):.3f}",
            session_counts(chains, session_names)]


def grouped(chains, key):
    groups = defaultdict(list)
    for chain in chains:
        groups[key(chain)].append(chain)
    return sorted(groups.items(), key=lambda item: -area_of(item[1]))


SLACK_BINS = [(float("-inf"), 0.0), (0.0, 0.02), (0.02, 0.05), (0.05, 0.1), (0.1, float("inf"))]


def bin_label(low, high):
    if low == float("-inf"):
        return f"<{high:g}"
    if high == float("inf"):
        return f">={low:g}"
    return f"{low:g}-{high:g}"


def halved_fractions(chain, level, pair):
    """Shares of the chain that half the pair's non-common tree would free.

    needed: each path needs the share of the chain's delay on it that its
    slack without the chain lacks below 0, and the chain is sized for the
    path that needs most. same slack: the worst path keeps the slack that it
    has now, so half its derate on the non-common tree comes off the chain."""
    needs, reduced = [0.0], [0.0]
    for path in chain.paths:
        if path.chain_delay <= 0:
            continue
        deficit = -path.without
        after = deficit
        if level.pair(path) == pair:
            after -= pessimism(path, level.derates) / 2
        needs.append(deficit / path.chain_delay)
        reduced.append(after / path.chain_delay)
    needed = max(0.0, 1 - max(reduced) / max(needs)) if max(needs) > 0 else 0.0
    same = 0.0
    path = chain.binding
    if path is not None and path.chain_delay > 0 and level.pair(path) == pair:
        same = min(1.0, pessimism(path, level.derates) / 2 / path.chain_delay)
    return needed, same


def level_report(level, session_names):
    lines = []
    chains = list(level.chains.values())
    hold_area = area_of(chains)
    lines.append(f"{level.name} ({level.cells.stage}): {cell_count(chains)} hold cells in {len(chains)} chains, "
                 f"{hold_area:.0f} um2, {100 * hold_area / level.cells.cell_area:.2f}% of {level.cells.cell_area:.0f} um2 "
                 f"of cells; derates {level.derates[0]:g} early, {level.derates[1]:g} late")
    seconds = sum(session.seconds for session in level.sessions)
    peak = max((int(session.peak_mb) for session in level.sessions if session.peak_mb.isdigit()), default=0)
    lines.append(f"  {len(level.sessions)} timing sessions, {seconds:.0f} s in all, peak {peak} MB in one")
    lines.append("")

    # Need and stage of insertion
    def need(chain):
        if chain.binding is None:
            return "no checked hold path in any mode"
        return "needed (fails without it somewhere)" if chain.fails() else "not needed (meets hold without it)"
    stages = sorted({level.cells.cells[name][2] for chain in chains for name in chain.cells})
    rows = []
    for label, members in grouped(chains, need):
        counts = Counter(level.cells.cells[name][2] for chain in members for name in chain.cells)
        rows.append([label, len(members), cell_count(members), f"{area_of(members):.0f}",
                     f"{100 * area_of(members) / level.cells.cell_area:.3f}"] + [counts[stage] for stage in stages])
    lines.append(f"{level.name}: chains by need, with their cells by the stage that inserted them")
    lines += format_table(["need", "chains", "cells", "area_um2", "cell_pct"] + [f"cells_{stage}" for stage in stages],
                          rows, ["<"] + [">"] * (4 + len(stages)))
    lines.append("")

    # The estimate against the timer with every hold cell at zero delay
    rows = []
    for session in level.sessions:
        failing = [chain for chain in chains if session.name in chain.fails()]
        rows.append([session.name, len(failing), cell_count(failing), *session.zeroed])
    lines.append(f"{level.name}: chains that fail without their cells, against the endpoints that fail with every hold cell "
                 "at zero delay")
    lines += format_table(["mode/corner", "chains", "cells", "endpoints_at_zero_delay", "worst_ns"], rows,
                          ["<", ">", ">", ">", ">"])
    lines.append("")

    # Slack without the chain, by category
    rows = []
    for name, members in grouped(chains, lambda chain: level.category(chain.binding) if chain.binding else "no checked path"):
        counts = Counter()
        for chain in members:
            for low, high in SLACK_BINS:
                if chain.binding and low <= chain.binding.without < high:
                    counts[(low, high)] += len(chain.cells)
        rows.append([name, cell_count(members)] + [counts[limits] for limits in SLACK_BINS])
    lines.append(f"{level.name}: cells by category and by the worst slack without their chain (ns)")
    lines += format_table(["category", "cells"] + [bin_label(*limits) for limits in SLACK_BINS], rows,
                          ["<"] + [">"] * (1 + len(SLACK_BINS)))
    lines.append("")

    # By category and by class
    rows = [[name] + figures(level, members, session_names)
            for name, members in grouped(chains, lambda chain: level.category(chain.binding) if chain.binding else "no checked path")]
    lines.append(f"{level.name}: hold cells by category of the path that needs them most")
    lines += format_table(["category"] + FIGURE_HEADER, rows, ["<"] + FIGURE_ALIGN)
    lines.append("")
    class_header = ["start_unit", "end_unit", "start_group", "end_group", "endpoint"] + FIGURE_HEADER
    rows = [list(key) + figures(level, members, session_names)
            for key, members in grouped([chain for chain in chains if chain.binding], lambda chain: level.key(chain.binding))]
    lines.append(f"{level.name}: hold cells by class (start unit, end unit, stagger groups, endpoint)")
    lines += format_table(class_header, rows, ["<"] * 5 + FIGURE_ALIGN)
    lines.append("")
    write_tsv(level.out / f"{level.name}.classes.tsv", class_header, rows)

    # Cells that only the test modes need
    test_only = [chain for chain in chains if chain.fails()
                 and {name.split("/")[0] for name in chain.fails()} <= TEST_MODES]
    lines.append(f"{level.name}: chains that fail without their cells only in capture or shift: {len(test_only)} chains, "
                 f"{cell_count(test_only)} cells, {area_of(test_only):.0f} um2")
    rows = [[*key, len(members), cell_count(members), f"{area_of(members):.0f}",
             ", ".join(chain.name for chain in members[:3]) + (", ..." if len(members) > 3 else "")]
            for key, members in grouped(test_only, lambda chain: level.key(chain.binding)[:2] + (" ".join(chain.fails()),))]
    if rows:
        lines += format_table(["start_unit", "end_unit", "failing without", "chains", "cells", "area_um2", "chains (served nets)"],
                              rows, ["<", "<", "<", ">", ">", ">", "<"])
    lines.append("")

    if level.top:
        lines += pair_report(level, session_names, hold_area)
    return lines


def pair_report(level, session_names, hold_area):
    header = ["launch_group", "capture_group", "chains", "cells", "area_um2", "hold_pct", "noncommon_ns", "derate_ns",
              "median_without_ns", "freed_needed_um2", "freed_needed_pct", "freed_same_slack_um2", "freed_same_slack_pct",
              "cells failing without them, by mode/corner"]
    rows = []
    registers = [chain for chain in level.chains.values() if chain.binding and level.pair(chain.binding)]
    for pair, members in grouped(registers, lambda chain: level.pair(chain.binding)):
        fractions = [halved_fractions(chain, level, pair) for chain in level.chains.values()]
        needed = sum(chain.area * share[0] for chain, share in zip(level.chains.values(), fractions))
        same = sum(chain.area * share[1] for chain, share in zip(level.chains.values(), fractions))
        binding = [chain.binding for chain in members]
        rows.append([*pair, len(members), cell_count(members), f"{area_of(members):.0f}",
                     f"{100 * area_of(members) / hold_area:.1f}",
                     f"{median([path.launch_noncommon + path.capture_noncommon for path in binding]):.3f}",
                     f"{median([pessimism(path, level.derates) for path in binding]):.3f}",
                     f"{median([path.without for path in binding]):.3f}",
                     f"{needed:.0f}", f"{100 * needed / hold_area:.1f}", f"{same:.0f}", f"{100 * same / hold_area:.1f}",
                     session_counts(members, session_names)])
    lines = [f"{level.name}: register-to-register hold cells by stagger group pair, and the hold area that half the",
             "pair's non-common clock tree would free: so that every path just meets hold (needed), or so that the",
             "worst path keeps the slack it has now (same slack)"]
    lines += format_table(header, rows, ["<", "<"] + [">"] * 11 + ["<"])
    lines.append("")
    write_tsv(level.out / f"{level.name}.pairs.tsv", header, rows)
    return lines


def write_tsv(path, header, rows):
    with open(path, "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")


def write_details(level):
    chain_rows = []
    for chain in sorted(level.chains.values(), key=lambda chain: -chain.area):
        stages = ",".join(sorted({level.cells.cells[name][2] for name in chain.cells}))
        path = chain.binding
        if path is None:
            chain_rows.append([chain.name, chain.driver, len(chain.cells), f"{chain.area:.2f}", ",".join(chain.cells), stages]
                              + ["-"] * 19)
            continue
        chain_rows.append([chain.name, chain.driver, len(chain.cells), f"{chain.area:.2f}", ",".join(chain.cells), stages,
                           level.category(path), *level.key(path),
                           register_of(split_pin(path.startpoint, path.startpoint_cell)[0], path.startpoint_cell),
                           register_of(split_pin(path.endpoint, path.endpoint_cell)[0], path.endpoint_cell),
                           path.session, path.startpoint, path.endpoint, f"{path.slack:.4f}", f"{path.chain_delay:.4f}",
                           f"{path.without:.4f}", f"{path.launch:.4f}", f"{path.capture:.4f}", f"{path.crpr:.4f}",
                           f"{pessimism(path, level.derates):.4f}", " ".join(chain.fails()) or "-"])
    write_tsv(level.out / f"{level.name}.chains.tsv",
              ["chain", "driver", "cells", "area_um2", "members", "inserted_at", "category", "start_unit", "end_unit",
               "start_group", "end_group", "endpoint_kind", "start_register", "end_register", "worst_session", "startpoint",
               "endpoint", "slack_ns", "chain_delay_ns", "without_ns", "launch_ns", "capture_ns", "crpr_ns", "derate_ns",
               "fails_without"],
              chain_rows)

    path_rows = []
    for session in level.sessions:
        for path in session.paths:
            path_rows.append([session.mode, session.corner, path.chain, path.endpoint, endpoint_kind(path), path.role,
                              path.startpoint, path.launch_clock, path.capture_clock,
                              level.group(path.startpoint, path.startpoint_cell), level.group(path.endpoint, path.endpoint_cell),
                              f"{path.slack:.4f}", f"{path.chain_delay:.4f}", f"{path.without:.4f}", f"{path.launch:.4f}",
                              f"{path.capture:.4f}", f"{path.crpr:.4f}", path.common_pin, f"{path.launch_noncommon:.4f}",
                              f"{path.capture_noncommon:.4f}", f"{pessimism(path, level.derates):.4f}",
                              path.launch_path_group, path.capture_path_group, path.other_startpoints])
    write_tsv(level.out / f"{level.name}.endpoints.tsv",
              ["mode", "corner", "chain", "endpoint", "endpoint_kind", "role", "startpoint", "launch_clock", "capture_clock",
               "start_group", "end_group", "slack_ns", "chain_delay_ns", "without_ns", "launch_ns", "capture_ns", "crpr_ns",
               "common_pin", "launch_noncommon_ns", "capture_noncommon_ns", "derate_ns", "launch_path_group",
               "capture_path_group", "other_startpoints"],
              path_rows)


def write_tables(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    session_names = [f"{mode}/{corner}" for mode in args.modes for corner in args.corners]
    lines, failures = [], []
    for name, cells_path, folder, constraints in args.level:
        try:
            level = load_level(name, cells_path, folder, constraints, args.modes, args.corners, name == args.top, out)
        except TableError as error:
            failures.append(str(error))
            continue
        lines += level_report(level, session_names)
        write_details(level)

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL hold-cell-classes" if failures else
                 f"PASS hold-cell-classes: every hold cell classified, tables in {out}")
    text = "\n".join(lines)
    print(text)
    (out / "report.txt").write_text(text + "\n")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Hold cells of the routed layouts by the path class that needs them")
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells", help="list a level's hold cells for the timer")
    cells.add_argument("--level", required=True)
    cells.add_argument("--final", required=True, help="cell table of the final layout")
    cells.add_argument("--placed", required=True, help="cell table of the placed layout")
    cells.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "TABLE"),
                       help="cell table of an earlier layout, in flow order, to tell where each cell was inserted")
    cells.add_argument("--rest", default="final", help="stage name of cells that no earlier layout holds")
    cells.add_argument("--out", required=True)
    tables = commands.add_parser("tables", help="class tables from the timer's sessions")
    tables.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "CELLS", "SESSIONS", "CONSTRAINTS"),
                        help="a level, its hold cell list, the folder of its sessions and of its constraints")
    tables.add_argument("--top", required=True, help="the level whose registers fall into stagger groups")
    tables.add_argument("--modes", nargs="+", required=True)
    tables.add_argument("--corners", nargs="+", required=True)
    tables.add_argument("--out", required=True)
    args = parser.parse_args()
    return write_cells(args) if args.command == "cells" else write_tables(args)


if __name__ == "__main__":
    sys.exit(main())
