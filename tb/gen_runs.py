#!/usr/bin/env python3
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dof_model

TAPS = 17
RADIUS = (TAPS - 1) // 2
LIMIT = 4 * RADIUS
IDLE_CYCLES = 20000
RESET_CYCLES = 20
MID_TRAFFIC = 16
DEPTH = 1 << 16
VECTORS = ROOT / "tb" / "vectors"
GENERATOR = "tb/gen_runs.py"

OP_BEAT = 0
OP_GAP = 1
OP_RESET = 2
OP_QUIET = 3
OP_OUTPUT = 4
OP_TAPS = 5
OP_END = 15

CONFIG = 1
END_OF_FRAME = 2
RESERVED = 3


def pixel(red, green, blue, disparity):
    return (disparity & 0x3FF) << 30 | (blue & 0x3FF) << 20 | (green & 0x3FF) << 10 | (red & 0x3FF)


def disparity_for(coc, focus):
    # with gain 64 the CoC in quarter pixels equals disparity minus focus
    return max(0, min(1023, focus + coc))


class Stimulus:
    def __init__(self, seed):
        self.words = []
        self.random = random.Random(seed)

    def value(self):
        return self.random.randrange(1024)

    def beat(self, tdata, tuser=0, tlast=0):
        self.words.append((OP_BEAT, tuser, tlast, tdata))

    def gap(self, cycles):
        if cycles > 0:
            self.words.append((OP_GAP, 0, 0, cycles))

    def reset(self, cycles=RESET_CYCLES):
        self.words.append((OP_RESET, 0, 0, cycles))

    def wait_quiet(self, cycles):
        self.words.append((OP_QUIET, 0, 0, cycles))

    def wait_output(self, beats):
        self.words.append((OP_OUTPUT, 0, 0, beats))

    def packet(self, kind, tdata, extra_beats=0, start=0):
        self.beat(tdata, kind << 1 | start, int(extra_beats == 0))
        for i in range(extra_beats):
            self.beat(self.random.getrandbits(40), self.random.getrandbits(3), int(i == extra_beats - 1))

    def config(self, focus=0, gain=0, radius=RADIUS, ramp=0, width=256, spare=0, extra_beats=0, start=0):
        tdata = focus | gain << 10 | radius << 18 | ramp << 22 | (width - 1) << 26 | spare << 34
        self.packet(CONFIG, tdata, extra_beats, start)

    def end_of_frame(self, extra_beats=0, start=0):
        self.packet(END_OF_FRAME, self.random.getrandbits(40), extra_beats, start)

    def reserved(self, extra_beats=0):
        self.packet(RESERVED, self.random.getrandbits(40), extra_beats)

    def row(self, pixels, sof=False, tlast=True, gaps=None, noisy_user=False):
        gaps = gaps or {}
        for x, tdata in enumerate(pixels):
            self.gap(gaps.get(x, 0))
            tuser = int(sof and x == 0)
            if noisy_user and x > 0:
                tuser = self.random.getrandbits(3)
            self.beat(tdata, tuser, int(tlast and x == len(pixels) - 1))

    def random_row(self, width, coc_choices, focus=512):
        return [pixel(self.value(), self.value(), self.value(),
                      disparity_for(self.random.choice(coc_choices), focus)) for _ in range(width)]

    def free_row(self, width):
        return [pixel(self.value(), self.value(), self.value(), self.value()) for _ in range(width)]

    def frame(self, rows, gap=0):
        for y, pixels in enumerate(rows):
            if y > 0:
                self.gap(gap)
            self.row(pixels, sof=y == 0)
        self.end_of_frame()


BLURRED = [c for c in range(-LIMIT, LIMIT + 1) if c != 0]
NEAR = [c for c in range(-12, 13) if c != 0]
SHARP = [0]


def workload():
    stimulus = Stimulus(1)
    stimulus.config(focus=512, gain=64, ramp=6, width=256)
    stimulus.frame([stimulus.random_row(256, BLURRED) for _ in range(32)])
    return stimulus


