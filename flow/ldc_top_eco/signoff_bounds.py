"""The part of the ECO's sign-off configuration that follows from the patch: the bounds
of the change from its cones, and the cells of release 1.0 that the layout removed."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bounds", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.bounds) as handle:
            bounds = json.load(handle)
        with open(args.removed) as handle:
            removed = [line.split() for line in handle if line.strip()]
    except (OSError, ValueError) as error:
        sys.exit(f"signoff bounds: {error}")
    for needed in ("cells_added", "cells_removed", "cells_moved", "nets_rerouted"):
        if needed not in bounds:
            sys.exit(f"signoff bounds: {args.bounds} has no {needed}")

    lines = ["# Written by make from the ECO's cones and its edit stage.", "[frozen]", "except = ["]
    for name, master in removed:
        reason = "antenna diode of an old cone's net" if master.startswith("sg13g2_antenna") else \
            "gate or buffer of an old fan-in cone, read by nothing once the changed pins were rewired"
        lines.append(f'    "{name}",  # {master}: {reason}')
    lines.append("]")
    for figure, bound in bounds.items():
        lines += ["", "[[goal]]", f'figure = "{figure}"', f"max = {bound}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
