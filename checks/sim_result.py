#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from bound_checks import assertion_at
from netlist import CheckError, read_text, run_check, verdict

TIMED_OUT = 124


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, help="file holding the simulator's exit status")
    parser.add_argument("--checker", help="a bound checker's source, any message naming it fails the check")
    args = parser.parse_args()

    def body():
        status_file = Path(args.status)
        if not status_file.is_file():
            raise CheckError("the simulation did not run")
        status = int(status_file.read_text().strip() or "-1")
        if status == TIMED_OUT:
            raise CheckError(f"the simulation timed out, see {args.log}")
        log = read_text(args.log, "simulation log")
        lines = [line.strip() for line in log.splitlines()]

        # a message of the checker fails the run whatever the exit status, and names its assertion
        if args.checker:
            checker_lines = read_text(args.checker, "checker").splitlines()
            checker_line = re.compile(re.escape(Path(args.checker).name) + r":(\d+)")
            messages = [(line, checker_line.search(line)) for line in lines]
            messages = [(line, match) for line, match in messages if match]
            if messages:
                labels = [assertion_at(checker_lines, int(match.group(1))) or "an unlabelled check"
                          for _, match in messages]
                labels = list(dict.fromkeys(labels))
                raise CheckError(f"{len(messages)} messages of the checker, at {', '.join(labels)}; "
                                 f"the first: {messages[0][0]}")
        if status != 0:
            reasons = [line for line in lines if "error" in line.lower() or line.startswith("CHECK FAIL")]
            reason = reasons[0] if reasons else lines[-1]
            raise CheckError(f"the simulation ended with status {status}: {reason}")
        figures = [line[len("CHECK FIGURE "):] for line in lines if line.startswith("CHECK FIGURE ")]
        failures = [line for line in lines if line.startswith("CHECK FAIL")]
        passes = [line for line in lines if line == "CHECK PASS"]
        if failures:
            return verdict(args.check, False, "; ".join([failures[0][len("CHECK FAIL "):]] + figures))
        if len(passes) != 1 or not figures:
            raise CheckError(f"no verdict in {args.log}")
        return verdict(args.check, True, "; ".join(figures))

    return run_check(args.check, body)


if __name__ == "__main__":
    sys.exit(main())
