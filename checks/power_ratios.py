#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from netlist import CONSTANT, CheckError, read_netlist, read_text, run_check, verdict

CHECK = "power-ratios"
SAIF_TOKEN = re.compile(r'"[^"]*"|\(|\)|[^\s()]+')
TOOL_NOTE = re.compile(r"^[\w.-]+: (warning|note)\b")
GROUPS = ("Sequential", "Combinational", "Clock")
SAIF_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$.\[\]]*$")


def run(command, log, timeout, env=None):
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if status == 124:
        raise CheckError(f"{' '.join(command[:3])} timed out, see {log}")
    if status != 0:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-1:]
        raise CheckError(f"{command[0]} ended with status {status}, see {log}: {' '.join(tail)}")
    return time.monotonic() - started


def figures(log):
    values = {}
    for line in read_text(log, "simulation log").splitlines():
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line.strip())
        if match:
            values[match.group(1)] = int(match.group(2))
    return values


def bench_window(log, run_name, window):
    # the simulator's own warnings may follow the bench's last line
    lines = [line.strip() for line in read_text(log, "simulation log").splitlines()]
    lines = [line for line in lines if line and not TOOL_NOTE.match(line)]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        raise CheckError(f"the {run_name} run does not pass on this netlist, see {log}")
    if window is None:
        return None
    values = figures(log)
    start = values.get(f"{window}_start_ns")
    end = values.get(f"{window}_end_ns")
    if start is None or end is None:
        raise CheckError(f"the {run_name} run printed no {window}_start_ns and {window}_end_ns")
    if end <= start:
        raise CheckError(f"the {run_name} window {start} to {end} ns is empty")
    return start, end


# saif

def saif_tree(path):
    tokens = SAIF_TOKEN.findall(read_text(path, "activity file"))
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise CheckError(f"{path}: unbalanced parentheses")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not stack[0] or stack[0][0][:1] != ["SAIFILE"]:
        raise CheckError(f"{path} is not a SAIF file")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path, scope):
    """Duration in ps and the states of each net in the scope instance."""
    tree = saif_tree(path)
    duration = None
    scale = None
    nets = None
    for item in tree[1:]:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == "DURATION":
            duration = float(item[1])
        elif item[0] == "TIMESCALE":
            text = "".join(item[1:])
            match = re.match(r"(\d+)(fs|ps|ns|us)$", text)
            if not match:
                raise CheckError(f"{path}: timescale {text} not read")
            scale = int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[match.group(2)]
        elif item[0] == "INSTANCE":
            nets = find_scope(item, scope) if nets is None else nets
    if duration is None or scale is None:
        raise CheckError(f"{path} has no DURATION or TIMESCALE")
    if nets is None:
        raise CheckError(f"{path} has no instance {'.'.join(scope)}")
    return duration * scale, nets


def find_scope(group, scope):
    if unescape(group[1]) != scope[0]:
        return None
    if len(scope) > 1:
        for item in group[2:]:
            if isinstance(item, list) and item[:1] == ["INSTANCE"]:
                found = find_scope(item, scope[1:])
                if found is not None:
                    return found
        return None
    nets = {}
    for item in group[2:]:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for entry in item[1:]:
                states = {state[0]: state[1] for state in entry[1:] if isinstance(state, list) and len(state) == 2}
                if "T1" not in states or "TC" not in states:
                    raise CheckError(f"net {entry[0]} has no T1 or TC")
                nets[unescape(entry[0])] = states
    return nets


def sta_name(name):
    if not SAIF_NAME.match(name):
        raise CheckError(f"name {name} cannot be written to SAIF")
    return name.replace("[", "\\[").replace("]", "\\]")


def saif_entry(pin, states):
    fields = " ".join(f"({state} {states[state]})" for state in ("T0", "T1", "TX", "TC") if state in states)
    return f"({sta_name(pin)} {fields})"


