#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_settings(paths, flow_dir):
    settings = {}
    for path in paths:
        statement = ""
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            line = line.strip()
            if not statement and (not line or line.startswith("#")):
                continue
            statement = f"{statement} {line}".strip()
            if statement.count("{") != statement.count("}"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)", statement)
            if not match:
                raise Failure(f"{path}:{number}: cannot read '{statement}'")
            settings[match.group(1)] = match.group(2).strip("{}").replace("$flow_dir", str(flow_dir))
            statement = ""
        if statement:
            raise Failure(f"{path}: unclosed brace in '{statement}'")
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise Failure(f"setting {name} is missing")
    value = settings[name]
    if kind is list:
        return value.split()
    if kind is float:
        return float(value)
    if kind is int:
        return int(value)
    return value


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                directions.setdefault(macro, {})
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                directions[macro][pin] = words[1]
            elif macro and pin and words[:1] == ["USE"] and words[1] in SUPPLY_USES:
                directions[macro].pop(pin, None)
                pin = None
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def statements(text, section):
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{section}\b", text, re.M)
    if not start or not end:
        raise Failure(f"DEF has no {section} section")
    body = text[start.end():end.start()]
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip()]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Failure("DEF has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale))
    if not rows:
        raise Failure("DEF has no rows")
    design["rows"] = rows

    components = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        if not match:
            raise Failure(f"cannot read component '{item[:60]}'")
        if not place:
            raise Failure(f"component {match.group(1)} is not placed")
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "x": int(place.group(2)) / scale,
            "y": int(place.group(3)) / scale,
            "orient": place.group(4),
        }
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        match = re.match(r"-\s+(\S+)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not match:
            raise Failure(f"cannot read pin '{item[:60]}'")
        name = unescape(match.group(1))
        if use and use.group(1) in SUPPLY_USES:
            continue
        if not place or not layer:
            raise Failure(f"pin {name} has no place or layer")
        pins[name] = {
            "x": int(place.group(2)) / scale,
            "y": int(place.group(3)) / scale,
            "layer": layer.group(1),
            "low_y": (int(place.group(3)) + min(int(layer.group(3)), int(layer.group(5)))) / scale,
        }
    design["pins"] = pins

    nets = {}
    wire_layers = set()
    for item in statements(text, "NETS"):
        match = re.match(r"-\s+(\S+)", item)
        if not match:
            raise Failure(f"cannot read net '{item[:60]}'")
        nets[unescape(match.group(1))] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
                                          if not re.fullmatch(r"-?\d+|\*", a)]
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    return design


class Checks:
    def __init__(self):
        self.count = 0
        self.failed = []

    def expect(self, condition, message):
        self.count += 1
        if not condition:
            self.failed.append(message)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Failure(f"{name} is not a metal layer")
    return int(match.group(1))


def check_outline(design, settings, sizes, checks):
    die = [float(value) for value in setting(settings, "die_area", list)]
    core = [float(value) for value in setting(settings, "core_area", list)]
    target = setting(settings, "utilization", float)
    synth_area = setting(settings, "synth_area", float)
    checks.expect(all(abs(a - b) < 0.001 for a, b in zip(design["die"], die)),
                  f"die {design['die']} is not the settings' {die}")
    rows = design["rows"]
    ys = sorted({r[1] for r in rows})
    row_height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0.0
    row_box = [min(r[0] for r in rows), ys[0], max(r[2] for r in rows), ys[-1] + row_height]
    width = core[2] - core[0]
    height = core[3] - core[1]
    checks.expect(row_box[0] >= core[0] - 0.001 and row_box[1] >= core[1] - 0.001
                  and row_box[2] <= core[2] + 0.001 and row_box[3] <= core[3] + 0.001,
                  f"rows {row_box} leave the core {core}")
    checks.expect(abs(width / height - 2.0) < 0.01, f"core is {width:.2f} by {height:.2f}, not 2:1")
    checks.expect(width > height, "the long edge of the core is not south")
    utilization = synth_area / (width * height)
    checks.expect(abs(utilization - target) < 0.01,
                  f"synthesized area fills {100 * utilization:.1f}% of the core, not {100 * target:.0f}%")

    area = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            raise Failure(f"no LEF size for {component['master']}")
        w, h = sizes[component["master"]]
        area += w * h
    placed = area / (width * height)
    print(f"outline: core {width:.2f} x {height:.2f} um, synthesized {100 * utilization:.1f}%, placed {100 * placed:.1f}%")
    return core


