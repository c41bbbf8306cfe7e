#!/usr/bin/env python3
import argparse
import re
import sys

from flat_tsv import SessionError, lane_of, layout_match, level_report, read_session, run_folder

SHIFT_ORDER = (("top", "scan_clk_top"), ("u_lane0", "scan_clk_lane0"), ("u_lane1", "scan_clk_lane1"),
               ("u_lane2", "scan_clk_lane2"), ("u_lane3", "scan_clk_lane3"))
PARTS = ("top", "u_lane0", "u_lane1", "u_lane2", "u_lane3")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Clock arrivals and slews of the flat layout: stagger, skew, slew.")
    parser.add_argument("--runs", required=True, help="folder of the sessions, one MODE_CORNER folder each")
    parser.add_argument("--modes", default="func shift capture bist")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--stagger-limit", type=float, default=1.5, help="least stagger between shift groups, ns")
    parser.add_argument("--skew-limit", type=float, default=0.6, help="most skew within a group, ns")
    parser.add_argument("--parasitics", default="layout", choices=("layout", "signoff"),
                        help="whose extraction the sessions read; with signoff, the level sign-off runs "
                        "must have been made on the layouts given")
    parser.add_argument("--top-signoff", help="the top's sign-off run, with --parasitics signoff")
    parser.add_argument("--lane-signoff", help="the lane's sign-off run, with --parasitics signoff")
    parser.add_argument("--top-key", default="build/ldc_top/6_final.def",
                        help="the top's DEF as the sign-off report lists its inputs")
    parser.add_argument("--lane-key", default="build/ldc_lane/6_final.def",
                        help="the lane's DEF as the sign-off report lists its inputs")
    parser.add_argument("--top-def", help="the top's DEF that the sessions read")
    parser.add_argument("--lane-def", help="the lane's DEF that the sessions read")
    return parser.parse_args()


# LAYOUTS
# Sign-off's extractions stand for the layouts only if its runs were made on them.
def layout_checks(arguments, checks):
    for label, run, key, path in (("top", arguments.top_signoff, arguments.top_key, arguments.top_def),
                                  ("lane", arguments.lane_signoff, arguments.lane_key, arguments.lane_def)):
        if not run or not path:
            checks.fail(f"layout/{label}", "the sign-off run or the DEF is not named")
            continue
        try:
            same = layout_match(level_report(run), key, path)
        except (SessionError, OSError) as error:
            checks.fail(f"layout/{label}", str(error))
            continue
        state = {True: "the same layout as", False: "another layout than", None: "a layout unrecorded for"}[same]
        checks.judge(f"layout/{label}", same is True, f"sign-off run {run} was made on {state} {path}")


class Checks:
    def __init__(self):
        self.results = []

    def judge(self, name, passed, text):
        verdict = "PASS" if passed else "FAIL"
        self.results.append((name, verdict))
        print(f"  {name}: {text}: {verdict}")

    def fail(self, name, text):
        self.judge(name, False, text)


def groups_of(session, clock):
    """Flops of one clock by level, each with its active-edge arrivals."""
    found = {}
    for sink in session["sinks"]:
        if sink["clock"] == clock:
            found.setdefault(lane_of(sink["pin"]), []).append(sink)
    return found


def spread(sinks):
    earliest = min(sinks, key=lambda sink: sink["early"])
    latest = max(sinks, key=lambda sink: sink["late"])
    return earliest, latest


# STAGGER AND SKEW IN SHIFT MODE
# The stagger takes early arrivals against late ones, since the groups share no clock
# path. Skew within a group is judged on late arrivals alone, because the derate on the
# shared part of the tree is pessimism that reconvergence removes from every path.
def shift_checks(session, label, arguments, checks):
    periods = set()
    spans = []
    for part, clock in SHIFT_ORDER:
        if clock not in session["clocks"]:
            checks.fail(f"stagger/{label}/{clock}", "the clock is not defined")
            return
        periods.add(session["clocks"][clock]["period"])
        groups = groups_of(session, clock)
        strays = sum(len(sinks) for other, sinks in groups.items() if other != part)
        sinks = groups.get(part, [])
        if strays:
            checks.fail(f"group/{label}/{clock}", f"{strays} flops outside {part}")
        if not sinks:
            checks.fail(f"group/{label}/{clock}", f"no flops in {part}")
            return
        falling = sum(1 for sink in sinks if sink["edge"] == "fall")
        earliest, latest = spread(sinks)
        skew = latest["late"] - earliest["early"]
        late_only = latest["late"] - min(sink["late"] for sink in sinks)
        print(f"  {clock}: {len(sinks)} flops ({falling} on the falling edge), earliest {earliest['early']:.3f} ns "
              f"at {earliest['pin']}, latest {latest['late']:.3f} ns at {latest['pin']}")
        checks.judge(f"skew/{label}/{clock}", late_only <= arguments.skew_limit,
                     f"{late_only:.3f} ns late to late (early to late {skew:.3f} ns), at most {arguments.skew_limit:.3f}")
        spans.append((clock, earliest["early"], latest["late"]))
    if len(periods) != 1:
        checks.fail(f"stagger/{label}", f"the shift clocks have different periods {sorted(periods)}")
        return
    period = periods.pop()
    for index, (clock, earliest, latest) in enumerate(spans):
        before_clock, _, before_latest = spans[index - 1]
        wrap = period if index == 0 else 0.0
        stagger = earliest + wrap - before_latest
        checks.judge(f"stagger/{label}/{before_clock}-{clock}", stagger >= arguments.stagger_limit,
                     f"{stagger:.3f} ns (earliest {earliest + wrap:.3f} less latest {before_latest:.3f}), "
                     f"at least {arguments.stagger_limit:.3f}")


