"""Design description of a speed grade: the base description at the grade's period."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the design description that the grade speeds up")
    parser.add_argument("--clock", required=True, help="the port of the clock whose period changes")
    parser.add_argument("--period", required=True, type=float, help="the grade's period in ns")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.base) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"grade design: cannot read {args.base}: {error}")

    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade design: {args.base} has {len(clocks)} clocks on port {args.clock}, not one")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    design["flow"]["sdc"] = [args.sdc]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)


if __name__ == "__main__":
    main()
