#!/usr/bin/env python3
import sys

import klayout.db as db

# Pairs of TopMetal2 lines at the edges of TM2.bR, each with the verdict that the
# deck must give: (x, lower line, upper line, length, flagged).
CASES = [
    (0, 3.0, 3.0, 80.0, False),      # both 3 um wide, 3 um apart
    (200, 3.0, 10.0, 60.0, True),    # one wide line, 4 um apart
    (400, 10.0, 10.0, 50.0, False),  # run of exactly 50 um
    (600, 10.0, 10.0, 51.0, True),   # run of 51 um
    (800, 5.0, 5.0, 80.0, False),    # exactly 5 um wide
]
GAP = 4.0


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("T")
    topmetal2 = layout.layer(134, 0)
    inductor = layout.layer(27, 0)
    for x, lower, upper, length, _ in CASES:
        top.shapes(topmetal2).insert(db.DBox(x, 0, x + length, lower))
        top.shapes(topmetal2).insert(db.DBox(x, lower + GAP, x + length, lower + GAP + upper))

    # Wide lines 4 um apart inside an inductor region, which the rule exempts.
    top.shapes(topmetal2).insert(db.DBox(1000, 0, 1080, 10))
    top.shapes(topmetal2).insert(db.DBox(1000, 14, 1080, 24))
    top.shapes(inductor).insert(db.DBox(990, -10, 1090, 30))

    # The die boundary, and two narrow lines near its east edge: one exactly half the
    # space inside it, one 0.1 um closer.
    boundary = layout.layer(189, 4)
    top.shapes(boundary).insert(db.DBox(-20, -40, 1200, 60))
    top.shapes(topmetal2).insert(db.DBox(1194.5, 0, 1197.5, 20))
    top.shapes(topmetal2).insert(db.DBox(1194.6, 30, 1197.6, 50))

    layout.write(sys.argv[1])
    flagged = [f"x = {x + length / 2:g}" for x, _, _, length, hit in CASES if hit]
    print(f"tm2 cases: {len(flagged)} pairs must be flagged, at {' and '.join(flagged)}, "
          "and one shape at the die edge, at (1194.6, 30)")


if __name__ == "__main__":
    main()