def write_pin_activity(netlist, nets, duration_ps, path, physical):
    """SAIF with each instance pin carrying its net's activity, the form that report_power reads."""
    missing = set()
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             '(PROGRAM_NAME "checks/power_ratios.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {round(duration_ps)})", f"(INSTANCE {sta_name(netlist.name)}", "(NET"]
    for bit in sorted(netlist.port_bits):
        if bit in nets:
            lines.append(saif_entry(bit, nets[bit]))
        else:
            missing.add(bit)
    lines.append(")")
    pins = 0
    for instance in netlist.instances:
        if physical.search(instance.cell):
            continue
        entries = []
        for pin, net in instance.pins.items():
            if net == CONSTANT:
                continue
            if net not in nets:
                missing.add(net)
                continue
            entries.append(saif_entry(pin, nets[net]))
        if entries:
            lines += [f"(INSTANCE {sta_name(instance.name)}", "(NET"] + entries + [")", ")"]
            pins += len(entries)
    lines += [")", ")"]
    Path(path).write_text("\n".join(lines) + "\n")
    return pins, missing


# report

def annotation(path):
    counts = {}
    for line in read_text(path, "annotation report").splitlines():
        match = re.match(r"\s*(\w[\w ]*?)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        raise CheckError(f"{path} has no count of unannotated pins")
    return counts


def power(path):
    """Standard-cell groups, macros and the total, in mW."""
    try:
        report = json.loads(read_text(path, "power report"))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    try:
        groups = {group: 1e3 * float(report[group]["total"]) for group in GROUPS + ("Macro", "Total")}
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{path} lacks one of the groups {', '.join(GROUPS)}, Macro and Total")
    if groups["Total"] <= 0.0:
        raise CheckError(f"{path} gives no power")
    groups["cells"] = groups["Total"] - groups["Macro"]
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", nargs="+", required=True, help="NAME=WINDOW, where WINDOW names the bench's figures, or FIGURES@RUN for an earlier run's window")
    parser.add_argument("--reference", required=True, help="the run whose power the others are divided by")
    parser.add_argument("--limit", action="append", default=[], help="NAME=PERCENT, a limit on the standard cells")
    parser.add_argument("--simulate", required=True, help="the gate-level simulation, without plusargs")
    parser.add_argument("--activity", required=True, help="options that record activity, with {saif} and {start_ps}")
    parser.add_argument("--scope", required=True, help="the design's instance in the simulation, dotted")
    parser.add_argument("--analyse", required=True, help="the power analysis of the script checks/power.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--physical", default=r"^(TAPCELL|FILLER|DECAP)")
    parser.add_argument("--minimum-annotated", type=float, default=95.0)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    def body():
        output = Path(args.output)
        output.mkdir(parents=True, exist_ok=True)
        for path in [args.netlist, args.sdc] + args.lef + args.lib + ([args.spef] if args.spef else []):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        runs = dict(item.split("=", 1) for item in args.runs)
        limits = {name: float(value) for name, value in (item.split("=", 1) for item in args.limit)}
        if args.reference not in runs or any(name not in runs for name in limits):
            raise CheckError("a limit or the reference names no run")
        netlist = read_netlist(args.netlist, args.top)
        physical = re.compile(args.physical)
        simulate = shlex.split(args.simulate)
        period_plusarg = f"+period_ns={args.period_ns}"

        windows = {}
        pin_files = []
        for name, window in runs.items():
            window, _, same_as = window.partition("@")
            if same_as and same_as not in windows:
                raise CheckError(f"the {name} run takes its window from {same_as}, which is not an earlier run")
            bench_log = output / f"{name}.bench.log"
            seconds = run(simulate + [f"+test={name}", period_plusarg], bench_log, args.timeout)
            if same_as:
                # a run with the schedule of an earlier one, measured over that run's window
                bench_window(bench_log, name, None)
                own = figures(bench_log).get("cycles")
                other = figures(output / f"{same_as}.bench.log").get("cycles")
                if own is None or own != other:
                    raise CheckError(f"the {name} run lasts {own} cycles and the {same_as} run {other}, so their "
                                     f"schedules differ")
                start, end = windows[same_as]
            else:
                start, end = bench_window(bench_log, name, window)
            print(f"{CHECK}: {name} run passes on the netlist in {seconds:.0f} s, window {start} to {end} ns")

            saif = output / f"{name}.saif"
            saif.unlink(missing_ok=True)
            window_log = output / f"{name}.window.log"
            options = shlex.split(args.activity.format(saif=saif, start_ps=1000 * start))
            seconds = run(simulate + options + [f"+test={name}", period_plusarg, f"+window_end_ns={end}"], window_log,
                          args.timeout)
            lines = read_text(window_log, "simulation log").splitlines()
            if not any(line.strip() == "CHECK PASS" for line in lines):
                raise CheckError(f"the {name} activity run did not reach the end of its window, see {window_log}")
            duration_ps, nets = read_activity(saif, args.scope.split("."))
            if abs(duration_ps - 1000.0 * (end - start)) > 1000.0 * args.period_ns:
                raise CheckError(f"{saif} lasts {duration_ps:.0f} ps, not the window of {end - start} ns")
            pin_file = output / f"{name}.pins.saif"
            pins, missing = write_pin_activity(netlist, nets, duration_ps, pin_file, physical)
            if missing:
                raise CheckError(f"{len(missing)} nets of the netlist have no activity, such as {sorted(missing)[0]}")
            print(f"{CHECK}: {name} activity over {duration_ps / 1000:.0f} ns in {seconds:.0f} s, {pins} pins")
            windows[name] = (start, end)
            pin_files += [name, str(pin_file)]

        environment = dict(os.environ, POWER_OUTPUT=str(output), POWER_TOP=args.top, POWER_NETLIST=args.netlist,
                           POWER_SPEF=args.spef, POWER_SDC=args.sdc, POWER_LEFS=" ".join(args.lef),
                           POWER_LIBS=" ".join(args.lib), POWER_RUNS=" ".join(pin_files))
        for name in runs:
            for suffix in ("annotation.txt", "power.json"):
                (output / f"{name}.{suffix}").unlink(missing_ok=True)
        seconds = run(shlex.split(args.analyse), output / "analysis.log", args.timeout, environment)
        print(f"{CHECK}: power analysis in {seconds:.0f} s")

        results = {}
        shares = {}
        for name in runs:
            counts = annotation(output / f"{name}.annotation.txt")
            shares[name] = 100.0 * counts.get("saif", 0) / max(1, sum(counts.values()))
            if shares[name] < args.minimum_annotated:
                raise CheckError(f"{name}: only {shares[name]:.1f}% of pins have simulated activity, see {output}")
            results[name] = power(output / f"{name}.power.json")

        reference = results[args.reference]
        source = args.netlist + (f" with {args.spef}" if args.spef else ", without parasitics")
        table = ["# written by checks/power_ratios.py", f"Power at TT in mW, {source}.",
                 "Cells are the standard cells, the total less the SRAMs. The SRAM power rests on the SRAM's",
                 "typical Liberty view and is an estimate.", "",
                 f"{'run':14} {'window (ns)':>12} {'sequential':>11} {'combinational':>14} {'clock':>8} {'cells':>8} "
                 f"{'SRAM':>8} {'total':>8} {'annotated':>10}"]
        for name, groups in results.items():
            start, end = windows[name]
            table.append(f"{name:14} {f'{start}-{end}':>12} {groups['Sequential']:11.3f} "
                         f"{groups['Combinational']:14.3f} {groups['Clock']:8.3f} {groups['cells']:8.3f} "
                         f"{groups['Macro']:8.3f} {groups['Total']:8.3f} {shares[name]:9.1f}%")
        table += ["", f"{'ratio':26} {'cells':>7} {'limit':>7} {'with SRAM':>10}"]
        passed = True
        summary = []
        for name, groups in results.items():
            if name == args.reference:
                continue
            ratio = 100.0 * groups["cells"] / reference["cells"]
            ratio_total = 100.0 * groups["Total"] / reference["Total"]
            limit = limits.get(name)
            met = limit is None or ratio <= limit
            passed &= met
            limit_text = f"{limit:g}%" if limit is not None else "-"
            table.append(f"{f'{name} / {args.reference}':26} {ratio:6.1f}% {limit_text:>7} {ratio_total:9.1f}%")
            summary.append(f"{name} {ratio:.1f}% of {args.reference} (limit {limit_text}), "
                           f"{ratio_total:.1f}% with SRAM")
        report = output.parent / "power.txt"
        report.write_text("\n".join(table) + "\n")
        print("\n".join(table[1:]))
        return verdict(CHECK, passed, f"{'; '.join(summary)}; table in {report}")

    return run_check(CHECK, body)


if __name__ == "__main__":
    sys.exit(main())
