#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

from netlist import CheckError, run_check, verdict

CHECK = "model-tests"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tests", required=True, help="folder that unittest discovers from")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    def body():
        if not Path(args.tests).is_dir():
            raise CheckError(f"{args.tests} is missing")
        command = [sys.executable, "-m", "unittest", "discover", "-s", args.tests]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the tests timed out after {args.timeout} s")
        output = result.stdout + result.stderr
        Path(args.log).parent.mkdir(parents=True, exist_ok=True)
        Path(args.log).write_text(output)
        ran = re.search(r"^Ran (\d+) tests? in", output, re.M)
        if not ran:
            raise CheckError(f"no count of tests in the output, see {args.log}")
        count = int(ran.group(1))
        if count == 0:
            raise CheckError(f"no test found in {args.tests}")
        closing = output.strip().splitlines()[-1]
        passed = result.returncode == 0 and closing.startswith("OK")
        return verdict(CHECK, passed, f"{count} tests, {closing}")

    return run_check(CHECK, body)


if __name__ == "__main__":
    sys.exit(main())
