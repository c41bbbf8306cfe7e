"""Plants a wrong gate in a copy of the ECO's netlist: the first copied gate whose master
has a twin of the same pins takes the twin, which computes another function."""
import re
import sys

TWINS = {
    "sg13g2_o21ai_1": "sg13g2_a21oi_1", "sg13g2_a21oi_1": "sg13g2_o21ai_1",
    "sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_nand3_1": "sg13g2_nor3_1", "sg13g2_nor3_1": "sg13g2_nand3_1",
    "sg13g2_and2_1": "sg13g2_or2_1", "sg13g2_or2_1": "sg13g2_and2_1",
}


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*)(" + "|".join(TWINS) + r")(\s+\\?eco_cell\S*)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"plant: {source} has no copied gate with a twin")
    text = text[:match.start(2)] + TWINS[match.group(2)] + text[match.end(2):]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"plant: {match.group(3).strip()} is now a {TWINS[match.group(2)]} in place of a {match.group(2)}")


if __name__ == "__main__":
    main()
