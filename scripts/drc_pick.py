#!/usr/bin/env python3
"""Chooses deck draws to run in full from the windows that screened seeds cut.

    python3 scripts/drc_pick.py --cut DIR [--reached FILE ...] [--count N] [--min-new M]

DIR holds the screener's cut/seedN.txt files (scripts/drc_screen.py). Each --reached file names windows that
finished draws have already checked: a cut file of such a draw, or a plain list of window names. Seeds are
taken one at a time, each the one that adds the most windows not yet reached, until N are taken or none adds
M or more (default 1). Each line printed gives the seed, the windows it adds and the union after it.
"""
import argparse
import re
import sys
from pathlib import Path

WINDOW = re.compile(r"^c(\d\d)r(\d\d)$")
COLUMNS, ROWS, PER_DRAW = 27, 14, 76


def windows_of(path, whole_draw):
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"drc-pick: {path}: {error.strerror}")
    names = set()
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#") or not line.strip() or line.rstrip().endswith("deck not judged here"):
            continue
        for word in line.split():
            match = WINDOW.match(word)
            if not match or int(match.group(1)) >= COLUMNS or int(match.group(2)) >= ROWS:
                sys.exit(f"drc-pick: {path}:{number}: {word!r} is not a window of the die")
            names.add(word)
    if whole_draw and len(names) != PER_DRAW:
        sys.exit(f"drc-pick: {path}: {len(names)} windows, not the {PER_DRAW} of a draw")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cut", required=True, help="folder of cut/seedN.txt files")
    parser.add_argument("--reached", action="append", default=[])
    parser.add_argument("--count", type=int, default=1000)
    parser.add_argument("--min-new", type=int, default=1)
    args = parser.parse_args()

    seeds = {}
    for path in sorted(Path(args.cut).glob("seed*.txt")):
        match = re.fullmatch(r"seed(\d+)\.txt", path.name)
        if not match:
            sys.exit(f"drc-pick: {path}: not a cut file of a seed")
        seeds[int(match.group(1))] = windows_of(path, True)
    if not seeds:
        sys.exit(f"drc-pick: {args.cut} holds no cut file")
    reached = set()
    for path in args.reached:
        reached |= windows_of(path, False)

    print(f"drc-pick: {len(seeds)} seeds screened, {len(reached)} windows reached before")
    taken = 0
    while taken < args.count and seeds:
        seed = max(sorted(seeds), key=lambda s: len(seeds[s] - reached))
        new = seeds[seed] - reached
        if len(new) < args.min_new:
            break
        reached |= new
        taken += 1
        print(f"seed {seed}: {len(new)} new, union {len(reached)}: {' '.join(sorted(new))}")
        del seeds[seed]
    print(f"drc-pick: {taken} seeds taken, {len(reached)} of {COLUMNS * ROWS} windows reached")


if __name__ == "__main__":
    main()
