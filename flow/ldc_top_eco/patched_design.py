"""Design description of the patched copy, with every path pointed into it."""
import argparse
import hashlib
import json
import os
import sys


def write_if_changed(path, text):
    try:
        with open(path) as handle:
            if handle.read() == text:
                return
    except OSError:
        pass
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="the patched copy, relative to the project root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl-list", required=True)
    parser.add_argument("--rtl-sum", required=True, help="SHA-256 of every RTL file, for the stages that read them")
    args = parser.parse_args()

    source = os.path.join(args.src, "design.json")
    try:
        with open(source) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"patched design: cannot read {source}: {error}")

    def moved(path):
        return os.path.join(args.src, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])

    missing = [path for path in design["files"] + bench["files"] if not os.path.isfile(path)]
    if missing:
        sys.exit(f"patched design: missing in the copy: {' '.join(missing)}")

    sums = []
    for path in design["files"]:
        with open(path, "rb") as handle:
            sums.append(f"{hashlib.sha256(handle.read()).hexdigest()}  {path}")

    # A file is written only when its text changes, so that an edit of the copy outside
    # the RTL redoes no synthesis.
    write_if_changed(args.out, json.dumps(design, indent=2) + "\n")
    write_if_changed(args.rtl_list, "\n".join(design["files"]) + "\n")
    write_if_changed(args.rtl_sum, "\n".join(sums) + "\n")
    print(f"patched design: {len(design['files'])} RTL files from {args.src}")


if __name__ == "__main__":
    main()
