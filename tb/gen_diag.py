#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_runs
from gen_runs import NEAR, OP_END, OP_TAPS, TAPS, Stimulus, expected, pixel

GENERATOR = "tb/gen_diag.py"


# The partial-load scene's two kinds of pixel, each over whole rows. The schedule is the partial run's, so that
# the power check measures them over its window.
def partial_focus():
    stimulus = Stimulus(12)
    stimulus.config(focus=512, gain=64, ramp=6, width=256)
    stimulus.frame([[pixel(stimulus.value(), stimulus.value(), stimulus.value(), 512) for _ in range(256)]
                    for _ in range(32)])
    return stimulus


def partial_near():
    stimulus = Stimulus(13)
    stimulus.config(focus=512, gain=64, ramp=6, width=256)
    stimulus.frame([stimulus.random_row(256, NEAR) for _ in range(32)])
    return stimulus


RUNS = [partial_focus, partial_near]


def main():
    gen_runs.GENERATOR = GENERATOR
    gen_runs.VECTORS.mkdir(parents=True, exist_ok=True)
    for run in RUNS:
        words = run().words
        responses = expected(run.__name__, words)
        gen_runs.write(gen_runs.VECTORS / f"{run.__name__}.stim", [(OP_TAPS, 0, 0, TAPS)] + words + [(OP_END, 0, 0, 0)],
                       "op 47:44, tuser 43:41, tlast 40, tdata 39:0")
        gen_runs.write(gen_runs.VECTORS / f"{run.__name__}.resp", responses + [(OP_END, 0, 0, 0)],
                       "op 47:44, tuser 42:41, tlast 40, tdata 39:0")
        beats = sum(1 for word in words if word[0] == gen_runs.OP_BEAT)
        print(f"{run.__name__}: {beats} input beats, {len(responses)} expected words")


if __name__ == "__main__":
    main()
