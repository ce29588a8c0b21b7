from dataclasses import dataclass

PIXEL = 0
CONFIG = 1
END_OF_FRAME = 2

CHANNEL_MASK = 0x3FF
CENTER_WEIGHT = 256
ONE = 1 << 24
HALF = 1 << 23

# decoder states
PACKET_START = 0
ROW = 1
DROP = 2


@dataclass
class Config:
    focus: int
    gain: int
    radius: int
    ramp: int
    width: int


def decode_config(tdata):
    return Config(
        focus=tdata & 0x3FF,
        gain=(tdata >> 10) & 0xFF,
        radius=(tdata >> 18) & 0xF,
        ramp=(tdata >> 22) & 0xF,
        width=((tdata >> 26) & 0xFF) + 1,
    )


def active_radius(field, largest):
    if field == 0:
        return 1
    return min(field, largest)


def coc(disparity, focus, gain, radius):
    product = (disparity - focus) * gain
    value = (product + 32) >> 6
    limit = 4 * radius
    return max(-limit, min(limit, value))


def coverage(distance, tap_coc):
    if distance == 0:
        return 16
    return max(0, min(16, 16 + 4 * (abs(tap_coc) - 4 * distance)))


def occlusion(tap_coc, center_coc, ramp):
    if tap_coc >= center_coc:
        return 16
    return max(0, min(16, 16 - (((center_coc - tap_coc) * ramp) >> 2)))


def weight(distance, tap_coc, center_coc, ramp):
    return coverage(distance, tap_coc) * occlusion(tap_coc, center_coc, ramp)


def reciprocal(weight_sum):
    return (ONE - 1) // weight_sum


def normalize(total, weight_sum):
    return min(1023, (total * reciprocal(weight_sum) + HALF) >> 24)


def pack_output(rgb, center_coc, first, error, last):
    red, green, blue = rgb
    tdata = ((center_coc & CHANNEL_MASK) << 30) | (blue << 20) | (green << 10) | red
    tuser = int(first) | (int(error) << 1)
    return (tdata, tuser, int(last))


FILL = (0, 0, 0, 0, True)


class Frame:
    def __init__(self, config, largest, table):
        self.focus = config.focus
        self.gain = config.gain
        self.radius = active_radius(config.radius, largest)
        self.width = config.width
        self.table = table
        self.rows = []
        self.smoothed = []
        self.errors = []
        self.next_row = 0
        self.next_column = 0


