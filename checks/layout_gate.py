import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"layout gate: FAIL: {message}")
    sys.exit(1)


def pending_rows(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, rest = line.partition(" ")
        rows[key] = rest.strip()
    return rows


# a row of a gated item starts with its figure, such as "-0.6 ps" or "3 markers"
def pending_figure(rows, key):
    if key not in rows:
        return None
    match = re.match(r"(-?[0-9]+(?:\.[0-9]+)?)\s*(?:ps|markers?)?(?:\s|$|,)", rows[key])
    if not match:
        fail(f"pending row {key} does not start with its figure")
    return float(match.group(1))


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

pending = pending_rows(arguments.pending)
items = [
    ("layout_router_drc", "router DRC markers", drc_markers(arguments.reports / "route.drc.rpt"), 1),
    ("layout_setup_slack", "setup slack at SS (ps)", worst_slack(arguments.reports / "final.timing.rpt"), -1),
    ("layout_hold_slack", "hold slack at FF (ps)", worst_slack(arguments.reports / "final.hold.rpt"), -1),
]

# slack is judged at the reports' 0.1 ps, and a row covers its item only up to its own figure
failed = False
for key, label, value, sense in items:
    value = round(value, 1)
    figure = pending_figure(pending, key)
    if sense * value <= 0:
        verdict = "PASS"
    elif figure is not None and sense * value <= sense * figure:
        verdict = "OPEN (pending)"
        label = f"{label}, pending up to {figure:g}"
    else:
        verdict = "FAIL"
        failed = True
        if figure is not None:
            label = f"{label}, worse than its pending row's {figure:g}"
    print(f"{verdict:15s} {label}: {value:g}")

if failed:
    print("layout gate: FAIL")
    sys.exit(1)
print("layout gate: PASS")