def check_macros(design, settings, sizes, core, checks):
    master = setting(settings, "macro_master")
    halo_x, halo_y = (float(value) for value in setting(settings, "macro_halo", list))
    min_channel = setting(settings, "min_channel", float)
    stack_gap = setting(settings, "macro_gap", float)
    width, height = sizes[master]
    macros = {name: c for name, c in design["components"].items() if c["master"] == master}
    checks.expect(len(macros) > 0, f"no instance of {master}")
    if not macros:
        return
    for name, macro in macros.items():
        checks.expect(ORIENTATION.get(macro["orient"]) in ("R0", "MY"),
                      f"{name} stands {ORIENTATION.get(macro['orient'], macro['orient'])}, not R0 or MY")

    columns = {}
    for name, macro in macros.items():
        columns.setdefault(round(macro["x"], 3), []).append((name, macro))
    xs = sorted(columns)
    top = core[3]
    for index, x in enumerate(xs):
        stack = sorted(columns[x], key=lambda item: -item[1]["y"])
        orients = {ORIENTATION.get(m["orient"]) for _, m in stack}
        wanted = "R0" if index % 2 else "MY"
        checks.expect(orients == {wanted}, f"column {index} at x {x} stands {sorted(orients)}, not {wanted}")
        checks.expect(len(stack) <= 2, f"column {index} holds {len(stack)} macros")
        upper = stack[0][1]
        checks.expect(0 <= top - (upper["y"] + height) < 0.05, f"column {index} is not flush with the north edge")
        for (_, above), (_, below) in zip(stack, stack[1:]):
            checks.expect(abs(below["y"] + height + stack_gap - above["y"]) < 0.001, f"column {index} is not one stack")
        if index + 1 < len(xs):
            space = xs[index + 1] - (x + width)
            if index % 2 == 0:
                checks.expect(space >= min_channel + 2 * halo_x - 0.001,
                              f"channel after column {index} is {space:.3f} um wide")
            else:
                checks.expect(abs(space) < 0.001, f"columns {index} and {index + 1} do not touch back to back")
    checks.expect(abs(xs[0] - core[0]) < 0.01, "the west column is not flush with the core")
    if len(xs) % 2:
        space = core[2] - (xs[-1] + width)
        checks.expect(space >= min_channel + 2 * halo_x - 0.001, f"the east channel is {space:.3f} um wide")
    else:
        checks.expect(abs(xs[-1] + width - core[2]) < 0.01, "the east column is not flush with the core")
    band_bottom = min(m["y"] for m in macros.values())
    checks.expect(band_bottom >= top - 2 * height - stack_gap - 0.05, "macros lie below the band of two stacked macros")

    # keep-outs
    boxes = [(m["x"] - halo_x, m["y"] - halo_y, m["x"] + width + halo_x, m["y"] + height + halo_y) for m in macros.values()]
    inside = []
    for name, component in design["components"].items():
        if component["master"] == master:
            continue
        w, h = sizes[component["master"]]
        x0, y0 = component["x"], component["y"]
        for box in boxes:
            if x0 < box[2] - 0.001 and x0 + w > box[0] + 0.001 and y0 < box[3] - 0.001 and y0 + h > box[1] + 0.001:
                inside.append(name)
                break
    checks.expect(not inside, f"{len(inside)} cells in macro keep-outs, such as {inside[:3]}")
    print(f"macros: {len(macros)} in {len(xs)} columns, band from y {band_bottom:.3f} to {top:.3f}")


