#!/usr/bin/env python3
import argparse
import re
import sys


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index, line in enumerate(lines) if line.startswith(f"END {name}"))
    return start, end


# Wires of the supply nets move from one layer to another, vias stay, so the grid
# loses that layer.
def move_supply_layer(lines, layer, other):
    start, end = section(lines, "SPECIALNETS")
    pattern = re.compile(rf"^(\s+(?:\+ ROUTED|NEW) ){layer}( \d+ \+ SHAPE (?:STRIPE|RING|FOLLOWPIN))")
    moved = 0
    for index in range(start, end):
        changed = pattern.sub(rf"\g<1>{other}\g<2>", lines[index])
        if changed != lines[index]:
            lines[index] = changed
            moved += 1
    return f"{moved} {layer} supply wires moved to {other}"


# The pins keep their nets but take new names, so their group is missing.
def rename_pins(lines, prefix, new_prefix):
    renamed = 0
    for index, line in enumerate(lines):
        changed = re.sub(rf"^(\s+- ){prefix}(\S*)( \+ NET )", rf"\g<1>{new_prefix}\g<2>\g<3>", line)
        changed = re.sub(rf"\( PIN {prefix}(\S*) \)", rf"( PIN {new_prefix}\g<1> )", changed)
        if changed != line:
            renamed += 1
            lines[index] = changed
    return f"pins {prefix}* renamed to {new_prefix}* ({renamed} lines)"


def add_signal_wire(lines, layer):
    start, end = section(lines, "NETS")
    for index in range(start, end):
        if "+ ROUTED" in lines[index] and not lines[index].rstrip().endswith(";"):
            match = re.search(r"\( (\d+) (\d+) \)", lines[index])
            x, y = int(match.group(1)), int(match.group(2))
            lines.insert(index + 1, f"      NEW {layer} ( {x} {y} ) ( {x + 20000} * )\n")
            return f"a {layer} segment on the net above line {index + 1}"
    raise SystemExit("plant: no routed net")


def move_instance(lines, name, dx):
    for index, line in enumerate(lines):
        match = re.match(rf"^(\s+- {re.escape(name)} \S+ \+ FIXED \( )(\d+) (\d+)( \) \S+ ;)", line)
        if match:
            x = int(match.group(2)) + dx
            lines[index] = f"{match.group(1)}{x} {match.group(3)}{match.group(4)}\n"
            return f"{name} moved {dx / 1000:g} um east"
    raise SystemExit(f"plant: no fixed instance {name}")


def move_pin_layer(lines, prefix, layer, other):
    start, end = section(lines, "PINS")
    moved = 0
    current = None
    for index in range(start, end):
        pin = re.match(r"^\s+- (\S+) \+ NET", lines[index])
        if pin:
            current = pin.group(1)
        if current and current.startswith(prefix) and f"+ LAYER {layer} " in lines[index]:
            lines[index] = lines[index].replace(f"+ LAYER {layer} ", f"+ LAYER {other} ")
            moved += 1
    return f"{moved} {prefix}* pin shapes moved from {layer} to {other}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["ldc_lane", "ldc_top"], required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.input) as handle:
        lines = handle.readlines()

    if args.level == "ldc_lane":
        notes = [
            rename_pins(lines, "rel_", "spare_"),
            move_supply_layer(lines, "TopMetal1", "Metal5"),
            add_signal_wire(lines, "TopMetal2"),
        ]
    else:
        notes = [
            move_instance(lines, "u_lane1", 5000),
            move_pin_layer(lines, "m_axis_", "Metal3", "Metal2"),
            move_supply_layer(lines, "TopMetal2", "TopMetal1"),
        ]

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    for note in notes:
        print(f"plant: {note}")


if __name__ == "__main__":
    sys.exit(main())
