#!/usr/bin/env python3
"""Fails on negative slack, router violations or unrouted nets that signoff/pending does not list.

A placed timing report gives setup slack alone. A stage summary of a routed
level (stage line 5_route or 6_final) must also give hold slack, router
violations, unrouted nets and the table of test modes.
"""
import os
import re
import sys
from pathlib import Path

REPORTS = {
    "ddmp_part": "build/ddmp_part/reports/ihp-sg13g2/ddmp_part/base/3_place_timing.rpt",
    "ddmp_top": "build/ddmp_top/reports/ihp-sg13g2/ddmp_top/base/3_place_timing.rpt",
}
ROUTED_STAGES = ("5_route", "6_final")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def figure(text, name):
    match = re.search(rf"^{name}\s+(\S+)$", text, re.M)
    return match.group(1) if match else None


def mode_rows(text):
    """Rows of the mode table: name, setup WNS, setup TNS, hold WNS fast, hold WNS slow."""
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.split()[:2] == ["mode", "setup_wns_ns"]:
            rows = []
            for row in lines[index + 1:]:
                fields = row.split()
                if len(fields) != 5:
                    break
                rows.append((fields[0], *map(float, fields[1:])))
            return rows
    return None


def judge(level, text, pending):
    """Problems of one report, each as (pending key, message); a None key cannot be pending."""
    problems = []
    checked = []
    stage = figure(text, "stage")
    prefix = "routed" if stage in ROUTED_STAGES else "placed"

    wns, tns = figure(text, "setup_wns_ns"), figure(text, "setup_tns_ns")
    if wns is None or tns is None:
        return [(None, "no setup_wns_ns or setup_tns_ns line")], checked
    if float(wns) < 0:
        problems.append((f"{prefix}_setup_{level}", f"{prefix} setup WNS {wns} ns, TNS {tns} ns"))
    checked.append(f"setup WNS {wns} ns")
    if stage is None:
        return problems, checked

    hold = figure(text, "hold_wns_ns")
    if hold is None:
        problems.append((None, "no hold_wns_ns line"))
    else:
        if float(hold) < 0:
            problems.append((f"{prefix}_hold_{level}", f"{prefix} hold WNS {hold} ns"))
        checked.append(f"hold WNS {hold} ns")

    rows = mode_rows(text)
    if not rows:
        problems.append((None, "no table of test modes"))
    else:
        for mode, setup, _, hold_fast, hold_slow in rows:
            if setup < 0:
                problems.append((f"{prefix}_setup_{level}", f"{mode} setup WNS {setup:.3f} ns"))
            if min(hold_fast, hold_slow) < 0:
                problems.append((f"{prefix}_hold_{level}", f"{mode} hold WNS {min(hold_fast, hold_slow):.3f} ns"))
        checked.append("modes " + " ".join(row[0] for row in rows))

    if stage in ROUTED_STAGES:
        for name, key in (("router_drc", f"router_drc_{level}"), ("unrouted_nets", f"unrouted_{level}")):
            value = figure(text, name)
            if value is None or not value.isdigit():
                problems.append((None, f"{name} missing or unread ({value})"))
            else:
                if int(value) != 0:
                    problems.append((key, f"{name} {value}"))
                checked.append(f"{name} {value}")
    return problems, checked


def main(argv):
    reports = dict(REPORTS)
    if len(argv) > 1:
        reports = dict(arg.split("=", 1) for arg in argv[1:])
    # The self-test reads no pending list, so that a listed item cannot hide its faults.
    pending = pending_keys(Path(os.environ.get("SLACK_PENDING", "signoff/pending")))
    failures = 0
    for level, report in reports.items():
        path = Path(report)
        if not path.exists():
            print(f"FAIL {level}: no report {report}")
            failures += 1
            continue
        problems, checked = judge(level, path.read_text(), pending)
        open_problems = [(key, text) for key, text in problems if key is None or key not in pending]
        for key, text in problems:
            if key is None:
                print(f"FAIL {level}: {report}: {text}")
            elif key not in pending:
                print(f"FAIL {level}: {text}, not listed as {key} in signoff/pending")
            else:
                print(f"NOTE {level}: {text} (pending as {key})")
        failures += bool(open_problems)
        if not open_problems:
            print(f"PASS {level}: {', '.join(checked)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
