#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a netlist for the equivalence check.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--drop-output", action="append", default=[], metavar="PORT",
                    help="output of the top module that becomes a plain wire")
parser.add_argument("--tie-open", action="append", default=[], metavar="CELLS:PIN",
                    help="input PIN of cells matching the CELLS expression, tied low where it is open")
parser.add_argument("--bypass", action="append", default=[], metavar="CELLS:NAMES",
                    help="instances of cells matching CELLS whose names match NAMES, replaced by a wire from D to Q")
args = parser.parse_args()

text = open(args.netlist).read()
start = re.search(rf"^module {re.escape(args.top)}\s*\(", text, re.M)
if not start:
    sys.exit(f"no module {args.top} in {args.netlist}")
end = text.index("\nendmodule", start.end())
module = text[start.end():end]

# OUTPUTS
# The reference leaves out the scan outputs, which the chains will drive.
head_end = module.index(");")
names = [name.strip() for name in module[:head_end].split(",")]
missing = [port for port in args.drop_output if port not in names]
if missing:
    sys.exit(f"{args.top} has no port {', '.join(missing)}")
module = ",\n    ".join(n for n in names if n not in args.drop_output) + module[head_end:]
for port in args.drop_output:
    module, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]+\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", module, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {port} in {args.top}")

# OPEN INPUTS
# Until the chains are stitched the scan inputs are open. They are tied low
# here, which changes nothing while scan_en is held at 0.
tied = 0
for rule in args.tie_open:
    cells, pin = rule.rsplit(":", 1)

    def tie(match):
        global tied
        if f".{pin}(" in match.group(3):
            return match.group(0)
        tied += 1
        return f"{match.group(1)}{match.group(2)}(.{pin}(1'b0),{match.group(3)}"

    module = re.sub(rf"^(\s*(?:{cells})\S*\s+)(\S+\s*)\((.*?\);)", tie, module, flags=re.M | re.S)

# SCAN LOCKUP LATCHES
# The lockup latches that start the chains of the later stagger groups sit
# between a scan_in port and a partition's scan input, which the RTL joins
# directly. With scan_en held at 0 they carry nothing, so each becomes a
# wire from D to Q and the partition's pins compare as in the RTL.
bypassed = 0
for rule in args.bypass:
    cells, names = rule.rsplit(":", 1)

    def bypass(match):
        global bypassed
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        if "D" not in pins or "Q" not in pins:
            sys.exit(f"{match.group(2).strip()} has no D or Q pin")
        bypassed += 1
        head = match.group(1)
        indent = head[:len(head) - len(head.lstrip())]
        return f"{indent}assign {pins['Q'].strip()} = {pins['D'].strip()};"

    module = re.sub(rf"^(\s*(?:{cells})\S*\s+)((?:{names})\S*\s*)\((.*?\);)", bypass, module, flags=re.M | re.S)

open(args.output, "w").write(text[:start.end()] + module + text[end:])
print(f"{args.output}: {len(args.drop_output)} outputs dropped, {tied} open inputs tied low, {bypassed} latches bypassed")
