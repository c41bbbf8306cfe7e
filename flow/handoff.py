#!/usr/bin/env python3
import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift", "capture", "bist")
TEST_MODES = ("shift", "capture")
CORNERS = ("slow", "typ", "fast")


def views(folder, level):
    yield folder / "6_final.gds", f"{level}.gds", "GDS", "-"
    yield folder / f"{level}.lef", f"{level}.lef", "abstract", "-"
    yield folder / f"{level}.v", f"{level}.v", "netlist", "-"
    yield folder / f"{level}_scan.txt", f"{level}_scan.txt", "scan chains", "shift, capture"
    for corner in CORNERS:
        yield folder / f"{level}_{corner}.lib", f"{level}_{corner}.lib", "timing", corner
    for mode in TEST_MODES:
        for corner in CORNERS:
            yield folder / f"{level}_{mode}_{corner}.lib", f"{level}_{mode}_{corner}.lib", "timing", f"{mode} {corner}"
    for corner in CORNERS:
        yield folder / "spef" / f"{level}_{corner}.spef", f"{level}_{corner}.spef", "parasitics", corner
    for mode in MODES:
        yield folder / f"{level}_{mode}.sdc", f"{level}_{mode}.sdc", "constraints", mode


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True, check=True)
    # Sources that shape a view and differ from the commit are marked, since the
    # commit alone would not rebuild them.
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "constraints", "flow", "tools", "Makefile"],
                             capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("+changes" if changed.stdout.strip() else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--top", type=Path, help="folder of the top's views, by default ldc_top in --build")
    parser.add_argument("--lane", type=Path, help="folder of the lane's views, by default ldc_lane in --build")
    parser.add_argument("--lane-release", help="release of the lane's views, by default --release")
    parser.add_argument("--grade", help="speed grade of both levels, such as 125 MHz, given in a column of its own")
    arguments = parser.parse_args()
    folders = {"ldc_lane": arguments.lane or arguments.build / "ldc_lane",
               "ldc_top": arguments.top or arguments.build / "ldc_top"}

    missing = [str(source) for level in ("ldc_lane", "ldc_top") for source, *_ in views(folders[level], level)
               if not source.is_file()]
    if missing:
        sys.exit("handoff: missing views:\n  " + "\n  ".join(missing))

    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    revision = commit()
    rows = [("file", "level", "view", "corner or mode", "release", "commit", "sha256")]
    if arguments.grade:
        rows[0] += ("grade",)
    for level in ("ldc_lane", "ldc_top"):
        (arguments.out / level).mkdir(parents=True)
        for source, name, view, condition in views(folders[level], level):
            target = arguments.out / level / name
            shutil.copyfile(source, target)
            release = arguments.lane_release if level == "ldc_lane" and arguments.lane_release else arguments.release
            row = (f"{level}/{name}", level, view, condition, release, revision, digest(target))
            rows.append(row + (arguments.grade,) if arguments.grade else row)

    manifest = arguments.out / "manifest.tsv"
    manifest.write_text("".join("\t".join(row) + "\n" for row in rows))
    grade = f", grade {arguments.grade}" if arguments.grade else ""
    print(f"handoff: {len(rows) - 1} files of 2 levels in {arguments.out}, release {arguments.release}{grade}, "
          f"commit {revision}")


if __name__ == "__main__":
    main()
