#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# DESCRIPTION
CHAIN_LINE = re.compile(
    r"chain (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] group (\S+) clock (\S+) length (\d+)")
GROUP_LINE = re.compile(r"group (\S+) clock (\S+) rise (\S+) fall (\S+)")
WINDOW_LINE = re.compile(r"enable_(fall|rise) cycle \d+ from \S+ to \S+|capture cycle \d+ rise \S+ fall \S+|shift cycle \d+")


def fail(message):
    sys.exit(f"gen_bench: {message}")


def read_description(path):
    description = {"period": None, "holds": {}, "groups": [], "capture": None, "chains": []}
    chain = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        if line.startswith("  "):
            if chain is None or not re.fullmatch(r"  \S+", line):
                fail(f"{where}: unread cell line")
            chain["cells"].append(line.strip())
            continue
        words = line.split()
        if words[0] == "period" and len(words) == 2:
            description["period"] = float(words[1])
        elif words[0] == "hold" and len(words) == 3 and words[2] in ("0", "1"):
            description["holds"][words[1]] = int(words[2])
        elif words[0] == "group" and GROUP_LINE.fullmatch(line):
            name, clock, rise, fall = GROUP_LINE.fullmatch(line).groups()
            description["groups"].append({"name": name, "clock": clock, "rise": float(rise)})
        elif words[0] == "capture" and line == "capture groups_per_pattern 1":
            description["capture"] = 1
        elif WINDOW_LINE.fullmatch(line):
            # The scan_en window is for the tester; the benches run without delays.
            pass
        elif words[0] == "chain" and CHAIN_LINE.fullmatch(line):
            chain_number, scan_in, scan_out, group, clock, length = CHAIN_LINE.fullmatch(line).groups()
            chain = {"number": int(chain_number), "in": int(scan_in), "out": int(scan_out),
                     "group": group, "clock": clock, "length": int(length), "cells": []}
            description["chains"].append(chain)
        else:
            fail(f"{where}: unread line: {line}")

    if description["period"] is None or not description["groups"] or not description["chains"]:
        fail(f"{path}: no period, group or chain lines")
    if description["capture"] is None:
        fail(f"{path}: no capture rule")
    groups = {group["name"]: group for group in description["groups"]}
    for chain in description["chains"]:
        if len(chain["cells"]) != chain["length"]:
            fail(f"{path}: chain {chain['number']} lists {len(chain['cells'])} cells, not {chain['length']}")
        if chain["length"] == 0:
            fail(f"{path}: chain {chain['number']} is empty")
        if groups.get(chain["group"], {}).get("clock") != chain["clock"]:
            fail(f"{path}: chain {chain['number']} names group {chain['group']} with clock {chain['clock']}")
    return description


# NETLIST
def read_ports(netlist, module):
    text = netlist.read_text()
    header = re.search(rf"^module {module}\b(.*?)^ wire ", text, re.S | re.M)
    if not header:
        fail(f"{netlist}: no module {module}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", header.group(1), re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 0)
    return ports


# A DEF instance name as a Verilog escaped identifier.
def verilog_name(name):
    return "\\" + name.replace("\\", "") + " "


