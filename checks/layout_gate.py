import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"layout gate: FAIL: {message}")
    sys.exit(1)


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        keys.add(line.split()[0])
    return keys


def worst_slack(path):
    if not path.exists():
        fail(f"{path} is missing")
    text = path.read_text()
    slacks = [float(value) for value in re.findall(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)]
    if not slacks:
        fail(f"{path} holds no path with a slack")
    return min(slacks)


def drc_markers(path):
    if not path.exists():
        fail(f"{path} is missing")
    text = path.read_text()
    markers = len(re.findall(r"^\s*violation type:", text, re.M))
    if text.strip() and not markers:
        fail(f"{path} is not empty but holds no marker that this script reads")
    return markers


parser = argparse.ArgumentParser()
parser.add_argument("--reports", type=Path, required=True)
parser.add_argument("--pending", type=Path, required=True)
arguments = parser.parse_args()

pending = pending_keys(arguments.pending)
items = [
    ("layout_router_drc", "router DRC markers", drc_markers(arguments.reports / "route.drc.rpt"), lambda value: value == 0),
    ("layout_setup_slack", "setup slack at SS (ps)", worst_slack(arguments.reports / "final.timing.rpt"), lambda value: value >= 0),
    ("layout_hold_slack", "hold slack at FF (ps)", worst_slack(arguments.reports / "final.hold.rpt"), lambda value: value >= 0),
]

failed = False
for key, label, value, good in items:
    if good(value):
        verdict = "PASS"
    elif key in pending:
        verdict = "OPEN (pending)"
    else:
        verdict = "FAIL"
        failed = True
    print(f"{verdict:15s} {label}: {value:g}")

if failed:
    print("layout gate: FAIL")
    sys.exit(1)
print("layout gate: PASS")
