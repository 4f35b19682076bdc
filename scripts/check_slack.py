#!/usr/bin/env python3
"""Fails on negative placed setup slack that signoff/pending does not list."""
import re
import sys
from pathlib import Path

REPORTS = {
    "ddmp_part": "build/ddmp_part/reports/ihp-sg13g2/ddmp_part/base/3_place_timing.rpt",
    "ddmp_top": "build/ddmp_top/reports/ihp-sg13g2/ddmp_top/base/3_place_timing.rpt",
}


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main(argv):
    reports = dict(REPORTS)
    if len(argv) > 1:
        reports = dict(arg.split("=", 1) for arg in argv[1:])
    pending = pending_keys(Path("signoff/pending"))
    failures = 0
    for level, report in reports.items():
        path = Path(report)
        if not path.exists():
            print(f"FAIL {level}: no report {report}")
            failures += 1
            continue
        text = path.read_text()
        wns = re.search(r"^setup_wns_ns\s+(-?[0-9.]+)$", text, re.M)
        tns = re.search(r"^setup_tns_ns\s+(-?[0-9.]+)$", text, re.M)
        if not wns or not tns:
            print(f"FAIL {level}: report {report} has no setup_wns_ns or setup_tns_ns line")
            failures += 1
            continue
        key = f"placed_setup_{level}"
        slack = float(wns.group(1))
        if slack < 0 and key not in pending:
            print(f"FAIL {level}: placed setup WNS {slack:.3f} ns, TNS {tns.group(1)} ns, not listed as {key} in signoff/pending")
            failures += 1
        else:
            note = " (pending)" if slack < 0 else ""
            print(f"PASS {level}: placed setup WNS {slack:.3f} ns, TNS {tns.group(1)} ns{note}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