def partial():
    stimulus = Stimulus(2)
    stimulus.config(focus=512, gain=64, ramp=6, width=256)
    rows = []
    for y in range(32):
        left = 64 + round(40 * math.sin(2 * math.pi * y / 32))
        pixels = stimulus.random_row(256, NEAR)
        for x in range(left, left + 128):
            pixels[x] = pixel(stimulus.value(), stimulus.value(), stimulus.value(), 512)
        rows.append(pixels)
    stimulus.frame(rows)
    return stimulus


def idle():
    stimulus = Stimulus(3)
    width = 64
    stimulus.config(focus=512, gain=64, ramp=4, width=width)
    stimulus.frame([stimulus.random_row(width, BLURRED) for _ in range(10)])
    stimulus.gap(RADIUS * width + 120)
    stimulus.gap(IDLE_CYCLES)
    return stimulus


def stalls():
    stimulus = Stimulus(4)
    stimulus.config(focus=400, gain=90, radius=RADIUS, ramp=5, width=40)
    stimulus.frame([[pixel(stimulus.value(), stimulus.value(), stimulus.value(), stimulus.random.randrange(300, 500))
                     for _ in range(40)] for _ in range(TAPS + 1)])

    stimulus.config(focus=100, gain=200, radius=5, ramp=12, width=17)
    stimulus.row(stimulus.free_row(17), sof=True)
    stimulus.row(stimulus.free_row(10))
    stimulus.row(stimulus.free_row(17))
    stimulus.row(stimulus.free_row(22))
    stimulus.row(stimulus.free_row(17))
    stimulus.row(stimulus.free_row(17))
    stimulus.end_of_frame()

    stimulus.reserved(extra_beats=2)
    stimulus.config(focus=512, gain=64, ramp=9, width=64)
    rows = [stimulus.random_row(64, BLURRED if y % 3 else SHARP) for y in range(9)]
    for y, pixels in enumerate(rows):
        stimulus.row(pixels, sof=y == 0, noisy_user=True)
    stimulus.end_of_frame()

    # one-column rows, then a drain started by the next start of frame
    stimulus.config(focus=512, gain=64, ramp=3, width=1)
    stimulus.frame([stimulus.random_row(1, BLURRED) for _ in range(10)])
    stimulus.config(focus=512, gain=64, ramp=7, width=30)
    for y in range(5):
        stimulus.row(stimulus.random_row(30, BLURRED), sof=y == 0)
    stimulus.frame([stimulus.random_row(30, BLURRED) for _ in range(9)])
    return stimulus


def gaps():
    stimulus = Stimulus(5)

    # whole rows 85 cycles apart, end of frame inside the gap after the last
    stimulus.config(focus=512, gain=64, ramp=5, width=48)
    for y in range(14):
        stimulus.row(stimulus.random_row(48, BLURRED), sof=y == 0)
        if y == 13:
            stimulus.end_of_frame()
            stimulus.gap(36)
        else:
            stimulus.gap(37)

    # the next row would push out the tail of the last drain row, so it waits until the frame has left
    stimulus.wait_quiet(100)

    # idle times inside rows and short gaps between them
    width = 64
    early = {1: 1, 2: 2, 3: 1, 5: 3, 6: 1}
    every = {x: 1 for x in range(1, 7)}
    patterns = [
        (0, early),
        (0, {30: 80}),
        (0, {}),
        (1, {}),
        (3, every),
        (RADIUS, {}),
        (RADIUS + 1, {4: 5}),
        (2, early),
        (0, {10: 200}),
        (5, every),
        (4, {50: 64}),
        (6, {1: 9, 2: 9}),
    ]
    stimulus.config(focus=512, gain=64, ramp=11, width=width)
    for y, (between, inside) in enumerate(patterns):
        stimulus.gap(between)
        stimulus.row(stimulus.random_row(width, BLURRED), sof=y == 0, gaps=inside)

    # end of frame long after the next row would have started
    stimulus.gap(300)
    stimulus.end_of_frame()

    # a long pause inside a row of the next frame
    stimulus.config(focus=512, gain=64, ramp=2, width=20)
    for y in range(8):
        stimulus.row(stimulus.random_row(20, BLURRED), sof=y == 0, gaps={12: 150} if y == 3 else {})
        stimulus.gap(10)
    stimulus.end_of_frame()
    return stimulus


