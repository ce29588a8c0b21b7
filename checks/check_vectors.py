#!/usr/bin/env python3
import argparse
import filecmp
import shutil
import subprocess
import sys
from pathlib import Path

from netlist import CheckError, run_check, verdict

CHECK = "vectors"


def first_difference(old, new):
    old_lines = old.read_text().splitlines()
    new_lines = new.read_text().splitlines()
    for number, (before, after) in enumerate(zip(old_lines, new_lines), 1):
        if before != after:
            return f"line {number}"
    return f"length {len(old_lines)} against {len(new_lines)} lines"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--generator", required=True, help="the generator, in a folder beside the model's")
    parser.add_argument("--model", required=True)
    parser.add_argument("--vectors", required=True, help="the committed vectors")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    def body():
        generator = Path(args.generator)
        model = Path(args.model)
        committed = Path(args.vectors)
        for path in (generator, model, committed):
            if not path.exists():
                raise CheckError(f"{path} is missing")

        # The generator writes beside itself, so it runs on a copy and the committed vectors stay untouched.
        scratch = Path(args.scratch)
        shutil.rmtree(scratch, ignore_errors=True)
        (scratch / generator.parent.name).mkdir(parents=True)
        copy = scratch / generator.parent.name / generator.name
        shutil.copy(generator, copy)
        shutil.copytree(model, scratch / model.name, ignore=shutil.ignore_patterns("__pycache__"))
        try:
            result = subprocess.run([sys.executable, str(copy)], capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the generator timed out after {args.timeout} s")
        (scratch / "generator.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f"the generator ended with status {result.returncode}, see {scratch / 'generator.log'}")

        fresh = scratch / generator.parent.name / committed.name
        old = {path.name for path in committed.iterdir() if path.is_file()}
        new = {path.name for path in fresh.iterdir() if path.is_file()} if fresh.is_dir() else set()
        if not new:
            raise CheckError("the generator wrote no vectors")
        problems = [f"{name} not committed" for name in sorted(new - old)]
        problems += [f"{name} no longer generated" for name in sorted(old - new)]
        for name in sorted(old & new):
            if not filecmp.cmp(committed / name, fresh / name, shallow=False):
                problems.append(f"{name} differs at {first_difference(committed / name, fresh / name)}")
        figure = f"{len(new)} files regenerated, {len(problems)} differ from {committed}"
        if problems:
            figure += ": " + "; ".join(problems[:4])
        return verdict(CHECK, not problems, figure)

    return run_check(CHECK, body)


if __name__ == "__main__":
    sys.exit(main())
