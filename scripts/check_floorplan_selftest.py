#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECKER = Path(__file__).with_name("check_floorplan.py")


# FAULTS
# Each takes the DEF and settings text and returns them with one fault.
def pin_to_south(design, settings):
    match = re.search(r"(- (?!VDD|VSS)\S+ \+ NET [^;]*?\+ PLACED \( )(\d+) (\d+)( \) )N", design)
    return design[:match.start()] + f"{match.group(1)}{match.group(2)} 0{match.group(4)}S" + design[match.end():], settings


def wrong_routing_layer(design, settings):
    return design, re.sub(r"^MAX_ROUTING_LAYER: .*$", "MAX_ROUTING_LAYER: TopMetal1", settings, flags=re.M)


def plain_flop(design, settings):
    return re.sub(r" sg13g2_sdfrbpq_1 ", " sg13g2_dfrbpq_1 ", design, count=1), settings


def unturned_sram(design, settings):
    return re.sub(r"(RM_IHPSG13_\S+ \+ FIXED \( \d+ \d+ \) )(W|FW)", r"\1N", design, count=1), settings


def cell_in_halo(design, settings):
    sram = re.search(r"RM_IHPSG13_\S+ \+ FIXED \( (\d+) (\d+) \) \S+ \+ HALO (\d+)", design)
    x, y = int(sram.group(1)), int(sram.group(2))
    return re.sub(r"(sg13g2_inv_1 [^;]*?\+ PLACED \( )\d+ \d+( \))", rf"\g<1>{x - 480 * 4} {y}\2", design, count=1), settings


def missing_halo(design, settings):
    return re.sub(r"(RM_IHPSG13_\S+ \+ FIXED \( \d+ \d+ \) \S+) \+ HALO \d+ \d+ \d+ \d+", r"\1", design, count=1), settings


def broken_chain(design, settings):
    return re.sub(r" \( (\S+) SCD \)", "", design, count=1), settings


CASES = [
    ("pin_to_south", pin_to_south, "pin_sides"),
    ("wrong_routing_layer", wrong_routing_layer, "signal_layer_setting"),
    ("plain_flop", plain_flop, "scan_flops"),
    ("unturned_sram", unturned_sram, "sram_orientation"),
    ("cell_in_halo", cell_in_halo, "keep_outs"),
    ("missing_halo", missing_halo, "halos"),
    ("broken_chain", broken_chain, "scan_chains"),
]


def run(level, design, settings, limits):
    result = subprocess.run([sys.executable, str(CHECKER), "--level", level, "--def", str(design),
                             "--settings", str(settings), "--limits", limits],
                            capture_output=True, text=True)
    verdicts = {name: verdict for verdict, name in re.findall(rf"^(PASS|FAIL) {level}:(\S+)", result.stdout, re.M)}
    return result.returncode, verdicts, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Shows that the floorplan check fails on known faults.")
    parser.add_argument("--level", choices=["partition", "top"], default="partition")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--work", required=True, help="folder for the faulty copies")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = Path(args.def_path).read_text()
    settings = Path(args.settings).read_text()
    _, reference, _ = run(args.level, args.def_path, args.settings, args.limits)

    passed = failed = 0
    for name, fault, check in CASES:
        if reference.get(check) != "PASS":
            print(f"FAILED {name}: {check} does not pass on the real layout, so the fault shows nothing")
            failed += 1
            continue
        faulty_design, faulty_settings = fault(design, settings)
        if (faulty_design, faulty_settings) == (design, settings):
            print(f"FAILED {name}: the fault could not be applied")
            failed += 1
            continue
        (work / f"{name}.def").write_text(faulty_design)
        (work / f"{name}.settings").write_text(faulty_settings)
        code, verdicts, output = run(args.level, work / f"{name}.def", work / f"{name}.settings", args.limits)
        (work / f"{name}.log").write_text(output)
        if code == 1 and verdicts.get(check) == "FAIL":
            line = next(l for l in output.splitlines() if l.startswith(f"FAIL {args.level}:{check} "))
            print(f"ok {name}: {line}")
            passed += 1
        else:
            print(f"FAILED {name}: exit {code}, {check} {verdicts.get(check, 'not reported')}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