# SKEW IN FUNCTIONAL MODE
def func_checks(session, label, arguments, checks):
    if "core_clk" not in session["clocks"]:
        checks.fail(f"skew/{label}/core_clk", "the clock is not defined")
        return
    groups = groups_of(session, "core_clk")
    for part in PARTS:
        sinks = groups.get(part, [])
        if not sinks:
            checks.fail(f"skew/{label}/core_clk/{part}", "no flops")
            continue
        earliest, latest = spread(sinks)
        skew = latest["late"] - earliest["early"]
        late_only = latest["late"] - min(sink["late"] for sink in sinks)
        checks.judge(f"skew/{label}/core_clk/{part}", late_only <= arguments.skew_limit,
                     f"{len(sinks)} flops, {late_only:.3f} ns late to late (early to late {skew:.3f} ns), "
                     f"latest {latest['pin']}, at most {arguments.skew_limit:.3f}")


# SRAM CLOCK LEAD
# Printed, not judged: each macro's clock pin against the mean arrival of its level's
# flops on the same clock. Hold into the macros is judged by the timing itself.
def lead_report(session, label):
    if not session["macro_clocks"]:
        raise SessionError("no SRAM clock pins measured")
    means = {}
    for sink in session["sinks"]:
        means.setdefault((sink["clock"], lane_of(sink["pin"])), []).append((sink["early"] + sink["late"]) / 2)
    leads = {}
    for pin in session["macro_clocks"]:
        members = means.get((pin["clock"], lane_of(pin["pin"])))
        if not members:
            raise SessionError(f"no flops of {pin['clock']} beside {pin['pin']}")
        lead = sum(members) / len(members) - (pin["early"] + pin["late"]) / 2
        leads.setdefault((pin["clock"], lane_of(pin["pin"])), []).append(lead)
    for (clock, part), values in sorted(leads.items()):
        print(f"  lead/{label}/{clock}/{part}: {len(values)} SRAM clock pins lead the flops by "
              f"{min(values):.3f} to {max(values):.3f} ns")


# CLOCK SLEW
# Every pin that a clock reaches, inside the lanes too, against that clock's own
# clock-path limit. A clock without a limit fails, since nothing would then be judged.
KINDS = ("port", "buffer", "gate", "mux", "register", "macro", "diode", "other")


def slew_limits(session):
    limits = {}
    for line in session["slew_limits"]:
        match = re.search(r"-clock_path\s+(?:-(?:rise|fall)\s+)*([0-9.eE+-]+)\s+\[get_clocks\s+(\{[^}]*\}|\S+?)\]", line)
        if not match:
            raise SessionError(f"cannot read the limit '{line}'")
        for clock in match.group(2).strip("{}").split():
            limits[clock] = min(float(match.group(1)), limits.get(clock, float("inf")))
    return limits


def slew_checks(session, label, checks):
    limits = slew_limits(session)
    if not session["clock_slews"]:
        checks.fail(f"slew/{label}", "no clock-network pins measured")
        return
    for clock in sorted(session["clocks"]):
        pins = [item for item in session["clock_slews"] if clock in item["clocks"]]
        if not pins:
            checks.fail(f"slew/{label}/{clock}", "no pin of the clock measured")
            continue
        if clock not in limits:
            top = max(pins, key=lambda item: item["slew"])
            checks.fail(f"slew/{label}/{clock}", f"no clock-path transition limit in the constraints "
                        f"(worst {top['slew']:.3f} ns at {top['pin']})")
            continue
        limit = limits[clock]
        counts = []
        for kind in KINDS:
            members = [item for item in pins if item["kind"] == kind]
            if members:
                worst = max(members, key=lambda item: item["slew"])
                counts.append(f"{kind} {len(members)} to {worst['slew']:.3f}")
        over = sorted((item for item in pins if item["slew"] > limit), key=lambda item: -item["slew"])
        top = max(pins, key=lambda item: item["slew"])
        checks.judge(f"slew/{label}/{clock}", not over,
                     f"{len(pins)} pins ({', '.join(counts)}), worst {top['slew']:.3f} ns at {top['pin']} ({top['kind']}), "
                     f"{len(over)} over, at most {limit:.3f}")
        for item in over[:5]:
            print(f"    over: {item['pin']} ({item['kind']}) {item['slew']:.3f} ns")


def main():
    arguments = parse_arguments()
    checks = Checks()
    print(f"clock-check: parasitics from the {arguments.parasitics} extraction, sessions in {arguments.runs}")
    if arguments.parasitics == "signoff":
        layout_checks(arguments, checks)
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            label = f"{mode}/{corner}"
            folder = run_folder(arguments.runs, mode, corner)
            print(f"{label} ({folder})")
            try:
                session = read_session(folder)
                if session["unclocked"]:
                    checks.fail(f"arrivals/{label}", f"{len(session['unclocked'])} flops without an arrival, "
                                f"first {' '.join(session['unclocked'][0])}")
                if mode == "shift":
                    shift_checks(session, label, arguments, checks)
                if mode == "func":
                    func_checks(session, label, arguments, checks)
                lead_report(session, label)
                slew_checks(session, label, checks)
            except SessionError as error:
                checks.fail(f"session/{label}", str(error))
    failed = [name for name, verdict in checks.results if verdict == "FAIL"]
    for name in failed:
        print(f"clock-check: failed {name}")
    print(f"clock-check: {len(checks.results)} measurements, {len(failed)} failed: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