def config():
    stimulus = Stimulus(6)
    settings = [
        dict(focus=300, gain=100, radius=7, ramp=15, width=32, rows=9, span=40),
        dict(focus=600, gain=40, radius=3, ramp=0, width=20, rows=8, span=30),
        dict(focus=0, gain=255, radius=0, ramp=7, width=45, rows=9, span=6),
        dict(focus=1023, gain=200, radius=15, ramp=3, width=32, rows=8, span=20),
        dict(focus=512, gain=0, radius=2, ramp=9, width=27, rows=7, span=500),
        dict(focus=512, gain=64, radius=RADIUS, ramp=0, width=64, rows=10, span=LIMIT),
        dict(focus=512, gain=64, radius=RADIUS, ramp=15, width=64, rows=10, span=LIMIT),
        dict(focus=200, gain=128, radius=4, ramp=4, width=1, rows=9, span=10),
        dict(focus=700, gain=80, radius=6, ramp=13, width=256, rows=2, span=25),
    ]
    stimulus.config(focus=5, gain=250, radius=1, ramp=1, width=200)
    for number, setting in enumerate(settings):
        stimulus.config(focus=setting["focus"], gain=setting["gain"], radius=setting["radius"], ramp=setting["ramp"],
                        width=setting["width"], spare=number * 9 % 64)
        rows = []
        for _ in range(setting["rows"]):
            rows.append([pixel(stimulus.value(), stimulus.value(), stimulus.value(),
                               max(0, min(1023, setting["focus"] + stimulus.random.randint(-setting["span"], setting["span"]))))
                         for _ in range(setting["width"])])
        stimulus.frame(rows)
    return stimulus


def errors():
    stimulus = Stimulus(7)
    width = 24

    def bright(length):
        return [pixel(stimulus.random.randrange(900, 1024), stimulus.random.randrange(900, 1024),
                      stimulus.random.randrange(900, 1024), disparity_for(stimulus.random.choice([-LIMIT, LIMIT]), 512))
                for _ in range(length)]

    # packets with no frame open
    stimulus.row(stimulus.random_row(width, BLURRED))
    stimulus.end_of_frame()
    stimulus.reserved()
    stimulus.reserved(extra_beats=3)
    stimulus.config(focus=512, gain=64, ramp=4, width=width, extra_beats=3, start=1)

    # repaired rows beside good ones, strongly blurred so that fill beats would leak
    stimulus.row(bright(width), sof=True)
    stimulus.row(bright(width))
    stimulus.row(bright(9))
    stimulus.row(bright(width))
    stimulus.row(bright(30))
    stimulus.row(bright(width))
    stimulus.row(bright(1))
    stimulus.row(bright(width), noisy_user=True)
    stimulus.config(focus=500, gain=90, ramp=10, width=16, extra_beats=1)
    stimulus.row(stimulus.random_row(width, BLURRED))
    stimulus.reserved(extra_beats=1)
    stimulus.row(stimulus.random_row(width, BLURRED))
    stimulus.row(stimulus.random_row(width + 5, BLURRED))
    stimulus.row(bright(width - 1))
    stimulus.end_of_frame(extra_beats=2, start=1)

    # after the frame
    stimulus.row(stimulus.random_row(width, BLURRED))
    stimulus.end_of_frame()
    stimulus.row(stimulus.random_row(width, BLURRED), noisy_user=True)

    # start of frame inside an open frame, first row short
    for y in range(6):
        stimulus.row(stimulus.free_row(16), sof=y == 0)
    stimulus.row(stimulus.free_row(5), sof=True)
    for y in range(8):
        stimulus.row(stimulus.free_row(3 if y == 4 else 16))
    stimulus.config(focus=512, gain=64, ramp=8, width=12)
    stimulus.row(stimulus.free_row(16))
    stimulus.row(stimulus.free_row(40))
    stimulus.end_of_frame()

    # last row short and then the drain
    for y in range(5):
        stimulus.row(bright(12) if y % 2 else stimulus.random_row(12, BLURRED), sof=y == 0)
    stimulus.row(bright(4))
    stimulus.end_of_frame()
    return stimulus


