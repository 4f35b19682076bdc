#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def run(label, command, expect_pass):
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    failed = result.returncode != 0 and any(line.startswith("FAIL") for line in lines)
    passed = result.returncode == 0 and lines and lines[-1].startswith("PASS")
    good = passed if expect_pass else failed
    wanted = "pass" if expect_pass else "fail"
    print(f"{'PASS' if good else 'FAIL'}  {label}: expected to {wanted}, exit {result.returncode}, "
          f"last line '{lines[-1] if lines else ''}'")
    if not good:
        print(result.stdout + result.stderr)
    return good


# CELL TABLES
def cell_table(path, design, stage, cells, blocks=(), core=(0, 0, 1000, 1000)):
    """cells: (name, master, width, height); blocks: (name, master, box, halo)."""
    with open(path, "w") as stream:
        stream.write(f"design\t{design}\nlayout\t{stage}\n")
        stream.write("die\t" + "\t".join(f"{value:.3f}" for value in core) + "\n")
        stream.write("core\t" + "\t".join(f"{value:.3f}" for value in core) + "\n")
        x = core[0]
        for name, master, width, height in cells:
            stream.write(f"inst\t{name}\t{master}\tCORE\tNETLIST\tPLACED\t{x:.3f}\t0\t{x + width:.3f}\t{height:.3f}\t0\t0\t0\t0\n")
        for name, master, box, halo in blocks:
            stream.write(f"inst\t{name}\t{master}\tBLOCK\tNETLIST\tFIXED\t" + "\t".join(f"{v:.3f}" for v in box)
                         + "\t" + "\t".join(f"{h:.3f}" for h in halo) + "\n")
        stream.write("end\n")


def logic(count):
    return [(f"_{index}_", "sg13g2_nand2_1", 10.0, 10.0) for index in range(count)]


def hold_area(work, python):
    script = os.path.join(HERE, "check_hold_area.py")
    part = [("u_part0", "part", (0, 0, 10, 10), (0, 0, 0, 0))]
    placed_part = os.path.join(work, "part.placed.tsv")
    placed_top = os.path.join(work, "top.placed.tsv")
    cell_table(placed_part, "part", "3_place.odb", logic(100))
    cell_table(placed_top, "top", "3_place.odb", logic(100), part)
    cases = []
    for label, hold_count, expect_pass in (("1 hold buffer in 100 cells", 1, True),
                                            ("3 hold buffers in 100 cells", 3, False)):
        tag = label.split()[0]
        final_part = os.path.join(work, f"part.final.{tag}.tsv")
        final_top = os.path.join(work, f"top.final.{tag}.tsv")
        holds = [(f"hold{index}", "sg13g2_buf_1", 10.0, 10.0) for index in range(hold_count)]
        cell_table(final_part, "part", "6_final.odb", logic(100) + holds)
        cell_table(final_top, "top", "6_final.odb", logic(100) + holds, part)
        cases.append((label, [python, script, "--top", "top", "--level", "part", final_part, placed_part,
                              "--level", "top", final_top, placed_top], expect_pass))
    # An added delay cell counts whatever its name.
    delay = os.path.join(work, "part.final.delay.tsv")
    cell_table(delay, "part", "6_final.odb", logic(100) + [(f"net{i}", "sg13g2_dlygate4sd3_1", 10.0, 10.0) for i in range(3)])
    cases.append(("3 unnamed delay cells", [python, script, "--top", "top", "--level", "part", delay, placed_part,
                                            "--level", "top", os.path.join(work, "top.final.1.tsv"), placed_top], False))
    cut = os.path.join(work, "part.final.cut.tsv")
    with open(cut, "w") as stream:
        stream.write(open(os.path.join(work, "part.final.1.tsv")).read().replace("end\n", ""))
    cases.append(("a table cut short", [python, script, "--top", "top", "--level", "part", cut, placed_part,
                                        "--level", "top", os.path.join(work, "top.final.1.tsv"), placed_top], False))
    cases.append(("no top layout", [python, script, "--top", "top", "--level", "part",
                                    os.path.join(work, "part.final.1.tsv"), placed_part,
                                    "--level", "top", os.path.join(work, "missing.tsv"), placed_top], False))
    return cases


def utilization(work, python):
    script = os.path.join(HERE, "check_utilization.py")
    # A 100 x 100 um SRAM with a 10 um halo in the corner of a 200 x 200 um
    # core leaves 40,000 - 110 x 110 = 27,900 um2.
    sram = [("u_sram", "RM_IHPSG13_1P_512x64_c2_bm_bist", (0, 0, 100, 100), (10, 10, 10, 10))]
    cases = []
    for label, count, expect_pass in (("cells at 57%", 159, True), ("cells at 65%", 181, False)):
        path = os.path.join(work, f"level.{count}.tsv")
        cell_table(path, "level", "6_final.odb", logic(count), sram, core=(0, 0, 200, 200))
        cases.append((label, [python, script, "--level", "level", path], expect_pass))
    bad = os.path.join(work, "level.bad.tsv")
    with open(bad, "w") as stream:
        stream.write(open(os.path.join(work, "level.159.tsv")).read().replace("core\t", "core\tx"))
    cases.append(("an unreadable core line", [python, script, "--level", "level", bad], False))
    return cases


