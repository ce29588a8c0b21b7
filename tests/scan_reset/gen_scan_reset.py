#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dof_model

TAPS = 17
DEPTH = 1 << 16
QUIET_CYCLES = 40

# Stimulus words hold op 63:60, tready 57, tvalid 56, tuser 43:41, tlast 40 and tdata 39:0. A shift word holds
# its cycles in 31:0, and bit 32 is set when the segment's whole output must have left before it.
OP_BEAT = 0
OP_OUTPUT = 1
OP_QUIET = 2
OP_SHIFT = 3
OP_SCAN = 4
OP_RESET = 5
OP_FRAME = 6
OP_END = 15

# response words: op 63:60, tuser 42:41, tlast 40, tdata 39:0, and a segment's beat count
OP_SEGMENT = 1

CONFIG = 1
END_OF_FRAME = 2

# Seed, shift cycles, random ports during the shift, and a shift before the segment's output has all left. The
# first shift comes before any pixel has passed, so the passes first see their rings written in the shift.
CASES = [
    (0, 500, True, False),
    (1, 50, False, False),
    (2, 1, True, False),
    (3, 3000, True, False),
    (4, None, True, False),
    (5, None, True, True),
    (6, None, True, False),
    (7, 50, False, True),
    (8, None, True, True),
]


def word(op, tdata=0, tuser=0, tlast=0, tvalid=0, tready=0):
    return op << 60 | tready << 57 | tvalid << 56 | tuser << 41 | tlast << 40 | tdata


class Segment:
    def __init__(self, source):
        self.random = source
        self.beats = []
        self.frames = []

    def config(self):
        width = self.random.randint(8, 40)
        self.focus = self.random.randrange(1024)
        tdata = (self.focus | self.random.randrange(256) << 10 | self.random.randrange(16) << 18
                 | self.random.randrange(16) << 22 | (width - 1) << 26 | self.random.randrange(64) << 34)
        self.beats.append((tdata, CONFIG << 1, 1))
        return width

    def disparity(self):
        if self.random.random() < 0.5:
            return self.random.randrange(1024)
        return max(0, min(1023, self.focus + self.random.randint(-40, 40)))

    def frame(self, width):
        rows = self.random.randint(2, 34)
        self.frames.append((width, rows))
        for y in range(rows):
            for x in range(width):
                tdata = (self.disparity() << 30 | self.random.randrange(1024) << 20 | self.random.randrange(1024) << 10
                         | self.random.randrange(1024))
                self.beats.append((tdata, int(y == 0 and x == 0), int(x == width - 1)))
        self.beats.append((self.random.getrandbits(40), END_OF_FRAME << 1, 1))

    def words(self):
        result = []
        frames = iter(self.frames)
        for tdata, tuser, tlast in self.beats:
            if tuser == 1:
                width, rows = next(frames)
                result.append(word(OP_FRAME, rows << 16 | width))
            result.append(word(OP_BEAT, tdata, tuser, tlast))
        return result

    def expected(self):
        outputs = dof_model.DofModel(TAPS).run(self.beats)
        planned = sum(width * rows for width, rows in self.frames)
        if len(outputs) != planned:
            raise SystemExit(f"the model gives {len(outputs)} output beats for {planned} planned")
        return outputs


def segment(source, frames):
    part = Segment(source)
    width = part.config()
    for number in range(frames):
        if number > 0 and source.random() < 0.5:
            width = part.config()
        part.frame(width)
    return part


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="folder for scan_reset.stim and scan_reset.resp")
    args = parser.parse_args()

    stimulus = []
    response = []

    def add_segment(part):
        outputs = part.expected()
        stimulus.extend(part.words())
        response.append(word(OP_SEGMENT, len(outputs)))
        for tdata, tuser, tlast in outputs:
            response.append(word(OP_BEAT, tdata, tuser, tlast))
        return len(outputs)

    beats = add_segment(segment(random.Random(0), 0))
    for seed, cycles, noisy, early in CASES:
        source = random.Random(seed)

        # wait for the segment's output, or for part of it
        early = early and beats > 16
        if early:
            stimulus.append(word(OP_OUTPUT, source.randint(1, beats - 16)))
        else:
            stimulus.append(word(OP_OUTPUT, beats))
            stimulus.append(word(OP_QUIET, QUIET_CYCLES))

        # shift, then capture and reset
        cycles = cycles or source.randint(1, 3000)
        stimulus.append(word(OP_SHIFT, int(not early) << 32 | cycles))
        for _ in range(cycles):
            if noisy:
                stimulus.append(word(OP_SCAN, source.getrandbits(40), source.getrandbits(3), int(source.random() < 0.25),
                                     source.getrandbits(1), source.getrandbits(1)))
            else:
                stimulus.append(word(OP_SCAN, tready=1))
        stimulus.append(word(OP_RESET))

        beats = add_segment(segment(source, source.randint(1, 2)))
        print(f"case {seed}: shift of {cycles} cycles{' with random ports' if noisy else ''}"
              f"{', before all output has left' if early else ''}, then {beats} output beats")

    stimulus.append(word(OP_OUTPUT, beats))
    stimulus.append(word(OP_QUIET, QUIET_CYCLES))
    stimulus.append(word(OP_END))
    response.append(word(OP_END))

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for name, words in (("scan_reset.stim", stimulus), ("scan_reset.resp", response)):
        if len(words) >= DEPTH:
            raise SystemExit(f"{name}: {len(words)} words, the testbench holds {DEPTH - 1}")
        (output / name).write_text("".join(f"{value:016x}\n" for value in words))
    print(f"{len(stimulus)} stimulus words, {len(response)} response words")


if __name__ == "__main__":
    main()
