#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"vcd_activity: {message}")
    print("vcd_activity: cannot read the activity FAIL")
    sys.exit(1)


def read_header(handle, scopes):
    """Map each VCD identifier to the scopes and net names it carries."""
    nets = {}
    path = []
    timescale = ""
    in_timescale = False
    for line in handle:
        words = line.split()
        if not words:
            continue
        if in_timescale or words[0] == "$timescale":
            timescale += " ".join(word for word in words if word not in ("$timescale", "$end"))
            in_timescale = "$end" not in words
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            scope = ".".join(path)
            if scope not in scopes:
                continue
            width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
            bits = [name]
            if width > 1:
                match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                if not match:
                    fail(f"no range on the vector {name} in {scope}")
                msb, lsb = int(match.group(1)), int(match.group(2))
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            nets.setdefault(code, []).append((scopes[scope], bits))
        elif words[0] == "$enddefinitions":
            break
    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", timescale.strip())
    if not match:
        fail(f"unreadable or missing timescale '{timescale}'")
    return nets, int(match.group(1)) * UNITS[match.group(2)]


def bench_windows(log, names):
    """Windows LABEL=NAME from the bench's FIGURE NAME_start_ns and NAME_end_ns lines."""
    if not log.is_file():
        fail(f"{log} is missing")
    text = log.read_text()
    if "BENCH PASS" not in text:
        fail(f"the bench did not pass in {log}")
    figures = dict(re.findall(r"^FIGURE (\w+) ([0-9.]+)$", text, flags=re.M))
    windows = []
    for item in names:
        label, _, name = item.partition("=")
        if name == "whole":
            windows.append(f"{label}=0:end")
            continue
        try:
            windows.append(f"{label}={figures[f'{name}_start_ns']}:{figures[f'{name}_end_ns']}")
        except KeyError as missing:
            fail(f"no FIGURE {missing.args[0]} in {log}")
    return windows


