#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from netlist import CheckError, read_lef_sizes, read_text  # noqa: E402

# Hold repair names every buffer it inserts hold<N>, and the flow's own cells never
# take that name. A hold buffer is a buffer or a delay cell.
HOLD_NAME = re.compile(r"hold\d+")
HOLD_CELL = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+")
HOLD_LOG = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
# Fill and decap cells are no part of the cell area, as in sign-off's placement figures.
NOT_CELLS = re.compile(r"sg13g2_(fill|decap)_\d+")


def read_components(path):
    text = read_text(path)
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not match:
        raise CheckError(f"no COMPONENTS section in {path}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), flags=re.M)
    if len(components) != int(match.group(1)):
        raise CheckError(f"{path} lists {match.group(1)} components, {len(components)} parsed")
    return [(name.replace("\\", ""), cell) for name, cell in components]


def logged_hold_buffers(logs):
    total = 0
    seen = []
    for log in logs:
        counts = [int(count) for count in HOLD_LOG.findall(read_text(log))]
        if counts:
            seen.append(f"{log.name} {'+'.join(map(str, counts))}")
            total += sum(counts)
    return total, seen


def check_level(label, def_path, logs, sizes, limit):
    components = read_components(def_path)
    cell_area = hold_area = 0.0
    holds = 0
    kinds = {}
    for name, cell in components:
        if cell not in sizes or sizes[cell]["size"] is None:
            raise CheckError(f"{cell} of {name} is in no LEF file")
        macro_class = sizes[cell]["class"] or ""
        if macro_class.startswith("BLOCK") or macro_class.startswith("PAD") or NOT_CELLS.fullmatch(cell):
            continue
        width, height = sizes[cell]["size"]
        cell_area += width * height
        if HOLD_NAME.fullmatch(name):
            if not HOLD_CELL.fullmatch(cell):
                raise CheckError(f"{name} in {def_path} is named as a hold buffer but is a {cell}")
            holds += 1
            hold_area += width * height
            kinds[cell] = kinds.get(cell, 0) + 1
    if cell_area == 0.0:
        raise CheckError(f"no standard cells in {def_path}")
    logged, seen = logged_hold_buffers(logs)
    if holds and not seen:
        raise CheckError(f"{label}: {holds} cells named as hold buffers, but no stage log reports hold repair")
    if holds > logged:
        raise CheckError(f"{label}: {holds} cells named as hold buffers, more than the {logged} the stage logs report")
    share = 100.0 * hold_area / cell_area
    verdict = "PASS" if share < limit else "FAIL"
    cells_text = ", ".join(f"{count} {cell}" for cell, count in sorted(kinds.items()))
    print(f"hold_buffers: {label} {def_path}: {holds} hold buffers ({cells_text})")
    print(f"hold_buffers: {label} stage logs report {logged} inserted ({'; '.join(seen) or 'none'})")
    print(f"hold_buffers: {label} hold-buffer area {hold_area:.1f} um2 of {cell_area:.1f} um2 cell area, "
          f"{share:.2f}% (under {limit:g}%) {verdict}")
    return verdict == "PASS"


def plant_bad(def_path, folder):
    """Copy the DEF with every setup-repair buffer renamed as a hold buffer."""
    folder.mkdir(parents=True, exist_ok=True)
    text = read_text(def_path)
    counter = iter(range(900000, 10000000))
    text, renamed = re.subn(r"^(\s*-\s+)rebuffer\d+(\s+sg13g2_buf_)", lambda match: f"{match.group(1)}hold{next(counter)}{match.group(2)}",
                            text, flags=re.M)
    if renamed == 0:
        raise CheckError(f"no setup-repair buffers to rename in {def_path}")
    copy = folder / def_path.name
    copy.write_text(text)
    print(f"hold_buffers: planted {copy}, {renamed} setup-repair buffers renamed hold<N>")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="LABEL=FINAL.def")
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--max-percent", type=float, default=10.0)
    parser.add_argument("--logs", action="append", default=[],
                        help="LABEL=FOLDER, more stage logs of a level, such as those of the layout that an ECO started from")
    parser.add_argument("--bad", type=Path, help="check a copy of the first level's DEF with setup buffers renamed, planted in this folder")
    args = parser.parse_args()

    passed = True
    try:
        sizes = read_lef_sizes(args.lef)
        for index, item in enumerate(args.level):
            label, _, path = item.partition("=")
            def_path = Path(path)
            logs = sorted(def_path.parent.glob("*.log"))
            for extra in args.logs:
                extra_label, _, folder = extra.partition("=")
                if extra_label == label:
                    logs += sorted(Path(folder).glob("*.log"))
            if not logs:
                raise CheckError(f"no stage logs beside {def_path}")
            if args.bad and index == 0:
                def_path = plant_bad(def_path, args.bad)
            passed &= check_level(label, def_path, logs, sizes, args.max_percent)
    except CheckError as error:
        print(f"hold_buffers: {error}")
        print("hold_buffers: cannot measure the hold-buffer area FAIL")
        return 1
    print(f"hold_buffers: every level under {args.max_percent:g}% {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
