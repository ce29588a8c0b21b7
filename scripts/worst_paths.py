#!/usr/bin/env python3

import argparse
import json
import re
import shlex
import sys
import textwrap
from pathlib import Path

NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^\s*((?:\d+\s+)?(?:{NUMBER}\s+)*{NUMBER})\s+(?:([\^v])\s+)?(\S.*)$")
TOTAL = re.compile(rf"^\s*{NUMBER}\s+data (?:arrival|required) time\s*$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
PIN = re.compile(r"^(\S+?)(?: \(\S+\))?$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")

# rows without a transition: delay and time
ADJUSTMENTS = {"clock source latency", "clock network delay (ideal)", "clock network delay (propagated)",
               "clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time"}
PORT_DELAYS = {"input external delay", "output external delay"}

# The sign-off reports give times in ns and two figures to the ps, so a report and report.json may differ
# in the last digit.
TOLERANCE_PS = 0.05

WORDS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]


class Failure(Exception):
    pass


def point_name(line, label, report, number):
    text = line[len(label):].strip()
    if not text:
        raise Failure(f"{report}:{number}: no name after '{label}'")
    name = text.split()[0]
    kind = "input port" if "(input port" in text else "output port" if "(output port" in text else "pin"
    return name, kind


def parse_rows(rows, report, first):
    parsed = []
    for offset, line in enumerate(rows):
        match = ROW.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            transition, description = match.group(2), match.group(3).strip()
            if transition:
                known = (len(numbers) in (3, 5) and PIN.match(description)) or \
                    (len(numbers) == 2 and description in PORT_DELAYS)
            else:
                known = len(numbers) == 2 and (description in ADJUSTMENTS or EDGE.match(description))
            if known:
                parsed.append((numbers[-1], description))
                continue
        raise Failure(f"{report}:{first + offset}: unparsed line '{line.strip()}'")
    return parsed


def edge_time(rows, report, section):
    for time, description in rows:
        if EDGE.match(description):
            return time
    raise Failure(f"{report}: a path's {section} section has no clock edge")


def clock_arrival(rows, point, kind, delay_line, report, section):
    edge = edge_time(rows, report, section)
    if kind == "pin":
        for time, description in rows:
            pin = PIN.match(description)
            if pin and pin.group(1).startswith(point + "/"):
                return (time - edge) * 1000.0
        raise Failure(f"{report}: no clock pin of {point} in the {section} section")
    for index, (time, description) in enumerate(rows):
        if description == delay_line:
            if index == 0:
                break
            return (rows[index - 1][0] - edge) * 1000.0
    raise Failure(f"{report}: no '{delay_line}' for port {point} in the {section} section")


def end_pin(rows, endpoint, kind, report):
    if kind != "pin":
        return None
    for _, description in reversed(rows):
        pin = PIN.match(description)
        if pin and pin.group(1).startswith(endpoint + "/"):
            return pin.group(1)[len(endpoint) + 1:]
    raise Failure(f"{report}: the data of the path to {endpoint} reaches none of its pins")


def read_paths(report, path_type):
    if not report.is_file():
        raise Failure(f"{report} is missing")
    lines = report.read_text().splitlines()
    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.startswith("Startpoint:"):
            raise Failure(f"{report}:{index + 1}: unparsed line '{line.strip()}', expected 'Startpoint:'")
        path = {"line": index + 1}
        path["start"], path["start_kind"] = point_name(line, "Startpoint:", report, index + 1)
        index += 1
        state = "head"
        arrival, required = [], []
        arrival_first = required_first = None
        while index < len(lines):
            line = lines[index]
            stripped = line.strip()
            index += 1
            if state == "head":
                if line.startswith("Endpoint:"):
                    path["end"], path["end_kind"] = point_name(line, "Endpoint:", report, index)
                elif stripped.startswith("(") and stripped.endswith(")"):
                    pass
                elif line.startswith("Path Group:"):
                    pass
                elif line.startswith("Path Type:"):
                    path["type"] = stripped.split(":", 1)[1].strip()
                elif stripped.startswith("Fanout") and stripped.endswith("Description"):
                    pass
                elif stripped and set(stripped) == {"-"}:
                    state = "arrival"
                    arrival_first = index + 1
                elif stripped:
                    raise Failure(f"{report}:{index}: unparsed line '{stripped}'")
            elif state == "arrival":
                if stripped.endswith("data arrival time"):
                    state = "gap"
                else:
                    arrival.append(line)
            elif state == "gap":
                if stripped:
                    state = "required"
                    required_first = index
                    required.append(line)
            elif state == "required":
                if stripped.endswith("data required time"):
                    state = "summary"
                else:
                    required.append(line)
            elif state == "summary":
                match = SLACK.match(line)
                if match:
                    path["slack"] = float(match.group(1)) * 1000.0
                    break
                if stripped and set(stripped) != {"-"} and not TOTAL.match(line):
                    raise Failure(f"{report}:{index}: unparsed line '{stripped}'")
        if "slack" not in path:
            raise Failure(f"{report}:{path['line']}: the path from {path['start']} ends before its slack")
        for key in ("end", "type"):
            if key not in path:
                raise Failure(f"{report}:{path['line']}: the path from {path['start']} has no {key}")
        if path["type"] != path_type:
            raise Failure(f"{report}:{path['line']}: path type {path['type']}, expected {path_type}")
        arrival_rows = parse_rows(arrival, report, arrival_first)
        required_rows = parse_rows(required, report, required_first)
        path["launch"] = clock_arrival(arrival_rows, path["start"], path["start_kind"], "input external delay",
                                       report, "arrival")
        path["capture"] = clock_arrival(required_rows, path["end"], path["end_kind"], "output external delay",
                                        report, "required")
        path["end_pin"] = end_pin(arrival_rows, path["end"], path["end_kind"], report)
        paths.append(path)
    if not paths:
        raise Failure(f"{report} holds no path")
    for before, after in zip(paths, paths[1:]):
        if after["slack"] < before["slack"]:
            raise Failure(f"{report}:{after['line']}: the paths are not in order of slack")
    return paths


