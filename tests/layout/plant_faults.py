#!/usr/bin/env python3
import argparse

import klayout.db as db

# KIT LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
TOPMETAL2 = (134, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


# A lone gate whose poly is contacted to a Metal1 plate and to nothing else, so the
# net has no diode. The plate area sets the antenna ratio over the 0.5 um2 gate.
def plant_antenna(layout, top, x, y, plate_area):
    cell = layout.create_cell(f"PLANTED_ANTENNA_{int(plate_area)}")
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.75, -0.5, 1.25, 1.5)
    box(cell, layout, GATPOLY, 0.6, 1.5, 1.4, 2.3)
    box(cell, layout, CONT, 0.92, 1.82, 1.08, 1.98)
    box(cell, layout, METAL1, 0.8, 1.7, 1.2, 2.1)
    length = plate_area / 0.5
    box(cell, layout, METAL1, 0.8, 2.1, 1.3, 2.1 + length)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))


# Two 10 um TopMetal2 lines, 80 um long and 3 um apart, beside the lowest TopMetal2
# shape of the top cell and outside it, so that they touch nothing of the design.
def plant_spacing(layout, top):
    index = layout.layer(*TOPMETAL2)
    extent = top.dbbox_per_layer(index)
    if extent.empty():
        raise SystemExit("plant: the top cell has no TopMetal2")
    x = extent.left
    y = extent.bottom - 40.0
    box(top, layout, TOPMETAL2, x, y, x + 80.0, y + 10.0)
    box(top, layout, TOPMETAL2, x, y - 13.0, x + 80.0, y - 3.0)
    return x, y


# A narrow TopMetal2 line 1 um inside the west die edge, halfway up, between two of
# the horizontal straps, so that only the die-edge rule sees it.
def plant_edge(layout, top, die):
    y = die.center().y
    index = layout.layer(*TOPMETAL2)
    straps = db.Region(top.begin_shapes_rec(index))
    line = db.DBox(die.left + 1.0, y, die.left + 2.0, y + 2.0)
    probe = db.Region(line.enlarged(5.0, 5.0).to_itype(layout.dbu))
    while not (straps & probe).is_empty():
        y += 5.0
        line = db.DBox(die.left + 1.0, y, die.left + 2.0, y + 2.0)
        probe = db.Region(line.enlarged(5.0, 5.0).to_itype(layout.dbu))
    box(top, layout, TOPMETAL2, line.left, line.bottom, line.right, line.top)
    return line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault", choices=["antenna", "tm2-spacing"], required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"plant: no cell {args.top} in {args.input}")

    if args.fault == "antenna":
        extent = top.dbbox()
        # One net well over the 220 that may stand, one between 200 and 220.
        plant_antenna(layout, top, extent.left - 100.0, extent.bottom - 600.0, 400.0)
        plant_antenna(layout, top, extent.left - 50.0, extent.bottom - 600.0, 105.0)
        print(f"plant: two antenna nets below ({extent.left:.1f}, {extent.bottom:.1f})")
    else:
        die = top.dbbox()
        x, y = plant_spacing(layout, top)
        line = plant_edge(layout, top, die)
        print(f"plant: two TopMetal2 lines 3 um apart at ({x:.1f}, {y:.1f}), below the die")
        print(f"plant: a TopMetal2 line 1 um inside the west die edge at ({line.left:.1f}, {line.bottom:.1f})")

    layout.write(args.output)


if __name__ == "__main__":
    main()
