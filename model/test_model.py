import json
import random
import unittest
from pathlib import Path

import dof_model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def load(name):
    with open(CASES / f"{name}.json") as handle:
        return json.load(handle)


def config_word(fields):
    return (fields["focus"] | fields["gain"] << 10 | fields["radius"] << 18 | fields["ramp"] << 22
            | (fields["width"] - 1) << 26)


def pixel_word(red, green, blue, top):
    return (top & 0x3FF) << 30 | blue << 20 | green << 10 | red


def raw_beats(item):
    return [(int(tdata, 16), tuser, tlast) for tdata, tuser, tlast in item["raw"]]


def input_beats(items):
    beats = []
    for item in items:
        if "raw" in item:
            beats += raw_beats(item)
        elif "config" in item:
            beats.append((config_word(item["config"]), 2, 1))
        elif "eof" in item:
            beats.append((0, 4, 1))
        else:
            for x, pixel in enumerate(item["row"]):
                first = x == 0 and item.get("sof", 0)
                last = x == len(item["row"]) - 1 and item.get("last", 1)
                beats.append((pixel_word(*pixel), int(first), int(last)))
    return beats


def output_beats(items):
    beats = []
    for item in items:
        if "raw" in item:
            beats += raw_beats(item)
            continue
        for x, pixel in enumerate(item["row"]):
            first = x == 0 and item.get("sof", 0)
            last = x == len(item["row"]) - 1 and item.get("last", 1)
            error = last and item.get("err", 0)
            beats.append((pixel_word(*pixel), int(first) | int(error) << 1, int(last)))
    return beats


def describe(beats):
    return [f"{tdata:010x} {tuser} {tlast}" for tdata, tuser, tlast in beats]


class ArithmeticCases(unittest.TestCase):
    def test_coc(self):
        for case in load("coc")["cases"]:
            with self.subTest(why=case["why"]):
                radius = dof_model.active_radius(case["radius"], (case["taps"] - 1) // 2)
                value = dof_model.coc(case["disparity"], case["focus"], case["gain"], radius)
                self.assertEqual(value, case["expect"])

    def test_coverage(self):
        for case in load("tap_weight")["coverage"]:
            with self.subTest(why=case["why"]):
                self.assertEqual(dof_model.coverage(case["distance"], case["coc"]), case["expect"])

    def test_occlusion(self):
        for case in load("tap_weight")["occlusion"]:
            with self.subTest(why=case["why"]):
                value = dof_model.occlusion(case["tap"], case["center"], case["ramp"])
                self.assertEqual(value, case["expect"])

    def test_weight(self):
        for case in load("tap_weight")["weight"]:
            with self.subTest(why=case["why"]):
                value = dof_model.weight(case["distance"], case["tap"], case["center"], case["ramp"])
                self.assertEqual(value, case["expect"])

    def test_reciprocal(self):
        for case in load("reciprocal")["reciprocal"]:
            with self.subTest(why=case["why"]):
                self.assertEqual(dof_model.reciprocal(case["wsum"]), case["expect"])

    def test_normalize(self):
        for case in load("reciprocal")["normalize"]:
            with self.subTest(why=case["why"]):
                self.assertEqual(dof_model.normalize(case["total"], case["wsum"]), case["expect"])


class FrameCases(unittest.TestCase):
    def check(self, name):
        case = load(name)
        model = dof_model.DofModel(case.get("taps", 15))
        result = model.run(input_beats(case["input"]), end_frame=case.get("end_frame", False))
        self.assertEqual(describe(result), describe(output_beats(case["expect"])), case["why"])

    def test_flat_region(self):
        self.check("flat_region")

    def test_bright_pixel(self):
        self.check("bright_pixel")

    def test_far_taps(self):
        self.check("far_taps")

    def test_width_one(self):
        self.check("width_one")

    def test_short_frame(self):
        self.check("short_frame")

    def test_short_row(self):
        self.check("short_row")

    def test_long_row(self):
        self.check("long_row")

    def test_repaired_rows(self):
        self.check("repaired_rows")

    def test_config_next_frame(self):
        self.check("config_next_frame")

    def test_start_of_frame_in_frame(self):
        self.check("start_of_frame_in_frame")

    def test_reserved_packet(self):
        self.check("reserved_packet")

    def test_rows_outside_frame(self):
        self.check("rows_outside_frame")

    def test_open_frame_at_end(self):
        self.check("open_frame_at_end")

    def test_closed_at_end(self):
        self.check("closed_at_end")

    def test_long_row_at_end(self):
        self.check("long_row_at_end")


class StreamProperties(unittest.TestCase):
    def test_every_case_file_is_used(self):
        used = {"coc", "tap_weight", "reciprocal"}
        used |= {name[len("test_"):] for name in dir(FrameCases) if name.startswith("test_")}
        self.assertEqual({path.stem for path in CASES.glob("*.json")}, used)

    def test_split_anywhere(self):
        # feeding a stream in two pieces must give the beats of one call, in the same order
        for name in ("open_frame_at_end", "bright_pixel", "repaired_rows", "start_of_frame_in_frame"):
            case = load(name)
            beats = input_beats(case["input"])
            whole = dof_model.DofModel(case.get("taps", 15)).run(beats)
            for split in range(len(beats) + 1):
                with self.subTest(case=name, split=split):
                    model = dof_model.DofModel(case.get("taps", 15))
                    pieces = model.run(beats[:split]) + model.run(beats[split:])
                    self.assertEqual(pieces, whole)

    def test_reset_values(self):
        # after reset W is 256 and gain 0, so a 3-beat row is filled to 256 beats and passes through
        model = dof_model.DofModel()
        model.run([(config_word({"focus": 0, "gain": 64, "radius": 7, "ramp": 0, "width": 2}), 2, 1)])
        model.reset()
        pixels = [(100, 200, 300, 40), (5, 6, 7, 900), (1023, 1023, 1023, 1023)]
        beats = [(pixel_word(*pixel), int(x == 0), int(x == 2)) for x, pixel in enumerate(pixels)]
        expect = [(pixel_word(*pixel[:3], 0), int(x == 0), 0) for x, pixel in enumerate(pixels)]
        expect += [(0, 0, 0)] * 252 + [(0, 2, 1)]
        self.assertEqual(model.run(beats + [(0, 4, 1)]), expect)

    def test_frame_shape(self):
        generator = random.Random(7)
        model = dof_model.DofModel()
        width = 256
        height = 24
        beats = [(config_word({"focus": 500, "gain": 100, "radius": 7, "ramp": 6, "width": width}), 2, 1)]
        for row in range(height):
            for x in range(width):
                beats.append((generator.getrandbits(40), int(row == 0 and x == 0), int(x == width - 1)))
        beats.append((0, 4, 1))
        result = model.run(beats)
        self.assertEqual(len(result), width * height)
        self.assertEqual([x for x, beat in enumerate(result) if beat[1] & 1], [0])
        self.assertEqual([x for x, beat in enumerate(result) if beat[2]], [width * r + width - 1 for r in range(height)])
        self.assertFalse(any(beat[1] & 2 for beat in result))

    def test_taps_range(self):
        for taps in (5, 6, 8, 16, 19):
            with self.subTest(taps=taps):
                with self.assertRaises(ValueError):
                    dof_model.DofModel(taps)
        for taps in (7, 17):
            self.assertEqual(dof_model.DofModel(taps).radius, (taps - 1) // 2)


if __name__ == "__main__":
    unittest.main()