def register(name):
    return REGISTER_SUFFIX.sub("", name)


def start_cell(path):
    if path["start_kind"] == "input port":
        return f"``{path['start']}`` (input)"
    return f"``{register(path['start'])}``"


def end_cell(path):
    if path["end_kind"] == "output port":
        return f"``{path['end']}`` (output)"
    if path["end_pin"] == "D":
        return f"``{register(path['end'])}``"
    return f"``{path['end_pin']}`` of ``{register(path['end'])}``"


def table(title, paths):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", "   :widths: 24 28 8 8 8 24", "",
             "   * - Start", "     - End", "     - Slack (ps)", "     - Launch clock (ps)", "     - Capture clock (ps)",
             "     - What limits it"]
    for path in paths:
        lines += [f"   * - {start_cell(path)}", f"     - {end_cell(path)}", f"     - {path['slack']:+.1f}",
                  f"     - {path['launch']:.1f}", f"     - {path['capture']:.1f}", "     -"]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="The worst setup and hold paths of a sign-off run as the skeleton "
                                                 "of an rst section, with the column What limits it left empty")
    parser.add_argument("run_dir", help="sign-off run folder, holding report.json and timing/")
    parser.add_argument("layout", help="layout name for the heading, such as L9")
    parser.add_argument("--run", help="run name for the text, the folder's name unless given")
    parser.add_argument("--count", type=int, default=5, help="paths of each kind")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    args = parser.parse_args()
    if args.count < 1:
        parser.error("--count must be at least 1")
    run_dir = Path(args.run_dir)
    run = args.run or run_dir.resolve().name

    try:
        if not run_dir.is_dir():
            raise Failure(f"{run_dir} is missing or not a folder")
        summary = run_dir / "report.json"
        if not summary.is_file():
            raise Failure(f"{summary} is missing")
        try:
            record = json.loads(summary.read_text())
            figures, verdict = record["figures"], record["verdict"]
        except (ValueError, KeyError, TypeError) as error:
            raise Failure(f"{summary}: no figures or verdict ({error})")

        kinds = []
        for kind, corner, report_name, path_type in (("setup", args.setup_corner, "setup.rpt", "max"),
                                                     ("hold", args.hold_corner, "hold.rpt", "min")):
            relative = Path("timing") / args.mode / corner / report_name
            paths = read_paths(run_dir / relative, path_type)
            if len(paths) < args.count:
                raise Failure(f"{run_dir / relative} holds {len(paths)} paths, {args.count} asked")
            key = f"{kind}_slack_{args.mode}_{corner}_ns"
            if key not in figures:
                raise Failure(f"{summary} has no figure {key}")
            recorded = figures[key] * 1000.0
            if abs(paths[0]["slack"] - recorded) > TOLERANCE_PS:
                raise Failure(f"{run_dir / relative}: worst slack {paths[0]['slack']:.1f} ps, {recorded:.3f} ps in "
                              f"{summary}")
            kinds.append((kind, corner, relative, paths[:args.count]))
    except Failure as error:
        print(f"worst-paths: FAIL, {error}", file=sys.stderr)
        return 1

    count = WORDS[args.count] if args.count < len(WORDS) else str(args.count)
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/worst_paths.py"] + sys.argv[1:])
    title = f"Layout {args.layout}"
    (_, setup_corner, setup_report, setup_paths), (_, hold_corner, hold_report, hold_paths) = kinds
    comment = f".. Generated by '{command}', but for the column What limits it, which is written from the paths."
    lines = [title, "-" * len(title), "", textwrap.fill(comment, 110, subsequent_indent="   ", break_on_hyphens=False,
                                                        break_long_words=False), ""]
    text = (f"Sign-off run ``{run}`` on layout {args.layout} ended in SIGNOFF {verdict} with setup "
            f"{setup_paths[0]['slack']:+.1f} ps at {setup_corner} and hold {hold_paths[0]['slack']:+.1f} ps at "
            f"{hold_corner} in the {args.mode} mode. The tables give the {count} worst paths of each kind from "
            f"the run's ``{setup_report.as_posix()}`` and ``{hold_report.as_posix()}``, with the clock arrival at "
            f"the launching and the capturing register after the clock edge. An input port's launch is the register "
            f"that its delay counts from.")
    lines += [textwrap.fill(text, 110, break_on_hyphens=False, break_long_words=False), ""]
    lines += table(f"Setup at {setup_corner}", setup_paths)
    lines += table(f"Hold at {hold_corner}", hold_paths)
    print("\n".join(lines).rstrip())
    print(f"worst-paths: {args.count} setup and {args.count} hold paths of {run_dir}; the column What limits it is "
          f"left empty, to be written from the paths", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
