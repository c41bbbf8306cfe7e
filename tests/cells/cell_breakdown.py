#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STAGES = [
    ("synthesis", "synth"),
    ("floorplan", "2_floorplan"),
    ("place", "4_place"),
    ("cts", "5_cts"),
    ("grt", "5_1_grt"),
    ("route", "5_2_route"),
    ("eco", "5_3_eco"),
    ("final", "6_final"),
]

CLASSES = ["logic", "flops", "clock tree", "port buffers", "repair buffers", "hold buffers", "ties",
           "antenna diodes"]

# NAMES
# Instances that the layout adds are told apart by the names that the flow and its
# commands give them. Cells from the synthesized netlist keep their names throughout.
CLOCK_TREE = re.compile(r"^(clkbuf_|clkinv_|clkload)|(^|[./])(sram_clock_root|ring_clock_delay\d+)$"
                        r"|_clock_buffer(_delay\w*)?$")
HOLD = re.compile(r"^hold\d+$")
PORT = re.compile(r"^(input|output)\d+$")
REPAIR = re.compile(r"^(load_slew|fanout|max_length|max_cap|rebuffer|split|wire)\d+$")
# Logic that setup repair wrote anew or copied in place of synthesized gates.
REBUILT = re.compile(r"^(remap|clone|gate_clone)\d+$")

# MASTERS
EXCLUDED_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
EXCLUDED_MASTER = re.compile(r"^sg13g2_(fill|decap|tap)\w*$")
DIODE_MASTER = re.compile(r"^sg13g2_antenna\w*$")
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")
FLOP_MASTER = re.compile(r"^sg13g2_(s?dfr\w*|s?dfbb\w*|dl[hl]\w*)$")


class Failure(Exception):
    pass


def read_dump(path):
    if not path.is_file():
        raise Failure(f"no instance list at {path}")
    lines = path.read_text().splitlines()
    header = re.match(r"^# (\S+) (\S+) (\d+) instances$", lines[0]) if lines else None
    if not header:
        raise Failure(f"{path}: no header line")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0] or not fields[1]:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        rows.append(fields)
    if len(rows) != int(header.group(3)):
        raise Failure(f"{path}: {len(rows)} instances listed, the header says {header.group(3)}")
    return rows


def notes_of(text):
    return dict(item.split("=", 1) for item in text.split() if "=" in item)


def classify(name, master, kind, synthesized):
    if kind in EXCLUDED_TYPES or EXCLUDED_MASTER.match(master):
        return "excluded"
    if kind.startswith("BLOCK"):
        return "macros"
    if kind == "CORE_ANTENNACELL" or DIODE_MASTER.match(master):
        return "antenna diodes"
    if TIE_MASTER.match(master):
        return "ties"
    if FLOP_MASTER.match(master):
        return "flops"
    if synthesized is None or name in synthesized or REBUILT.match(name):
        return "logic"
    if CLOCK_TREE.search(name):
        return "clock tree"
    if HOLD.match(name):
        return "hold buffers"
    if PORT.match(name):
        return "port buffers"
    if REPAIR.match(name):
        return "repair buffers"
    return None