def reset():
    stimulus = Stimulus(8)

    # reset in mid-row while outputs flow
    stimulus.config(focus=512, gain=64, ramp=8, width=32)
    for y in range(RADIUS + 4):
        stimulus.row(stimulus.random_row(32, BLURRED), sof=y == 0)
    stimulus.row(stimulus.random_row(32, BLURRED)[:RADIUS + 5], tlast=False)
    stimulus.wait_output(2 * 32)
    stimulus.reset()

    # reset settings, offered in the first cycle after reset
    for y in range(3):
        stimulus.row(stimulus.free_row(256), sof=y == 0)
    stimulus.end_of_frame()

    # one edge of reset during the drain
    stimulus.config(focus=200, gain=120, radius=4, ramp=10, width=24)
    stimulus.frame([stimulus.free_row(24) for _ in range(RADIUS + 2)])
    stimulus.wait_output(3 * 256 + (RADIUS // 2 + 1) * 24)
    stimulus.reset(1)

    # configuration first after reset, then two edges of reset between rows of an open frame
    stimulus.config(focus=512, gain=64, ramp=3, width=40)
    for y in range(RADIUS + 4):
        stimulus.row(stimulus.random_row(40, BLURRED), sof=y == 0)
    stimulus.wait_output(3 * 40)
    stimulus.reset(2)

    # a row that no open frame takes, then a frame cut by a reset
    stimulus.row(stimulus.free_row(10))
    stimulus.config(focus=512, gain=64, ramp=3, width=16)
    for y in range(RADIUS + 4):
        stimulus.row(stimulus.random_row(16, BLURRED), sof=y == 0)
    stimulus.row(stimulus.random_row(16, BLURRED)[:RADIUS + 1], tlast=False)
    stimulus.wait_output(2 * 16)
    stimulus.reset(1)

    stimulus.config(focus=600, gain=100, ramp=12, width=16)
    stimulus.frame([stimulus.random_row(16, BLURRED) for _ in range(8)])
    return stimulus


# Row pairs one row apart, each as the base-4 digit of the centre's reciprocal r that it exercises, the
# centre's CoC and the tap's CoC. With this ramp the pairs give every nonzero value of the four lowest digits.
ROUNDING_RAMP = 12
ROUNDING_PAIRS = [
    (0, -3, -4), (0, 2, -1), (0, 0, -1),
    (1, 0, -1), (1, 2, -3), (1, -3, -4),
    (2, -2, -3), (2, 1, -1), (2, -3, -4),
    (3, 1, -1), (3, 2, -3), (3, 0, -1),
]


def tight_rounding(position, center, tap):
    # Red values of the pair for which S x r lies above a rounding half of the centre's vertical result by
    # less than 2^(8 + 2 * position), with bit 6 of the digit's multiple of S / 4 set. A partial product of
    # that digit which loses a bit then moves the result by one, where random values almost never show it.
    tap_weight = dof_model.weight(1, tap, center, ROUNDING_RAMP)
    r = dof_model.reciprocal(dof_model.CENTER_WEIGHT + tap_weight)
    digit = r >> 2 * position & 3
    margin = 1 << (8 + 2 * position)
    if tap_weight == 0 or digit == 0:
        raise SystemExit(f"rounding pair {center}, {tap}: tap weight {tap_weight}, digit {position} of r is {digit}")
    for value in range(1024):
        low = value * dof_model.ONE + dof_model.HALF
        for total in range(-(-low // r), (low + margin - 1) // r + 1):
            if not (total // 4 * digit) >> 6 & 1:
                continue
            for tap_red in range(1024):
                rest = total - tap_weight * tap_red
                if 0 <= rest <= 1023 * dof_model.CENTER_WEIGHT and rest % dof_model.CENTER_WEIGHT == 0:
                    return rest // dof_model.CENTER_WEIGHT, tap_red
    raise SystemExit(f"rounding pair {center}, {tap}: no red values within 2^{8 + 2 * position} of a half")


def edges():
    stimulus = Stimulus(9)
    frames = [
        (1, RADIUS, TAPS + 3),
        (256, RADIUS, 4),
        (2, RADIUS, 1),
        (RADIUS, RADIUS, RADIUS - 1),
        (RADIUS + 1, 2, 2 * TAPS + 3),
        (TAPS, RADIUS, TAPS + 1),
        (1, RADIUS, 1),
        (64, 1, TAPS + 2),
        (3, 1, 3),
    ]
    for width, radius, count in frames:
        stimulus.config(focus=512, gain=64, radius=radius, ramp=3, width=width)
        stimulus.frame([stimulus.random_row(width, BLURRED) for _ in range(count)])

    # One column, so that the vertical taps are the input values. A row of CoC 0 keeps each pair apart from
    # the next, since a CoC of at most 4 reaches one row.
    stimulus.config(focus=512, gain=64, ramp=ROUNDING_RAMP, width=1)
    rows = []
    for position, center, tap in ROUNDING_PAIRS:
        red, tap_red = tight_rounding(position, center, tap)
        rows.append([pixel(red, stimulus.value(), stimulus.value(), disparity_for(center, 512))])
        rows.append([pixel(tap_red, stimulus.value(), stimulus.value(), disparity_for(tap, 512))])
        rows.append([pixel(stimulus.value(), stimulus.value(), stimulus.value(), 512)])
    stimulus.frame(rows)
    return stimulus


def sharp():
    stimulus = Stimulus(10)
    width = 64

    def half(y):
        pixels = stimulus.random_row(width, SHARP)
        blurred = stimulus.random_row(width // 2, [-LIMIT, LIMIT])
        return blurred + pixels[width // 2:] if y % 2 else pixels[:width // 2] + blurred

    # blurred rows, then sharp ones over the same slots
    stimulus.config(focus=512, gain=64, ramp=0, width=width)
    plan = [BLURRED] * 10 + [SHARP] * (TAPS + 3) + [[-LIMIT, LIMIT]] * 3 + [SHARP] * (RADIUS - 1)
    rows = [stimulus.random_row(width, choices) for choices in plan]
    rows[12] = half(0)
    rows[20] = half(1)
    stimulus.frame(rows)

    # sharp frame over slots of the frame before
    stimulus.config(focus=512, gain=64, ramp=9, width=width)
    stimulus.frame([stimulus.random_row(width, SHARP) for _ in range(12)])

    # single pixels at and below each reach threshold
    stimulus.config(focus=512, gain=64, ramp=15, width=width)
    rows = []
    for y in range(3 * RADIUS + 1):
        pixels = stimulus.random_row(width, SHARP)
        if y % 3 == 1:
            k = y // 3 + 1
            for x, coc in ((5, 4 * k - 3), (20, -(4 * k - 3)), (40, 4 * k - 4), (58, -(4 * k - 4))):
                if coc != 0 and abs(coc) <= LIMIT:
                    pixels[x] = pixel(stimulus.value(), stimulus.value(), stimulus.value(), disparity_for(coc, 512))
        rows.append(pixels)
    stimulus.frame(rows)
    return stimulus


def decided_outputs(words):
    start = max((i + 1 for i, word in enumerate(words) if word[0] == OP_RESET), default=0)
    beats = [(tdata, tuser, tlast) for op, tuser, tlast, tdata in words[start:] if op == OP_BEAT]
    return len(dof_model.DofModel(TAPS).run(beats))


def add_rings(stimulus):

    # With ramp 15 a CoC-0 centre sees its -32 neighbours fully occluded and its CoC-0 neighbours without
    # coverage, so it keeps the centre weight alone and takes the bypass. A -32 centre gathers the -32 pixels
    # around it and takes the full path.
    def row_of(cocs):
        return [pixel(stimulus.value(), stimulus.value(), stimulus.value(), disparity_for(coc, 512)) for coc in cocs]

    def runs(width):
        cocs = []
        coc = stimulus.random.choice([0, -LIMIT])
        while len(cocs) < width:
            cocs += [coc] * stimulus.random.randint(1, 20)
            coc = -LIMIT - coc
        return cocs[:width]

    # alternate columns, the same in every row
    width = 32
    columns = [-LIMIT * (x % 2) for x in range(width)]
    stimulus.config(focus=512, gain=64, ramp=15, width=width)
    stimulus.frame([row_of(columns) for _ in range(9)])

    # A checkerboard, then the same image with ramp 0, where every pixel takes the full path. The second
    # frame has no end of frame, so the start of the next one begins its drain.
    board = [row_of([-LIMIT * ((x + y) % 2) for x in range(width)]) for y in range(9)]
    stimulus.config(focus=512, gain=64, ramp=15, width=width)
    stimulus.frame(board)
    stimulus.config(focus=512, gain=64, ramp=0, width=width)
    for y, pixels in enumerate(board):
        stimulus.row(pixels, sof=y == 0)

    # runs of 1 to 20 pixels
    stimulus.config(focus=512, gain=64, ramp=15, width=96)
    cocs = runs(96)
    stimulus.frame([row_of(cocs) for _ in range(9)])
    stimulus.config(focus=512, gain=64, ramp=15, width=64)
    stimulus.frame([row_of(runs(64)) for _ in range(9)])

    # reset in mid-row when at most 32 beats are left to leave, then a frame right after it
    stimulus.config(focus=512, gain=64, ramp=15, width=width)
    for y in range(RADIUS + 4):
        stimulus.row(row_of(columns if y % 2 else runs(width)), sof=y == 0)
    stimulus.row(row_of(columns)[:RADIUS + 13], tlast=False)
    stimulus.wait_output(decided_outputs(stimulus.words) - 32)
    stimulus.reset()

    stimulus.config(focus=512, gain=64, ramp=15, width=width)
    cocs = runs(width)
    stimulus.frame([row_of(cocs) for _ in range(9)])


# CoCs at each reach threshold of an older entry and one below it
THRESHOLDS = sorted({sign * value for k in range(1, RADIUS + 1) for value in (4 * k - 3, 4 * k - 4)
                     for sign in (1, -1)} - {0})


def add_reach(stimulus):

    def bright(coc):
        return pixel(stimulus.random.randrange(768, 1024), stimulus.random.randrange(768, 1024),
                     stimulus.random.randrange(768, 1024), disparity_for(coc, 512))

    def dark(coc):
        return pixel(stimulus.random.randrange(256), stimulus.random.randrange(256), stimulus.random.randrange(256),
                     disparity_for(coc, 512))

    def mixed(width):
        choices = [0] * 16 + [LIMIT, -LIMIT] * 4 + THRESHOLDS
        return [bright(coc) if coc else dark(0) for coc in (stimulus.random.choice(choices) for _ in range(width))]

    # one large pixel in a row of in-focus ones, at the row start and in mid-row
    width = 44
    for ramp, column, coc in ((0, 0, LIMIT), (0, width // 2, -LIMIT), (12, 0, LIMIT), (12, width // 2, LIMIT)):
        stimulus.config(focus=512, gain=64, ramp=ramp, width=width)
        pixels = [dark(0) for _ in range(width)]
        pixels[column] = bright(coc)
        stimulus.frame([pixels])

    # Row k holds one segment for each CoC at and below the threshold of distance k, a pixel of CoC 0 or
    # +-32 just before it and in-focus pixels after it. The pixel k columns after it is the centre that needs
    # it. With ramp 12 that centre has CoC -32, so negative taps are not occluded.
    for ramp in (0, 12):
        stimulus.config(focus=512, gain=64, ramp=ramp, width=width)
        rows = []
        for k in range(1, RADIUS + 1):
            pixels = []
            for coc in (4 * k - 3, -(4 * k - 3), 4 * k - 4, -(4 * k - 4)):
                lead = stimulus.random.choice([0, LIMIT, -LIMIT])
                segment = [bright(lead) if lead else dark(0), bright(coc) if coc else dark(0)]
                segment += [dark(0) for _ in range(width // 4 - 2)]
                if ramp:
                    segment[1 + k] = dark(-LIMIT)
                else:
                    segment[1 + k] = dark(stimulus.random.choice([0, LIMIT, -LIMIT]))
                pixels += segment
            rows.append(pixels)
        stimulus.frame(rows)

    # Short rows, back to back and with gaps, so that flush shifts and row ends pass the older entries. Every
    # third row has a large pixel first, and every third one ends with one.
    between = [0, 1, 3, 7, RADIUS, RADIUS + 1, 20]
    for width, ramp, spaced in ((1, 0, False), (2, 12, True), (9, 0, False), (9, 12, True), (17, 0, True),
                                (17, 12, False)):
        stimulus.config(focus=512, gain=64, ramp=ramp, width=width)
        for y in range(12):
            pixels = mixed(width)
            if width > 2 and y % 3 == 1:
                pixels = [bright(stimulus.random.choice([LIMIT, -LIMIT]))] + [dark(0) for _ in range(width - 1)]
            elif width > 2 and y % 3 == 2:
                pixels[-1] = bright(stimulus.random.choice([LIMIT, -LIMIT]))
            if y > 0 and spaced:
                stimulus.gap(between[y % len(between)])
            stimulus.row(pixels, sof=y == 0)
        stimulus.end_of_frame()

    # reset in mid-row while the older entries hold large pixels, then small CoCs only
    width = 32
    stimulus.config(focus=512, gain=64, ramp=0, width=width)
    for y in range(RADIUS + 4):
        stimulus.row(mixed(width), sof=y == 0)
    stimulus.row([bright(stimulus.random.choice([LIMIT, -LIMIT])) for _ in range(RADIUS + 13)], tlast=False)
    stimulus.wait_output(decided_outputs(stimulus.words) - 32)
    stimulus.reset()

    stimulus.config(focus=512, gain=64, ramp=0, width=width)
    small = [0] * 4 + [c for c in range(-4, 5) if c != 0]
    stimulus.frame([[bright(coc) if coc else dark(0) for coc in (stimulus.random.choice(small) for _ in range(width))]
                    for _ in range(9)])


# The pass rings and the window's older entries, both gated by the data: bypassed and full-path pixels
# alternating, then CoCs at each reach threshold of an older entry.
def gating():
    stimulus = Stimulus(11)
    add_rings(stimulus)
    add_reach(stimulus)
    return stimulus


RUNS = [workload, partial, idle, stalls, gaps, config, errors, reset, edges, sharp, gating]


def expected(name, words):
    segments = [[]]
    waits = [0]
    for op, tuser, tlast, tdata in words:
        if op == OP_BEAT:
            segments[-1].append((tdata, tuser, tlast))
        elif op == OP_OUTPUT:
            waits[-1] = tdata
        elif op == OP_RESET:
            segments.append([])
            waits.append(0)

    # A segment that a reset cuts expects what the block gives with no further input, and the bench checks
    # the part of it that leaves before the reset acts. The reset must find output still to come.
    result = []
    for number, beats in enumerate(segments):
        if number > 0:
            result.append((OP_RESET, 0, 0, 0))
        model = dof_model.DofModel(TAPS)
        outputs = model.run(beats)
        if number < len(segments) - 1 and not 0 < waits[number] <= len(outputs) - MID_TRAFFIC:
            raise SystemExit(f"{name}: segment {number} waits for {waits[number]} of {len(outputs)} output beats "
                             f"before its reset, which leaves fewer than {MID_TRAFFIC}")
        for tdata, tuser, tlast in outputs:
            result.append((OP_BEAT, tuser, tlast, tdata))
    return result


def write(path, words, layout):
    if len(words) >= DEPTH:
        raise SystemExit(f"{path.name}: {len(words)} words, the bench holds {DEPTH - 1}")
    with open(path, "w") as handle:
        handle.write(f"// generated by {GENERATOR}, one word a line: {layout}\n")
        for op, tuser, tlast, tdata in words:
            handle.write(f"{op << 44 | tuser << 41 | tlast << 40 | tdata:012x}\n")


def main():
    VECTORS.mkdir(parents=True, exist_ok=True)
    for run in RUNS:
        words = run().words
        responses = expected(run.__name__, words)
        write(VECTORS / f"{run.__name__}.stim", [(OP_TAPS, 0, 0, TAPS)] + words + [(OP_END, 0, 0, 0)],
              "op 47:44, tuser 43:41, tlast 40, tdata 39:0")
        write(VECTORS / f"{run.__name__}.resp", responses + [(OP_END, 0, 0, 0)],
              "op 47:44, tuser 42:41, tlast 40, tdata 39:0")
        beats = sum(1 for word in words if word[0] == OP_BEAT)
        print(f"{run.__name__}: {beats} input beats, {len(responses)} expected words")


if __name__ == "__main__":
    main()