def check_pins(design, settings, order, checks):
    pins = design["pins"]
    die_y0 = design["die"][1]
    checks.expect(sorted(order) == sorted(pins) and len(set(order)) == len(order),
                  "the pin file and the DEF do not list the same ports")
    south = [name for name, pin in pins.items() if abs(pin["low_y"] - die_y0) > 0.001]
    checks.expect(not south, f"{len(south)} pins off the south edge, such as {south[:3]}")
    placed = [name for name in order if name in pins]
    xs = [pins[name]["x"] for name in placed]
    out_of_order = [placed[i + 1] for i in range(len(xs) - 1) if xs[i + 1] <= xs[i]]
    checks.expect(not out_of_order, f"pins out of the pin file's order, such as {out_of_order[:3]}")
    layers = {pin["layer"] for pin in pins.values()}
    checks.expect(layers == {setting(settings, "pin_layer")}, f"pins on layers {sorted(layers)}")
    print(f"pins: {len(pins)} on the south edge on {sorted(layers)}")


def check_layers(design, settings, checks):
    top = 7
    for name in ("signal_layers", "clock_layers"):
        low, high = setting(settings, name).split("-")
        checks.expect(1 <= layer_number(low) <= layer_number(high) <= top, f"{name} {low}-{high} leave M1-M7")
    pins = {pin["layer"] for pin in design["pins"].values()}
    wires = {layer for layer in design["wire_layers"] if re.fullmatch(r"M\d+", layer)}
    high = [layer for layer in pins | wires if layer_number(layer) > top]
    checks.expect(not high, f"signal pins or wires on {sorted(high)}")
    print(f"layers: signals {setting(settings, 'signal_layers')}, clock {setting(settings, 'clock_layers')}")


