import csv
import re
import shutil
from pathlib import Path

from netlist import CheckError

# The activity must reach nearly every pin, as sign-off asks of its own power run.
MIN_ANNOTATED = 0.95


def read_power(path):
    """Rows of a level's power table by run, with every figure in mW."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                figures = {key: float(value) * (1e3 if key.endswith("_w") else 1) for key, value in row.items() if key != "run"}
            except (TypeError, ValueError):
                raise CheckError(f"unreadable row {row.get('run')} in {path}")
            rows[row["run"]] = figures
    if not rows:
        raise CheckError(f"no rows in {path}")
    return rows


def run_row(rows, run, path):
    if run not in rows:
        raise CheckError(f"no {run} row in {path}")
    row = rows[run]
    annotated = 1.0 - row["unannotated_pins"] / row["pins"]
    if row["missing_nets"] > 0 or annotated < MIN_ANNOTATED:
        raise CheckError(f"{run} in {path}: {int(row['missing_nets'])} nets not found, "
                         f"{100 * annotated:.1f}% of pins annotated")
    return row


def window_of(activity, label):
    """The window's first line in an activity table, such as 'idle 129209.8 154649.8 ns'."""
    path = Path(activity) / f"{label}.tsv"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        words = handle.readline().split()
    if len(words) < 7 or words[0] != "#":
        raise CheckError(f"no window line in {path}")
    return f"{float(words[5]):.1f} to {float(words[6]):.1f} ns"


def copy_tables(source, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for path in Path(source).glob("*"):
        if path.is_file():
            shutil.copy(path, folder / path.name)
    return folder


def fullload_window(log):
    """The steady full-load window as the full-load bench gives it in its FIGURE lines."""
    path = Path(log)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    text = path.read_text()
    if not re.search(r"^BENCH PASS$", text, flags=re.M):
        raise CheckError(f"the full-load bench did not pass in {path}")
    figures = dict(re.findall(r"^FIGURE (fullload_\w+) (.+)$", text, flags=re.M))
    try:
        frames = re.fullmatch(r"(\d+) from frame (\d+)", figures["fullload_frames"])
        count, first = int(frames.group(1)), int(frames.group(2))
        return (f"frames {first} to {first + count - 1} of input 0 ({figures['fullload_cycles']} cycles, "
                f"{figures['fullload_start_ns']} to {figures['fullload_end_ns']} ns), "
                f"{figures['fullload_samples_per_1000_cycles']} samples taken and "
                f"{figures['fullload_words_per_1000_cycles']} words sent per 1,000 cycles")
    except (KeyError, AttributeError):
        raise CheckError(f"no full-load window in the FIGURE lines of {path}")
