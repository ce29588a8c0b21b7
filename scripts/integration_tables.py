#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TOP = "luverne_dof"
SRAM = "fakeram_256x64"
CORNERS = ("ss", "tt", "ff")
SUPPLIES = ("VDD", "VSS")
NUMBER = r"-?\d+(?:\.\d+)?"


class Failure(Exception):
    pass


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path.read_text().splitlines()


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def steps(values):
    ordered = sorted(values)
    return sorted({round(high - low, 3) for low, high in zip(ordered, ordered[1:])})


def side_of(rect, die):
    left, bottom, right, top = rect
    sides = []
    if bottom == 0:
        sides.append("south")
    if top == die[1]:
        sides.append("north")
    if left == 0:
        sides.append("west")
    if right == die[0]:
        sides.append("east")
    return "/".join(sides) or "inside"


# routed layout

COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|FN|FS) ;")
PIN_HEAD = re.compile(r"- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)")
PIN_LAYER = re.compile(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;")
NET_HEAD = re.compile(r"- (\S+)(?: \( [^)]* \))* \+ USE (POWER|GROUND)")
WIRE = re.compile(r"(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) "
                  r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|\S+)( ;)?")


def read_def(path):
    lines = read_lines(path)
    layout = {"units": None, "die": None, "macros": {}, "pins": {}, "stripes": []}
    section = None
    pin = None
    net = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(values) != 4 or values[:2] != [0, 0]:
                    raise Failure(f"{where}: cannot read the die area '{line}'")
                layout["die"] = tuple(values[2:])
            elif re.fullmatch(r"(COMPONENTS|PINS|SPECIALNETS) \d+ ;", line):
                section = line.split()[0]
            elif line.startswith("NETS "):
                break
            continue
        if line == f"END {section}":
            section = None
            continue
        if section == "COMPONENTS":
            match = COMPONENT.fullmatch(line)
            if not match:
                raise Failure(f"{where}: cannot read component '{line}'")
            if match.group(2) == SRAM:
                layout["macros"][match.group(1)] = (int(match.group(3)), int(match.group(4)))
        elif section == "PINS":
            if match := PIN_HEAD.fullmatch(line):
                pin = {"name": match.group(1).replace("\\", ""), "direction": match.group(3),
                       "use": match.group(4), "ports": [], "shapes": []}
                layout["pins"][pin["name"]] = pin
            elif line == "+ PORT" and pin:
                pin["shapes"] = []
            elif (match := PIN_LAYER.fullmatch(line)) and pin:
                pin["shapes"].append((match.group(1), *(int(match.group(index)) for index in range(2, 6))))
            elif (match := PIN_PLACE.fullmatch(line)) and pin:
                if match.group(3) != "N":
                    raise Failure(f"{where}: pin {pin['name']} is placed {match.group(3)}, only N is read")
                x, y = int(match.group(1)), int(match.group(2))
                for layer, left, bottom, right, top in pin["shapes"]:
                    pin["ports"].append((layer, x + left, y + bottom, x + right, y + top))
                pin["shapes"] = []
            else:
                raise Failure(f"{where}: cannot read pin line '{line}'")
        elif section == "SPECIALNETS":
            if match := NET_HEAD.fullmatch(line):
                net = match.group(1)
            elif (match := WIRE.fullmatch(line)) and net:
                layer, width, shape = match.group(1), int(match.group(2)), match.group(3)
                if shape == "STRIPE" and match.group(6) is not None:
                    x1, y1 = int(match.group(4)), int(match.group(5))
                    x2 = x1 if match.group(6) == "*" else int(match.group(6))
                    y2 = y1 if match.group(7) == "*" else int(match.group(7))
                    layout["stripes"].append((net, layer, width, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                raise Failure(f"{where}: cannot read special wire '{line}'")
    for key in ("units", "die"):
        if layout[key] is None:
            raise Failure(f"{path}: no {key} statement")
    if section is not None:
        raise Failure(f"{path}: section {section} has no END")
    if not layout["pins"]:
        raise Failure(f"{path}: no PINS section")
    if not layout["stripes"]:
        raise Failure(f"{path}: no special wires")
    if not layout["macros"]:
        raise Failure(f"{path}: no {SRAM} placed")
    return layout


def read_abstract(path):
    pins = {}
    size = None
    pin = None
    layer = None
    in_obstruction = False
    for number, raw in enumerate(read_lines(path), 1):
        words = raw.replace(";", " ").split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS"):
            continue
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "rects": []}
            pins[words[1]] = pin
        elif keyword == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin:
            pin["use"] = words[1]
        elif keyword == "PORT":
            continue
        elif keyword == "OBS":
            in_obstruction = True
            pin = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5:
            if not in_obstruction:
                if pin is None:
                    raise Failure(f"{where}: RECT outside a pin")
                pin["rects"].append((layer, *(float(word) for word in words[1:])))
        elif keyword == "END":
            if len(words) > 1 and words[1] == (pin or {}).get("name"):
                pin = None
            elif len(words) == 1 and in_obstruction:
                in_obstruction = False
        else:
            raise Failure(f"{where}: cannot read '{raw.strip()}'")
    if size is None or not pins:
        raise Failure(f"{path}: no SIZE or no PIN")
    return size, pins


def read_sram_size(path):
    for raw in read_lines(path):
        words = raw.split()
        if words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise Failure(f"{path}: no SIZE")


def read_pin_order(path):
    order = []
    for number, raw in enumerate(read_lines(path), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", line):
            raise Failure(f"{path}:{number}: cannot read pin name '{line}'")
        order.append(line)
    return order


# pins

def signal_pins(layout, abstract, order, def_path, lef_path, order_path):
    units = layout["units"]
    die = tuple(value / units for value in layout["die"])
    size, lef_pins = abstract
    if size != die:
        raise Failure(f"{lef_path}: abstract is {size}, the DEF die is {die}")
    rows = []
    for name, pin in layout["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["ports"]) != 1:
            raise Failure(f"{def_path}: signal pin {name} has {len(pin['ports'])} shapes, one is read")
        layer, *corners = pin["ports"][0]
        rect = tuple(value / units for value in corners)
        lef = lef_pins.get(name)
        if lef is None or len(lef["rects"]) != 1:
            raise Failure(f"{lef_path}: pin {name} is missing or has more than one shape")
        if lef["rects"][0] != (layer, *rect) or lef["direction"] != pin["direction"]:
            raise Failure(f"pin {name} differs between {def_path} {layer} {rect} and {lef_path} {lef['rects'][0]}")
        rows.append({"name": name, "direction": pin["direction"].lower(), "layer": layer, "rect": rect,
                     "side": side_of(rect, die), "x": (rect[0] + rect[2]) / 2, "y": (rect[1] + rect[3]) / 2})
    rows.sort(key=lambda row: (row["side"], row["x"], row["y"]))
    names = [row["name"] for row in rows]
    if sorted(names) != sorted(order):
        missing = sorted(set(order) - set(names))
        extra = sorted(set(names) - set(order))
        raise Failure(f"{order_path} and {def_path} name different pins: only in the order {missing}, "
                      f"only in the layout {extra}")
    south = [row["name"] for row in rows if row["side"] == "south"]
    if south != order:
        first = next(index for index, name in enumerate(order) if index >= len(south) or south[index] != name)
        raise Failure(f"{def_path}: the south edge departs from {order_path} at position {first + 1}")
    extra_lef = sorted(name for name, pin in lef_pins.items() if pin["use"] == "SIGNAL" and name not in names)
    if extra_lef:
        raise Failure(f"{lef_path}: pins not in the layout: {extra_lef}")
    return rows, die


def pin_block(rows, die, run):
    shapes = Counter((round(row["rect"][2] - row["rect"][0], 3), round(row["rect"][3] - row["rect"][1], 3))
                     for row in rows)
    sides = Counter(row["side"] for row in rows)
    layers = Counter(row["layer"] for row in rows)
    gaps = steps(row["x"] for row in rows if row["side"] == "south")
    out = [f"Run {run}, from the routed layout, checked against the abstract and the pin order: "
           f"{len(rows)} signal pins on the "
           + ", ".join(f"{side} edge ({count})" for side, count in sorted(sides.items()))
           + ", on " + ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items()))
           + ". Each pin is a "
           + ", ".join(f"{microns(width)} x {microns(height)} um shape ({count})"
                       for (width, height), count in sorted(shapes.items()))
           + f" that meets the edge of the {microns(die[0])} x {microns(die[1])} um outline, and neighbouring "
           f"pins stand " + " or ".join(f"{microns(gap)}" for gap in gaps) + " um apart. The position is the "
           "centre of the shape, from the block's lower-left corner, and the pins are listed from west to east.",
           ""]
    table = [("Order", "Pin", "Direction", "Side", "Layer", "x (um)", "y (um)")]
    for index, row in enumerate(rows, 1):
        table.append((str(index), f"``{row['name']}``", row["direction"], row["side"], row["layer"],
                      f"{row['x']:.3f}", f"{row['y']:.3f}"))
    return out + simple_table(table)


# supply straps and feed points

def supply_straps(layout, sram_size, def_path):
    units = layout["units"]
    pins = {}
    for net in SUPPLIES:
        pin = layout["pins"].get(net)
        if pin is None:
            raise Failure(f"{def_path}: no supply pin {net}")
        pins[net] = [(layer, *(value / units for value in corners)) for layer, *corners in pin["ports"]]
        if {shape[0] for shape in pins[net]} != {"M9"}:
            raise Failure(f"{def_path}: supply pin {net} has shapes off M9")
    sram_width, sram_height = (round(value * units) for value in sram_size)
    footprints = [(x, y, x + sram_width, y + sram_height) for x, y in layout["macros"].values()]
    m8 = defaultdict(list)
    m9 = defaultdict(list)
    for net, layer, width, left, bottom, right, top in layout["stripes"]:
        if layer == "M8":
            m8[net].append((width, left, bottom, right, top))
        elif layer == "M9":
            m9[net].append((width, (left + right) / 2 / units))
    for net in SUPPLIES:
        pin_centres = sorted(round((shape[1] + shape[3]) / 2, 3) for shape in pins[net])
        wire_centres = sorted(round(centre, 3) for _, centre in m9[net])
        if pin_centres != wire_centres:
            raise Failure(f"{def_path}: the M9 pin shapes of {net} and its M9 stripes differ")
        if not m8[net]:
            raise Failure(f"{def_path}: {net} has no M8 stripe")
    rows = []
    for net in SUPPLIES:
        shapes = pins[net]
        widths = sorted({round(shape[3] - shape[1], 3) for shape in shapes})
        centres = [(shape[1] + shape[3]) / 2 for shape in shapes]
        rows.append({"net": net, "layer": "M9", "count": len(shapes), "widths": widths, "pitches": steps(centres),
                     "span": f"x {microns(min(centres))} to {microns(max(centres))}, "
                             f"y {microns(min(shape[2] for shape in shapes))} to "
                             f"{microns(max(shape[4] for shape in shapes))}"})
    for net in SUPPLIES:
        per_sram = defaultdict(list)
        outside = 0
        overhang = 0
        for width, left, bottom, right, top in m8[net]:
            centre = (bottom + top) / 2
            overlaps = [(min(right, x2) - max(left, x1), index) for index, (x1, y1, x2, y2) in enumerate(footprints)
                        if y1 <= centre <= y2 and min(right, x2) > max(left, x1)]
            if not overlaps:
                outside += 1
                continue
            index = max(overlaps)[1]
            x1, y1, x2, y2 = footprints[index]
            overhang = max(overhang, x1 - left, right - x2, y1 - (centre - width / 2), centre + width / 2 - y2)
            per_sram[index].append((centre / units, width / units))
        pitches = sorted({pitch for stripes in per_sram.values() for pitch in steps(y for y, _ in stripes)})
        counts = sorted({len(stripes) for stripes in per_sram.values()})
        widths = sorted({round(width, 3) for stripes in per_sram.values() for _, width in stripes})
        span = (f"over {len(per_sram)} of {len(footprints)} SRAMs, "
                + " or ".join(str(count) for count in counts) + " per SRAM, "
                f"reaching at most {microns(overhang / units)} past an SRAM's edge")
        if outside:
            span += f", {outside} over no SRAM"
        rows.append({"net": net, "layer": "M8", "count": len(m8[net]), "widths": widths, "pitches": pitches,
                     "span": span})
    return rows, pins


def strap_block(rows, run):
    out = [f"Run {run}, from the routed layout. The M9 straps are the supply pins of the abstract, and the M8 "
           "straps belong to the grids over the SRAMs. The pitch is that between straps of the same net.", ""]
    table = [("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Extent (um)")]
    for row in rows:
        table.append((row["net"], row["layer"], str(row["count"]), " or ".join(microns(w) for w in row["widths"]),
                      " or ".join(microns(p) for p in row["pitches"]), row["span"]))
    return out + simple_table(table)


def feed_points(config_path, pins, report, run):
    path = Path(config_path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    sources = config.get("power", {}).get("sources")
    if not isinstance(sources, dict) or set(sources) != set(SUPPLIES):
        raise Failure(f"{path}: [power] sources must name exactly {', '.join(SUPPLIES)}")
    drops = {}
    for item in check(report, "ir")["items"]:
        if match := re.fullmatch(r"drop/(\w+)", item["name"]):
            found = re.fullmatch(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(({NUMBER}), "
                                 rf"({NUMBER})\)", item["text"])
            if not found:
                raise Failure(f"sign-off report: cannot read IR drop '{item['text']}'")
            drops[match.group(1)] = (float(found.group(1)), float(found.group(2)), float(found.group(3)),
                                     f"``{found.group(4)}`` ({found.group(5)}, {found.group(6)})")
    rows = [("Net", "Straps fed", "Points", "Points a strap", "Lines (y, um)", "Static drop", "Worst point (um)")]
    for net in SUPPLIES:
        fed = Counter()
        lines = set()
        for index, point in enumerate(sources[net]):
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)):
                raise Failure(f"{path}: sources.{net}[{index}] is not [layer, x, y]")
            layer, x, y = point
            hits = [number for number, (shape_layer, left, bottom, right, top) in enumerate(pins[net])
                    if shape_layer == layer and left <= x <= right and bottom <= y <= top]
            if len(hits) != 1:
                raise Failure(f"{path}: feed point {point} of {net} lies on {len(hits)} {net} straps, not one")
            fed[hits[0]] += 1
            lines.add(round(y, 3))
        if net not in drops:
            raise Failure(f"sign-off report: no IR drop for {net}")
        percent, limit, millivolts, worst = drops[net]
        per_strap = sorted(set(fed.values()))
        rows.append((net, f"{len(fed)} of {len(pins[net])}", str(len(sources[net])),
                     " or ".join(str(count) for count in per_strap), ", ".join(microns(y) for y in sorted(lines)),
                     f"{percent:.2f}% ({millivolts:.1f} mV), limit {limit:g}%", worst))
    out = [f"Feed points of the sign-off configuration, placed on the supply pins of run {run}'s layout, and the "
           f"worst static drop that sign-off run {run} found with them.", ""]
    return out + simple_table(rows)


# clock

def check(report, name):
    checks = report.get("checks", {})
    if name not in checks or "items" not in checks[name]:
        raise Failure(f"sign-off report: no {name} check")
    return checks[name]


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_layout(args, report):
    """Every input of the tables must be of the built layout: the sign-off run by the SHA-256 that its report
    gives the DEF, the clock report and the scan check by the copies of the DEF and netlist that they read."""
    routed = sha256(args.def_path)
    inputs = report.get("inputs") if isinstance(report, dict) else None
    recorded = inputs.get(args.def_path) if isinstance(inputs, dict) else None
    if recorded != routed:
        raise Failure(f"{args.report} is of another layout: it gives {args.def_path} the SHA-256 "
                      f"{str(recorded)[:12]}, and the DEF has {routed[:12]}")
    copies = [(Path(args.clock).parent / "clock" / Path(args.def_path).name, args.def_path),
              (Path(args.chains).parent / "netlist.v", args.netlist)]
    for copy, source in copies:
        if not copy.is_file() or sha256(copy) != sha256(source):
            raise Failure(f"{copy} is missing or differs from {source}: its check ran on another layout")


def liberty_clock_paths(path, transition):
    text = "\n".join(read_lines(path))
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    start = text.find('pin("core_clk")')
    if start < 0:
        raise Failure(f"{path}: no pin core_clk")
    end = text.find("pin(", start + 1)
    body = text[start:end if end > 0 else len(text)]
    paths = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(rf"timing_type : {kind};\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]*)\"\);", body)
        if not match:
            raise Failure(f"{path}: core_clk has no rising {kind}")
        index = templates.get(match.group(1))
        values = [float(value) for value in match.group(2).split(",")]
        if index is None or len(index) != len(values):
            raise Failure(f"{path}: table {match.group(1)} of {kind} does not match its template")
        if not index[0] <= transition <= index[-1]:
            raise Failure(f"{path}: transition {transition} ps lies outside {index[0]} to {index[-1]} ps")
        for low, high, below, above in zip(index, index[1:], values, values[1:]):
            if low <= transition <= high:
                paths[kind] = below + (above - below) * (transition - low) / (high - low)
                break
    return paths


# The views' constraints put no driving cell on the inputs, so these arrivals count from the clock pin, driven at
# the given transition, like the Liberty's clock tree paths.
MEAN_SESSION = """
foreach lib $::env(MEAN_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MEAN_NETLIST)
link_design $::env(MEAN_TOP)
read_spef $::env(MEAN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MEAN_SDC)
set_input_transition $::env(MEAN_TRANSITION) [get_ports core_clk]
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(MEAN_SRAM)} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    # spare flops, whose clock is tied, have no arrival
    if {abs($early) > 1e30 || abs($late) > 1e30} continue
    lappend arrivals [expr {($early + $late) / 2.0}]
}
if {![llength $arrivals]} {
    puts "mean-arrival: no flop clock pins"
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "mean-arrival %.3f %d" $mean [llength $arrivals]]
"""


def pin_means(args):
    for path in (args.netlist, args.spef, args.views_sdc, args.sram_lib):
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
    sessions = {}
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "mean.tcl"
        script.write_text(MEAN_SESSION)
        for corner in CORNERS:
            libs = sorted(Path(args.kit).glob(f"asap7sc7p5t_*_{corner.upper()}_*.lib"))
            if not libs:
                raise Failure(f"{args.kit} has no {corner.upper()} cell libraries")
            env = dict(os.environ, MEAN_LIBS=" ".join(str(lib) for lib in libs + [Path(args.sram_lib)]),
                       MEAN_NETLIST=args.netlist, MEAN_TOP=TOP, MEAN_SPEF=args.spef, MEAN_SDC=args.views_sdc,
                       MEAN_TRANSITION=str(args.transition), MEAN_SRAM=SRAM)
            try:
                sessions[corner] = subprocess.Popen([args.sta, "-no_init", "-no_splash", "-exit", str(script)],
                                                    env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                                    text=True)
            except OSError as error:
                raise Failure(f"cannot start {args.sta}: {error}")
        means = {}
        for corner, session in sessions.items():
            try:
                output, _ = session.communicate(timeout=args.sta_timeout)
            except subprocess.TimeoutExpired:
                for other in sessions.values():
                    other.kill()
                raise Failure(f"the timing session at {corner.upper()} took more than {args.sta_timeout} s")
            found = re.findall(rf"^mean-arrival ({NUMBER}) (\d+)$", output, re.M)
            if session.returncode != 0 or len(found) != 1:
                tail = " | ".join(output.strip().splitlines()[-3:])
                raise Failure(f"the timing session at {corner.upper()} ended with {session.returncode} "
                              f"and no mean arrival: {tail}")
            mean, count = found[0]
            means[corner] = {"mean": float(mean), "count": int(count)}
    return means


CLOCK_LINES = [
    ("title", re.compile(r"clock tree of (\S+) at (\w+), period (" + NUMBER + r") ps, from .*")),
    ("note", re.compile(r"arrivals in ps, .*")),
    ("header", re.compile(r"insertion delay\s+ps\s+clock pin")),
    ("insertion", re.compile(r"(smallest|largest)\s+(" + NUMBER + r")\s+(\S+)")),
    ("mean", re.compile(r"mean\s+(" + NUMBER + r")\s+of (\d+) flops")),
    ("skew", re.compile(r"skew\s+(" + NUMBER + r")")),
    ("sram_header", re.compile(r"SRAM clock pin\s+arrival\s+before mean")),
    ("sram", re.compile(r"(\S+/clk)\s+(" + NUMBER + r")\s+(" + NUMBER + r")")),
    ("port_header", re.compile(r"port registers\s+ps")),
    ("count", re.compile(r"count\s+(\d+)\s+(\d+) behind inputs, (\d+) before outputs")),
    ("offset", re.compile(r"largest offset\s+([-+]?\d+(?:\.\d+)?)\s+(\S+) \((\w+/?\w*)\)")),
    ("limit", re.compile(r"limit\s+(" + NUMBER + r")\s+.*")),
    ("listed", re.compile(r"each register's offset is listed in \S+")),
    ("verdict", re.compile(r"clock-report: (PASS|FAIL), .*")),
]


def read_clock_report(path):
    found = {"sram": []}
    for number, raw in enumerate(read_lines(path), 1):
        line = raw.strip()
        if not line:
            continue
        for kind, pattern in CLOCK_LINES:
            if match := pattern.fullmatch(line):
                if kind == "sram":
                    found["sram"].append((match.group(1), float(match.group(2)), float(match.group(3))))
                elif kind == "insertion":
                    found[match.group(1)] = float(match.group(2))
                else:
                    found[kind] = match.groups()
                break
        else:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
    for key in ("title", "smallest", "largest", "mean", "skew", "count", "offset", "limit", "verdict"):
        if key not in found:
            raise Failure(f"{path}: no {key} line")
    if not found["sram"]:
        raise Failure(f"{path}: no SRAM clock pins")
    return found


def clock_block(report, liberty_paths, means, clock, transition, run):
    figures = check(report, "clocks").get("figures", {})
    skews = {}
    for item in check(report, "clocks")["items"]:
        if match := re.fullmatch(r"port_skew/func/(\w+)/core_clk", item["name"]):
            found = re.match(rf"({NUMBER}) ns \(at most ({NUMBER})\)", item["text"])
            if not found:
                raise Failure(f"sign-off report: cannot read port skew '{item['text']}'")
            skews[match.group(1)] = float(found.group(1)) * 1000
    rows = [("Corner", "Mean from the pin (ps)", "Mean in sign-off (ps)", "Liberty min (ps)", "Liberty max (ps)",
             "Farthest port register (ps)")]
    for corner in CORNERS:
        key = f"clock_arrival_core_clk_func_{corner.upper()}_ns"
        if key not in figures or corner.upper() not in skews:
            raise Failure(f"sign-off report: no clock arrival or port skew for func at {corner.upper()}")
        paths = liberty_paths[corner]
        rows.append((corner.upper(), f"{means[corner]['mean']:.1f}", f"{figures[key]['value'] * 1000:.1f}",
                     f"{paths['min_clock_tree_path']:.1f}", f"{paths['max_clock_tree_path']:.1f}",
                     f"{skews[corner.upper()]:.1f}"))
    flops = sorted({means[corner]["count"] for corner in CORNERS})
    out = [f"Run {run}, rising edge, arrivals taken midway between the early and the late arrival. The mean from "
           f"the pin is that of the {' or '.join(str(count) for count in flops)} flops' clock pins with "
           f"``core_clk`` driven at a transition of {microns(transition)} ps and no driving cell, from a timing "
           "session on the routed netlist and its parasitics. The mean in sign-off, which the port budgets count "
           "from, also holds the driving cell that the constraints put on the clock input. The Liberty columns are "
           "the min and max clock tree paths of the hand-off views at the same transition. The last column is "
           "sign-off's largest distance of a port register from its mean, in the func mode.", ""]
    out += simple_table(rows)
    corner = clock["title"][1]
    srams = clock["sram"]
    early = [before for _, _, before in srams]
    arrivals = [arrival for _, arrival, _ in srams]
    count, inputs, outputs = clock["count"]
    offset = clock["offset"][0]
    rows = [("Figure at SS", "Value"),
            ("flops in the tree", f"{clock['mean'][1]}"),
            ("smallest insertion delay (ps)", f"{clock['smallest']:.1f}"),
            ("largest insertion delay (ps)", f"{clock['largest']:.1f}"),
            ("mean insertion delay (ps)", f"{float(clock['mean'][0]):.1f}"),
            ("skew (ps)", f"{float(clock['skew'][0]):.1f}"),
            ("SRAM clock arrival (ps)", f"{min(arrivals):.1f} to {max(arrivals):.1f}, {len(srams)} pins"),
            ("SRAM clock ahead of the mean (ps)", f"{min(early):.1f} to {max(early):.1f}"),
            ("port registers", f"{count}, {inputs} behind inputs, {outputs} before outputs"),
            ("largest port register offset (ps)", f"{offset}, limit {float(clock['limit'][0]):.1f}")]
    out += ["", f"The clock report of run {run} gives the tree at {corner} in more detail. It counts like sign-off, "
            "from the input of the driving cell.", ""]
    return out + simple_table(rows)


# scan chains

def scan_block(chains_path, log_path, order, run):
    chains = {}
    for number, raw in enumerate(read_lines(chains_path), 1):
        match = re.fullmatch(r"chain (\d+) length (\d+) invert ([01]): (.*)", raw.strip())
        if not match:
            raise Failure(f"{chains_path}:{number}: cannot read '{raw.strip()[:80]}'")
        chain, length, invert, flops = int(match.group(1)), int(match.group(2)), match.group(3), match.group(4).split()
        if len(flops) != length or chain in chains:
            raise Failure(f"{chains_path}:{number}: chain {chain} lists {len(flops)} flops for length {length}, "
                          "or repeats")
        chains[chain] = (length, invert == "1")
    shifted = {}
    verdict = None
    for number, raw in enumerate(read_lines(log_path), 1):
        line = raw.strip()
        if match := re.fullmatch(r"chain (\d+): length (\d+), (\d+) bits compared, (\d+) wrong, first wrong bit -?\d+",
                                 line):
            shifted[int(match.group(1))] = (int(match.group(2)), int(match.group(4)))
        elif re.fullmatch(r"CHECK FIGURE .*", line):
            continue
        elif match := re.fullmatch(r"CHECK (PASS|FAIL)\b.*", line):
            verdict = match.group(1)
        elif line:
            raise Failure(f"{log_path}:{number}: cannot read '{line}'")
    count = len([name for name in order if name.startswith("scan_in[")])
    if sorted(chains) != list(range(count)):
        raise Failure(f"{chains_path}: chains {sorted(chains)}, the pin order has {count} scan inputs")
    if verdict is None:
        raise Failure(f"{log_path}: no CHECK verdict")
    for chain, (length, _) in chains.items():
        if chain not in shifted or shifted[chain][0] != length:
            raise Failure(f"{log_path}: chain {chain} was not shifted at length {length}")
    rows = [("Chain", "Input", "Output", "Flops", "Output inverted", "Shift simulation")]
    for chain in sorted(chains):
        length, inverted = chains[chain]
        wrong = shifted[chain][1]
        rows.append((str(chain), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", str(length),
                     "yes" if inverted else "no", "returned its pattern" if wrong == 0 else f"{wrong} bits wrong"))
    total = sum(length for length, _ in chains.values())
    lengths = sorted({length for length, _ in chains.values()})
    out = [f"Run {run}, traced through the routed netlist by the scan check, which also shifted a pattern "
           f"through every chain in simulation (verdict {verdict}): {len(chains)} chains of "
           + " or ".join(str(length) for length in lengths) + f" flops, {total} in all.", ""]
    return out + simple_table(rows)


# output

def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def section(name, body):
    return [f".. begin {name}", ""] + body + ["", f".. end {name}", ""]


def main():
    parser = argparse.ArgumentParser(description="Write the integration tables of the built layout.")
    parser.add_argument("--run", required=True, help="name of the run that built the layout, such as full7")
    parser.add_argument("--def", dest="def_path", default=f"build/pnr/final/{TOP}.def")
    parser.add_argument("--lef", default=f"build/pnr/views/{TOP}.lef")
    parser.add_argument("--liberty", default=f"build/pnr/views/{TOP}_{{corner}}.lib")
    parser.add_argument("--sram-lef", default=f"build/kit/{SRAM}.lef")
    parser.add_argument("--pins", default=f"flow/{TOP}.pins")
    parser.add_argument("--config", default=f"signoff/{TOP}.toml")
    parser.add_argument("--report", default=f"build/signoff/{TOP}/report.json")
    parser.add_argument("--clock", default="build/checks/clock.txt")
    parser.add_argument("--chains", default="build/checks/scan/chains.txt")
    parser.add_argument("--scan-log", default="build/checks/scan/sim.log")
    parser.add_argument("--netlist", default=f"build/pnr/final/{TOP}.v")
    parser.add_argument("--spef", default=f"build/pnr/final/{TOP}.spef")
    parser.add_argument("--views-sdc", default=f"constraints/{TOP}_views.sdc")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--sram-lib", default=f"build/kit/{SRAM}.lib")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--sta-timeout", type=int, default=1800)
    parser.add_argument("--transition", type=float, default=40.0, help="clock transition at the pin, ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        order = read_pin_order(args.pins)
        layout = read_def(args.def_path)
        abstract = read_abstract(args.lef)
        pin_rows, die = signal_pins(layout, abstract, order, args.def_path, args.lef, args.pins)
        strap_rows, supply_pins = supply_straps(layout, read_sram_size(args.sram_lef), args.def_path)
        report = read_report(args.report)
        same_layout(args, report)
        liberty_paths = {corner: liberty_clock_paths(args.liberty.format(corner=corner), args.transition)
                         for corner in CORNERS}
        clock = read_clock_report(args.clock)
        means = pin_means(args)

        command = " ".join(shlex.quote(word) for word in ["python3", "scripts/integration_tables.py"] + sys.argv[1:])
        text = [f".. Generated by '{command}' from the build outputs. Do not edit.", ""]
        text += section("pins", pin_block(pin_rows, die, args.run))
        text += section("straps", strap_block(strap_rows, args.run))
        text += section("feed", feed_points(args.config, supply_pins, report, args.run))
        text += section("clock", clock_block(report, liberty_paths, means, clock, args.transition, args.run))
        text += section("scan", scan_block(args.chains, args.scan_log, order, args.run))
    except Failure as error:
        print(f"integration-tables: FAIL, {error}", file=sys.stderr)
        return 1

    Path(args.output).write_text("\n".join(text).rstrip() + "\n")
    print(f"integration-tables: wrote {args.output} for run {args.run}: {len(pin_rows)} signal pins, "
          f"{len(supply_pins)} supplies, {len(CORNERS)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
