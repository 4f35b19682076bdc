#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys

SUPPLY_V = 1.2
LIMIT_PCT = 2.0
# The limit holds at 1.25 times the load. Every mode is judged at 1.25
# times its own power, and the drop is scaled rather than solved again,
# since the static grid is linear in the cell currents.
LOAD_FACTOR = 1.25
MODES = ["func", "bist", "shift", "capture"]
# The larger of these two loads sets the planned split of the limit.
REFERENCE_MODES = ["func", "shift"]
# Planned shares at the reference load, before the factor. Each level must
# keep within its share in every mode, and the levels together within the
# limit.
SHARE_PCT = {"top": 1.0, "partition": 0.6}
RAILS = ["VDD", "VSS"]


def read_mode(folder, supply):
    """Level power (W) and the worst drop of each rail (V), with its place."""
    if not os.path.exists(os.path.join(folder, "done")):
        raise ValueError(f"{folder} has no finished run")
    figures = {}
    with open(os.path.join(folder, "power.tsv")) as stream:
        for line in stream:
            key, value = line.rstrip("\n").split("\t")
            figures[key] = float(value)
    power = figures.get("level_power_w", float("nan"))
    if not math.isfinite(power) or power <= 0:
        raise ValueError(f"{folder}/power.tsv gives no finite power")
    drops = {}
    for rail in RAILS:
        worst = None
        with open(os.path.join(folder, f"{rail}.csv")) as stream:
            for row in csv.DictReader(stream):
                volts = float(row["Voltage"])
                if not math.isfinite(volts):
                    raise ValueError(f"{folder}/{rail}.csv has a voltage of {row['Voltage']} at {row['Instance']}")
                drop = supply - volts if rail == "VDD" else volts
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
        if worst is None:
            raise ValueError(f"{folder}/{rail}.csv lists no pin")
        drops[rail] = worst
    return power, drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of every mode, per level and summed over the levels")
    parser.add_argument("--top", nargs=2, required=True, metavar=("NAME", "FOLDER"),
                        help="the top level and its folder of mode runs")
    parser.add_argument("--partition", nargs=2, required=True, metavar=("NAME", "FOLDER"),
                        help="the partition and its folder of mode runs")
    parser.add_argument("--stage", action="append", default=[], metavar="LEVEL=LAYOUT",
                        help="the layout that each level was analysed on, for the report")
    parser.add_argument("--supply-v", type=float, default=SUPPLY_V)
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--report", help="file for the table and verdict, besides standard output")
    args = parser.parse_args()

    levels = {"top": args.top, "partition": args.partition}
    stages = dict(item.split("=", 1) for item in args.stage)
    results, failures = {}, []
    for role, (name, folder) in levels.items():
        for mode in MODES:
            try:
                results[role, mode] = read_mode(os.path.join(folder, mode), args.supply_v)
            except (OSError, ValueError, KeyError) as error:
                failures.append(f"{name} {mode}: cannot read the run ({error})")

    limit_mv = args.limit_pct / 100 * args.supply_v * 1000
    table = [f"Drops at {LOAD_FACTOR:g} x each mode's own power, {args.supply_v:g} V supply, "
             f"limit {args.limit_pct:g}% ({limit_mv:.1f} mV) per rail for both levels together.", "",
             f"{'mode':<8} {'level':<12} {'layout':<14} {'power_mw':>9} {'VDD_mv':>8} {'VSS_mv':>8} "
             f"{'VDD_pct':>8} {'VSS_pct':>8}  result"]
    notes = []
    design_power = {}
    for mode in MODES:
        sums = {rail: 0.0 for rail in RAILS}
        complete = True
        for role, (name, _) in levels.items():
            if (role, mode) not in results:
                complete = False
                continue
            power, drops = results[role, mode]
            if role == "top":
                design_power[mode] = power
            scaled = {rail: LOAD_FACTOR * drops[rail][0] * 1000 for rail in RAILS}
            for rail in RAILS:
                sums[rail] += scaled[rail]
            share = LOAD_FACTOR * SHARE_PCT[role]
            over = [rail for rail in RAILS if scaled[rail] > share / 100 * args.supply_v * 1000]
            if over:
                failures.append(f"{mode} {name}: " + ", ".join(f"{rail} {scaled[rail] / args.supply_v / 10:.3f}%"
                                                              for rail in over) + f" over its {share:g}% share")
            table.append(f"{mode:<8} {name:<12} {stages.get(name, ''):<14} {power * 1000:>9.1f} "
                         f"{scaled['VDD']:>8.2f} {scaled['VSS']:>8.2f} "
                         f"{scaled['VDD'] / args.supply_v / 10:>8.3f} {scaled['VSS'] / args.supply_v / 10:>8.3f}  "
                         + (f"FAIL over its {share:g}% share on {', '.join(over)}" if over else "within its share"))
            for rail in RAILS:
                drop, instance, x, y = drops[rail]
                notes.append(f"{mode} {name} {rail}: worst {drop * 1000:.2f} mV at {instance} ({x:.0f}, {y:.0f}) "
                             f"before the factor")
        if not complete:
            table.append(f"{mode:<8} {'sum':<12} {'':<14} {'':>9} {'-':>8} {'-':>8} {'-':>8} {'-':>8}  FAIL (a level is missing)")
            continue
        over = [rail for rail in RAILS if sums[rail] > limit_mv]
        verdict = "FAIL" if over else "PASS"
        if over:
            failures.append(f"{mode}: " + ", ".join(f"{rail} {sums[rail]:.2f} mV ({sums[rail] / args.supply_v / 10:.2f}%)"
                                                    for rail in over) + f" over {args.limit_pct:g}%")
        table.append(f"{mode:<8} {'sum':<12} {'':<14} {design_power[mode] * 1000:>9.1f} {sums['VDD']:>8.2f} "
                     f"{sums['VSS']:>8.2f} {sums['VDD'] / args.supply_v / 10:>8.3f} "
                     f"{sums['VSS'] / args.supply_v / 10:>8.3f}  {verdict}")

    # REFERENCE LOAD
    known = [mode for mode in REFERENCE_MODES if mode in design_power]
    if len(known) == len(REFERENCE_MODES):
        reference = max(known, key=lambda mode: design_power[mode])
        table += ["", f"Reference load: {reference} ({design_power[reference] * 1000:.1f} mW for the design, "
                      + ", ".join(f"{mode} {design_power[mode] * 1000:.1f} mW" for mode in known) + ")."]
        for mode in MODES:
            if mode in design_power and design_power[mode] > design_power[reference]:
                table.append(f"{mode} draws more than the reference load and is judged at its own.")
    else:
        failures.append("reference load: the workload or the shift power is missing")

    output = table + [""] + notes + [""] + [f"FAIL {failure}" for failure in failures]
    output.append("FAIL ir-modes" if failures else "PASS ir-modes")
    text = "\n".join(output)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
