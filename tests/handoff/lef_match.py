#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def nanometres(text):
    return round(float(text) * 1000)


def read_macro(path):
    """The SIZE of the file's one macro and each pin's shapes as a count of
    (layer, kind, coordinates in nm)."""
    text = path.read_text()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        sys.exit(f"lef match: {path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit(f"lef match: no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        shapes = Counter()
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                shapes[(layer, words[0], tuple(nanometres(word) for word in words[1:]))] += 1
        pins[name] = shapes
    return macros[0], tuple(nanometres(value) for value in size.groups()), pins


def describe(shape):
    layer, kind, points = shape
    return f"{kind} {' '.join(f'{point / 1000:g}' for point in points)} on {layer}"


def compare(label, grade_path, reference_path, listed):
    """Findings of one abstract against the reference, the first few of each pin."""
    name, size, pins = read_macro(grade_path)
    reference_name, reference_size, reference_pins = read_macro(reference_path)
    findings = []
    if name != reference_name:
        findings.append(f"macro {name}, the reference's {reference_name}")
    if size != reference_size:
        findings.append(f"SIZE {size[0] / 1000:g} BY {size[1] / 1000:g}, "
                        f"the reference's {reference_size[0] / 1000:g} BY {reference_size[1] / 1000:g}")
    for pin in sorted(set(reference_pins) - set(pins)):
        findings.append(f"pin {pin} is missing")
    for pin in sorted(set(pins) - set(reference_pins)):
        findings.append(f"pin {pin} is not in the reference")
    for pin in sorted(set(pins) & set(reference_pins)):
        extra = pins[pin] - reference_pins[pin]
        missing = reference_pins[pin] - pins[pin]
        for shape in sorted(extra)[:listed]:
            findings.append(f"pin {pin} has {describe(shape)}, which the reference has not")
        for shape in sorted(missing)[:listed]:
            findings.append(f"pin {pin} lacks the reference's {describe(shape)}")
    for finding in findings:
        print(f"FAIL {label}: {finding}")
    shapes = sum(sum(shapes.values()) for shapes in pins.values())
    verdict = "FAIL" if findings else "PASS"
    print(f"{label}: {grade_path}, SIZE {size[0] / 1000:g} BY {size[1] / 1000:g}, {len(pins)} pins with {shapes} shapes, "
          f"against {reference_path}: {len(findings)} differences {verdict}")
    return not findings


def plant(lef, out, pin, dx, dy):
    """A copy of an abstract with every shape of one pin moved by dx and dy um."""
    text = lef.read_text()
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}$", text, re.S | re.M)
    if not match:
        sys.exit(f"lef match plant: no pin {pin} in {lef}")

    def move(shape):
        values = [float(value) for value in shape.group(2).split()]
        moved = [value + (dx if index % 2 == 0 else dy) for index, value in enumerate(values)]
        return f"{shape.group(1)} {' '.join(f'{value:.3f}' for value in moved)} ;"

    body, count = re.subn(r"(RECT|POLYGON)\s+([-\d. ]+?)\s*;", move, match.group(0))
    if not count:
        sys.exit(f"lef match plant: pin {pin} of {lef} has no shape")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:match.start()] + body + text[match.end():])
    print(f"lef match plant: {count} shapes of pin {pin} moved by {dx:g}, {dy:g} um in {out}")


def main():
    parser = argparse.ArgumentParser()
    subcommands = parser.add_subparsers(dest="command", required=True)
    check = subcommands.add_parser("check")
    check.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "LEF", "REFERENCE"))
    check.add_argument("--listed", type=int, default=3, help="differences named per pin")
    planting = subcommands.add_parser("plant")
    planting.add_argument("--lef", type=Path, required=True)
    planting.add_argument("--out", type=Path, required=True)
    planting.add_argument("--pin", required=True)
    planting.add_argument("--by", nargs=2, type=float, default=(0.0, 10.0), metavar=("DX", "DY"))
    arguments = parser.parse_args()

    if arguments.command == "plant":
        plant(arguments.lef, arguments.out, arguments.pin, *arguments.by)
        return 0
    matched = [compare(label, Path(lef), Path(reference), arguments.listed) for label, lef, reference in arguments.pair]
    verdict = "PASS" if all(matched) else "FAIL"
    print(f"LEF MATCH: {sum(matched)} of {len(matched)} abstracts match their reference in SIZE and pins {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