class Counts:
    """Toggles, high time and unknown time of every bit of one identifier."""

    __slots__ = ("value", "since", "toggles", "high", "unknown")

    def __init__(self, width):
        self.value = None
        self.since = 0.0
        self.toggles = [0] * width
        self.high = [0.0] * width
        self.unknown = [0.0] * width

    def advance(self, now):
        if self.value is not None:
            span = now - self.since
            for position, bit in enumerate(self.value):
                if bit == "1":
                    self.high[position] += span
                elif bit != "0":
                    self.unknown[position] += span
        self.since = now

    def change(self, bits, now):
        size = len(self.toggles)
        if len(bits) < size:
            bits = (bits[0] if bits[0] in "xz" else "0") * (size - len(bits)) + bits
        elif len(bits) > size:
            bits = bits[-size:]
        self.advance(now)
        old = self.value
        if old is not None:
            for position in range(size):
                before, after = old[position], bits[position]
                if before != after and before in "01" and after in "01":
                    self.toggles[position] += 1
        self.value = bits

    def snapshot(self):
        return list(self.toggles), list(self.high), list(self.unknown)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd", type=Path)
    parser.add_argument("--scope", action="append", required=True, help="LABEL=SCOPE")
    parser.add_argument("--window", action="append", default=[], help="LABEL=START_NS:END_NS, END_NS may be 'end'")
    parser.add_argument("--bench-log", type=Path, help="bench log whose FIGURE lines give the --bench-window windows")
    parser.add_argument("--bench-window", action="append", default=[],
                        help="LABEL=NAME, the bench's NAME window (NAME_start_ns to NAME_end_ns, or whole) as LABEL")
    parser.add_argument("--out", type=Path, required=True, help="folder for WINDOW_SCOPE.tsv")
    args = parser.parse_args()

    scopes, scope_labels = {}, []
    for item in args.scope:
        label, _, scope = item.partition("=")
        scopes[scope] = len(scope_labels)
        scope_labels.append((label, scope))
    if args.bench_log:
        if not args.bench_window:
            fail("--bench-log needs at least one --bench-window")
        args.window += bench_windows(args.bench_log, args.bench_window)
    if not args.window:
        fail("no window given")
    windows = []
    for item in args.window:
        label, _, span = item.partition("=")
        start, _, end = span.partition(":")
        try:
            windows.append([label, float(start), None if end == "end" else float(end)])
        except ValueError:
            fail(f"unreadable window '{item}'")
    if not args.vcd.is_file():
        fail(f"{args.vcd} is missing")

    with open(args.vcd) as handle:
        nets, tick_ns = read_header(handle, scopes)
        found = {index for entries in nets.values() for index, _ in entries}
        for scope, index in scopes.items():
            if index not in found:
                fail(f"no net of scope {scope} in {args.vcd}")
        counts = {code: Counts(len(entries[0][1])) for code, entries in nets.items()}

        # BOUNDARIES
        # Every window edge takes a snapshot of all counters, so one pass serves all
        # windows. A transition at an edge belongs to the window that ends there.
        edges = sorted({time for _, start, end in windows for time in (start, end) if time is not None})
        snapshots = {}
        pending = list(edges)
        first = now = None

        def pass_edges(until):
            while pending and pending[0] < until:
                edge = pending.pop(0)
                for state in counts.values():
                    state.advance(edge)
                snapshots[edge] = {code: state.snapshot() for code, state in counts.items()}

        for line in handle:
            head = line[0]
            if head == "#":
                time = int(line[1:]) * tick_ns
                if first is None:
                    first = time
                    if pending and pending[0] < first - 1.0:
                        fail(f"the dump starts at {first:.1f} ns, after the window edge {pending[0]:.1f} ns")
                pass_edges(time)
                now = time
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in counts:
                    if now is None:
                        fail("a value change before the first time stamp")
                    counts[code].change(head.lower(), now)
            elif head in "bB":
                bits, code = line[1:].split()
                if code in counts:
                    counts[code].change(bits.lower(), now)
            elif head in "$\n":
                continue
            else:
                fail(f"unparsed line: {line.strip()[:60]}")

    if now is None:
        fail("no time stamp after the header")
    for window in windows:
        if window[2] is None:
            window[2] = now
            if now not in snapshots:
                pending.append(now)
                pending.sort()
    if pending and pending[-1] > now + 1.0:
        fail(f"the dump ends at {now:.1f} ns, before the window edge {pending[-1]:.1f} ns")
    pass_edges(float("inf"))
    for code, state in counts.items():
        if state.value is None:
            fail(f"identifier {code} has no value")

    # TABLES
    args.out.mkdir(parents=True, exist_ok=True)
    for label, start, end in windows:
        if end <= start:
            fail(f"window {label} is empty ({start} to {end} ns)")
        duration = end - start
        rows = {index: [] for index in range(len(scope_labels))}
        unknown_nets = [0] * len(scope_labels)
        for code, entries in nets.items():
            toggles_start, high_start, unknown_start = snapshots[start][code]
            toggles_end, high_end, unknown_end = snapshots[end][code]
            for index, bits in entries:
                for position, name in enumerate(bits):
                    density = (toggles_end[position] - toggles_start[position]) / duration
                    duty = (high_end[position] - high_start[position]) / duration
                    unknown = (unknown_end[position] - unknown_start[position]) / duration
                    if unknown > 0.0:
                        unknown_nets[index] += 1
                    rows[index].append(f"{name}\t{density:.6g}\t{duty:.6g}\t{unknown:.4g}")
        for index, (scope_label, scope) in enumerate(scope_labels):
            out = args.out / f"{label}_{scope_label}.tsv"
            with open(out, "w") as handle:
                handle.write(f"# scope {scope} window {label} {start:.1f} {end:.1f} ns\n")
                handle.write("\n".join(sorted(rows[index])) + "\n")
            print(f"vcd_activity: {label} {start:.1f} to {end:.1f} ns, {scope}: {len(rows[index])} nets, "
                  f"{unknown_nets[index]} unknown for part of it")


if __name__ == "__main__":
    main()