class DofModel:
    """Bit-exact, timing-free model of luverne_dof.

    run() continues from the state left by reset() and earlier calls, so a stream may be fed
    in one call or in pieces with the same result.
    """

    def __init__(self, taps=15):
        if taps < 7 or taps > 17 or taps % 2 == 0:
            raise ValueError(f"taps must be odd and within 7..17, got {taps}")
        self.taps = taps
        self.radius = (taps - 1) // 2
        self.offset = 4 * self.radius
        self.tables = {}
        self.reset()

    def reset(self):
        self.shadow = Config(focus=0, gain=0, radius=self.radius, ramp=0, width=256)
        self.frame = None
        self.state = PACKET_START
        self.pixels = []

    def run(self, beats, end_frame=False):
        """Return the output beats given for the input beats.

        An input beat is (tdata 40 bits, tuser 3 bits, tlast), an output beat is
        (tdata 40 bits, tuser 2 bits, tlast), all integers. With end_frame, an open frame is
        closed after the last beat as an end-of-frame packet would close it, and a row still
        open is first completed as a short row. Without it, an open frame gives the beats that
        the input so far decides, and later calls give the rest. The block can hold back the
        tail of the previous row until more input comes if an unfinished row stopped less than
        RADIUS beats after its start, so only the whole sequence is independent of timing.
        """
        out = []
        for tdata, tuser, tlast in beats:
            self.accept(tdata, tuser, int(bool(tlast)), out)

        if end_frame:
            self.close(out)
        else:
            self.emit_partial_row(out)
        return out

    def weight_table(self, ramp):
        # weights by center CoC, then distance, then tap CoC
        if ramp not in self.tables:
            span = range(-self.offset, self.offset + 1)
            self.tables[ramp] = [
                [[weight(k, tap, center, ramp) for tap in span] for k in range(self.radius + 1)]
                for center in span
            ]
        return self.tables[ramp]

    # packet decode

    def accept(self, tdata, tuser, tlast, out):
        if self.state == DROP:
            if tlast:
                self.state = PACKET_START
            return

        if self.state == PACKET_START:
            kind = (tuser >> 1) & 3
            if kind != PIXEL:
                if kind == CONFIG:
                    self.shadow = decode_config(tdata)
                elif kind == END_OF_FRAME and self.frame is not None:
                    self.end_frame(out)
                self.state = PACKET_START if tlast else DROP
                return

            if tuser & 1:
                if self.frame is not None:
                    self.end_frame(out)
                self.frame = Frame(self.shadow, self.radius, self.weight_table(self.shadow.ramp))
            if self.frame is None:
                self.state = PACKET_START if tlast else DROP
                return
            self.state = ROW
            self.pixels = []

        frame = self.frame
        red = tdata & CHANNEL_MASK
        green = (tdata >> 10) & CHANNEL_MASK
        blue = (tdata >> 20) & CHANNEL_MASK
        disparity = (tdata >> 30) & CHANNEL_MASK
        center_coc = coc(disparity, frame.focus, frame.gain, frame.radius)
        self.pixels.append((red, green, blue, center_coc, False))

        # the W-th beat ends the row, and without tlast the rest is dropped
        if len(self.pixels) == frame.width:
            self.finish_row(not tlast, out)
            self.state = PACKET_START if tlast else DROP
        elif tlast:
            self.pixels.extend([FILL] * (frame.width - len(self.pixels)))
            self.finish_row(True, out)
            self.state = PACKET_START

    def finish_row(self, error, out):
        frame = self.frame
        frame.rows.append(self.pixels)
        frame.smoothed.append(self.horizontal(frame, self.pixels, range(frame.width)))
        frame.errors.append(error)
        self.pixels = []

        # the row completes the window of the row RADIUS above it
        self.emit(frame, len(frame.rows) - 1 - self.radius, frame.width, out)

    def end_frame(self, out):
        frame = self.frame
        self.emit(frame, len(frame.rows) - 1, frame.width, out)
        self.frame = None

    def close(self, out):
        if self.state == ROW:
            self.pixels.extend([FILL] * (self.frame.width - len(self.pixels)))
            self.finish_row(True, out)
        self.state = PACKET_START
        if self.frame is not None:
            self.end_frame(out)

    def emit_partial_row(self, out):
        # the last RADIUS beats of an unfinished row stay in the window until more input comes
        if self.state != ROW:
            return
        frame = self.frame
        row = len(frame.rows) - self.radius
        columns = len(self.pixels) - self.radius
        if row < 0 or columns <= frame.next_column:
            return

        padded = self.pixels + [FILL] * (frame.width - len(self.pixels))
        smoothed = self.horizontal(frame, padded, range(frame.next_column, columns))
        frame.rows.append(padded)
        frame.smoothed.append(smoothed)
        self.emit(frame, row, columns, out)
        frame.rows.pop()
        frame.smoothed.pop()

    def emit(self, frame, last_row, columns, out):
        # output rows up to last_row, the last one up to column columns - 1
        while frame.next_row <= last_row:
            row = frame.next_row
            if row < last_row:
                end = frame.width
            else:
                end = columns
            self.vertical(frame, row, range(frame.next_column, end), out)
            if end < frame.width:
                frame.next_column = end
                return
            frame.next_row += 1
            frame.next_column = 0

    # passes

    def horizontal(self, frame, pixels, columns):
        width = frame.width
        results = [None] * width
        for x in columns:
            red, green, blue, center_coc, _ = pixels[x]
            neighbours = []
            for k in range(1, self.radius + 1):
                for column in (x - k, x + k):
                    if 0 <= column < width and not pixels[column][4]:
                        neighbours.append((k, pixels[column]))
            results[x] = self.blend(frame, (red, green, blue), center_coc, neighbours)
        return results

    def vertical(self, frame, row, columns, out):
        rows = frame.rows
        count = len(rows)
        width = frame.width
        for x in columns:
            center = rows[row][x]
            center_coc = center[3]
            neighbours = []
            for k in range(1, self.radius + 1):
                for index in (row - k, row + k):
                    if 0 <= index < count and not rows[index][x][4]:
                        red, green, blue = frame.smoothed[index][x]
                        neighbours.append((k, (red, green, blue, rows[index][x][3])))
            rgb = self.blend(frame, frame.smoothed[row][x], center_coc, neighbours)
            last = x == width - 1
            out.append(pack_output(rgb, center_coc, row == 0 and x == 0, last and frame.errors[row], last))

    def blend(self, frame, center_rgb, center_coc, neighbours):
        by_distance = frame.table[center_coc + self.offset]
        red, green, blue = center_rgb
        weight_sum = CENTER_WEIGHT
        red_sum = CENTER_WEIGHT * red
        green_sum = CENTER_WEIGHT * green
        blue_sum = CENTER_WEIGHT * blue
        for k, tap in neighbours:
            tap_weight = by_distance[k][tap[3] + self.offset]
            if tap_weight:
                weight_sum += tap_weight
                red_sum += tap_weight * tap[0]
                green_sum += tap_weight * tap[1]
                blue_sum += tap_weight * tap[2]
        return (normalize(red_sum, weight_sum), normalize(green_sum, weight_sum), normalize(blue_sum, weight_sum))
