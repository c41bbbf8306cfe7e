#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from netlist import CheckError  # noqa: E402
from power_tables import copy_tables, fullload_window, read_power, run_row, window_of  # noqa: E402

LANES = 4


def plant_bad(power, folder):
    """Copy the power tables with the idle rows taken from the full-load window."""
    copy = copy_tables(power, folder)
    for level in ("ldc_lane", "ldc_top"):
        path = copy / f"{level}.tsv"
        lines = path.read_text().splitlines()
        full = {line.split("\t")[0]: line for line in lines if line.startswith("fullload_")}
        lines = [full[line.split("\t")[0].replace("idle_", "fullload_", 1)].replace("fullload_", "idle_", 1)
                 if line.startswith("idle_") else line for line in lines]
        path.write_text("\n".join(lines) + "\n")
    print(f"power_idle: planted {copy}, idle rows copied from the full-load window")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", type=Path, required=True, help="folder of the levels' power tables")
    parser.add_argument("--activity", type=Path, required=True, help="folder of the activity tables")
    parser.add_argument("--fullload-log", type=Path, required=True, help="the full-load bench's log")
    parser.add_argument("--max-percent", type=float, default=15.0)
    parser.add_argument("--bad", type=Path, help="check copies whose idle rows are the full-load ones, planted in this folder")
    args = parser.parse_args()

    try:
        power = plant_bad(args.power, args.bad) if args.bad else args.power
        lane_rows = read_power(power / "ldc_lane.tsv")
        top_rows = read_power(power / "ldc_top.tsv")
        print(f"power_idle: steady full load in {fullload_window(args.fullload_log)}")
        print(f"power_idle: full-load window {window_of(args.activity, 'fullload_top')}, "
              f"idle window {window_of(args.activity, 'idle_top')}")
        verdicts = []
        design = {"idle": 0.0, "fullload": 0.0}
        for lane in range(LANES):
            full = run_row(lane_rows, f"fullload_lane{lane}", power / "ldc_lane.tsv")
            idle = run_row(lane_rows, f"idle_lane{lane}", power / "ldc_lane.tsv")
            share = 100.0 * idle["stdcell_w"] / full["stdcell_w"]
            verdict = "PASS" if share <= args.max_percent else "FAIL"
            verdicts.append(verdict)
            design["idle"] += idle["stdcell_w"]
            design["fullload"] += full["stdcell_w"]
            print(f"power_idle: lane u_lane{lane} standard cells idle {idle['stdcell_w']:.3f} mW, full load "
                  f"{full['stdcell_w']:.3f} mW, {share:.1f}% (at most {args.max_percent:g}%) {verdict}; "
                  f"SRAMs {idle['macro_w']:.3f} and {full['macro_w']:.3f} mW")
        full = run_row(top_rows, "fullload_top", power / "ldc_top.tsv")
        idle = run_row(top_rows, "idle_top", power / "ldc_top.tsv")
        design["idle"] += idle["stdcell_w"]
        design["fullload"] += full["stdcell_w"]
        print(f"power_idle: top level alone standard cells idle {idle['stdcell_w']:.3f} mW, full load "
              f"{full['stdcell_w']:.3f} mW, {100.0 * idle['stdcell_w'] / full['stdcell_w']:.1f}%; "
              f"banks {idle['macro_w']:.3f} and {full['macro_w']:.3f} mW")
        share = 100.0 * design["idle"] / design["fullload"]
        verdict = "PASS" if share <= args.max_percent else "FAIL"
        verdicts.append(verdict)
        print(f"power_idle: design (4 lanes and top) standard cells idle {design['idle']:.3f} mW, full load "
              f"{design['fullload']:.3f} mW, {share:.1f}% (at most {args.max_percent:g}%) {verdict}")
    except CheckError as error:
        print(f"power_idle: {error}")
        print("power_idle: cannot compare idle with full-load power FAIL")
        return 1
    result = "PASS" if all(verdict == "PASS" for verdict in verdicts) else "FAIL"
    print(f"power_idle: idle standard-cell power of every lane and of the design {result}")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
