#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from netlist import CheckError, read_text  # noqa: E402
from power_tables import copy_tables, fullload_window, read_power, run_row  # noqa: E402

SUPPLY = 1.2
RAILS = ("VDD", "VSS")


def signoff_grid(folder, rail):
    """Sign-off's worst drop of a rail in volts and the power its grid was solved at in mW."""
    text = read_text(folder / "ir" / f"{rail}.log")
    drop = re.search(r"^Worstcase IR drop\s*:\s*([-+0-9.eE]+) V", text, flags=re.M)
    power = re.search(r"^Total power\s*:\s*([-+0-9.eE]+) W", text, flags=re.M)
    if not drop or not power:
        raise CheckError(f"no worst-case drop or total power in {folder / 'ir' / f'{rail}.log'}")
    return float(drop.group(1)), 1e3 * float(power.group(1))


def plant_over(power, folder, scale):
    """Copy the power tables with every figure of the full-load rows multiplied by scale."""
    copy = copy_tables(power, folder)
    for level in ("ldc_lane", "ldc_top"):
        path = copy / f"{level}.tsv"
        lines = path.read_text().splitlines()
        header = lines[0].split("\t")
        for index, line in enumerate(lines):
            fields = line.split("\t")
            if fields[0].startswith("fullload_"):
                lines[index] = "\t".join(f"{float(value) * scale:.6e}" if name.endswith("_w") else value
                                         for name, value in zip(header, fields))
        path.write_text("\n".join(lines) + "\n")
    print(f"func_ir: planted {copy}, the full-load power {scale:g} times the measured one")
    return copy


def signoff_figures(folder, def_path):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
        power, drop = float(figures["power_mw"]), float(figures["ir_drop_pct"])
    except (KeyError, TypeError, ValueError, json.JSONDecodeError):
        raise CheckError(f"no power_mw or ir_drop_pct in {path}")
    judged = next((digest for name, digest in report.get("inputs", {}).items() if name.endswith("/6_final.def")), None)
    current = hashlib.sha256(Path(def_path).read_bytes()).hexdigest() if Path(def_path).is_file() else None
    return power, drop, judged is not None and judged == current


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-signoff", type=Path, required=True)
    parser.add_argument("--top-signoff", type=Path, required=True)
    parser.add_argument("--lane-def", type=Path, required=True)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--power", type=Path, required=True, help="folder of the power tables")
    parser.add_argument("--fullload-log", type=Path, required=True, help="the full-load bench's log")
    parser.add_argument("--scale", type=float, default=1.25, help="power margin on the full-load power")
    parser.add_argument("--max-percent", type=float, default=2.0)
    parser.add_argument("--bad", type=Path, help="check a copy of the top's sign-off report without its IR logs, planted in this folder")
    parser.add_argument("--over", type=Path, help="check copies of the power tables whose full-load rows are scaled by "
                        "--over-scale, planted in this folder")
    parser.add_argument("--over-scale", type=float, default=3.0)
    args = parser.parse_args()

    try:
        top_signoff = args.top_signoff
        if args.bad:
            top_signoff = args.bad
            (top_signoff / "ir").mkdir(parents=True, exist_ok=True)
            shutil.copy(args.top_signoff / "report.json", top_signoff / "report.json")
            for rail in RAILS:
                (top_signoff / "ir" / f"{rail}.log").unlink(missing_ok=True)
            print(f"func_ir: planted {top_signoff}, the top's sign-off report without its IR logs")
        power = plant_over(args.power, args.over, args.over_scale) if args.over else args.power
        print(f"func_ir: steady full load in {fullload_window(args.fullload_log)}")
        lane_rows = read_power(power / "ldc_lane.tsv")
        top_rows = read_power(power / "ldc_top.tsv")
        lanes = [run_row(lane_rows, f"fullload_lane{lane}", power / "ldc_lane.tsv") for lane in range(4)]
        lanes_whole = [run_row(lane_rows, f"whole_lane{lane}", power / "ldc_lane.tsv") for lane in range(4)]
        top = run_row(top_rows, "fullload_top", power / "ldc_top.tsv")
        top_whole = run_row(top_rows, "whole_top", power / "ldc_top.tsv")

        lane_power, lane_pct, lane_current = signoff_figures(args.lane_signoff, args.lane_def)
        top_power, top_pct, top_current = signoff_figures(top_signoff, args.top_def)
        for label, folder, power, pct, current, whole in (
                ("lane", args.lane_signoff, lane_power, lane_pct, lane_current, max(row["total_w"] for row in lanes_whole)),
                ("top", top_signoff, top_power, top_pct, top_current, top_whole["total_w"])):
            state = "the current DEF" if current else "an earlier DEF than the current one"
            print(f"func_ir: {label} sign-off ({folder}) judged {state}: workload power {power:.3f} mW, "
                  f"drop {pct:.4f}%; this run's whole-workload power {whole:.3f} mW")

        # FULL LOAD
        # The lane is taken at its busiest copy. The top grid also carries the four lanes,
        # which sign-off's top run may have solved without, so the top's drop per watt is
        # applied to the top and the lanes together.
        lane_full = max(row["total_w"] for row in lanes)
        top_full = top["total_w"] + sum(row["total_w"] for row in lanes)
        print(f"func_ir: full load: busiest lane {lane_full:.3f} mW, top level {top['total_w']:.3f} mW, "
              f"top with the four lanes {top_full:.3f} mW")
        verdicts = []
        for rail in RAILS:
            lane_drop, lane_grid = signoff_grid(args.lane_signoff, rail)
            top_drop, top_grid = signoff_grid(top_signoff, rail)
            lane_scaled = 100.0 * lane_drop / SUPPLY * args.scale * lane_full / lane_grid
            top_scaled = 100.0 * top_drop / SUPPLY * args.scale * top_full / top_grid
            total = lane_scaled + top_scaled
            verdict = "PASS" if total <= args.max_percent else "FAIL"
            verdicts.append(verdict)
            print(f"func_ir: {rail}: lane {1e3 * lane_drop:.3f} mV at {lane_grid:.3f} mW gives {lane_scaled:.3f}%, "
                  f"top {1e3 * top_drop:.3f} mV at {top_grid:.3f} mW gives {top_scaled:.3f}%, "
                  f"sum {total:.3f}% at {args.scale:g} times full load (at most {args.max_percent:g}%) {verdict}")
    except CheckError as error:
        print(f"func_ir: {error}")
        print("func_ir: cannot scale the functional IR drop FAIL")
        return 1
    result = "PASS" if all(verdict == "PASS" for verdict in verdicts) else "FAIL"
    print(f"func_ir: static drop per rail at {args.scale:g} times full-load power {result}")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
