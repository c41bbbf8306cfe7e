#!/usr/bin/env python3
import argparse
import csv
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", type=Path, required=True, help="the top's sign-off configuration")
    parser.add_argument("--lane-power", type=Path, required=True, help="the lane's power table")
    parser.add_argument("--run", default="shift", help="window whose lane power the top's grid draws")
    parser.add_argument("--sources", type=Path, required=True)
    parser.add_argument("--blocks", type=Path, required=True)
    args = parser.parse_args()

    if not args.config.is_file() or not args.lane_power.is_file():
        print(f"grid_inputs: {args.config} or {args.lane_power} is missing FAIL")
        return 1
    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources.get("VDD") or not sources.get("VSS"):
        print(f"grid_inputs: {args.config} has no [power] sources for VDD and VSS FAIL")
        return 1
    with open(args.sources, "w") as handle:
        for net, points in sources.items():
            for layer, x, y in points:
                handle.write(f"{net} {layer} {x} {y}\n")

    with open(args.lane_power) as handle:
        rows = {row["run"]: row for row in csv.DictReader(handle, delimiter="\t")}
    with open(args.blocks, "w") as handle:
        for lane in range(4):
            row = rows.get(f"{args.run}_lane{lane}")
            if row is None:
                print(f"grid_inputs: no {args.run}_lane{lane} row in {args.lane_power} FAIL")
                return 1
            handle.write(f"u_lane{lane} {row['total_w']}\n")
    print(f"grid_inputs: {sum(len(points) for points in sources.values())} feed points, lanes at their {args.run} power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