def instance_block(text, cell):
    name = re.escape(cell.replace("\\", ""))
    match = re.search(rf"^\s*sg13g2_\w+\s+(?:\\{name}\s|{name}\s)\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        fail(f"no instance {cell} in the netlist")
    return match


def pin_pattern(pin):
    return re.compile(rf"\.{pin}\((\s*(?:\\\S+\s|[^\s()]+)\s*)\)")


def pin_nets(text, cells, pin):
    pattern = pin_pattern(pin)
    nets = []
    for cell in cells:
        block = instance_block(text, cell)
        connection = pattern.search(block.group(0))
        if not connection:
            fail(f"instance {cell} has no {pin} connection")
        nets.append((block.start() + connection.start(1), block.start() + connection.end(1),
                     connection.group(1)))
    return nets


# The net on the D pin of every cell instance, keyed by the instance name without escapes.
def data_nets(text):
    pattern = pin_pattern("D")
    nets = {}
    for match in re.finditer(r"^\s*sg13g2_\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S | re.M):
        connection = pattern.search(match.group(2))
        if connection:
            nets[match.group(1).strip().replace("\\", "")] = connection.group(1).strip()
    return nets


def reconnect(text, changes):
    for start, end, net in sorted(changes, reverse=True):
        text = text[:start] + net + text[end:]
    return text


# A cut drops the cell from the chain, so the chain is one shorter. An order change swaps
# it with the next cell and keeps the length, so only the cell checks can see it. A data
# swap exchanges the D nets of the cell and the next one, which only a capture can see.
def break_chain(text, cells, index, mode):
    if mode in ("cut", "data"):
        if index + 1 >= len(cells):
            fail(f"{mode} needs a cell after the one named")
        first, second = pin_nets(text, cells[index:index + 2], "SCD" if mode == "cut" else "D")
        return reconnect(text, [(first[0], first[1], second[2]), (second[0], second[1], first[2])])
    if index + 2 >= len(cells):
        fail("order needs two cells after the one named")
    first, second, third = pin_nets(text, cells[index:index + 3], "SCD")
    return reconnect(text, [(second[0], second[1], first[2]), (first[0], first[1], third[2]),
                            (third[0], third[1], second[2])])


# BENCH INCLUDE
def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


# A capture run also taps each cell's CLK pin and the net on its D pin, and drives scan_en
# from the bench. The D taps name the nets of the unbroken netlists, so a rewired D pin
# shows up as a wrong capture. It also drives every other input, clock ports aside, from
# the vector func_in, which the bench fills at random for each pattern, as a tester
# applies primary inputs with each pattern.
def write_include(path, module, description, ports, with_lanes, nets=None):
    chains = description["chains"]
    groups = description["groups"]
    group_index = {group["name"]: number for number, group in enumerate(groups)}
    clocks = {group["clock"]: number for number, group in enumerate(groups)}
    holds = description["holds"]

    for name, value in holds.items():
        if name not in ports or ports[name][0] != "input":
            fail(f"hold {name} is not an input of {module}")
    for clock in clocks:
        if clock not in ports:
            fail(f"scan clock {clock} is not a port of {module}")
    for key in ("in", "out"):
        numbers = [chain[key] for chain in chains]
        width = ports.get("scan_" + key, (None, 0))[1]
        if len(set(numbers)) != len(numbers) or max(numbers) >= width:
            fail(f"scan_{key} bits of the chains are repeated or beyond the port's {width} bits")

    lines = []
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append(f"localparam int GROUPS = {len(groups)};")
    lines.append(f"localparam int CELLS = {sum(chain['length'] for chain in chains)};")
    lines.append(f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};")
    lines.append(f"localparam real PERIOD = {description['period']};")
    lines.append(f"localparam real RISE [GROUPS] = {sv_list(group['rise'] for group in groups)};")
    names = sv_list(f'"{group["name"]}"' for group in groups)
    lines.append(f"localparam string GROUP_NAME [GROUPS] = {names};")
    lines.append(f"localparam int CHAIN_NUMBER [CHAINS] = {sv_list(chain['number'] for chain in chains)};")
    lines.append(f"localparam int CHAIN_IN [CHAINS] = {sv_list(chain['in'] for chain in chains)};")
    lines.append(f"localparam int CHAIN_OUT [CHAINS] = {sv_list(chain['out'] for chain in chains)};")
    lines.append(f"localparam int CHAIN_GROUP [CHAINS] = {sv_list(group_index[chain['group']] for chain in chains)};")
    lines.append(f"localparam int CHAIN_LENGTH [CHAINS] = {sv_list(chain['length'] for chain in chains)};")
    first = []
    total = 0
    for chain in chains:
        first.append(total)
        total += chain["length"]
    lines.append(f"localparam int CHAIN_FIRST [CHAINS] = {sv_list(first)};")
    lines.append(f"localparam string DESIGN = \"{module}\";")
    lines.append("")
    lines.append("logic [GROUPS-1:0] group_clock = '0;")
    lines.append(f"logic [{ports['scan_in'][1] - 1}:0] scan_in = '0;")
    lines.append(f"wire [{ports['scan_out'][1] - 1}:0] scan_out;")
    lines.append("wire tap [CELLS];")
    if nets:
        lines.append(f"localparam bit SHIFT_ENABLE = 1'b{holds['scan_en']};")
        lines.append("logic scan_enable = SHIFT_ENABLE;")
        lines.append("wire clock_tap [CELLS];")
        lines.append("wire data_tap [CELLS];")
    inputs = [(name, max(width, 1)) for name, (direction, width) in ports.items()
              if nets and direction == "input" and name not in clocks and name not in holds
              and name not in ("scan_in", "scan_en") and not name.endswith("clk")]
    offsets = {}
    bits = 0
    for name, width in inputs:
        offsets[name] = bits
        bits += width
    if nets:
        lines.append(f"localparam int FUNC_BITS = {max(bits, 1)};")
        lines.append("logic [FUNC_BITS-1:0] func_in = '0;")
        lines.append(f"localparam string FUNC_PORTS = \"{' '.join(name for name, _ in inputs)}\";")
    lines.append("")

    connections = []
    for name, (direction, width) in ports.items():
        if direction == "output":
            if name == "scan_out":
                connections.append(f".{name}(scan_out)")
            continue
        if name == "scan_in":
            value = "scan_in"
        elif name in clocks:
            value = f"group_clock[{clocks[name]}]"
        elif name == "scan_en" and nets:
            value = "scan_enable"
        elif name in offsets:
            width = max(width, 1)
            value = f"func_in[{offsets[name] + width - 1}:{offsets[name]}]"
        elif name in holds:
            value = f"1'b{holds[name]}"
        else:
            value = f"{max(width, 1)}'d0"
        connections.append(f".{name}({value})")
    lines.append(f"{module} dut (")
    lines.append(",\n".join("  " + connection for connection in connections))
    lines.append(");")
    lines.append("")

    top_nets, lane_nets = nets or ({}, {})
    index = 0
    for chain in chains:
        for cell in chain["cells"]:
            scope, inner, cell_nets = "dut", cell, top_nets
            if with_lanes and "/" in cell:
                instance, inner = cell.split("/", 1)
                scope, cell_nets = f"dut.{instance}", lane_nets
            lines.append(f"assign tap[{index}] = {scope}.{verilog_name(inner)}.Q;")
            if nets:
                net = cell_nets.get(inner.replace("\\", ""))
                if net is None:
                    fail(f"chain cell {cell} has no D connection in the netlist")
                data = net if re.fullmatch(r"\d*'[bh][0-9a-fA-F]+", net) else f"{scope}.{net} "
                lines.append(f"assign clock_tap[{index}] = {scope}.{verilog_name(inner)}.CLK;")
                lines.append(f"assign data_tap[{index}] = {data};")
            index += 1
    path.write_text("\n".join(lines) + "\n")


# TIMED RUNS
# A cell whose model has an empty specify block (fill, tie and antenna cells) takes no
# delays. Every other cell instance of the level, the lanes' included, must be annotated.
def untimed_cells(model_list):
    names = set()
    models = 0
    for line in model_list.read_text().splitlines():
        path = Path(os.path.expandvars(line.strip()))
        if path.suffix != ".v":
            continue
        if not path.is_file():
            fail(f"{model_list}: no cell models at {path}")
        models += 1
        for match in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", path.read_text(), re.S | re.M):
            if re.search(r"\bspecify\s+endspecify\b", match.group(2)):
                names.add(match.group(1))
    if models == 0:
        fail(f"{model_list}: no cell models")
    return names


def timed_instances(netlists, module, untimed):
    bodies = {}
    for netlist in netlists:
        for match in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", netlist.read_text(), re.S | re.M):
            bodies[match.group(1)] = match.group(2)

    def count(name):
        total = 0
        for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", bodies[name], re.M):
            if master in bodies:
                total += count(master)
            elif master not in untimed:
                total += 1
        return total

    return count(module)


def sdf_name(cell):
    return "/".join(re.sub(r"([^A-Za-z0-9_])", r"\\\1", part.replace("\\", "")) for part in cell.split("/", 1))


# During shift scan_en selects SCD at every chain cell, so D is not sampled. The kit's
# models check D against the clock whatever SCE is, and a violation there makes the cell
# unknown, so the D checks of the chain cells are left out of the run's copy of the SDF.
# The shift constraints treat the paths from other groups into D the same way.
def mask_data_checks(text, description):
    chain_cells = {sdf_name(cell) for chain in description["chains"] for cell in chain["cells"]}
    blocks = text.split("\n (CELL")
    masked = set()
    for number, block in enumerate(blocks):
        match = re.search(r"\(INSTANCE (\S+)\)", block)
        if not match or match.group(1) not in chain_cells:
            continue
        block, rows = re.subn(r"\n\s*\((?:SETUP|HOLD) \((?:posedge|negedge) D\) \(posedge CLK\) \([^)]*\)\)", "", block)
        if rows != 4:
            fail(f"chain cell {match.group(1)}: {rows} D checks in the SDF, expected 4")
        masked.add(match.group(1))
        blocks[number] = block
    missing = chain_cells - masked
    if missing:
        fail(f"{len(missing)} chain cells not in the SDF, the first {sorted(missing)[0]}")
    print(f"gen_bench: D checks of {len(masked)} chain cells left out")
    return "\n (CELL".join(blocks)


# The planted copy gives every CLK to Q row of one chain cell the new delay. A lane cell
# at the top is named under its lane instance, as the top's SDF holds it.
def slow_cell(text, description, plant):
    match = re.fullmatch(r"(\d+):(\d+):(\d+(?:\.\d+)?)", plant)
    if not match:
        fail(f"--slow-cell {plant}: expected CHAIN:INDEX:NS")
    number, index, delay = int(match.group(1)), int(match.group(2)), match.group(3)
    chain = next((chain for chain in description["chains"] if chain["number"] == number), None)
    if chain is None or index >= chain["length"]:
        fail(f"--slow-cell {plant}: no such chain or cell")
    name = sdf_name(chain["cells"][index])
    start = text.find(f"(INSTANCE {name})")
    if start < 0:
        fail(f"--slow-cell {plant}: no cell {name} in the SDF")
    end = text.find("\n (CELL", start)
    end = len(text) if end < 0 else end
    block, rows = re.subn(r"\(IOPATH CLK Q \([^)]*\) \([^)]*\)\)",
                          f"(IOPATH CLK Q ({delay}::{delay}) ({delay}::{delay}))", text[start:end])
    if rows == 0:
        fail(f"--slow-cell {plant}: cell {name} has no CLK to Q path in the SDF")
    print(f"gen_bench: chain {number} cell {index} ({name}) takes {delay} ns from CLK to Q")
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lane-netlist", type=Path, help="netlist of the lane block inside the top")
    parser.add_argument("--scan", required=True, type=Path, help="scan chain description")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--break", dest="break_at", metavar="CHAIN:INDEX:cut|order|data",
                        help="rewire the chain in the netlist copy before the run")
    parser.add_argument("--hold", action="append", default=[], metavar="PIN:VALUE",
                        help="hold a pin at another value than the description gives")
    parser.add_argument("--capture", action="store_true", help="write the capture bench")
    parser.add_argument("--timed", type=Path, metavar="SDF",
                        help="count the cell instances that the SDF must annotate")
    parser.add_argument("--slow-cell", metavar="CHAIN:INDEX:NS",
                        help="with --timed, make one chain cell slow in the run's copy of the SDF")
    arguments = parser.parse_args()
    if arguments.slow_cell and not arguments.timed:
        parser.error("--slow-cell needs --timed")

    # INPUT COPIES
    arguments.out.mkdir(parents=True, exist_ok=True)
    for old in arguments.out.glob("*.v"):
        old.unlink()
    scan = arguments.out / arguments.scan.name
    shutil.copyfile(arguments.scan, scan)
    netlist = arguments.out / arguments.netlist.name
    shutil.copyfile(arguments.netlist, netlist)
    lane_netlist = None
    if arguments.lane_netlist:
        lane_netlist = arguments.out / ("lane_" + arguments.lane_netlist.name)
        shutil.copyfile(arguments.lane_netlist, lane_netlist)

    description = read_description(scan)
    ports = read_ports(netlist, arguments.module)
    for name in ("scan_in", "scan_out"):
        if name not in ports:
            fail(f"{arguments.module} has no port {name}")
    for name in ("scan_en", "test_mode"):
        if name in ports and description["holds"].get(name) != 1:
            fail(f"the description does not hold {name} at 1 in shift")
    if arguments.capture and "scan_en" not in ports:
        fail(f"{arguments.module} has no port scan_en to lower for capture")
    nets = None
    if arguments.capture:
        lane_nets = data_nets(lane_netlist.read_text()) if lane_netlist else {}
        nets = (data_nets(netlist.read_text()), lane_nets)

    # CHANGED HOLDS
    for hold in arguments.hold:
        match = re.fullmatch(r"(\w+):([01])", hold)
        if not match or match.group(1) not in description["holds"]:
            fail(f"--hold {hold}: expected PIN:0 or PIN:1 for a pin of a hold line")
        description["holds"][match.group(1)] = int(match.group(2))
        print(f"gen_bench: {match.group(1)} held at {match.group(2)} against the description")

    # BROKEN CHAIN
    if arguments.break_at:
        match = re.fullmatch(r"(\d+):(\d+):(cut|order|data)", arguments.break_at)
        if not match:
            fail(f"--break {arguments.break_at}: expected CHAIN:INDEX:cut|order|data")
        number, index, mode = int(match.group(1)), int(match.group(2)), match.group(3)
        chain = next((chain for chain in description["chains"] if chain["number"] == number), None)
        if chain is None or index >= chain["length"]:
            fail(f"--break {arguments.break_at}: no such chain or cell")
        cells = chain["cells"]
        target = netlist
        if lane_netlist and "/" in cells[index]:
            # Each lane copy shares the one lane module, so its chain breaks in all four lanes.
            target = lane_netlist
            cells = [cell.split("/", 1)[1] for cell in cells]
        target.write_text(break_chain(target.read_text(), cells, index, mode))
        print(f"gen_bench: chain {number} broken at cell {index} ({mode}) in {target}")

    # TIMED RUN
    if arguments.timed:
        if not arguments.timed.is_file():
            fail(f"no SDF {arguments.timed}")
        netlists = [netlist] + ([lane_netlist] if lane_netlist else [])
        cells = timed_instances(netlists, arguments.module, untimed_cells(Path("tb/kit_models.f")))
        (arguments.out / "timed_cells").write_text(f"{cells}\n")
        print(f"gen_bench: {cells} cell instances to annotate from {arguments.timed}")
        text = mask_data_checks(arguments.timed.read_text(), description)
        if arguments.slow_cell:
            text = slow_cell(text, description, arguments.slow_cell)
        (arguments.out / "shift.sdf").write_text(text)

    write_include(arguments.out / "scan_design.svh", arguments.module, description, ports,
                  lane_netlist is not None, nets)
    here = Path(__file__).resolve().parent
    files = ["-f tb/kit_models.f", f"+incdir+{arguments.out}", str(netlist)]
    if lane_netlist:
        files.append(str(lane_netlist))
    bench = "scan_capture_tb.sv" if arguments.capture else "scan_shift_tb.sv"
    files.append(str(here.relative_to(Path.cwd()) / bench))
    (arguments.out / "files.f").write_text("\n".join(files) + "\n")
    lengths = [chain["length"] for chain in description["chains"]]
    print(f"gen_bench: {len(lengths)} chains of {min(lengths)} to {max(lengths)} cells, "
          f"{len(description['groups'])} groups, from {arguments.scan}")


if __name__ == "__main__":
    main()
