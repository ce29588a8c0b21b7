#!/usr/bin/env python3

import argparse
import filecmp
import hashlib
import json
import os
import shutil
import sys
from pathlib import Path


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy a sign-off run's SPEF of one corner into the hand-off, once "
                                                 "the run is seen to have judged the routed DEF; without --output, "
                                                 "only tell whether it did")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="routed DEF, by the path that the sign-off configuration gives")
    parser.add_argument("--corner", action="append", required=True,
                        help="corner as sign-off names it, such as SS; once with --output")
    parser.add_argument("--output")
    args = parser.parse_args()
    if args.output and len(args.corner) != 1:
        parser.error("--output takes exactly one --corner")
    run = Path(args.run)
    spefs = [run / "parasitics" / f"{corner}.spef" for corner in args.corner]
    summary = run / "report.json"
    output = Path(args.output) if args.output else None

    try:
        for path in spefs + [summary]:
            if not path.is_file() or path.stat().st_size == 0:
                raise Failure(f"{path} is missing or empty; sign-off's parasitics check writes it")
        try:
            report = json.loads(summary.read_text())
            inputs = report["inputs"]
            extraction = report["checks"]["parasitics"]["status"]
        except (ValueError, KeyError, TypeError) as error:
            raise Failure(f"{summary}: no inputs or parasitics check ({error})")
        if extraction != "pass":
            raise Failure(f"{summary}: the parasitics check ended '{extraction}', so {run} holds no extraction of "
                          f"sign-off's")
        recorded = inputs.get(args.def_file) if isinstance(inputs, dict) else None
        if not isinstance(recorded, str) or len(recorded) != 64:
            raise Failure(f"{summary} records no SHA-256 of {args.def_file}, so the layout of {run} is unknown")
        if not Path(args.def_file).is_file():
            raise Failure(f"{args.def_file} is missing")

        # The run's report names each input it judged with the SHA-256 of its content.
        routed = sha256(args.def_file)
        if routed != recorded:
            raise Failure(f"{run} is of another layout: sign-off judged {args.def_file} with SHA-256 "
                          f"{recorded[:12]}, and that DEF now has {routed[:12]}; a new run of sign-off's "
                          f"parasitics check writes the SPEF of this one")
    except Failure as error:
        if output is None:
            print(f"handoff-spef: {run} needs a new run: {error}")
            return 1
        if output.exists():
            output.unlink()
            error = f"{error} ({output} removed)"
        print(f"handoff-spef: FAIL, {error}", file=sys.stderr)
        return 1

    if output is None:
        print(f"handoff-spef: {run} holds sign-off's extraction of {args.def_file} (SHA-256 {recorded[:12]})")
        return 0
    spef = spefs[0]
    if output.is_file() and filecmp.cmp(spef, output, shallow=False):
        state = "unchanged"
    else:
        output.parent.mkdir(parents=True, exist_ok=True)
        partial = output.with_name(output.name + ".part")
        shutil.copyfile(spef, partial)
        os.replace(partial, output)
        state = "copied"
    print(f"handoff-spef: {output} {state} from {spef}, sign-off's extraction of {args.def_file} "
          f"(SHA-256 {recorded[:12]}, the same as the routed DEF's)")
    return 0

if __name__ == "__main__":
    sys.exit(main())