def breakdown(level, folder, eco, plant):
    synthesized = None
    results = []
    for stage, stem in STAGES:
        if stage == "eco" and not eco:
            continue
        rows = read_dump(folder / f"{level}_{stem}.tsv")
        if plant and stage == "final":
            rows.append(["spare_buffer_0", "sg13g2_buf_1", "CORE", ""])
        counts = dict.fromkeys(CLASSES + ["excluded", "macros"], 0)
        ties = {"count": 0, "fanout": 0, "distance": 0.0, "placed": False}
        diodes = {"count": 0, "clock": 0, "constant": 0, "block": 0}
        unknown = []
        for name, master, kind, notes in rows:
            found = classify(name, master, kind, synthesized)
            if found is None:
                unknown.append(f"{name} ({master})")
                continue
            counts[found] += 1
            if found == "ties":
                values = notes_of(notes)
                if "fanout" not in values or "distance" not in values:
                    raise Failure(f"{level} {stage}: tie {name} has no fanout or distance")
                ties["count"] += 1
                ties["fanout"] = max(ties["fanout"], int(values["fanout"]))
                if values["distance"] != "-":
                    ties["placed"] = True
                    ties["distance"] = max(ties["distance"], float(values["distance"]))
            elif found == "antenna diodes":
                values = notes_of(notes)
                if "net" not in values:
                    raise Failure(f"{level} {stage}: diode {name} is on no net")
                diodes["count"] += 1
                for key in ("clock", "constant", "block"):
                    diodes[key] += values.get(key) == "1"
        if unknown:
            raise Failure(f"{level} {stage}: {len(unknown)} instances in no class, such as "
                          + ", ".join(unknown[:5]))
        if synthesized is None:
            synthesized = {name for name, _, _, _ in rows}
        results.append((stage, counts, ties, diodes))
    return results


def cells(counts):
    return sum(counts[name] for name in CLASSES)


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dumps", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", default=["ldc_lane", "ldc_top"])
    parser.add_argument("--eco-levels", nargs="*", default=["ldc_top"])
    parser.add_argument("--command", default="make cell-breakdown")
    parser.add_argument("--rst", type=Path)
    # Instance lists of an earlier layout, to compare the final stages class by class.
    parser.add_argument("--before", type=Path)
    # A buffer under a name that no step of the flow gives, which must fail the run.
    parser.add_argument("--plant", action="store_true")
    args = parser.parse_args()

    text = []
    try:
        for level in args.levels:
            results = breakdown(level, args.dumps, level in args.eco_levels, args.plant)
            rows = [[stage] + [number(counts[name]) for name in CLASSES] + [number(cells(counts)),
                    number(counts["excluded"])] for stage, counts, _, _ in results]
            text += table(f"{level}, cells by class and stage ({args.command})",
                          ["stage"] + CLASSES + ["cells", "fill, tap, decap"], rows,
                          [10] + [8] * len(CLASSES) + [8, 8])
            rows = [[stage, number(ties["count"]), ties["fanout"],
                     f"{ties['distance']:.1f}" if ties["placed"] else "not placed",
                     number(diodes["count"]), diodes["clock"], diodes["constant"], diodes["block"]]
                    for stage, _, ties, diodes in results]
            text += table(f"{level}, ties and diodes by stage ({args.command})",
                          ["stage", "ties", "largest tie fanout", "farthest tie load (um)", "diodes",
                           "on clock nets", "on constant nets", "on nets into macros or lanes"], rows,
                          [12, 10, 12, 14, 10, 12, 12, 18])
            if args.before:
                before = breakdown(level, args.before, level in args.eco_levels, False)[-1]
                after = results[-1]
                rows = [[name, number(before[1][name]), number(after[1][name]),
                         f"{after[1][name] - before[1][name]:+,}"] for name in CLASSES]
                rows.append(["cells", number(cells(before[1])), number(cells(after[1])),
                             f"{cells(after[1]) - cells(before[1]):+,}"])
                text += table(f"{level}, final cells by class, {args.before} against {args.dumps} ({args.command})",
                              ["class", "before", "after", "change"], rows, [40, 20, 20, 20])
            for stage, counts, ties, diodes in results:
                print(f"{level} {stage:9s} cells {cells(counts):6d} "
                      + " ".join(f"{name.replace(' ', '_')} {counts[name]}" for name in CLASSES)
                      + f" excluded {counts['excluded']} macros {counts['macros']}"
                      + f" tie_fanout {ties['fanout']} diodes_on_clock {diodes['clock']}"
                      + f" diodes_on_constant {diodes['constant']}")
    except Failure as failure:
        print(f"cell breakdown: {failure}")
        print("cell breakdown: FAIL")
        return 1
    if args.rst:
        args.rst.write_text("\n".join(text))
        print(f"cell breakdown: tables written to {args.rst}")
    print("cell breakdown: every instance classified PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
