#!/usr/bin/env python3
import argparse
import sys
import tomllib

GRID = 0.005


def fail(message):
    print(f"tap-check: {message}")
    print("tap-check: FAIL")
    sys.exit(1)


def read_grid_taps(path):
    taps = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            net, layer, x, y = words
            taps.append((net, layer, float(x), float(y)))
        except ValueError:
            fail(f"{path}:{number}: cannot read {line!r}")
    return taps


def read_config_taps(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    sources = config.get("power", {}).get("sources")
    if not sources:
        fail(f"{path} has no [power] sources")
    taps = []
    for net, points in sources.items():
        for point in points:
            if len(point) != 3:
                fail(f"{path}: a source of {net} is not [layer, x, y]: {point}")
            layer, x, y = point
            taps.append((net, layer, float(x), float(y)))
    return taps


def same(first, second):
    return first[:2] == second[:2] and abs(first[2] - second[2]) < GRID and abs(first[3] - second[3]) < GRID


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--plant", action="store_true", help="move the first configured tap 1 um east")
    args = parser.parse_args()

    grid = read_grid_taps(args.sources)
    config = read_config_taps(args.config)
    if not grid:
        fail(f"{args.sources} lists no tap")

    # BAD INPUT
    if args.plant:
        net, layer, x, y = config[0]
        config[0] = (net, layer, x + 1.0, y)
        print(f"tap-check: planted, {net} tap at ({x:.2f}, {y:.2f}) moved to ({x + 1.0:.2f}, {y:.2f})")

    unmatched = list(grid)
    extra = []
    for tap in config:
        match = next((index for index, other in enumerate(unmatched) if same(tap, other)), None)
        if match is None:
            extra.append(tap)
        else:
            unmatched.pop(match)
    for net, layer, x, y in extra:
        print(f"tap-check: {net} {layer} ({x:.2f}, {y:.2f}) in [power] sources, not from the grid step")
    for net, layer, x, y in unmatched:
        print(f"tap-check: {net} {layer} ({x:.2f}, {y:.2f}) from the grid step, not in [power] sources")

    verdict = "FAIL" if extra or unmatched else "PASS"
    print(f"tap-check: {len(grid)} taps from the grid step, {len(config)} in [power] sources, "
          f"{len(extra) + len(unmatched)} unmatched: {verdict}")
    sys.exit(1 if extra or unmatched else 0)


if __name__ == "__main__":
    main()
