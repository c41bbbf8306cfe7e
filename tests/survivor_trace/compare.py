#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TRACE = re.compile(r"PORT TRACE (CHECK|END) (\d+) ps (\S+) changes (\d+) hash ([0-9a-f]{16})")
REFERENCE = "original"


class Run:
    """One simulation's verdict and port trace, read from its log and exit code."""

    def __init__(self, folder, name):
        self.name = name
        self.log = folder / f"{name}.log"
        self.problem = None
        self.checks = {}
        self.ends = {}
        self.passed = False
        self.error = None
        code = folder / f"{name}.rc"
        if not self.log.is_file() or not code.is_file():
            self.problem = f"{self.log}: missing, the run did not happen"
            return
        self.code = int(code.read_text().split()[0])
        lines = self.log.read_text(errors="replace").splitlines()
        verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
        self.passed = self.code == 0 and verdicts == ["BENCH PASS"]
        self.error = next((line for line in lines if line.startswith("ERROR")), None)
        if not verdicts:
            self.problem = f"{self.log}: no BENCH PASS or BENCH FAIL (exit {self.code})"
            return
        for number, line in enumerate(lines, 1):
            if not line.startswith("PORT TRACE"):
                continue
            match = TRACE.fullmatch(line)
            if not match:
                self.problem = f"{self.log}:{number}: unreadable trace line: {line}"
                return
            kind, time, owner, changes, value = match.groups()
            record = (int(time), int(changes), value)
            if kind == "CHECK":
                self.checks.setdefault(int(time), {})[owner] = record
            else:
                self.ends[owner] = record
        if self.passed and not self.ends:
            self.problem = f"{self.log}: no trace end lines"

    def first_difference(self, reference):
        """Text naming the first checkpoint that differs from the reference run, or None.

        A failed run stopped early, so only the checkpoints it reached are compared."""
        owners = sorted(reference.ends)
        times = set(self.checks) if not self.passed else set(reference.checks) | set(self.checks)
        for time in sorted(times):
            mine = self.checks.get(time, {})
            theirs = reference.checks.get(time, {})
            differing = [owner for owner in owners if mine.get(owner) != theirs.get(owner)]
            if differing:
                return f"differs at the {time / 1000:.0f} ns checkpoint in {', '.join(differing)}"
        if not self.passed:
            return None
        differing = [owner for owner in owners if self.ends.get(owner) != reference.ends.get(owner)]
        if differing or sorted(self.ends) != owners:
            return f"differs at the end in {', '.join(differing) or 'the instance list'}"
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", type=Path)
    parser.add_argument("variants", nargs="+")
    parser.add_argument("--planted", action="append", default=[])
    args = parser.parse_args()

    problems = []
    names = sorted(path.stem for path in (args.root / REFERENCE).glob("*.log"))
    if not names:
        problems.append(f"{args.root / REFERENCE}: no runs")
    references = {}
    for name in names:
        run = Run(args.root / REFERENCE, name)
        if run.problem:
            problems.append(run.problem)
        elif not run.passed:
            problems.append(f"{run.log}: the unmutated RTL fails ({run.error or 'exit ' + str(run.code)})")
        else:
            references[name] = run

    width = max(len(variant) for variant in args.variants)
    for variant in args.variants:
        counts = {"same": 0, "differs": 0, "caught": 0}
        for name in names:
            run = Run(args.root / variant, name)
            if run.problem:
                problems.append(run.problem)
                continue
            if name not in references:
                continue
            difference = run.first_difference(references[name])
            if difference:
                counts["differs"] += 1
            if not run.passed:
                counts["caught"] += 1
                if not difference:
                    difference = f"same at its {len(run.checks)} checkpoints" if run.checks else "no checkpoint before"
                result = f"caught: {run.error or 'BENCH FAIL'} (exit {run.code}), {difference}"
            else:
                counts["same"] += difference is None
                result = difference or "same"
            print(f"{variant:<{width}}  {name:<12}  {result}")
        print(f"{variant}: {counts['same']} same, {counts['caught']} caught, {counts['differs']} with a differing trace"
              f" of {len(names)} runs")
        if variant in args.planted and counts["differs"] == 0:
            problems.append(f"{variant}: the planted fault changed no trace")

    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"survivor trace: {len(args.variants)} variants against the unmutated RTL in {len(names)} runs {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
