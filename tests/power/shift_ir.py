#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from netlist import CheckError  # noqa: E402
from power_tables import copy_tables, read_power, run_row, window_of  # noqa: E402

SUPPLY = 1.2
RAILS = ("VDD", "VSS")


def worst_drop(path, rail):
    """The worst static drop of a rail from the solver's node voltages, in volts."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    voltages = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                voltages.append(float(row["Voltage"]))
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"unreadable node in {path}: {row}")
    if not voltages:
        raise CheckError(f"no nodes in {path}")
    return SUPPLY - min(voltages) if rail == "VDD" else max(voltages)


def plant_over(power, folder, scale):
    """Copy the tables and node voltages with every drop multiplied by scale.

    The static solution is linear in the cell currents, so this is the grid's answer to
    every current scaled alike."""
    copy = copy_tables(power, folder)
    for level in ("ldc_lane", "ldc_top"):
        for rail in RAILS:
            path = copy / f"{level}_{rail}.voltage.csv"
            if not path.is_file():
                raise CheckError(f"{path} is missing")
            with open(path) as handle:
                rows = list(csv.DictReader(handle))
            if not rows or "Voltage" not in rows[0]:
                raise CheckError(f"no node voltages in {path}")
            for row in rows:
                voltage = float(row["Voltage"])
                row["Voltage"] = f"{SUPPLY - scale * (SUPPLY - voltage) if rail == 'VDD' else scale * voltage:.6f}"
            with open(path, "w", newline="") as handle:
                writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
                writer.writeheader()
                writer.writerows(rows)
    print(f"shift_ir: planted {copy}, every node's drop {scale:g} times the solved one")
    return copy


def grid_run(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().split("\n")
    if not lines[0].startswith("run "):
        raise CheckError(f"no run line in {path}")
    blocks = {line.split()[1]: 1e3 * float(line.split()[2]) for line in lines if line.startswith("block ")}
    return lines[0].split()[1], blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", type=Path, required=True, help="folder of the power tables and grid results")
    parser.add_argument("--activity", type=Path, required=True)
    parser.add_argument("--scale", type=float, default=1.25, help="power margin on the shift power")
    parser.add_argument("--max-percent", type=float, default=2.0)
    parser.add_argument("--bad", type=Path, help="check a copy without the top's VSS solution, planted in this folder")
    parser.add_argument("--over", type=Path, help="check a copy with every drop scaled by --over-scale, planted in this folder")
    parser.add_argument("--over-scale", type=float, default=3.0)
    args = parser.parse_args()

    try:
        power = args.power
        if args.bad:
            power = copy_tables(args.power, args.bad)
            (power / "ldc_top_VSS.voltage.csv").unlink()
            print(f"shift_ir: planted {power}, the top's VSS node voltages removed")
        if args.over:
            power = plant_over(args.power, args.over, args.over_scale)
        print(f"shift_ir: shift window {window_of(args.activity, 'shift_top')}, scan clocks at 20 ns, random scan data")
        lane_run, _ = grid_run(power / "ldc_lane_grid.txt")
        top_run, blocks = grid_run(power / "ldc_top_grid.txt")
        lane_rows = read_power(power / "ldc_lane.tsv")
        top_rows = read_power(power / "ldc_top.tsv")
        lanes = [run_row(lane_rows, f"shift_lane{lane}", power / "ldc_lane.tsv") for lane in range(4)]
        top = run_row(top_rows, top_run, power / "ldc_top.tsv")
        for lane, row in enumerate(lanes):
            print(f"shift_ir: u_lane{lane} shift power {row['total_w']:.3f} mW (standard cells {row['stdcell_w']:.3f}, "
                  f"SRAMs {row['macro_w']:.3f})")
        print(f"shift_ir: top level shift power {top['total_w']:.3f} mW (standard cells {top['stdcell_w']:.3f}, "
              f"banks and lane blocks {top['macro_w']:.3f})")
        print(f"shift_ir: design shift power {top['total_w'] + sum(row['total_w'] for row in lanes):.3f} mW; "
              f"the top grid carries the lanes at {', '.join(f'{value:.3f}' for value in blocks.values())} mW")
        if len(blocks) != 4:
            raise CheckError("the top grid was not solved with the four lanes' power")
        verdicts = []
        for rail in RAILS:
            lane_drop = 100.0 * worst_drop(power / f"ldc_lane_{rail}.voltage.csv", rail) / SUPPLY
            top_drop = 100.0 * worst_drop(power / f"ldc_top_{rail}.voltage.csv", rail) / SUPPLY
            total = args.scale * (lane_drop + top_drop)
            verdict = "PASS" if total <= args.max_percent else "FAIL"
            verdicts.append(verdict)
            print(f"shift_ir: {rail} at shift power: lane ({lane_run}) {lane_drop:.3f}%, top {top_drop:.3f}%; "
                  f"at {args.scale:g} times {args.scale * lane_drop:.3f}% + {args.scale * top_drop:.3f}% = {total:.3f}% "
                  f"(at most {args.max_percent:g}%) {verdict}")
    except CheckError as error:
        print(f"shift_ir: {error}")
        print("shift_ir: cannot judge the shift IR drop FAIL")
        return 1
    result = "PASS" if all(verdict == "PASS" for verdict in verdicts) else "FAIL"
    print(f"shift_ir: static drop per rail at {args.scale:g} times shift power {result}")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
