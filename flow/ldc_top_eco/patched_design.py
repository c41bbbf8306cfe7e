"""Design description of the patched copy, with every path pointed into it."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="the patched copy, relative to the project root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl-list", required=True)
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

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.makedirs(os.path.dirname(args.rtl_list), exist_ok=True)
    with open(args.rtl_list, "w") as handle:
        handle.write("\n".join(design["files"]) + "\n")
    print(f"patched design: {len(design['files'])} RTL files from {args.src}")


if __name__ == "__main__":
    main()