def tm2_spacing(work, python):
    script = os.path.join(HERE, "check_tm2_spacing.py")
    maker = os.path.join(work, "make_gds.py")
    # Pairs of TopMetal2 lines: widths, gap and run in um.
    layouts = {"wide_close": (6.0, 6.0, 4.0, 100.0), "wide_beside_narrow": (6.0, 3.0, 4.0, 100.0),
               "wide_apart": (6.0, 6.0, 5.0, 100.0), "wide_short": (6.0, 6.0, 4.0, 40.0),
               "narrow_close": (5.0, 5.0, 4.0, 100.0)}
    with open(maker, "w") as stream:
        stream.write("import sys\nimport klayout.db as db\n"
                     "first, second, gap, run = (float(v) for v in sys.argv[2:6])\n"
                     "layout = db.Layout()\nlayout.dbu = 0.001\ntop = layout.create_cell('top')\n"
                     "layer = layout.layer(134, 0)\n"
                     "top.shapes(layer).insert(db.DBox(0, 0, run, first))\n"
                     "top.shapes(layer).insert(db.DBox(0, first + gap, run, first + gap + second))\n"
                     "layout.write(sys.argv[1])\n")
    cases = []
    for name, (first, second, gap, run_um) in layouts.items():
        path = os.path.join(work, f"{name}.gds")
        subprocess.run([python, maker, path, str(first), str(second), str(gap), str(run_um)], check=True)
        cases.append((f"{first:g} and {second:g} um lines {gap:g} um apart over {run_um:g} um",
                      [python, script, "--gds", path], name not in ("wide_close", "wide_beside_narrow")))
    empty = os.path.join(work, "empty.gds")
    subprocess.run([python, "-c", "import sys, klayout.db as db\nlayout = db.Layout()\nlayout.create_cell('top')\n"
                    "layout.write(sys.argv[1])", empty], check=True)
    cases.append(("a GDS without TopMetal2", [python, script, "--gds", empty], False))
    return cases


def ir_modes(work, python):
    script = os.path.join(HERE, "check_ir_modes.py")

    def level(folder, drops_mv, power_w, skip=()):
        for mode in ("func", "bist", "shift", "capture"):
            path = os.path.join(folder, mode)
            os.makedirs(path, exist_ok=True)
            for name in ("done", "power.tsv", "VDD.csv", "VSS.csv"):
                if os.path.exists(os.path.join(path, name)):
                    os.remove(os.path.join(path, name))
            if mode in skip:
                continue
            with open(os.path.join(path, "power.tsv"), "w") as stream:
                stream.write(f"level_power_w\t{power_w}\n")
            for rail, volts in (("VDD", 1.2 - drops_mv / 1000), ("VSS", drops_mv / 1000)):
                with open(os.path.join(path, f"{rail}.csv"), "w") as stream:
                    stream.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
                    stream.write(f"_1_,{rail},Metal1,10.0,10.0,{volts:.6f}\n")
            open(os.path.join(path, "done"), "w").close()

    cases = []
    # Shares at 1.25 times the load: 15 mV for the top and 9 mV for the
    # partition, and 24 mV for both together.
    for label, top_mv, part_mv, expect_pass in (
            ("17.5 mV over both levels", 11.5, 6.0, True),
            ("20 mV over both levels", 14.0, 6.0, False),
            ("a top over its share, both levels within the limit", 13.0, 4.0, False),
            ("a partition over its share, both levels within the limit", 8.0, 8.0, False)):
        folder = os.path.join(work, "_".join(label.split()[:4]))
        level(os.path.join(folder, "top"), top_mv, 0.3)
        level(os.path.join(folder, "part"), part_mv, 0.05)
        cases.append((label, [python, script, "--top", "top", os.path.join(folder, "top"),
                              "--partition", "part", os.path.join(folder, "part")], expect_pass))
    folder = os.path.join(work, "missing")
    level(os.path.join(folder, "top"), 5.0, 0.3)
    level(os.path.join(folder, "part"), 5.0, 0.05, skip=("func",))
    cases.append(("no workload run in the partition", [python, script, "--top", "top", os.path.join(folder, "top"),
                                                       "--partition", "part", os.path.join(folder, "part")], False))
    folder = os.path.join(work, "unsolved")
    level(os.path.join(folder, "top"), float("nan"), 0.3)
    level(os.path.join(folder, "part"), 5.0, 0.05)
    cases.append(("an unsolved grid", [python, script, "--top", "top", os.path.join(folder, "top"),
                                       "--partition", "part", os.path.join(folder, "part")], False))
    return cases


CHECKS = {"hold-area": hold_area, "utilization": utilization, "tm2-spacing": tm2_spacing, "ir-modes": ir_modes}


def main():
    parser = argparse.ArgumentParser(description="Feeds a physical check good and faulty inputs")
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--work", required=True, help="folder for the inputs")
    parser.add_argument("--klayout-python", default=sys.executable, help="Python with the klayout module")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    python = args.klayout_python if args.check == "tm2-spacing" else sys.executable
    results = [run(label, command, expect_pass) for label, command, expect_pass in CHECKS[args.check](args.work, python)]
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
