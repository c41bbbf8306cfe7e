#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from netlist import CheckError, read_liberty, read_netlist, read_text  # noqa: E402

CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
LANES = 4


def clock_drivers(instances, aliases, cells):
    """Net to the (instance, cell) that drives it."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            raise CheckError(f"cell {cell} of {name} is in no Liberty file")
        directions = cells[cell]["pins"]
        for pin, net in pins.items():
            if net is None or isinstance(net, tuple):
                if isinstance(net, tuple) and directions.get(pin) == "output":
                    for part in net:
                        drivers[part] = (name, cell)
                continue
            if directions.get(pin) == "output":
                drivers[net] = (name, cell)
    for left, right in aliases.items():
        if right in drivers and left not in drivers:
            drivers[left] = drivers[right]
    return drivers


def trace(net, instances, drivers, cells, memo, seen=()):
    """'gated' when a clock gate drives the clock path of this net, else the root it reaches."""
    if net in memo:
        return memo[net]
    if net in seen:
        raise CheckError(f"the clock path loops at {net}")
    driver = drivers.get(net)
    if driver is None:
        result = ("root", f"net {net}")
    else:
        name, cell = driver
        pins = instances[name][1]
        info = cells[cell]
        inputs = [pin for pin, direction in info["pins"].items() if direction == "input"]
        if cell in CLOCK_GATES:
            result = ("gated", name)
        elif re.match(r"sg13g2_mux2_", cell):
            branches = [trace(pins[pin], instances, drivers, cells, memo, seen + (net,)) for pin in ("A0", "A1")]
            ungated = [branch for branch in branches if branch[0] != "gated"]
            result = ungated[0] if ungated else ("gated", branches[0][1])
        elif len(inputs) == 1 and info["clock"] is None and not info["latch"] and not info["gate"]:
            result = trace(pins[inputs[0]], instances, drivers, cells, memo, seen + (net,))
        else:
            result = ("root", f"{cell} {name}")
    memo[net] = result
    return result


def count_level(path, module, cells):
    instances, aliases = read_netlist(path, module)
    drivers = clock_drivers(instances, aliases, cells)
    memo = {}
    flops = gated = 0
    roots = {}
    latches = 0
    for name, (cell, pins) in instances.items():
        info = cells[cell]
        if info["latch"] and not info["gate"]:
            latches += 1
        if info["clock"] is None:
            continue
        flops += 1
        net = pins.get(info["clock"])
        if net is None:
            raise CheckError(f"flop {name} in {path} has no clock net")
        kind, where = trace(net, instances, drivers, cells, memo)
        if kind == "gated":
            gated += 1
        else:
            roots[where] = roots.get(where, 0) + 1
    if flops == 0:
        raise CheckError(f"no flops found in {path}")
    return flops, gated, roots, latches


def plant_bad(lane_netlist, folder):
    """Copy the lane netlist with every clock gate replaced by a buffer."""
    folder.mkdir(parents=True, exist_ok=True)
    text = read_text(lane_netlist)
    pattern = re.compile(r"sg13g2_s?lgcp_1 (\S+)\s+\(\.GATE\([^)]*\),\s*\.SCE\([^)]*\),\s*\.CLK\(([^)]*)\),\s*\.GCLK\(([^)]*)\)\);")
    text, replaced = pattern.subn(r"sg13g2_buf_1 \1 (.A(\2), .X(\3));", text)
    if replaced == 0:
        raise CheckError(f"no clock gate found in {lane_netlist}")
    copy = folder / lane_netlist.name
    copy.write_text(text)
    print(f"gated_flops: planted {copy}, {replaced} clock gates of the lane replaced by buffers")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", type=Path, required=True, help="the lane's final netlist")
    parser.add_argument("--top", type=Path, required=True, help="the top's final netlist")
    parser.add_argument("--lib", type=Path, action="append", required=True)
    parser.add_argument("--min-percent", type=float, default=95.0)
    parser.add_argument("--bad", type=Path, help="check a copy of the lane netlist without clock gates, planted in this folder")
    args = parser.parse_args()

    try:
        cells = {}
        for lib in args.lib:
            cells.update(read_liberty(lib))
        for gate in CLOCK_GATES:
            if gate not in cells or not cells[gate]["gate"]:
                raise CheckError(f"{gate} is not a clock gate in the Liberty files")
        lane = plant_bad(args.lane, args.bad) if args.bad else args.lane

        lane_flops, lane_gated, lane_roots, lane_latches = count_level(lane, "ldc_lane", cells)
        top_flops, top_gated, top_roots, top_latches = count_level(args.top, "ldc_top", cells)
    except CheckError as error:
        print(f"gated_flops: {error}")
        print("gated_flops: cannot count the gated flops FAIL")
        return 1

    print(f"gated_flops: lane {lane} {lane_gated} of {lane_flops} flops gated, {lane_latches} latches")
    for where, count in sorted(lane_roots.items(), key=lambda item: -item[1]):
        print(f"gated_flops:   lane ungated {count} from {where}")
    print(f"gated_flops: top {args.top} {top_gated} of {top_flops} flops gated, {top_latches} latches")
    for where, count in sorted(top_roots.items(), key=lambda item: -item[1]):
        print(f"gated_flops:   top ungated {count} from {where}")
    flops = LANES * lane_flops + top_flops
    gated = LANES * lane_gated + top_gated
    share = 100.0 * gated / flops
    verdict = "PASS" if share >= args.min_percent else "FAIL"
    print(f"gated_flops: design (4 lanes and top) {gated} of {flops} flops behind a clock gate, "
          f"{share:.2f}% (at least {args.min_percent:g}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
