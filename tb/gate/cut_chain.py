#!/usr/bin/env python3
import argparse
import re
import sys

from chain_lengths import read_report


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with one scan chain link cut, or with a lockup"
                                     " latch made a buffer")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="chain report of the same netlist")
    parser.add_argument("--bit", type=int, help="scan port bit of the chain")
    parser.add_argument("--position", type=int, help="flop of the chain, counted from scan_in")
    parser.add_argument("--latch", help="lockup latch to replace by a buffer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    if args.latch:
        pattern = re.compile(r"sg13g2_dll\w+\s+\\?" + re.escape(args.latch) + r"\s+\(([^;]*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"{args.netlist}: no latch {args.latch}")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
        buffer = f"sg13g2_buf_1 {args.latch} (.A({pins['D']}), .X({pins['Q']}));"
        with open(args.out, "w") as out:
            out.write(text[:match.start()] + buffer + text[match.end():])
        print(f"lockup latch {args.latch} replaced by a buffer in {args.out}")
        return

    if args.report is None or args.bit is None or args.position is None:
        sys.exit("a cut needs --report, --bit and --position")
    chains = read_report(args.report)
    if args.bit not in chains:
        sys.exit(f"{args.report}: no chain on scan_in[{args.bit}]")
    cells = chains[args.bit][1]
    if not 0 <= args.position < len(cells):
        sys.exit(f"chain scan_in[{args.bit}] has {len(cells)} cells, no position {args.position}")

    # The report escapes brackets with a backslash, the netlist escapes the whole name.
    name = cells[args.position].replace("\\", "")
    pattern = re.compile(r"(\\" + re.escape(name) + r"\s+\((?:[^;]*?))\.SCD\([^)]*\)", re.S)
    text, count = pattern.subn(r"\1.SCD(1'b0)", text)
    if count != 1:
        sys.exit(f"{args.netlist}: {count} scan inputs found on {name}, not one")

    with open(args.out, "w") as out:
        out.write(text)
    print(f"scan input of {name} (scan_in[{args.bit}], flop {args.position}) tied low in {args.out}")


if __name__ == "__main__":
    main()
