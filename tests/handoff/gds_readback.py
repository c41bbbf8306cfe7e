#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

import klayout.db as db

LEVELS = ("ldc_lane", "ldc_top")
PLANTED_NAME = "ldc_lane_planted"
PLANTED_PIN = "m_axis_tdata[3]"
PLANTED_SHIFT = 10.0
PLANTED_LAYER = (1000, 0)


class Findings:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")


# LAYER MAP
def read_layer_map(path, findings):
    """GDS pairs of each LEF layer's pin and label purposes, and of the die area."""
    pins, labels, die = {}, {}, []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        findings.fail(f"{path}: cannot read the layer map: {error}")
        return None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            findings.fail(f"{path}:{number}: unparsed line: {line.strip()}")
            continue
        name, purposes, pair = words[0], words[1].split(","), (int(words[2]), int(words[3]))
        if name == "NAME":
            if purposes[0].endswith("/PIN"):
                labels[purposes[0][:-len("/PIN")]] = pair
        elif name == "DIEAREA":
            die.append(pair)
        elif "PIN" in purposes:
            pins.setdefault(name, []).append(pair)
    if len(die) != 1 or not pins or not labels:
        findings.fail(f"{path}: the map lacks its DIEAREA line, pin purposes or pin name lines")
        return None
    return {"pins": pins, "labels": labels, "die": die[0]}


