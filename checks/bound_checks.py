#!/usr/bin/env python3
"""Every bench run on the RTL with the checker module bound into the design's units.

The checker holds each clock gate's enable to the beats for which the specification opens it and each reset
value to the specification's. A run passes when the simulator exits with 0, the bench's last line is BENCH
PASS and no assertion or $error was printed.
"""
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

from netlist import CheckError, read_text, run_check, verdict

CHECK = "bound-checks"
TIMED_OUT = 124
FAILED = re.compile(r"\b(ERROR|Error|error|FAIL|[Aa]ssertion)\b")
LABEL = re.compile(r"^\s*(\w+)\s*:\s*assert\b")


def assertion_at(source, number):
    """The label of the checker's assertion whose statement holds line number, or None."""
    for line in reversed(source[:number]):
        match = LABEL.match(line)
        if match:
            return match.group(1)
        if line.strip().endswith(";") and not line.strip().startswith("else"):
            return None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json, for the RTL files and the bench's runs")
    parser.add_argument("--checker", required=True, help="the checker's source, with its bind statements")
    parser.add_argument("--simulate", required=True, help="the simulator's command, before the files")
    parser.add_argument("--models", default="", help="model libraries after the files")
    parser.add_argument("--rtl", default="", help="a folder that replaces rtl/ in the file list")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run beyond the bench's")
    parser.add_argument("--only", action="append", default=[],
                        help="plusargs of a run to make alone, of those above")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    def body():
        design = json.loads(read_text(args.design, "design description"))
        bench = design.get("bench") or {}
        files = list(design.get("files") or [])
        if not files or not bench.get("files") or not bench.get("plusargs"):
            raise CheckError(f"{args.design} names no RTL, bench files or runs")
        if args.rtl:
            files = [str(Path(args.rtl) / Path(name).name) if name.startswith("rtl/") else name for name in files]
        for name in files + bench["files"] + [args.checker]:
            if not Path(name).is_file():
                raise CheckError(f"{name} is missing")
        checker = read_text(args.checker, "checker")
        if "bind " not in checker:
            raise CheckError(f"{args.checker} binds nothing")
        checker_lines = checker.splitlines()
        checker_line = re.compile(re.escape(Path(args.checker).name) + r":(\d+)")

        output = Path(args.output)
        output.mkdir(parents=True, exist_ok=True)
        runs = list(bench["plusargs"]) + args.run
        unknown = [plusargs for plusargs in args.only if plusargs not in runs]
        if unknown:
            raise CheckError(f"no run {unknown[0]} among {', '.join(runs)}")
        if args.only:
            runs = [plusargs for plusargs in runs if plusargs in args.only]
        failed = []
        for plusargs in runs:
            name = re.sub(r"[^\w=]+", "_", plusargs.replace("+", " ").strip())
            log = output / f"{name}.log"
            command = (shlex.split(args.simulate) + ["--top", bench["top"]] + files + bench["files"] +
                       [args.checker] + shlex.split(args.models) + shlex.split(plusargs) +
                       [f"+period_ns={args.period_ns}"])
            with open(log, "w") as handle:
                try:
                    status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                            timeout=args.timeout).returncode
                except subprocess.TimeoutExpired:
                    status = TIMED_OUT
            lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
            errors = [line for line in lines if FAILED.search(line) and not line.startswith("FIGURE")]
            result = "passes"
            if status == TIMED_OUT:
                failed.append(f"{plusargs}: timed out")
                result = "fails, timed out"
            elif status != 0 or not lines or lines[-1] != "BENCH PASS" or errors:
                reason = errors[0] if errors else (lines[-1] if lines else "no output")
                failed.append(f"{plusargs}: {reason}")
                # name the first assertion of the checker that failed, so that a fault case can expect it
                located = [checker_line.search(line) for line in errors]
                labels = [assertion_at(checker_lines, int(match.group(1))) for match in located if match]
                labels = [label for label in labels if label]
                result = f"fails at {labels[0]}" if labels else "fails"
            print(f"{CHECK}: {plusargs}: {result}")
        figure = f"{len(runs) - len(failed)} of {len(runs)} runs pass with {args.checker} bound"
        if failed:
            figure += "; " + "; ".join(failed[:3])
        return verdict(CHECK, not failed, figure)

    return run_check(CHECK, body)


if __name__ == "__main__":
    sys.exit(main())
