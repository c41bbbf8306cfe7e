#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db  # noqa: F401, binds the shape types that the report returns
import klayout.rdb as rdb


def fail(message):
    print(f"tm2-spacing: {message}")
    print("tm2-spacing: FAIL")
    sys.exit(1)


def items(database, name):
    category = next((entry for entry in database.each_category() if entry.name() == name), None)
    if category is None:
        fail(f"the report has no category {name}")
    found = []
    for item in database.each_item_per_category(category.rdb_id()):
        cell = database.cell_by_id(item.cell_id())
        for value in item.each_value():
            if value.is_edge_pair():
                found.append((value.edge_pair(), cell.name() if cell else "?"))
            elif value.is_polygon():
                found.append((value.polygon(), cell.name() if cell else "?"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--space", type=float, required=True)
    parser.add_argument("--edge", required=True, help="the deck's line of distances to the die edge")
    args = parser.parse_args()

    database = rdb.ReportDatabase("")
    try:
        database.load(args.report)
    except RuntimeError as error:
        fail(f"cannot read {args.report}: {error}")

    violations = items(database, "TM2.bR")
    nearby = items(database, "TM2.bR.near")
    edge = items(database, "TM2.edge")
    distances = {side: float(value) for side, value in re.findall(r"(west|east|south|north) (-?[0-9]+\.[0-9]+)", args.edge)}
    if len(distances) != 4:
        fail(f"cannot read the distances to the die edge from: {args.edge!r}")
    for pair, cell in sorted(violations, key=lambda entry: entry[0].distance()):
        box = pair.bbox()
        print(f"TM2.bR  {pair.distance():.3f} um  run {max(pair.first.length(), pair.second.length()):.1f} um  "
              f"{cell} ({box.center().x:.2f}, {box.center().y:.2f})")

    if nearby:
        closest, cell = min(nearby, key=lambda entry: entry[0].distance())
        centre = closest.bbox().center()
        figure = f"closest pair {closest.distance():.3f} um at ({centre.x:.2f}, {centre.y:.2f}) in {cell}"
    else:
        figure = "no pair within twice the space"
    for shape, cell in edge:
        box = shape.bbox()
        print(f"TM2.edge  ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) in {cell}")

    verdict = "FAIL" if violations or edge else "PASS"
    print(f"tm2-spacing: {len(violations)} pairs under {args.space:g} um, {figure}; "
          f"{len(edge)} shapes within {args.space / 2:g} um of the die edge, nearest {min(distances.values()):.3f} um: {verdict}")
    sys.exit(1 if violations or edge else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the report script stopped: {error!r}")
