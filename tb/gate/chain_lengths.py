#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops")


def read_report(path):
    """Chains of one report, by scan port bit: (flops named in the header, cells listed)."""
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = HEADER.match(line)
            if match:
                if match.group(2) != match.group(3):
                    sys.exit(f"{path}:{number}: chain from scan_in[{match.group(2)}] to scan_out[{match.group(3)}]")
                current = int(match.group(2))
                if current in chains:
                    sys.exit(f"{path}:{number}: scan_in[{current}] listed twice")
                chains[current] = (int(match.group(4)), [])
            elif line.startswith("  ") and current is not None:
                chains[current][1].append(line.strip())
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not chains:
        sys.exit(f"{path}: no chain")
    return chains


def shift_cycles(path, bit, header_flops, cells, ends=()):
    """A lockup latch is transparent while the clock is low, so it adds no shift cycle."""
    flops = [cell for cell in cells if "lockup" not in cell and cell.replace("\\", "") not in ends]
    if header_flops not in (len(flops), len(cells), len(flops) + len(ends)):
        sys.exit(f"{path}: scan_in[{bit}] names {header_flops} flops and lists {len(cells)} cells")
    return len(flops)


# CHAIN ENDS IN THE TOP NETLIST
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(){},]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


def read_netlist(path):
    """Cells by name (type and single-net pins), drivers and loads by net, and assigns."""
    with open(path) as source:
        text = source.read()
    body = text[text.index(");") + 2:]
    cells, drivers, loads, aliases = {}, {}, {}, {}
    for statement in body.split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases[match.group(1)] = match.group(2)
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "module", "endmodule"):
            continue
        name = match.group(2).lstrip("\\").strip()
        pins = {pin: net.replace(" ", "") for pin, net in PIN.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK"):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    return cells, drivers, loads, aliases


def trace_back(netlist, net):
    """First cell behind the net that is not a buffer, and the nets passed."""
    cells, drivers, _, aliases = netlist
    net = aliases.get(net, net)
    while net in drivers:
        cell_type, pins = cells[drivers[net]]
        if not cell_type.startswith(BUFFERS):
            return drivers[net]
        net = aliases.get(pins["A"], pins["A"])
    return net


def trace_forward(netlist, net):
    """First cell after the net that is not a buffer, where the net has a single load."""
    cells, _, loads, _ = netlist
    while len(loads.get(net, [])) == 1:
        name = loads[net][0]
        cell_type, pins = cells[name]
        if not cell_type.startswith(BUFFERS):
            return name
        net = pins.get("X")
    return None


def chain_ends(netlist_path, bits):
    """Lockup latch and retiming flop of each chain named, both on the undelayed clk."""
    netlist = read_netlist(netlist_path)
    cells = netlist[0]
    ends = {}
    for bit in bits:
        latch = trace_forward(netlist, f"scan_in[{bit}]")
        flop = trace_back(netlist, f"scan_out[{bit}]")
        problems = []
        if latch is None or not cells[latch][0].startswith("sg13g2_dll") or "lockup" not in latch:
            problems.append(f"scan_in[{bit}] reaches {latch} ({cells[latch][0] if latch in cells else 'no cell'}),"
                            " not a lockup latch")
        elif trace_back(netlist, cells[latch][1]["GATE_N"]) != "clk":
            problems.append(f"lockup latch {latch} is not clocked from clk")
        if flop not in cells or not cells[flop][0].startswith("sg13g2_df"):
            problems.append(f"scan_out[{bit}] comes from {flop} ({cells[flop][0] if flop in cells else 'no cell'}),"
                            " not a retiming flop")
        elif trace_back(netlist, cells[flop][1]["CLK"]) != "clk":
            problems.append(f"retiming flop {flop} is not clocked from clk")
        if problems:
            sys.exit(f"{netlist_path}: " + "; ".join(problems))
        ends[bit] = (latch, flop)
    print(f"{len(ends)} top chains start at a lockup latch and end at a retiming flop, both on clk")
    return ends


def shift_group(netlist, flop):
    """Stagger steps on the flop's clock path in shift mode, where the muxes pass A1."""
    cells, drivers, _, aliases = netlist
    net = cells[flop][1]["CLK"]
    delay_cells = 0
    while True:
        net = aliases.get(net, net)
        if net not in drivers:
            return delay_cells // 4
        cell_type, pins = cells[drivers[net]]
        if cell_type == "sg13g2_dlygate4sd3_1":
            delay_cells += 1
        if cell_type.startswith("sg13g2_mux2"):
            net = pins["A1"]
        elif "lgcp" in cell_type:
            net = pins["CLK"]
        elif "A" in pins:
            net = pins["A"]
        else:
            return delay_cells // 4


def report_groups(netlist_path, chains):
    """Flops of each top chain by the stagger group of their shift clock."""
    netlist = read_netlist(netlist_path)
    for bit, (_, cells) in sorted(chains.items()):
        groups = [shift_group(netlist, cell.replace("\\", "")) for cell in cells]
        counts = ", ".join(f"{groups.count(group)} on group {group}" for group in sorted(set(groups)))
        later = sum(1 for first, second in zip(groups, groups[1:]) if second > first)
        print(f"scan_in[{bit}]: {counts}, {later} links into a later group")


def bit_list(text):
    bits = []
    for item in text.split(","):
        first, _, last = item.partition("-")
        bits.extend(range(int(first), int(last or first) + 1))
    return bits


def main():
    parser = argparse.ArgumentParser(description="Shift lengths of the scan chains from the chain reports")
    parser.add_argument("--part", required=True, help="chain report of the partition")
    parser.add_argument("--top", help="chain report of the top, whose scan_in[4p + j] enters chain j of partition p")
    parser.add_argument("--top-netlist", help="top netlist, for the chain ends of --staggered")
    parser.add_argument("--staggered", default="", help="top chains that start at a lockup latch and end at a"
                        " retiming flop, such as 4-15,17-19")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lengths = {}
    part = read_report(args.part)
    if sorted(part) != [0, 1, 2, 3]:
        sys.exit(f"{args.part}: partition chains on bits {sorted(part)}, not 0 to 3")

    if args.top is None:
        for bit, (flops, cells) in part.items():
            lengths[bit] = shift_cycles(args.part, bit, flops, cells)
    else:
        top = read_report(args.top)
        staggered = bit_list(args.staggered) if args.staggered else []
        if staggered and not args.top_netlist:
            sys.exit("--staggered needs --top-netlist")
        ends = chain_ends(args.top_netlist, staggered) if staggered else {}
        if args.top_netlist:
            report_groups(args.top_netlist, top)
        for partition in range(4):
            for chain, (flops, cells) in part.items():
                lengths[4 * partition + chain] = shift_cycles(args.part, chain, flops, cells)
        for bit, (flops, cells) in top.items():
            cycles = shift_cycles(args.top, bit, flops, cells, ends.get(bit, ()))
            lengths[bit] = lengths.get(bit, 0) + cycles
        # The retiming flop adds one cycle, the lockup latch none.
        for bit in ends:
            lengths[bit] = lengths.get(bit, 0) + 1
        if sorted(lengths) != list(range(20)):
            sys.exit(f"chains found on bits {sorted(lengths)}, not 0 to 19")

    with open(args.out, "w") as out:
        for bit in sorted(lengths):
            out.write(f"{bit} {lengths[bit]}\n")


if __name__ == "__main__":
    main()
