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


def positive_lockup(design, settings):
    return re.sub(r"(- scan_lockup_\S+ )sg13g2_dllrq_1 ", r"\1sg13g2_dlhq_1 ", design, count=1), settings


def far_retiming_flop(design, settings):
    match = re.search(r"(- scan_retime_\S+ \S+ [^;]*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)", design)
    return design[:match.start()] + f"{match.group(1)}{match.group(2)} {int(match.group(3)) - 400000}" \
        + design[match.end():], settings


def open_partition_chain(design, settings):
    return re.sub(r" \( u_part\d+ scan_out\\?\[\d+\\?\] \)", "", design, count=1), settings


def net_named_as_cell(design, settings):
    cell = re.search(r"^\s*- (\S+) sg13g2_\S+ ", design[design.index("\nCOMPONENTS "):], re.M).group(1)
    start = design.index("\nNETS ")
    net = re.compile(r"^(\s*- )(\S+)( )", re.M).search(design, start)
    return design[:net.start(2)] + cell + design[net.end(2):], settings


# Name, fault, the check that must fail, and the levels it applies to
CASES = [
    ("pin_to_south", pin_to_south, "pin_sides", ("partition", "top")),
    ("wrong_routing_layer", wrong_routing_layer, "signal_layer_setting", ("partition", "top")),
    ("plain_flop", plain_flop, "scan_flops", ("partition", "top")),
    ("unturned_sram", unturned_sram, "sram_orientation", ("partition",)),
    ("cell_in_halo", cell_in_halo, "keep_outs", ("partition", "top")),
    ("missing_halo", missing_halo, "halos", ("partition", "top")),
    ("broken_chain", broken_chain, "scan_chains", ("partition", "top")),
    ("net_named_as_cell", net_named_as_cell, "net_names", ("partition", "top")),
    ("positive_lockup", positive_lockup, "scan_lockups", ("top",)),
    ("far_retiming_flop", far_retiming_flop, "scan_lockups", ("top",)),
    ("open_partition_chain", open_partition_chain, "scan_chains", ("top",)),
]


def run(level, design, settings, limits, extra=()):
    result = subprocess.run([sys.executable, str(CHECKER), "--level", level, "--def", str(design),
                             "--settings", str(settings), "--limits", limits, *extra],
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
    for name, fault, check, levels in CASES:
        if args.level not in levels:
            continue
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

    # A limit below the real chains, since no edit of the DEF lengthens a chain
    # without breaking it
    code, verdicts, output = run(args.level, args.def_path, args.settings, args.limits, ("--max-chain-flops", "100"))
    (work / "short_chain_limit.log").write_text(output)
    if code == 1 and verdicts.get("scan_chain_length") == "FAIL" and reference.get("scan_chain_length") == "PASS":
        line = next(l for l in output.splitlines() if l.startswith(f"FAIL {args.level}:scan_chain_length "))
        print(f"ok short_chain_limit: {line}")
        passed += 1
    else:
        print(f"FAILED short_chain_limit: exit {code}, scan_chain_length {verdicts.get('scan_chain_length', 'not reported')}")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
