#!/usr/bin/env python3
"""Clock tree above the clock gates of a placed or routed DEF: the buffers that the clock port reaches through
buffers alone, by cell and by what they drive, and how many of them drive a single buffer. With --gate, the
same for the tree behind that clock gate, down to the next clock gates.

    scripts/clock_root_tree.py --def build/pnr/final/luverne_dof.def [--clock core_clk] [--gate INSTANCE]
        [--list]
"""
import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
OUTPUTS = ("Y", "GCLK")


def read_def(path):
    components, nets = {}, {}
    section, statement, net = None, "", None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components":
                statement += " " + text
                if text.endswith(";"):
                    match = COMPONENT.match(statement.strip())
                    if match:
                        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
                    statement = ""
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    nets[net] = []
                    text = text[2 + len(net):]
                if net is None or text.startswith("+") or text.startswith("NEW"):
                    if text.endswith(";"):
                        net = None
                    continue
                nets[net].extend(PIN.findall(text))
                if text.endswith(";"):
                    net = None
    if not components or not nets:
        sys.exit(f"clock-root-tree: {path} has no COMPONENTS or no NETS")
    return components, nets


def kind(master):
    if master.startswith("BUF"):
        return "buffer"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith("fakeram"):
        return "SRAM"
    return "register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--gate", help="clock gate instance whose tree is counted in place of the port's")
    parser.add_argument("--list", action="store_true", help="print every buffer")
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    if args.clock not in nets:
        sys.exit(f"clock-root-tree: {args.def_file} has no net {args.clock}")
    driven = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            if pin in OUTPUTS:
                driven[instance] = name
    start = args.clock
    if args.gate is not None:
        if args.gate not in components or kind(components[args.gate][0]) != "clock gate" \
                or args.gate not in driven:
            sys.exit(f"clock-root-tree: {args.def_file} has no clock gate {args.gate} that drives a net")
        start = driven[args.gate]

    buffers = []
    sinks = Counter()
    pending = [(start, 0)]
    while pending:
        net, level = pending.pop()
        for instance, pin in nets[net]:
            if instance == "PIN" or pin in OUTPUTS:
                continue
            master = components[instance][0]
            if kind(master) != "buffer":
                sinks[kind(master)] += 1
                continue
            loads = Counter(kind(components[load][0]) for load, load_pin in nets.get(driven.get(instance), [])
                            if load != "PIN" and load_pin not in OUTPUTS)
            buffers.append((instance, master, level, loads))
            pending.append((driven[instance], level + 1))

    by_cell = Counter(master for _, master, _, _ in buffers)
    single = sum(1 for *_, loads in buffers if loads == Counter(buffer=1))
    where = f"behind {args.gate}" if args.gate is not None else f"of {args.clock}"
    print(f"clock tree above the gates {where} in {args.def_file}")
    print(f"buffers: {len(buffers)}, " + ", ".join(f"{count} {cell}" for cell, count in sorted(by_cell.items())))
    print(f"buffers that drive a single buffer: {single}")
    print("sinks: " + ", ".join(f"{count} {name}" for name, count in sorted(sinks.items())))
    if args.list:
        for instance, master, level, loads in buffers:
            x, y = components[instance][1:]
            print(f"  {level:2d} {instance} {master} ({x / 1000:.1f}, {y / 1000:.1f}) "
                  + ", ".join(f"{count} {name}" for name, count in sorted(loads.items())))


if __name__ == "__main__":
    main()
