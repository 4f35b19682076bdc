#!/usr/bin/env python3
"""Reports the static IR drop of each rail in every mode at 1.25 times its load, per level and for both together."""
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_ir_modes import LIMIT_PCT, LOAD_FACTOR, RAILS, SHARE_PCT, read_mode  # noqa: E402

# The load that the IR run of each mode assumes, as its script sets the
# activity.
BASIS = {
    "func": ("simulated", "activity of the testbench's workload run, per instance from the sign-off power table "
                          "(zero-delay simulation, so without glitch power); at the top each partition draws the "
                          "power of the partition's own run"),
    "shift": ("estimate", "random fill: every register output and input toggles with probability 0.5 in each "
                          "cycle of the shift clock"),
    "capture": ("estimate", "the random fill of shift, with scan_en held low"),
    "bist": ("estimate", "processing held in reset: only the BIST engines and the clocks toggle, and every SRAM "
                         "is read and written in each cycle"),
}


def given_power(folder):
    figures = {}
    with open(folder / "power.tsv") as stream:
        for line in stream:
            key, value = line.rstrip("\n").split("\t")
            figures[key] = float(value)
    return int(figures.get("given_instances", 0)), figures.get("given_power_w", 0.0)


def mean_drop(folder, rail, supply):
    total, count = 0.0, 0
    with open(folder / f"{rail}.csv") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            total += supply - volts if rail == "VDD" else volts
            count += 1
    return total / count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", nargs=2, required=True, metavar=("NAME", "FOLDER"))
    parser.add_argument("--partition", nargs=2, required=True, metavar=("NAME", "FOLDER"))
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--supply-v", type=float, required=True)
    parser.add_argument("--verdict", required=True, type=Path, help="the IR check's report")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    levels = {"partition": args.partition, "top": args.top}
    supply_mv = args.supply_v * 1000
    limit_mv = LIMIT_PCT / 100 * supply_mv
    failures = []
    runs = {}
    for mode in args.modes:
        if mode not in BASIS:
            failures.append(f"{mode}: no load basis known for this mode")
        for role, (name, folder) in levels.items():
            folder = Path(folder) / mode
            try:
                power, drops = read_mode(str(folder), args.supply_v)
                runs[role, mode] = (power, drops, given_power(folder),
                                    {rail: mean_drop(folder, rail, args.supply_v) for rail in RAILS})
            except (OSError, ValueError, KeyError) as error:
                failures.append(f"{name} {mode}: cannot read the run ({error})")

    lines = [f"Static IR drop of each rail, every mode at {LOAD_FACTOR:g} times its load", "",
             f"supply     {args.supply_v:g} V",
             f"limit      {LIMIT_PCT:g}% ({limit_mv:.1f} mV) per rail for both levels together, planned as "
             + ", ".join(f"{role} {LOAD_FACTOR * share:g}%" for role, share in SHARE_PCT.items()) + f" at {LOAD_FACTOR:g} x",
             f"runs       {', '.join(str(Path(folder)) for _, folder in levels.values())} (typical corner, extracted wires)"]
    if args.verdict.exists():
        verdicts = [line for line in args.verdict.read_text().splitlines() if line.startswith(("PASS", "FAIL"))]
        lines += [f"verdict    {line}" for line in verdicts] or ["verdict    none in the IR report"]
    else:
        failures.append(f"no IR report {args.verdict}")

    # LOADS
    lines += ["", "Loads (mW). The top's load includes what it feeds to the partitions, which it takes as given.", "",
              f"{'mode':<8} {'level':<10} {'power':>8} {f'x{LOAD_FACTOR:g}':>8} {'given':>8} {'given_in':>8}  basis"]
    for mode in args.modes:
        for role, (name, _) in levels.items():
            if (role, mode) not in runs:
                continue
            power, _, (given_count, given_w), _ = runs[role, mode]
            lines.append(f"{mode:<8} {name:<10} {power * 1000:8.1f} {LOAD_FACTOR * power * 1000:8.1f} "
                         f"{given_w * 1000:8.1f} {given_count:8d}  {BASIS.get(mode, ('?',))[0]}")
    lines.append("")
    for mode in args.modes:
        if mode in BASIS:
            lines.append(f"{mode}: {BASIS[mode][0]}, {BASIS[mode][1]}.")

    # DROPS
    lines += ["", f"Worst drop of each rail at {LOAD_FACTOR:g} x the load, in mV and in % of the supply; the levels add.", "",
              f"{'mode':<8} {'rail':<4} {args.partition[0]:>16} {args.top[0]:>16} {'both':>16}  result"]
    places = []
    for mode in args.modes:
        for rail in RAILS:
            scaled = {}
            for role, (name, _) in levels.items():
                if (role, mode) in runs:
                    drop, instance, x, y = runs[role, mode][1][rail]
                    scaled[role] = LOAD_FACTOR * drop * 1000
                    mean = LOAD_FACTOR * runs[role, mode][3][rail] * 1000
                    places.append(f"{mode:<8} {rail:<4} {name:<10} worst {scaled[role]:6.2f} mV at {instance} "
                                  f"({x:.0f}, {y:.0f}), mean {mean:5.2f} mV")
            cells = [f"{scaled[role]:6.2f} ({scaled[role] / supply_mv * 100:5.3f}%)" if role in scaled else f"{'-':>16}"
                     for role in levels]
            if len(scaled) == len(levels):
                both = sum(scaled.values())
                result = "within the limit" if both <= limit_mv else "over the limit"
                cells.append(f"{both:6.2f} ({both / supply_mv * 100:5.3f}%)")
            else:
                result = "a level is missing"
                cells.append(f"{'-':>16}")
            lines.append(f"{mode:<8} {rail:<4} {cells[0]:>16} {cells[1]:>16} {cells[2]:>16}  {result}")
    lines += ["", f"Places of the worst drop at {LOAD_FACTOR:g} x the load (um), and the mean over all cell supply pins:", ""]
    lines += places

    lines += [""] + [f"FAIL {failure}" for failure in failures]
    text = "\n".join(lines).rstrip() + "\n"
    args.out.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
