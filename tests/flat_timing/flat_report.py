#!/usr/bin/env python3
import argparse
import os
import sys

from flat_tsv import SessionError, lane_of, layout_match, level_report, read_session, run_folder

WORSE_NS = 0.001  # below this a flat and a level slack count as equal
SIDES = (("max", "setup"), ("min", "hold"))


def parse_arguments():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its four lanes, against the level sign-off runs.")
    parser.add_argument("--runs", required=True, help="folder of the sessions, one MODE_CORNER folder each")
    parser.add_argument("--modes", default="func shift capture bist")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--parasitics", default="layout", help="layout or signoff, for the header and the staleness rule")
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--lane-signoff", required=True)
    parser.add_argument("--top-key", default="build/ldc_top/6_final.def",
                        help="the top's DEF as the sign-off report lists its inputs")
    parser.add_argument("--lane-key", default="build/ldc_lane/6_final.def",
                        help="the lane's DEF as the sign-off report lists its inputs")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--setup-limit", type=float, default=0.0, help="least setup slack, ns")
    parser.add_argument("--hold-limit", type=float, default=0.0, help="least hold slack, ns")
    parser.add_argument("--listed", type=int, default=5, help="paths named per table")
    parser.add_argument("--scan-enable-modes", default="capture",
                        help="modes that must time scan_en; it has no path in the others")
    return parser.parse_args()