# ABSTRACT
def read_abstract(path, level, findings):
    """Units, outline and pin rectangles of the one macro of a hand-off LEF."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        findings.fail(f"{path}: cannot read the abstract: {error}")
        return None
    macro = {"pins": {}, "origin": None, "size": None, "units": None, "foreign": None}
    macros = []
    section, pin, layer = "library", None, None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        parsed = True
        if section == "library":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                pass
            elif words == ["UNITS"]:
                section = "units"
            elif head == "MACRO" and len(words) == 2:
                macros.append(words[1])
                section = "macro"
            elif words == ["END", "LIBRARY"]:
                pass
            else:
                parsed = False
        elif section == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4:
                macro["units"] = float(words[2])
            elif words == ["END", "UNITS"]:
                section = "library"
            else:
                parsed = False
        elif section == "macro":
            if head in ("CLASS", "SYMMETRY", "SITE"):
                pass
            elif head == "FOREIGN" and len(words) in (3, 5):
                macro["foreign"] = (words[1], tuple(float(value) for value in words[2:-1]))
            elif head == "ORIGIN" and len(words) == 4:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif head == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in macro["pins"]:
                    findings.fail(f"{path}:{number}: pin {pin} given twice")
                macro["pins"][pin] = []
                section = "pin"
            elif words == ["OBS"]:
                section = "obstruction"
            elif words == ["END", macros[-1]]:
                section = "library"
            else:
                parsed = False
        elif section == "pin":
            if head in ("DIRECTION", "USE", "SHAPE") or head.startswith("ANTENNA"):
                pass
            elif words == ["PORT"]:
                section, layer = "port", None
            elif words == ["END", pin]:
                section = "macro"
            else:
                parsed = False
        elif section in ("port", "obstruction"):
            if head == "LAYER" and len(words) == 3:
                layer = words[1]
            elif head == "RECT" and len(words) == 6 and layer:
                if section == "port":
                    macro["pins"][pin].append((layer, tuple(float(value) for value in words[1:5])))
            elif words == ["END"]:
                section = "pin" if section == "port" else "macro"
            else:
                parsed = False
        if not parsed:
            findings.fail(f"{path}:{number}: unparsed line: {line.strip()}")

    if macros != [level]:
        findings.fail(f"{path}: macros {' '.join(macros) or 'none'}, not {level} alone")
        return None
    if section != "library" or macro["units"] is None or macro["size"] is None or not macro["pins"]:
        findings.fail(f"{path}: no UNITS, SIZE or PIN section, or the macro is not closed")
        return None
    for name, shapes in macro["pins"].items():
        if not shapes:
            findings.fail(f"{path}: pin {name} has no rectangle")
    # LEF gives shapes relative to ORIGIN, so the outline's lower left lies at minus
    # ORIGIN. A missing ORIGIN is 0 0 by the LEF reference. A FOREIGN offset would move
    # the GDS cell against the macro, which these abstracts never do.
    if macro["foreign"] and (macro["foreign"][0] != level or any(macro["foreign"][1])):
        findings.fail(f"{path}: FOREIGN {macro['foreign'][0]} at {macro['foreign'][1]}, not {level} at 0 0")
    return macro


# DECK LAYERS
DECK_CALL = re.compile(r"(?<![\w.$@])(get_polygons|polygons|labels|input)\s*\(([^()]*)\)"
                       r"|\bsource\.(polygons|labels|input)\s*\(([^()]*)\)")


def read_deck_layers(tech, findings):
    """Layer and datatype pairs that the kit's DRC and LVS decks take as input, with the
    name of the first layer variable declared on each."""
    known = {}
    for kind, suffix in (("drc", "*.drc"), ("lvs", "*.lvs")):
        decks = sorted((tech / kind).rglob(suffix))
        found = 0
        for deck in decks:
            parameters = None
            try:
                lines = deck.read_text().splitlines()
            except (OSError, UnicodeDecodeError) as error:
                findings.fail(f"{deck}: cannot read the deck: {error}")
                continue
            for number, line in enumerate(lines, 1):
                if line.lstrip().startswith("#"):
                    continue
                definition = re.match(r"\s*def\s+\w+\s*\(([^)]*)\)", line)
                if definition:
                    parameters = [word.strip() for word in definition.group(1).split(",")]
                for match in DECK_CALL.finditer(line):
                    arguments = (match.group(2) if match.group(1) else match.group(4)).strip()
                    pair = re.fullmatch(r"(\d+)\s*,\s*(\d+)|\"(\d+)/(\d+)\"", arguments)
                    if pair:
                        numbers = [int(value) for value in pair.groups() if value is not None]
                        variable = re.match(r"\s*(\w+)\s*=", line)
                        known.setdefault(tuple(numbers), variable.group(1) if variable else "")
                        found += 1
                    elif [word.strip() for word in arguments.split(",")] != parameters:
                        # a function passing on its own parameters reads no fixed layer
                        findings.fail(f"{deck}:{number}: unparsed layer input: {line.strip()}")
        if not found:
            findings.fail(f"{tech / kind}: no {kind.upper()} deck declares an input layer")
    return known


# GDS
def flat_counts(layout, top):
    """Shapes and labels a pair holds once every instance is expanded."""
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in placements:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + placements[index] * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = labels = 0
        for index, times in placements.items():
            cell_shapes = layout.cell(index).shapes(layer)
            texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            shapes += (cell_shapes.size() - texts) * times
            labels += texts * times
        counts[(info.layer, info.datatype)] = (shapes, labels)
    return counts


def microns_to_dbu(value, dbu, findings, where):
    units = value / dbu
    if abs(units - round(units)) > 1e-6:
        findings.fail(f"{where}: {value} um is off the GDS grid of {dbu} um")
    return round(units)


def check_level(level, views, layer_map, deck_layers, findings):
    gds = views / level / f"{level}.gds"
    macro = read_abstract(views / level / f"{level}.lef", level, findings)
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except Exception as error:
        findings.fail(f"{level}: cannot read {gds}: {error}")
        return
    dbu = layout.dbu

    # top cell
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        findings.fail(f"{level}: {len(tops)} top cells ({' '.join(tops[:5])}), not one")
        return
    top = layout.top_cells()[0]
    if top.name != level:
        findings.fail(f"{level}: top cell is {top.name}, not {level}")
    if macro is None:
        return

    # outline
    # The merge writes the DEF's DIEAREA as one box on the map's die area pair (prBoundary,
    # boundary purpose), and that box sets the cell's extent: the shapes alone stop 3.6 um
    # short of the lane's right edge and 4.02 um short of the top's upper one. A tool that
    # places a GDS block outlines it by the cell's bounding box, so that is compared with
    # the abstract, and the boundary box must be the same rectangle.
    where = f"{level} abstract"
    width, height = macro["size"]
    origin = macro["origin"] or (0.0, 0.0)
    left, bottom = -origin[0], -origin[1]
    outline = db.Box(microns_to_dbu(left, dbu, findings, where), microns_to_dbu(bottom, dbu, findings, where),
                     microns_to_dbu(left + width, dbu, findings, where),
                     microns_to_dbu(bottom + height, dbu, findings, where))
    die_layer = layout.find_layer(*layer_map["die"])
    boundaries = []
    if die_layer is not None:
        boundaries = [shape for shape in top.shapes(die_layer).each() if not shape.is_text()]
    die_pair = "{}/{}".format(*layer_map["die"])
    if len(boundaries) != 1 or not boundaries[0].polygon.is_box():
        findings.fail(f"{level}: {len(boundaries)} shapes on the boundary layer {die_pair} of the top cell, "
                      f"not one box")
    elif boundaries[0].bbox() != outline:
        findings.fail(f"{level}: boundary box {boundaries[0].bbox().to_dtype(dbu)} um on {die_pair}, "
                      f"the abstract's outline {outline.to_dtype(dbu)} um")
    if top.bbox() != outline:
        findings.fail(f"{level}: cell extent {top.bbox().to_dtype(dbu)} um, the abstract's outline "
                      f"{outline.to_dtype(dbu)} um")
    inside = db.Box()
    for layer in layout.layer_indexes():
        if layer != die_layer:
            inside += top.bbox(layer)
    print(f"{level}: top cell {top.name}, database unit {dbu} um, extent {top.bbox().to_dtype(dbu)} um, "
          f"abstract {width} x {height} um at origin {origin[0]:g} {origin[1]:g}"
          f"{'' if macro['origin'] else ' (LEF default)'}, boundary on {die_pair}, shapes without it "
          f"{inside.to_dtype(dbu)} um")

    # pins
    pin_layers = {}
    for name, shapes in macro["pins"].items():
        for layer_name, _ in shapes:
            pin_layers.setdefault(layer_name, set()).add(name)
    names = set(macro["pins"])
    summary = []
    for layer_name in sorted(pin_layers):
        shape_pairs = layer_map["pins"].get(layer_name)
        label_pair = layer_map["labels"].get(layer_name)
        if not shape_pairs or not label_pair:
            findings.fail(f"{level}: the layer map gives no pin or label purpose for {layer_name}")
            continue
        rectangles = {}
        for name in pin_layers[layer_name]:
            rectangles[name] = [db.Box(*(microns_to_dbu(value, dbu, findings, f"{where} pin {name}")
                                         for value in rectangle))
                                for shape_layer, rectangle in macro["pins"][name] if shape_layer == layer_name]

        covering = {}
        for pair in shape_pairs:
            index = layout.find_layer(*pair)
            region = db.Region()
            if index is not None:
                region = db.Region(top.shapes(index))
            covering[pair] = top.shapes(index) if index is not None else None
            missing = db.Region([box for boxes in rectangles.values() for box in boxes]) - region
            for name in sorted(rectangles):
                for box in rectangles[name]:
                    if not (db.Region(box) & missing).is_empty():
                        findings.fail(f"{level}: pin {name} shape {box.to_dtype(dbu)} um on {layer_name} "
                                      f"is not covered on {pair[0]}/{pair[1]} in the GDS")

        texts = {}
        index = layout.find_layer(*label_pair)
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                texts.setdefault(shape.text_string, []).append(shape.text_pos)
        label_name = f"{label_pair[0]}/{label_pair[1]}"
        for text in sorted(set(texts) - names):
            findings.fail(f"{level}: label {text} on {label_name} names no pin of the abstract")
        for name in sorted(set(texts) & names - set(rectangles)):
            findings.fail(f"{level}: pin {name} is labelled on {label_name} but has no {layer_name} shape "
                          f"in the abstract")
        labelled = 0
        for name in sorted(rectangles):
            if name not in texts:
                findings.fail(f"{level}: pin {name} has no label on {label_name}")
                continue
            labelled += 1
            for point in texts[name]:
                spot = f"{point.to_dtype(dbu)} um"
                if not any(box.contains(point) for box in rectangles[name]):
                    findings.fail(f"{level}: pin {name} label at {spot} lies outside its {layer_name} shapes "
                                  f"in the abstract")
                for pair, shapes in covering.items():
                    touching = shapes.each_touching(db.Box(point, point)) if shapes is not None else []
                    if not any(not shape.is_text() and shape.polygon.inside(point) for shape in touching):
                        findings.fail(f"{level}: pin {name} label at {spot} lies on no shape of "
                                      f"{pair[0]}/{pair[1]}")
        pairs = " and ".join(f"{pair[0]}/{pair[1]}" for pair in shape_pairs)
        summary.append(f"{layer_name} {len(rectangles)} ({sum(map(len, rectangles.values()))} rectangles "
                       f"covered on {pairs}, {labelled} labelled on {label_name})")
    print(f"{level}: {len(names)} pins, " + ", ".join(summary))

    # layers against the decks
    # The map's die area pair is taken as the outline layer. The kit's own cells carry
    # their boundaries on it and the merge writes DIEAREA there, it holds no mask data,
    # and no deck reads it, so it is checked above as the outline and not as a deck layer.
    counts = flat_counts(layout, top)
    print(f"{level}: layer/datatype pairs in the GDS, shapes and labels with every instance expanded")
    for pair in sorted(counts):
        shapes, labels = counts[pair]
        name = deck_layers.get(pair)
        if name is None and pair == tuple(layer_map["die"]) and labels == 0:
            name = "outline, read by no deck"
        print(f"  {pair[0]:>3}/{pair[1]:<3} {shapes:>12,} {labels:>12,}  {name if name is not None else '-'}")
        if name is None:
            findings.fail(f"{level}: {pair[0]}/{pair[1]} holds {shapes:,} shapes and {labels:,} labels, "
                          f"and no DRC or LVS deck of the kit reads it")


# PLANTED FAULTS
def plant(views, out, layer_map_path):
    """Copies of the GDS, one with the lane's top cell renamed, one with a pin of the top
    moved along its edge, label and shapes together."""
    if out.exists():
        shutil.rmtree(out)
    for level in LEVELS:
        (out / level).mkdir(parents=True)
        shutil.copy(views / level / f"{level}.lef", out / level / f"{level}.lef")

    layout = db.Layout()
    layout.read(str(views / "ldc_lane" / "ldc_lane.gds"))
    layout.top_cell().name = PLANTED_NAME
    layout.top_cell().shapes(layout.layer(*PLANTED_LAYER)).insert(db.Box(0, 0, 1000, 1000))
    layout.write(str(out / "ldc_lane" / "ldc_lane.gds"))

    findings = Findings()
    layer_map = read_layer_map(layer_map_path, findings)
    macro = read_abstract(views / "ldc_top" / "ldc_top.lef", "ldc_top", findings)
    if findings.failures or PLANTED_PIN not in macro["pins"]:
        sys.exit(f"gds plant: no layer map, abstract or pin {PLANTED_PIN} to plant from")
    layout = db.Layout()
    layout.read(str(views / "ldc_top" / "ldc_top.gds"))
    top = layout.top_cell()
    outline = top.bbox()
    moved = 0
    for layer_name, rectangle in macro["pins"][PLANTED_PIN]:
        box = db.DBox(*rectangle).to_itype(layout.dbu)
        step = round(PLANTED_SHIFT / layout.dbu)
        along = db.Trans(0, step) if box.left == outline.left or box.right == outline.right else db.Trans(step, 0)
        for pair in layer_map["pins"][layer_name]:
            shapes = top.shapes(layout.layer(*pair))
            for shape in list(shapes.each_touching(box)):
                if not shape.is_text() and shape.bbox() == box:
                    shape.transform(along)
                    moved += 1
        labels = top.shapes(layout.layer(*layer_map["labels"][layer_name]))
        for shape in list(labels.each_touching(box)):
            if shape.is_text() and shape.text_string == PLANTED_PIN:
                shape.transform(along)
                moved += 1
    if not moved:
        sys.exit(f"gds plant: no shape or label of {PLANTED_PIN} found in the top's GDS")
    layout.write(str(out / "ldc_top" / "ldc_top.gds"))
    print(f"gds plant: the lane's top cell renamed {PLANTED_NAME} with a box on {PLANTED_LAYER[0]}/{PLANTED_LAYER[1]}, and {PLANTED_PIN} of the top moved "
          f"{PLANTED_SHIFT:g} um along its edge ({moved} shapes and labels), in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("check", "plant"))
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--map", type=Path)
    parser.add_argument("--decks", type=Path)
    parser.add_argument("--levels", default=" ".join(LEVELS))
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()
    if arguments.map is None or (arguments.command == "check" and arguments.decks is None):
        parser.error("--map is needed, and --decks to check")

    if arguments.command == "plant":
        plant(arguments.views, arguments.out, arguments.map)
        return

    findings = Findings()
    layer_map = read_layer_map(arguments.map, findings)
    deck_layers = read_deck_layers(arguments.decks, findings)
    if layer_map is not None:
        print(f"layer map {arguments.map}: die area on {layer_map['die'][0]}/{layer_map['die'][1]}, "
              f"{len(deck_layers)} pairs read by the kit's decks under {arguments.decks}")
        for level in arguments.levels.split():
            try:
                check_level(level, arguments.views, layer_map, deck_layers, findings)
            except Exception as error:
                findings.fail(f"{level}: the read-back stopped: {type(error).__name__}: {error}")
    if findings.failures:
        print(f"GDS READBACK: {len(findings.failures)} findings FAIL")
        sys.exit(1)
    print("GDS READBACK: top cells, outlines, pins and layers of the GDS agree with the abstracts and the "
          "kit's decks PASS")


if __name__ == "__main__":
    main()
