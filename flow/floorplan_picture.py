"""Draw the top's floorplan from its GDS: cell density, macros, pins, a dimmed grid.

Run in KLayout's Python: floorplan_picture.py TOP.gds OUT.png [WIDTH]
"""
import sys

import klayout.db as db
import klayout.lay as lay

gds, image = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
outline_layer = layout.layer(1000, 0)
label_layer = layout.layer(1001, 0)
backing_layer = layout.layer(1003, 0)
height_um = top.dbbox().height()
text_size = height_um / 30


# MACRO OUTLINES AND NAMES
# Names are drawn as filled glyphs on a white box, since the viewer's own text
# font is too thin to read once the picture is scaled down.
def label(box, text, angle=0):
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(text, layout.dbu, text_size / generator.dheight())
    glyphs = glyphs.sized(round(text_size * 0.04 / layout.dbu))
    bounds = glyphs.bbox()
    to_origin = db.ICplxTrans(1.0, 0, False, -bounds.center().x, -bounds.center().y)
    centre = box.center() / layout.dbu
    place = db.ICplxTrans(1.0, 90 * angle, False, round(centre.x), round(centre.y)) * to_origin
    top.shapes(label_layer).insert(glyphs.transformed(place))
    margin = int(text_size * 0.2 / layout.dbu)
    top.shapes(backing_layer).insert(glyphs.bbox().enlarged(margin, margin).transformed(place))


pin_layer = layout.layer(1002, 0)
pin_size = height_um / 400
lane_cell = layout.cell("ldc_lane")
banks = []
lanes = []
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.dbbox()
    if name == "ldc_lane":
        lanes.append(box)
        top.shapes(outline_layer).insert(box)
        for inner in instance.cell.each_inst():
            if inner.cell.name.startswith("RM_IHPSG13"):
                top.shapes(outline_layer).insert(inner.dbbox().transformed(instance.dcplx_trans))
    elif name.startswith("RM_IHPSG13"):
        banks.append(box)
        top.shapes(outline_layer).insert(box)

# Banks are numbered west to east, lanes from the north-west corner row by row.
for number, box in enumerate(sorted(banks, key=lambda box: box.center().x)):
    label(box, f"bank {number}", 1)
for number, box in enumerate(sorted(lanes, key=lambda box: (-box.center().y, box.center().x))):
    label(box, f"lane {number}")


# PINS
# Only the top's and the lanes' own signal pins, grown so that they show at this
# scale. Supply pins are long strap shapes and stay out.
def add_pins(cell, trans):
    for metal in (8, 10, 30, 50, 67):
        index = layout.find_layer(metal, 2)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if max(shape.dbbox().width(), shape.dbbox().height()) > 20:
                continue
            box = shape.dbbox().transformed(trans).enlarged(pin_size, pin_size)
            top.shapes(pin_layer).insert(box)


add_pins(top, db.DCplxTrans())
for instance in top.each_inst():
    if instance.cell.name == "ldc_lane":
        add_pins(lane_cell, instance.dcplx_trans)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()


def show(layer, datatype, fill, frame, dither, transparent=False, width_px=0):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.transparent = transparent
    props.width = width_px
    view.insert_layer(view.end_layers(), props)


# Layers from the bottom up: active area as the cell density, the grid's top
# metals sparse and grey, macro outlines and pins on top.
show(1, 0, 0x3a7d44, 0x3a7d44, 0)
show(67, 0, 0xd0d0d0, 0xd0d0d0, 12, True)
show(126, 0, 0xbbbbbb, 0xbbbbbb, 12, True)
show(134, 0, 0xa0a0a0, 0xa0a0a0, 12, True)
show(1002, 0, 0xd02020, 0xd02020, 0)
show(1000, 0, 0x1f3b8f, 0x1f3b8f, 1, True, 2)
show(1003, 0, 0xffffff, 0xffffff, 0)
show(1001, 0, 0x000000, 0x000000, 0)

view.zoom_fit()
height = int(width * top.dbbox().height() / top.dbbox().width())
view.save_image(image, width, height)
