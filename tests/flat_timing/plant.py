#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import sys

# PLANTS
# Each bad input names the sessions it needs, the settings they get, the check that
# must catch it and that check's options.
PLANTS = {
    "stagger": {"modes": "shift", "corners": "slow", "check": "clock",
                "edit": ("ldc_top_shift.sdc", "-waveform {8.0 18.0}", "-waveform {5.5 15.5}"),
                "about": "scan_clk_lane1 rises at 5.5 ns instead of 8 ns, 1.5 ns after scan_clk_lane0"},
    "skew": {"modes": "shift", "corners": "slow", "check": "clock", "args": "--skew-limit 0.1",
             "about": "the skew limit tightened to 0.1 ns"},
    "slew": {"modes": "func", "corners": "slow", "check": "clock",
             "append": ("ldc_top_func.sdc", "set_load 0.15 [get_ports core_clk]"),
             "about": "0.15 pF more on the core_clk pin, which slows the edge into the first trunk buffer"},
    "empty": {"modes": "shift", "corners": "slow", "check": "clock", "drop": "\tscan_clk_lane2\t",
              "about": "the session's records of the scan_clk_lane2 flops removed"},
    "truncated": {"modes": "func", "corners": "slow", "check": "timing", "cut": True,
                  "about": "the session's records cut off before the end"},
    "hold": {"modes": "func", "corners": "fast", "check": "timing",
             "append": ("ldc_top_func.sdc", "set_clock_uncertainty -hold 0.30 [all_clocks]"),
             "about": "hold uncertainty raised to 0.30 ns in the func SDC"},
    "parasitics": {"modes": "func", "corners": "slow", "check": "timing", "missing": True,
                   "about": "the lane's parasitics named as a file that does not exist"},
    "window": {"modes": "capture", "corners": "slow fast", "check": "timing", "later": 8.0,
               "about": "both scan_en windows of the top's scan chain description made 8 ns later"},
    "unwindowed": {"modes": "capture", "corners": "slow", "check": "timing", "later": None,
                   "about": "the scan_en window dropped from the top's scan chain description"},
}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Plant one bad input for the flat timing and clock checks.")
    parser.add_argument("plant", choices=sorted(PLANTS))
    parser.add_argument("folder")
    parser.add_argument("step", choices=("prepare", "damage"))
    return parser.parse_args()


def prepare(plant, folder):
    settings = []
    if "edit" in plant or "append" in plant:
        constraints = os.path.join(folder, "constraints")
        shutil.copytree("constraints", constraints)
        if "edit" in plant:
            name, old, new = plant["edit"]
            path = os.path.join(constraints, name)
            text = open(path).read()
            lines = [line for line in text.splitlines() if "scan_clk_lane1" in line and old in line]
            if len(lines) != 1:
                sys.exit(f"plant: cannot find the scan_clk_lane1 waveform in {path}")
            text = text.replace(lines[0], lines[0].replace(old, new))
            open(path, "w").write(text)
        if "append" in plant:
            name, line = plant["append"]
            with open(os.path.join(constraints, name), "a") as handle:
                handle.write(line + "\n")
        settings.append(f"FLAT_SDC_ROOT={os.path.abspath(folder)}")
    if "later" in plant:
        source = os.path.join(os.environ.get("BUILD", "build"), "ldc_top", "ldc_top_scan.txt")
        text = open(source).read()

        def move(match):
            start, end = (float(match.group(index)) + plant["later"] for index in (2, 3))
            return f"{match.group(1)} from {start:.3f} to {end:.3f}"

        if plant["later"] is None:
            moved, count = re.subn(r"^(enable_(fall|rise)|capture cycle|shift cycle) .*\n", "", text, flags=re.M)
            wanted = 4
        else:
            moved, count = re.subn(r"^(enable_(?:fall|rise) cycle \d+) from (\S+) to (\S+)$", move, text, flags=re.M)
            wanted = 2
        if count != wanted:
            sys.exit(f"plant: {source} has {count} window lines, not {wanted}")
        copy = os.path.join(folder, "ldc_top_scan.txt")
        open(copy, "w").write(moved)
        settings.append(f"FLAT_SCAN={os.path.abspath(copy)}")
    if plant.get("missing"):
        settings.append(f"FLAT_LANE_SPEF={os.path.abspath(folder)}/no_such_lane.spef")
    print(f"modes={shlex.quote(plant['modes'])}")
    print(f"corners={shlex.quote(plant['corners'])}")
    print(f"settings={shlex.quote(' '.join(settings))}")
    print(f"check={plant['check']}")
    print(f"args={shlex.quote(plant.get('args', ''))}")
    print(f"about={shlex.quote(plant['about'])}")


def damage(plant, folder):
    for mode in plant["modes"].split():
        for corner in plant["corners"].split():
            path = os.path.join(folder, f"{mode}_{corner}", "flat.tsv")
            if not ("drop" in plant or plant.get("cut")):
                continue
            if not os.path.isfile(path):
                sys.exit(f"plant: {path} is missing")
            lines = open(path).readlines()
            if "drop" in plant:
                kept = [line for line in lines if not (line.startswith("sink") and plant["drop"] in line)]
                if len(kept) == len(lines):
                    sys.exit(f"plant: nothing to drop in {path}")
            else:
                kept = lines[: len(lines) // 2]
            open(path, "w").writelines(kept)


def main():
    arguments = parse_arguments()
    plant = PLANTS[arguments.plant]
    if arguments.step == "prepare":
        prepare(plant, arguments.folder)
    else:
        damage(plant, arguments.folder)


if __name__ == "__main__":
    main()