def check_scan(design, settings, checks):
    chains = setting(settings, "scan_chains", int)
    components = design["components"]
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
            drivers[(inst, pin)] = net
    scan_master = re.compile(r"SDFH")
    repeater = re.compile(r"(BUF|INV|HB)")
    flops = {name for name, c in components.items() if scan_master.match(c["master"]) and not name.startswith("spare_")}
    plain = [name for name, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    checks.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")

    def next_link(net):
        """The scan input or scan output that a net reaches, through repeaters."""
        found = []
        queue = [net]
        visited = set()
        while queue:
            net = queue.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for inst, pin in loads.get(net, []):
                if inst == "PIN" and pin.startswith("scan_out["):
                    found.append(("out", pin))
                elif inst in flops and pin == "SI":
                    found.append(("flop", inst))
                elif inst != "PIN" and pin == "A" and repeater.match(components[inst]["master"]):
                    queue.append(drivers.get((inst, "Y")))
        return found[0] if len(found) == 1 else (None, found)

    chained = set()
    lengths = []
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = next((n for n, c in loads.items() if ("PIN", port) in c), None)
        length = 0
        end = None
        while net is not None and length <= len(flops):
            kind, item = next_link(net)
            if kind == "flop" and item not in chained:
                chained.add(item)
                length += 1
                net = drivers.get((item, "QN"))
            else:
                end = item if isinstance(item, str) else ("a fork" if item else "a dead end")
                break
        checks.expect(end == f"scan_out[{chain}]", f"chain {chain} from {port} ends at {end} after {length} flops")
        lengths.append(length)
    missing = len(flops) - len(chained)
    checks.expect(missing == 0, f"{missing} scan flops are in no chain")
    checks.expect(lengths and max(lengths) - min(lengths) <= 1, f"chains are uneven: {min(lengths)} to {max(lengths)} flops")
    print(f"scan: {len(flops)} flops in {len(lengths)} chains of {min(lengths)} to {max(lengths)}, spare flops left out")


def check_spares(design, settings, sizes, directions, checks):
    components = design["components"]
    kinds = (setting(settings, "spare_cells", list) + [setting(settings, "spare_flop"), setting(settings, "spare_clock_gate"),
             setting(settings, "spare_tie_low"), setting(settings, "spare_tie_high")])
    per_group = {master: kinds.count(master) for master in kinds}
    groups = {}
    for name, component in components.items():
        match = re.match(r"(spare_g\d+)_", name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    checks.expect(groups, "no spare cells")
    for group, names in sorted(groups.items()):
        held = [components[name]["master"] for name in names]
        counts = {master: held.count(master) for master in held}
        checks.expect(counts == per_group, f"{group} holds {sorted(counts.items())}, not one group's cells")

    # inputs tied low in their own group, outputs open, the flop clocked by its group's gate
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst.startswith("spare_g"):
                pins_of.setdefault(inst, {})[pin] = net
    clock_master = setting(settings, "spare_clock_gate")
    flop_master = setting(settings, "spare_flop")
    tie_low = setting(settings, "spare_tie_low")
    wrong = []
    for group, names in groups.items():
        low = f"{group}_low"
        clock = f"{group}_clock"
        for name in names:
            master = components[name]["master"]
            if master not in directions:
                raise Failure(f"no LEF pins for {master}")
            pins = pins_of.get(name, {})
            for pin, direction in directions[master].items():
                net = pins.get(pin)
                if master == tie_low and direction == "OUTPUT":
                    good = net == low
                elif master == clock_master and pin == "GCLK" or master == flop_master and pin == "CLK":
                    good = net == clock
                elif direction == "OUTPUT":
                    good = net is None
                else:
                    good = net == low
                if not good:
                    wrong.append(f"{name}/{pin} on {net}")
        members = {inst for inst, _ in design["nets"].get(low, [])}
        checks.expect(members <= set(names), f"{low} reaches cells outside {group}")
    checks.expect(not wrong, f"{len(wrong)} spare pins are not tied or open as planned, such as {wrong[:3]}")

    # every control register within the distance of a spare of each kind
    distance = setting(settings, "spare_distance", float)
    patterns = setting(settings, "spare_control", list)

    def centre(name):
        component = components[name]
        width, height = sizes[component["master"]]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return component["x"] + width / 2, component["y"] + height / 2

    spares = {}
    for group, names in groups.items():
        for name in names:
            spares.setdefault(components[name]["master"], []).append(centre(name))
    registers = [name for name, component in components.items()
                 if scan_flop(component["master"]) and not name.startswith("spare_")
                 and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    checks.expect(registers, "no control register matches the spare settings")
    worst = {}
    for name in registers:
        x, y = centre(name)
        for master in per_group:
            reach = min((abs(x - sx) + abs(y - sy) for sx, sy in spares.get(master, [])), default=float("inf"))
            if reach > worst.get(master, (-1.0, ""))[0]:
                worst[master] = (reach, name)
    for master, (reach, name) in sorted(worst.items()):
        checks.expect(reach <= distance, f"{name} lies {reach:.1f} um from the nearest spare {master} (limit {distance:g})")
    farthest = max(worst.values())
    print(f"spares: {len(groups)} groups of {sum(len(names) for names in groups.values())} cells; "
          f"{len(registers)} control registers, the farthest {farthest[0]:.1f} um from a spare of some kind "
          f"({farthest[1]}), limit {distance:g} um")


def scan_flop(master):
    return re.match(r"SDFH", master) is not None


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--flow", required=True, help="folder of the flow scripts")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the cell sizes")
    args = parser.parse_args()

    checks = Checks()
    try:
        flow = Path(args.flow)
        settings = read_settings(sorted((flow / "settings").glob("*.tcl")), flow)
        order = [line.split("#")[0].strip() for line in Path(setting(settings, "pin_file")).read_text().splitlines()]
        order = [name for name in order if name]
        sizes = read_sizes(args.lef)
        directions = read_directions(args.lef)
        design = read_def(args.def_file)
        core = check_outline(design, settings, sizes, checks)
        check_macros(design, settings, sizes, core, checks)
        check_pins(design, settings, order, checks)
        check_layers(design, settings, checks)
        check_scan(design, settings, checks)
        check_spares(design, settings, sizes, directions, checks)
    except (Failure, OSError, ValueError, KeyError) as error:
        checks.expect(False, f"cannot check: {error}")
    for message in checks.failed:
        print(f"FAIL {message}")
    print(f"{checks.count - len(checks.failed)} passed, {len(checks.failed)} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
