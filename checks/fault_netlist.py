#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def instance_block(name):
    return re.compile(r"(\s\\?" + re.escape(name) + r"\s+\()([^;]*?)\);")


def set_pin(text, name, pin, value):
    pattern = instance_block(name)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"fault: no instance {name}")
    pins, count = re.subn(r"(\." + pin + r"\()[^)]*\)", lambda m: m.group(1) + value + ")", match.group(2))
    if count != 1:
        raise SystemExit(f"fault: {name} has no pin {pin}")
    return text[:match.start(2)] + pins + text[match.end(2):]


def gate_as_and(match):
    pins = match.group(3)
    pins = re.sub(r"\.GCLK\(", ".Y(", pins)
    pins = re.sub(r"\.CLK\(", ".A(", pins)
    pins = re.sub(r"\.ENA\(", ".B(", pins)
    pins = re.sub(r",?\s*\.SE\([^)]*\)", "", pins)
    pins = re.sub(r"^\s*,", "", pins)
    return f"AND2x2_ASAP7_75t_{match.group(1)}{match.group(2)}{pins});"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--open-shift-input", metavar="FLOP")
    fault.add_argument("--tie-shift-enable", metavar="FLOP")
    fault.add_argument("--gates-as-and", action="store_true")
    fault.add_argument("--all-slvt", action="store_true")
    args = parser.parse_args()

    text = Path(args.input).read_text()
    if args.open_shift_input:
        text = set_pin(text, args.open_shift_input, "SI", "")
    elif args.tie_shift_enable:
        text = set_pin(text, args.tie_shift_enable, "SE", "1'b0")
    elif args.gates_as_and:
        text, count = re.subn(r"ICGx\w+?_ASAP7_75t_(\w+)(\s+\S+\s*\()([^;]*?)\);", gate_as_and, text)
        if count == 0:
            raise SystemExit("fault: no clock gate in the netlist")
    else:
        text, count = re.subn(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", text)
        if count == 0:
            raise SystemExit("fault: no RVT or LVT cell in the netlist")
    Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
