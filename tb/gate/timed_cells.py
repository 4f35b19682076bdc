#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy of the kit's cell models with a delay on some cells")
    parser.add_argument("--model", required=True, help="the kit's sg13g2_stdcell.v")
    parser.add_argument("--cell", action="append", required=True, metavar="NAME=NS",
                        help="a buffer cell and its delay in ns, such as sg13g2_dlygate4sd3_1=0.3")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.model) as source:
        text = source.read()

    for item in args.cell:
        name, _, delay = item.partition("=")
        if float(delay) <= 0.0:
            sys.exit(f"{item}: the delay must be positive")
        module = re.compile(r"(module " + re.escape(name) + r" \(X, A\);(?:(?!endmodule).)*?)buf \(X, A\);", re.S)
        text, count = module.subn(r"\1buf #(" + delay + r") (X, A);", text, count=1)
        if count != 1:
            sys.exit(f"{args.model}: no buffer model of {name}")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
