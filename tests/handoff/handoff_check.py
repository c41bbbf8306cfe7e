#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

LEVELS = ("ldc_lane", "ldc_top")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
PLANTED_PIN = "s_tvalid"
PLANTED_TEST_VIEW = ("ldc_top", "ldc_top_shift_slow.lib", "scan_in[0]")
PLANTED_SHIFT = 0.100


class Findings:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")


def read_tsv(path, findings, kinds):
    """Rows of a session's record by kind, or None where the session left no end line."""
    if not path.is_file():
        findings.fail(f"{path}: no record, the session did not run")
        return None
    rows = {kind: [] for kind in kinds}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] == "end":
            ended = True
        elif words[0] in rows:
            rows[words[0]].append(words[1:])
        elif words[0] not in ("run", "input"):
            findings.fail(f"{path}:{number}: unread line: {line}")
    if not ended:
        findings.fail(f"{path}: no end line, the session stopped")
        return None
    return rows


def netlist_ports(path):
    """Port bits of the module of the same name as the file, in the netlist's order."""
    text = path.read_text()
    level = path.stem
    header = re.search(rf"^module {level} \((.*?)\);(.*?)^\s*wire ", text, re.S | re.M)
    if not header:
        sys.exit(f"handoff check: no module header in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);",
                                                header.group(2), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def netlist_instances(path):
    """Instance names of a netlist, without the escapes of Verilog."""
    names = set()
    for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s+\(", path.read_text(), re.M):
        names.add(name.lstrip("\\"))
    return names


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    sys.exit(f"handoff check: no DIEAREA in {def_path}")


# ABSTRACTS
def check_abstract(level, record, ports, die, findings):
    rows = read_tsv(record, findings, ("macro", "pin", "obstruction"))
    if rows is None:
        return
    if len(rows["macro"]) != 1:
        findings.fail(f"{level}: the abstract holds {len(rows['macro'])} macros named {level}")
        return
    _, kind, width, height = rows["macro"][0]
    if kind != "BLOCK" or abs(float(width) - die[0]) > 0.005 or abs(float(height) - die[1]) > 0.005:
        findings.fail(f"{level}: abstract is {kind} {width} x {height} um, the layout's die {die[0]:.3f} x {die[1]:.3f}")

    pins = {}
    for name, direction, use, shapes, layers in rows["pin"]:
        pins[name] = (direction, use, int(shapes), layers)
    signal = {name: value for name, value in pins.items() if value[1] == "SIGNAL"}
    supply = {name: value for name, value in pins.items() if value[1] in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        findings.fail(f"{level}: port {name} of the netlist has no pin in the abstract")
    for name in sorted(set(signal) - set(ports)):
        findings.fail(f"{level}: pin {name} of the abstract is no port of the netlist")
    for name in sorted(set(ports) & set(signal)):
        if signal[name][0].lower() != ports[name]:
            findings.fail(f"{level}: pin {name} is {signal[name][0]} in the abstract, {ports[name]} in the netlist")
        if signal[name][2] == 0:
            findings.fail(f"{level}: pin {name} has no shape")
    if sorted(value[1] for value in supply.values()) != ["GROUND", "POWER"] or any(v[2] == 0 for v in supply.values()):
        findings.fail(f"{level}: supply pins {supply}, not one power and one ground pin with shapes")

    blocked = {name: (int(count), float(area)) for name, count, area in rows["obstruction"]}
    for layer in SIGNAL_LAYERS:
        if layer not in blocked:
            findings.fail(f"{level}: no obstruction on {layer}, so a router could cross the block there")

    layers = sorted({layer for value in signal.values() for layer in value[3].split(",") if layer})
    print(f"{level}: abstract {width} x {height} um, {len(signal)} signal pins on {', '.join(layers)}, "
          f"supply {', '.join(f'{name} on {value[3]}' for name, value in sorted(supply.items()))}")
    print(f"{level}: obstructions " + ", ".join(f"{name} {count} ({area:,.0f} um2)"
                                                 for name, (count, area) in blocked.items()))


# TIMING VIEWS
def read_slacks(path, findings):
    rows = read_tsv(path, findings, ("slack",))
    if rows is None:
        return None
    slacks = {}
    for name, direction, check, value in rows["slack"]:
        if value == "none":
            slacks[(name, check)] = (direction, None)
            continue
        try:
            slacks[(name, check)] = (direction, float(value))
        except ValueError:
            findings.fail(f"{path}: slack of {name} {check} is not a number: {value}")
    return slacks


def check_timing(level, mode, corner, runs, timed, tolerance, findings, table):
    """Each view against flat timing in its mode. timed is the set of ports that the
    mode's SDC gives a delay and does not hold, each of which must be compared."""
    label = f"{level} {corner}" if mode == "func" else f"{level} {mode} {corner}"
    flat = read_slacks(runs / f"{level}_{mode}_{corner}_flat.tsv", findings)
    model = read_slacks(runs / f"{level}_{mode}_{corner}_model.tsv", findings)
    if flat is None or model is None:
        return
    if not flat:
        findings.fail(f"{label}: no port was timed")
        return
    for key in sorted(set(flat) ^ set(model)):
        findings.fail(f"{label}: {key[0]} {key[1]} is timed in only one of flat and model")
    compared = {name for name, _ in set(flat) | set(model)}
    for name in sorted(timed - compared):
        findings.fail(f"{label}: {name} has a delay in the {mode} SDC but is not compared")
    untimed = []
    for check in ("max", "min"):
        for direction in ("input", "output"):
            differences = []
            for key in sorted(set(flat) & set(model)):
                if key[1] != check or flat[key][0] != direction:
                    continue
                flat_slack, model_slack = flat[key][1], model[key][1]
                if flat_slack is None or model_slack is None:
                    if flat_slack != model_slack:
                        findings.fail(f"{label}: {key[0]} {check} is timed in one of flat and model only")
                    elif check == "max":
                        untimed.append(key[0])
                    continue
                difference = model_slack - flat_slack
                differences.append((abs(difference), difference, key[0], flat_slack, model_slack))
                if abs(difference) > tolerance:
                    findings.fail(f"{label}: {key[0]} {'setup' if check == 'max' else 'hold'} slack "
                                  f"{model_slack:.4f} ns in the model, {flat_slack:.4f} ns flat, "
                                  f"{difference * 1000:+.1f} ps")
            if not differences:
                continue
            worst = max(differences)
            table.append((level, mode, corner, "setup" if check == "max" else "hold",
                          "port to register" if direction == "input" else "register to port",
                          len(differences), worst[1] * 1000, worst[2],
                          sum(item[1] for item in differences) / len(differences) * 1000))
    if untimed:
        print(f"{label}: untimed in both, as tied or unread ports: {' '.join(untimed)}")


# SCAN CHAIN DESCRIPTIONS
SCAN_WINDOW_LINES = {"enable_fall": r"^enable_fall cycle \d+ from \S+ to \S+$",
                     "capture": r"^capture cycle \d+ rise \S+ fall \S+$",
                     "enable_rise": r"^enable_rise cycle \d+ from \S+ to \S+$",
                     "shift": r"^shift cycle \d+$"}


def check_scan(level, path, ports, instances, findings):
    text = path.read_text()
    groups = dict(re.findall(r"^group (\S+) clock (\S+) rise \S+ fall \S+$", text, re.M))
    chains = re.findall(r"^chain (\d+) in (\S+) out (\S+) group (\S+) clock (\S+) length (\d+)$", text, re.M)
    holds = dict(re.findall(r"^hold (\S+) ([01])$", text, re.M))
    if not re.search(r"^period \S+$", text, re.M) or not groups or not chains:
        findings.fail(f"{level}: scan description without period, group or chain lines")
        return
    if holds.get("scan_en") != "1":
        findings.fail(f"{level}: scan description does not hold scan_en at 1")
    # The top's description is the tester's, so it must give the scan_en window too.
    if level == "ldc_top":
        missing = [name for name, pattern in SCAN_WINDOW_LINES.items() if not re.search(pattern, text, re.M)]
        if missing:
            findings.fail(f"{level}: scan description has no {', '.join(missing)} line")
    for name in list(holds) + list(groups.values()):
        if name not in ports:
            findings.fail(f"{level}: scan description names {name}, which is no port")
    cells = 0
    for number, scan_in, scan_out, group, clock, length in chains:
        if scan_in not in ports or scan_out not in ports:
            findings.fail(f"{level}: chain {number} runs from {scan_in} to {scan_out}, which are not both ports")
        if groups.get(group) != clock:
            findings.fail(f"{level}: chain {number} is on {clock}, its group {group} on {groups.get(group)}")
        cells += int(length)
    listed = re.findall(r"^  (\S+)$", text, re.M)
    if len(listed) != cells:
        findings.fail(f"{level}: scan description lists {len(listed)} cells for chains of {cells}")
    if len(set(listed)) != len(listed):
        findings.fail(f"{level}: scan description lists a cell twice")
    unknown = [cell for cell in listed if cell.replace("\\", "") not in instances]
    if unknown:
        findings.fail(f"{level}: {len(unknown)} cells of the scan description are not in the netlist, "
                      f"the first {unknown[0]}")
    print(f"{level}: scan description {len(chains)} chains, {len(groups)} groups, {cells} cells, "
          f"holds {' '.join(f'{k}={v}' for k, v in sorted(holds.items()))}")


# MODE CONSTRAINTS
def check_sdc(level, mode, path, record, ports, findings):
    text = path.read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*source\b", line) or "-reference_pin" in line or "at_mean_arrival" in line:
            findings.fail(f"{path}:{number}: does not stand alone: {line.strip()}")
    clocks = re.findall(r"^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$", text, re.M)
    if not clocks:
        findings.fail(f"{path}: no clock")
    for name, _ in clocks:
        if not re.search(rf"^set_clock_latency \S+ \[get_clocks \{{{re.escape(name)}\}}\]$", text, re.M) \
                and f"# {name} clocks no register" not in text:
            findings.fail(f"{path}: {name} has neither a latency nor the reason for none")
    delayed = set(re.findall(r"^set_(?:input|output)_delay .* \[get_ports \{(\S+)\}\]$", text, re.M))
    held = set(re.findall(r"^set_case_analysis [01] \[get_ports \{(\S+)\}\]$", text, re.M))
    for name in delayed | held:
        if name not in ports:
            findings.fail(f"{path}: names {name}, which is no port")
    free = sorted(set(ports) - delayed - held - {port for _, port in clocks})
    rows = read_tsv(record, findings, ("clock", "slack"))
    if rows is None:
        return delayed - held
    slacks = dict(rows["slack"])
    print(f"{level} {mode}: {len(clocks)} clocks, {len(delayed)} ports with delays, {len(held)} held, "
          f"read back with ideal clocks: setup {slacks.get('max')} ns, hold {slacks.get('min')} ns"
          + (f", no delay on {' '.join(free)}" if free else ""))
    return delayed - held


# PLANTED FAULTS
def shift_setup_arc(library, pin):
    """Moves every value of the first setup arc of a pin later, in a copy of the view
    in place of its link."""
    text = library.resolve().read_text()
    library.unlink()
    start = text.index(f'pin("{pin}")')
    setup = text.index("timing_type : setup_rising;", start)
    # The arc ends at the brace that closes its timing group, not at the next group,
    # which may belong to another pin.
    depth, end = 1, setup
    while depth:
        opening, closing = text.find("{", end), text.index("}", end)
        end = opening if -1 < opening < closing else closing
        depth += 1 if text[end] == "{" else -1
        end += 1
    section = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + PLANTED_SHIFT:.5f}", text[setup:end])
    library.write_text(text[:setup] + section + text[end:])


def plant(views, out):
    """A copy of the views with one pin dropped from the lane's abstract, one arc of
    its slow timing view and one arc of the top's slow shift view moved later, and the
    scan_en window dropped from the top's scan chain description."""
    if out.exists():
        shutil.rmtree(out)
    for level in LEVELS:
        (out / level).mkdir(parents=True)
        for source in (views / level).iterdir():
            os.symlink(source.resolve(), out / level / source.name)

    lef = out / "ldc_lane" / "ldc_lane.lef"
    text = lef.resolve().read_text()
    lef.unlink()
    cut = re.sub(rf"^  PIN {re.escape(PLANTED_PIN)}\n.*?^  END {re.escape(PLANTED_PIN)}\n", "", text,
                 count=1, flags=re.S | re.M)
    if cut == text:
        sys.exit(f"handoff plant: no pin {PLANTED_PIN} in {lef}")
    lef.write_text(cut)

    shift_setup_arc(out / "ldc_lane" / "ldc_lane_slow.lib", PLANTED_PIN)
    level, name, pin = PLANTED_TEST_VIEW
    shift_setup_arc(out / level / name, pin)

    description = out / "ldc_top" / "ldc_top_scan.txt"
    text = description.resolve().read_text()
    description.unlink()
    kept = [line for line in text.splitlines(keepends=True)
            if not any(re.match(pattern, line.rstrip("\n")) for pattern in SCAN_WINDOW_LINES.values())]
    if len(kept) == len(text.splitlines()):
        sys.exit(f"handoff plant: no scan_en window in {description}")
    description.write_text("".join(kept))
    print(f"handoff plant: {PLANTED_PIN} dropped from the lane's abstract, its slow setup arc and the "
          f"setup arc of {pin} in {name} moved {PLANTED_SHIFT * 1000:.0f} ps later, and the scan_en window "
          f"dropped from the top's scan chain description, in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("report", "plant"))
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--runs", type=Path)
    parser.add_argument("--build", type=Path)
    parser.add_argument("--top-def", type=Path, help="the top's final DEF, by default the one in --build")
    parser.add_argument("--lane-def", type=Path, help="the lane's final DEF, by default the one in --build")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--modes", default="func shift capture bist")
    parser.add_argument("--timing-modes", default="func shift capture")
    parser.add_argument("--tolerance", type=float, default=0.015)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    if arguments.command == "plant":
        plant(arguments.views, arguments.out)
        return

    findings = Findings()
    table = []
    for level in LEVELS:
        ports = netlist_ports(arguments.views / level / f"{level}.v")
        layout = arguments.build / level / "6_final.def"
        if level == "ldc_top" and arguments.top_def:
            layout = arguments.top_def
        if level == "ldc_lane" and arguments.lane_def:
            layout = arguments.lane_def
        die = die_size(layout)
        check_abstract(level, arguments.runs / f"{level}_lef.tsv", ports, die, findings)
        instances = netlist_instances(arguments.views / level / f"{level}.v")
        if level == "ldc_top":
            lane = netlist_instances(arguments.views / "ldc_lane" / "ldc_lane.v")
            instances |= {f"u_lane{index}/{name}" for index in range(4) for name in lane}
        check_scan(level, arguments.views / level / f"{level}_scan.txt", ports, instances, findings)
        timed = {}
        for mode in arguments.modes.split():
            timed[mode] = check_sdc(level, mode, arguments.views / level / f"{level}_{mode}.sdc",
                                    arguments.runs / f"{level}_{mode}_sdc.tsv", ports, findings)
        for mode in arguments.timing_modes.split():
            if mode not in timed:
                findings.fail(f"{level} {mode}: no hand-off SDC read for the mode")
                continue
            for corner in arguments.corners.split():
                check_timing(level, mode, corner, arguments.runs, timed[mode], arguments.tolerance, findings, table)

    for mode in arguments.timing_modes.split():
        if mode == "func":
            print(f"timing views against flat timing, model less flat slack, tolerance "
                  f"{arguments.tolerance * 1000:.0f} ps")
        else:
            print(f"{mode} views against flat timing in {mode} mode, model less flat slack, tolerance "
                  f"{arguments.tolerance * 1000:.0f} ps")
        print(f"{'level':9} {'corner':6} {'check':5} {'arcs':17} {'count':>5} {'worst ps':>8} "
              f"{'mean ps':>7}  worst port")
        rows = [row for row in table if row[1] == mode]
        for level, _, corner, check, kind, count, worst, port, mean in rows:
            print(f"{level:9} {corner:6} {check:5} {kind:17} {count:5d} {worst:+8.1f} {mean:+7.1f}  {port}")
        if not rows:
            findings.fail(f"no arc was compared in {mode} mode")
    if findings.failures:
        print(f"HANDOFF CHECK: {len(findings.failures)} findings FAIL")
        sys.exit(1)
    print("HANDOFF CHECK: abstracts, scan descriptions, mode constraints and timing views read back PASS")


if __name__ == "__main__":
    main()