# LEVEL RUNS
def level_slacks(folder, mode, corner_name):
    path = os.path.join(folder, "timing", mode, corner_name, "sta.tsv")
    if not os.path.isfile(path):
        raise SessionError(f"{path} is missing")
    found = {"max": {}, "min": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in found:
                raise SessionError(f"{path}:{number}: unexpected slack record")
            side, pin, value = fields[1], fields[5], float(fields[4])
            if pin not in found[side] or value < found[side][pin]["slack"]:
                found[side][pin] = {"slack": value, "start": fields[6]}
    if not found["max"] or not found["min"]:
        raise SessionError(f"{path} has no slacks")
    return found


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise SessionError(f"{report.get('name', '?')} report has no figure {name}")
    return float(value)


# SCAN ENABLE
def scan_enable_paths(folder):
    """Each scan_en endpoint's slack by side, from the session's own list."""
    path = os.path.join(folder, "scan_enable.tsv")
    if not os.path.isfile(path):
        raise SessionError(f"{path} is missing")
    found = {"max": {}, "min": {}}
    records = {"max": 0, "min": 0}
    counts = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise SessionError(f"{path}:{number}: record after the end")
            if fields[0] == "slack" and len(fields) == 5 and fields[1] in found:
                side, value, pin = fields[1], float(fields[2]), fields[3]
                records[side] += 1
                if pin not in found[side] or value < found[side][pin]["slack"]:
                    found[side][pin] = {"slack": value, "clock": fields[4]}
            elif fields[0] == "paths" and len(fields) == 3 and fields[1] in found:
                counts[fields[1]] = int(fields[2])
            elif fields == ["end"]:
                ended = True
            else:
                raise SessionError(f"{path}:{number}: unexpected record")
    if not ended or set(counts) != {"max", "min"}:
        raise SessionError(f"{path} stops part way")
    for side in found:
        if counts[side] != records[side]:
            raise SessionError(f"{path}: {counts[side]} {side} paths counted, {records[side]} listed")
    return found


# TESTER WINDOW
WINDOW_CHECKS = (("fall_hold", "fall", "hold", "last shift edges"), ("fall_setup", "fall", "setup", "capture pulse"),
                 ("rise_hold", "rise", "hold", "capture pulse"), ("rise_setup", "rise", "setup", "first shift edges"))


def window_paths(folder):
    """Each scan_en endpoint's slack in each check of the tester's sequence."""
    path = os.path.join(folder, "scan_window.tsv")
    if not os.path.isfile(path):
        raise SessionError(f"{path} is missing")
    found = {relation: {} for relation, _, _, _ in WINDOW_CHECKS}
    records = dict.fromkeys(found, 0)
    counts = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise SessionError(f"{path}:{number}: record after the end")
            if fields[0] == "slack" and len(fields) == 5 and fields[1] in found:
                relation, value, pin = fields[1], float(fields[2]), fields[3]
                records[relation] += 1
                if pin not in found[relation] or value < found[relation][pin]["slack"]:
                    found[relation][pin] = {"slack": value, "clock": fields[4]}
            elif fields[0] == "paths" and len(fields) == 3 and fields[1] in found:
                counts[fields[1]] = int(fields[2])
            elif fields == ["end"]:
                ended = True
            else:
                raise SessionError(f"{path}:{number}: unexpected record")
    if not ended or set(counts) != set(found):
        raise SessionError(f"{path} stops part way")
    for relation in found:
        if counts[relation] != records[relation]:
            raise SessionError(f"{path}: {counts[relation]} {relation} paths counted, {records[relation]} listed")
    return found


def group_worst(ends):
    """The least slack of each scan group, named by the clock's suffix."""
    worst = {}
    for end in ends.values():
        group = end["clock"].split("_", 1)[-1]
        worst[group] = min(worst.get(group, end["slack"]), end["slack"])
    return worst


# COMPARISON
def compare(flat, top, lane):
    """Each path that stays within one level against the same endpoint there."""
    rows = []
    for pin, flat_end in flat.items():
        part = lane_of(pin)
        if lane_of(flat_end["start"]) != part:
            continue
        if part == "top":
            level, key = top, pin
        else:
            level, key = lane, pin.split("/", 1)[1]
        if key not in level:
            continue
        kind = "port" if "/" not in pin or "/" not in flat_end["start"] else "register"
        rows.append((flat_end["slack"] - level[key]["slack"], flat_end["slack"], level[key]["slack"], pin,
                     flat_end["start"], part, kind))
    return rows


def mean_latencies(session):
    """Each clock's mean insertion delay over all its flops and over the top's alone."""
    found = {}
    for clock, info in session["clocks"].items():
        edge = info["rise"]
        every = [(sink["early"] + sink["late"]) / 2 - edge for sink in session["sinks"]
                 if sink["clock"] == clock and sink["edge"] == "rise"]
        top = [(sink["early"] + sink["late"]) / 2 - edge for sink in session["sinks"]
               if sink["clock"] == clock and sink["edge"] == "rise" and lane_of(sink["pin"]) == "top"]
        if every and top:
            found[clock] = (sum(every) / len(every), sum(top) / len(top))
    return found


def crossing(flat):
    """Endpoints whose path starts in another level: no level run sees them whole."""
    found = []
    for pin, end in flat.items():
        start = end["start"]
        if lane_of(pin) != lane_of(start):
            found.append((end["slack"], pin, start))
    return sorted(found)


def main():
    arguments = parse_arguments()
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    failures = []
    lines = []

    def say(text=""):
        lines.append(text)

    try:
        top_report = level_report(arguments.top_signoff)
        lane_report = level_report(arguments.lane_signoff)
    except SessionError as error:
        print(f"flat-timing: {error}")
        print("flat-timing: FAIL")
        return 1

    top_same = layout_match(top_report, arguments.top_key, arguments.top_def)
    lane_same = layout_match(lane_report, arguments.lane_key, arguments.lane_def)
    say(f"Flat timing, parasitics from the {arguments.parasitics} extraction, sessions in {arguments.runs}")
    for label, same, folder in (("top", top_same, arguments.top_signoff), ("lane", lane_same, arguments.lane_signoff)):
        state = {True: "the same layout", False: "another layout", None: "an unrecorded layout"}[same]
        say(f"  {label} sign-off run {folder}: made on {state}")
        if same is not True and arguments.parasitics == "signoff":
            failures.append(f"{label}: the sign-off parasitics belong to {state}")
    say()

    table = []
    named = []
    enable_table = []
    enable_named = []
    enable_modes = arguments.scan_enable_modes.split()
    window_table = []
    window_groups = []
    for mode in modes:
        for corner in corners:
            folder = run_folder(arguments.runs, mode, corner)
            try:
                session = read_session(folder)
                unannotated, partial = session["parasitics"]
                if unannotated or partial:
                    raise SessionError(f"{folder}: {unannotated} unannotated and {partial} partly annotated drivers")
                corner_name = session["corner_name"]
                top = level_slacks(arguments.top_signoff, mode, corner_name)
                lane = level_slacks(arguments.lane_signoff, mode, corner_name)
            except (SessionError, ValueError) as error:
                failures.append(str(error))
                for side, word in SIDES:
                    table.append([mode, corner, word, "no run", "", "", "", "", "", "", "FAIL"])
                continue
            for side, word in SIDES:
                # Port paths count from the mean register arrival, which flat takes over
                # the lanes' flops too; their budgets are judged by the top's sign-off.
                every_end = session["slacks"][side]
                ends = {pin: end for pin, end in every_end.items() if "/" in pin and "/" in end["start"]}
                port_ends = {pin: end for pin, end in every_end.items() if pin not in ends}
                if not ends:
                    raise SessionError(f"{folder}: no register-to-register end for {word}")
                port_worst = min((end["slack"] for end in port_ends.values()), default=float("nan"))
                worst_pin = min(ends, key=lambda pin: ends[pin]["slack"])
                worst = ends[worst_pin]["slack"]
                every_worst = min(worst, port_worst) if port_ends else worst
                if abs(every_worst - session["worst"][side]) > 1e-5:
                    failures.append(f"{mode} {corner} {word}: endpoint list gives {every_worst:.6f}, timer {session['worst'][side]:.6f}")
                tns = sum(min(end["slack"], 0.0) for end in ends.values())
                violators = sum(1 for end in ends.values() if end["slack"] < 0)
                top_figure = figure(top_report, f"{word}_slack_{mode}_{corner_name}_ns")
                lane_figure = figure(lane_report, f"{word}_slack_{mode}_{corner_name}_ns")
                rows = compare(ends, top[side], lane[side])
                worse = sorted(row for row in rows if row[0] < -WORSE_NS)
                limit = arguments.setup_limit if side == "max" else arguments.hold_limit
                verdict = "PASS" if worst >= limit else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"{mode} {corner} {word}: worst slack {worst:.3f} ns below {limit:.3f} ns")
                table.append([mode, corner, word, f"{worst:.3f}", f"{tns:.3f}", str(violators), f"{port_worst:.3f}",
                              f"{top_figure:.3f}", f"{lane_figure:.3f}", f"{len(worse)}/{len(rows)}", verdict])
                named.append((mode, corner, word, worst_pin, ends[worst_pin], worse, crossing(ends),
                              mean_latencies(session)))

            # scan_en is timed in its own mode only, and there every group must see it.
            try:
                enable = scan_enable_paths(folder)
            except (SessionError, ValueError) as error:
                failures.append(str(error))
                enable_table.append([mode, corner, "", "no run", "", "", "FAIL"])
                continue
            for side, word in SIDES:
                ends = enable[side]
                if mode not in enable_modes:
                    if ends:
                        failures.append(f"{mode} {corner} {word}: scan_en has {len(ends)} paths in a mode that holds it")
                    continue
                parts = sorted({lane_of(pin) for pin in ends})
                if parts != ["top", "u_lane0", "u_lane1", "u_lane2", "u_lane3"]:
                    failures.append(f"{mode} {corner} {word}: scan_en reaches only {', '.join(parts) or 'nothing'}")
                    enable_table.append([mode, corner, word, str(len(ends)), "", "", "FAIL"])
                    continue
                limit = arguments.setup_limit if side == "max" else arguments.hold_limit
                worst_pin = min(ends, key=lambda pin: ends[pin]["slack"])
                worst = ends[worst_pin]["slack"]
                lane_worst = min(end["slack"] for pin, end in ends.items() if lane_of(pin) != "top")
                verdict = "PASS" if worst >= limit else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"{mode} {corner} {word}: scan_en worst slack {worst:.3f} ns below {limit:.3f} ns")
                enable_table.append([mode, corner, word, str(len(ends)), f"{worst:.3f}", f"{lane_worst:.3f}", verdict])
                enable_named.append((mode, corner, word, worst_pin, ends[worst_pin],
                                     sorted((end["slack"], pin) for pin, end in ends.items())[:arguments.listed]))

            # The tester's sequence, timed in the same session on the description's window.
            if mode not in enable_modes:
                continue
            try:
                window = window_paths(folder)
            except (SessionError, ValueError) as error:
                failures.append(str(error))
                window_table.append([corner, "", "", "", "no run", "", "", "FAIL"])
                continue
            timed = set(enable["max"])
            for relation, change, word, against in WINDOW_CHECKS:
                ends = window[relation]
                limit = arguments.setup_limit if word == "setup" else arguments.hold_limit
                if set(ends) != timed:
                    failures.append(f"{mode} {corner} {change} {word}: the window reaches {len(ends)} scan_en endpoints, "
                                    f"capture mode {len(timed)}")
                    window_table.append([corner, change, word, against, str(len(ends)), "", "", "FAIL"])
                    continue
                worst_pin = min(ends, key=lambda pin: ends[pin]["slack"])
                worst = ends[worst_pin]["slack"]
                verdict = "PASS" if worst >= limit else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"{corner} scan_en {change} {word} against the {against}: worst slack {worst:.3f} ns "
                                    f"below {limit:.3f} ns at {worst_pin}")
                window_table.append([corner, change, word, against, str(len(ends)), f"{worst:.3f}", worst_pin, verdict])
                window_groups.append((corner, change, word, group_worst(ends)))

    headers = ["mode", "corner", "check", "flat WNS", "flat TNS", "violating", "ports (info)", "top WNS", "lane WNS",
               "worse flat", "verdict"]
    widths = [max(len(str(row[index])) for row in table + [headers]) for index in range(len(headers))]
    say("  ".join(header.ljust(width) for header, width in zip(headers, widths)))
    say("  ".join("-" * width for width in widths))
    for row in table:
        say("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    say()
    say("Slacks in ns. The top and lane columns are the level sign-off figures for the same mode and corner.")
    say("The flat columns and the verdict take register-to-register paths only. Port paths, listed for information,")
    say("count from the mean register arrival, which a flat session takes over the lanes' flops as well, so their")
    say("budgets are judged by the top's own sign-off.")
    say(f"'worse flat' counts the paths within one level whose flat slack is more than {WORSE_NS * 1000:.0f} ps")
    say("below the slack of the same endpoint in that level's run, of those that exist at both.")
    say()

    if enable_table:
        headers = ["mode", "corner", "check", "scan_en endpoints", "worst", "worst in a lane", "verdict"]
        widths = [max(len(str(row[index])) for row in enable_table + [headers]) for index in range(len(headers))]
        say("  ".join(header.ljust(width) for header, width in zip(headers, widths)))
        say("  ".join("-" * width for width in widths))
        for row in enable_table:
            say("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
        say()
        say("Every endpoint that scan_en reaches (SE pins, clock-gate test enables, SRAM enables), flat through the")
        say(f"lanes, in the modes that time it ({', '.join(enable_modes)}). Its budget counts from the mean register")
        say("arrival of each group's clock, which a flat session takes over the group's own flops.")
        for mode, corner, word, worst_pin, worst_end, least in enable_named:
            say(f"  {mode} {corner} {word}: worst {worst_end['slack']:.3f} ns at {worst_pin} ({worst_end['clock']})")
            for slack, pin in least[1:]:
                say(f"    {slack:.3f}  {pin}")
        say()

    if window_table:
        headers = ["corner", "change", "check", "against", "endpoints", "worst", "pin", "verdict"]
        widths = [max(len(str(row[index])) for row in window_table + [headers]) for index in range(len(headers))]
        say("  ".join(header.ljust(width) for header, width in zip(headers, widths)))
        say("  ".join("-" * width for width in widths))
        for row in window_table:
            say("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
        say()
        say("The tester's sequence from the scan chain description, timed flat in the capture sessions: the last")
        say("shift cycle's staggered edges, a cycle without pulses in which scan_en falls, the capture pulse, the rise")
        say("of scan_en in the capture cycle and the next load's staggered edges, every time at the pins. The worst")
        say("slack of each group:")
        for corner, change, word, worst in window_groups:
            say(f"  {corner} {change} {word}: " + ", ".join(f"{group} {slack:.3f}" for group, slack in sorted(worst.items())))
        say()

    for mode, corner, word, worst_pin, worst_end, worse, crossings, means in named:
        say(f"{mode} {corner} {word}: worst {worst_end['slack']:.3f} ns at {worst_pin} from {worst_end['start']}")
        registers = [row for row in worse if row[6] == "register"]
        ports = [row for row in worse if row[6] == "port"]
        if registers:
            say(f"  register paths worse flat than at their level ({len(registers)}), the largest drops:")
            for delta, slack, level, pin, start, part, kind in registers[:arguments.listed]:
                say(f"    {delta:+.3f}  flat {slack:.3f}  {part} {level:.3f}  {pin} from {start}")
            say("  register paths worse flat, the least flat slack:")
            for delta, slack, level, pin, start, part, kind in sorted(registers, key=lambda row: row[1])[:arguments.listed]:
                say(f"    {delta:+.3f}  flat {slack:.3f}  {part} {level:.3f}  {pin} from {start}")
        if ports:
            say(f"  port paths worse flat ({len(ports)}), the largest drops and the least flat slack:")
            for delta, slack, level, pin, start, part, kind in ports[:2] + sorted(ports, key=lambda row: row[1])[:2]:
                say(f"    {delta:+.3f}  flat {slack:.3f}  {part} {level:.3f}  {pin} from {start}")
            for clock, (every, top) in sorted(means.items()):
                say(f"    {clock} mean insertion delay {every:.3f} ns over every flop, {top:.3f} ns over the top's")
        if crossings:
            say(f"  across the lane boundary ({len(crossings)} endpoints), the least slack:")
            for slack, pin, start in crossings[:arguments.listed]:
                say(f"    {slack:.3f}  {pin} from {start}")
        say()

    report = "\n".join(lines)
    print(report)
    with open(os.path.join(arguments.runs, "flat_timing.txt"), "w") as handle:
        handle.write(report + "\n")
    for failure in failures:
        print(f"flat-timing: {failure}")
    checks = len(table)
    print(f"flat-timing: {checks} checks, {len(failures)} findings: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
