import hashlib
import json
import os

# RECORD LAYOUT
# Fixed field counts, or the least count for records that end in a list.
FIELDS = {
    "run": 4,
    "input": 5,
    "parasitics": 3,
    "capacitance": 3,
    "slack": 8,
    "worst": 3,
    "tns": 3,
    "clock": 6,
    "sink": 6,
    "macro_clock": 6,
    "unclocked": 4,
    "slew_limit": 2,
    "clock_slew": 5,
    "end": 1,
}
OPEN_ENDED = {"clock", "clock_slew"}


class SessionError(Exception):
    pass


def lane_of(pin):
    """The lane instance that holds a pin, or 'top'."""
    head = pin.split("/", 1)[0]
    if head.startswith("u_lane") and "/" in pin:
        return head
    return "top"


def read_session(folder):
    path = os.path.join(folder, "flat.tsv")
    if not os.path.isfile(path):
        raise SessionError(f"{path} is missing (the session did not run or crashed early)")
    session = {
        "folder": folder,
        "inputs": {},
        "slacks": {"max": {}, "min": {}},
        "worst": {},
        "tns": {},
        "clocks": {},
        "sinks": [],
        "macro_clocks": [],
        "unclocked": [],
        "slew_limits": [],
        "clock_slews": [],
        "parasitics": None,
        "capacitance": {},
        "ended": False,
    }
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in FIELDS:
                raise SessionError(f"{path}:{number}: unknown record '{kind}'")
            wanted = FIELDS[kind]
            if len(fields) < wanted or (kind not in OPEN_ENDED and len(fields) != wanted):
                raise SessionError(f"{path}:{number}: {kind} record has {len(fields)} fields")
            if session["ended"]:
                raise SessionError(f"{path}:{number}: record after the end")
            try:
                take(session, kind, fields)
            except ValueError as error:
                raise SessionError(f"{path}:{number}: {error}") from None
    if not session["ended"]:
        raise SessionError(f"{path} has no end record (the session stopped part way)")
    for side in ("max", "min"):
        if side not in session["worst"] or not session["slacks"][side]:
            raise SessionError(f"{path} has no {side} slacks")
    if session["parasitics"] is None:
        raise SessionError(f"{path} has no parasitic annotation record")
    return session


def take(session, kind, fields):
    if kind == "run":
        session["mode"], session["corner"], session["corner_name"] = fields[1:4]
    elif kind == "input":
        session["inputs"][fields[1]] = {"path": fields[2], "size": int(fields[3]), "mtime": int(fields[4])}
    elif kind == "capacitance":
        session["capacitance"][fields[1]] = float(fields[2])
    elif kind == "parasitics":
        session["parasitics"] = (int(fields[1]), int(fields[2]))
    elif kind == "slack":
        side, role, slack, pin, start, launch, capture = fields[1:8]
        value = float(slack)
        known = session["slacks"][side].get(pin)
        if known is None or value < known["slack"]:
            session["slacks"][side][pin] = {"slack": value, "role": role, "start": start,
                                            "launch": launch, "capture": capture}
    elif kind in ("worst", "tns"):
        session[kind][fields[1]] = float(fields[2])
    elif kind == "clock":
        session["clocks"][fields[1]] = {"period": float(fields[2]), "rise": float(fields[3]),
                                        "fall": float(fields[4]), "sources": fields[5:]}
    elif kind in ("sink", "macro_clock"):
        clock, edge, pin, early, late = fields[1:6]
        session["sinks" if kind == "sink" else "macro_clocks"].append({"clock": clock, "edge": edge, "pin": pin,
                                 "early": float(early), "late": float(late)})
    elif kind == "unclocked":
        session["unclocked"].append(fields[1:4])
    elif kind == "slew_limit":
        session["slew_limits"].append(fields[1])
    elif kind == "clock_slew":
        session["clock_slews"].append({"pin": fields[1], "slew": float(fields[2]), "kind": fields[3],
                                       "clocks": fields[4:]})
    elif kind == "end":
        session["ended"] = True


def run_folder(runs, mode, corner):
    return os.path.join(runs, f"{mode}_{corner}")


# LEVEL SIGN-OFF RUNS
# A run's report.json lists the SHA-256 of each input, so a run can be matched with
# the layout that a session read.
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise SessionError(f"{path} is missing")
    with open(path) as handle:
        return json.load(handle)


def layout_match(report, key, path):
    recorded = report.get("inputs", {}).get(key)
    if recorded is None:
        return None
    return recorded == sha256(path)
