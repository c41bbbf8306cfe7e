#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]


def fail(message):
    print(f"antenna-strict: {message}")
    print("antenna-strict: FAIL")
    sys.exit(1)


def strip(name):
    return name.strip().strip("'")


# A cumulative rule takes the sum of the per-layer ratios from the first layer up to
# its own, which the deck also writes as a property on the later rules.
def cumulative_ratio(rule, values):
    match = re.fullmatch(r"Ant\.[bedf]_(\w+)", rule)
    if not match:
        return None
    layer = match.group(1)
    if layer in METALS:
        names = METAL_RATIOS[: METALS.index(layer) + 1]
    elif layer in VIAS:
        names = VIA_RATIOS[: VIAS.index(layer) + 1]
    else:
        return None
    if any(name not in values for name in names):
        return None
    return sum(values[name] for name in names)


def centre(text):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
    if len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--stand", type=float, required=True)
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {args.report}: {error}")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name is None:
            continue
        match = re.search(r"[=:]\s*([0-9.]+)\.?\s*$", description)
        limits[strip(name)] = float(match.group(1).rstrip(".")) if match else None

    # The deck writes its categories as it goes, so the last cumulative metal and via
    # rules show that it reached the end.
    expected = [f"Ant.b_{metal}" for metal in METALS] + [f"Ant.d_{via}" for via in VIAS] + ["Ant.a", "Ant.c"]
    missing = [name for name in expected if name not in limits]
    if missing:
        fail(f"the report lacks the rules {' '.join(missing)}")

    items = root.find("items")
    if items is None:
        fail("the report has no item list")

    rows = []
    worst = 0.0
    above = 0
    standing = 0
    for item in items.findall("item"):
        rule = strip(item.findtext("category") or "")
        cell = item.findtext("cell") or "?"
        values = {}
        shape = ""
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.fullmatch(r"\[#(\w+)\]\s*float:\s*(\S+)", text.strip())
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith("polygon") or text.startswith("box"):
                shape = text
        limit = limits.get(rule)
        ratio = cumulative_ratio(rule, values)
        where = centre(shape)
        location = f"({where[0]:.2f}, {where[1]:.2f})" if where else "(no shape)"
        if limit is None:
            verdict = "FAIL (no limit in the report)"
            above += 1
        elif rule.startswith("Ant.b_") and ratio is not None and limit == 200.0:
            worst = max(worst, ratio)
            if ratio <= args.stand:
                verdict = f"stands (at most {args.stand:g})"
                standing += 1
            else:
                verdict = f"FAIL (over {args.stand:g})"
                above += 1
        else:
            # Only the metal ratio against the limit of 200 has an allowance.
            if ratio is not None:
                worst = max(worst, ratio)
            verdict = "FAIL (no allowance for this rule)"
            above += 1
        shown = f"{ratio:.2f}" if ratio is not None else "unread"
        rows.append(f"{rule:18} ratio {shown:>9} limit {limit if limit is not None else '?'}  {cell} {location}  {verdict}")

    for row in rows:
        print(row)
    print(f"antenna-strict: {len(rows)} violations, {standing} at most {args.stand:g}, {above} failing, "
          f"worst ratio {worst:.2f}: {'FAIL' if above else 'PASS'}")
    sys.exit(1 if above else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the report script stopped: {error!r}")
