#!/usr/bin/env python3
"""Metal-only ECO: the logic that a changed RTL needs beyond a routed base netlist, and its place on spares.

Changed logic is found by simulating both netlists on the same random values and keeping the new gates whose
values no base net carries, or carries inverted. That is a search, not a proof: sign-off's equivalence check of
the finished netlist is the proof.
"""
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from netlist import CONSTANT, CheckError, read_liberty, read_netlist  # noqa: E402

WIDTH = 2048
MASK = (1 << WIDTH) - 1
SPARE = re.compile(r"^(spare_g\d+)_(\w+)$")


def random_word(key, seed):
    data = b""
    counter = 0
    while len(data) * 8 < WIDTH:
        data += hashlib.blake2b(f"{seed}:{key}:{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(data, "little") & MASK


def register_key(name):
    return name.split("$")[0]


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[A-Za-z0-9_~&|() ]+", expression):
        raise CheckError(f"cannot read the Liberty function '{text}'")
    return compile(expression, text, "eval")


class Design:
    """A flat netlist with the value of every data net over WIDTH random cycles."""

    def __init__(self, path, top, cells, macros, holds, seed):
        self.netlist = read_netlist(path, top)
        self.cells = cells
        self.macros = macros
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.gates = {}
        self.by_name = {}
        for bit, direction in self.netlist.port_bits.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
        for instance in self.netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                raise CheckError(f"{path}: no Liberty model of {instance.cell}")
            self.by_name[instance.name] = instance
            for pin, net in instance.pins.items():
                if net == CONSTANT:
                    raise CheckError(f"{path}: {instance.name}/{pin} is tied to a literal constant")
                if cell.direction(pin) == "output":
                    if net in self.driver:
                        raise CheckError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
            if cell.sequential and instance.cell not in macros:
                key = register_key(instance.name)
                if key in self.registers:
                    raise CheckError(f"{path}: two registers are named {key}")
                self.registers[key] = instance
            if cell.clock_gate:
                self.gates[instance.name] = instance
        for left, right in self.netlist.aliases:
            if right == CONSTANT:
                raise CheckError(f"{path}: {left} is assigned a literal constant")
            self.driver[left] = ("alias", right)
        self.holds = holds
        self.seed = seed
        self.values = {}
        self.functions = {}

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            text = cell.functions.get(pin)
            if text is None:
                raise CheckError(f"{cell.name}/{pin} has no function")
            self.functions[key] = python_function(text)
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise CheckError(f"net {current} has no driver")
            if driver[0] == "port":
                name = driver[1]
                if name in self.holds:
                    self.values[current] = MASK if self.holds[name] else 0
                else:
                    self.values[current] = random_word(f"port:{name}", self.seed)
                stack.pop()
                continue
            if driver[0] == "alias":
                if driver[1] in self.values:
                    self.values[current] = self.values[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            instance, pin = driver
            cell = self.cells[instance.cell]
            if instance.cell in self.macros:
                self.values[current] = random_word(f"macro:{instance.name}/{pin}", self.seed)
                stack.pop()
                continue
            if cell.clock_gate:
                raise CheckError(f"the clock of gate {instance.name} reaches data at net {current}")
            if cell.sequential:
                state = random_word(f"register:{register_key(instance.name)}", self.seed)
                function = cell.functions.get(pin, "")
                self.values[current] = (~state & MASK) if "N" in function else state
                stack.pop()
                continue
            missing = [instance.pins[p] for p in cell.inputs() if p in instance.pins and instance.pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[instance.pins[p]] for p in cell.inputs() if p in instance.pins}
            unconnected = [p for p in cell.inputs() if p not in instance.pins]
            if unconnected:
                raise CheckError(f"{instance.name} has open inputs {unconnected}")
            self.values[current] = eval(self.function(cell, pin), {}, inputs) & MASK
            stack.pop()
        return self.values[net]

    def points(self):
        """Compare points: register data, clock gate enables, SRAM inputs and output ports, by name."""
        found = {}
        for key, instance in self.registers.items():
            if instance.name.startswith("spare_g"):
                continue
            found[f"register {key}"] = (instance, "D")
        for name, instance in self.gates.items():
            if name.startswith("spare_g"):
                continue
            cell = self.cells[instance.cell]
            for pin in sorted(cell.enable_pins):
                found[f"gate {name}/{pin}"] = (instance, pin)
        for instance in self.netlist.instances:
            if instance.cell in self.macros:
                cell = self.cells[instance.cell]
                for pin, net in instance.pins.items():
                    if cell.direction(pin) == "input" and not cell.clock_pins & {pin, pin.split("[")[0]}:
                        found[f"macro {instance.name}/{pin}"] = (instance, pin)
        for bit, direction in self.netlist.port_bits.items():
            if direction == "output" and not bit.startswith("scan_out"):
                found[f"output {bit}"] = ("port", bit)
        return found

    def point_net(self, point):
        owner, pin = point
        if owner == "port":
            return pin
        return owner.pins.get(pin)


def find(args):
    cells = read_liberty(args.lib)
    macros = set(args.macro)
    holds = {}
    for item in args.hold:
        name, value = item.split("=")
        holds[name] = int(value)
    base = Design(args.base, args.top, cells, macros, holds, args.seed)
    new = Design(args.new, args.top, cells, macros, holds, args.seed)

    base_points = base.points()
    new_points = new.points()
    unmatched = sorted(set(new_points) - set(base_points))
    new_registers = sorted(key for key in new.registers if key not in base.registers)
    new_gates = [name for name in unmatched if name.startswith("gate ")]
    if new_gates:
        raise CheckError(f"the change needs clock gates that the base lacks: {new_gates[:3]}")
    others = [name for name in unmatched if not name.startswith("register ")]
    if others:
        raise CheckError(f"compare points of the new netlist missing in the base: {others[:3]}")
    removed = sorted(key for key in base.registers if key not in new.registers and not key.startswith("spare_g"))

    changed = []
    for name, point in sorted(new_points.items()):
        net = new.point_net(point)
        if net is None:
            raise CheckError(f"{name} is open in the new netlist")
        if name.startswith("register ") and register_key(point[0].name) in new_registers:
            changed.append(name)
            continue
        base_net = base.point_net(base_points[name])
        if base_net is None:
            raise CheckError(f"{name} is open in the base netlist")
        if new.value(net) != base.value(base_net):
            changed.append(name)
    if not changed:
        raise CheckError("the new netlist changes no compare point of the base")

    # base nets by value, data nets only, spare ties last
    by_value = {}
    for net in sorted(base.values, key=lambda n: (n.startswith("spare_g"), n)):
        by_value.setdefault(base.values[net], net)

    inputs = {}
    inverted = {}
    gates = []
    gate_names = set()
    internal = {}

    def resolve(net):
        """The patch's name for a net of the new netlist."""
        if net in internal:
            return internal[net]
        driver = new.driver.get(net)
        if driver and driver[0] not in ("port", "alias"):
            instance = driver[0]
            if new.cells[instance.cell].sequential and register_key(instance.name) in new_registers:
                name = f"register_{len(inputs)}"
                inputs[name] = {"kind": "new_register", "register": register_key(instance.name), "pin": driver[1]}
                internal[net] = name
                return name
        value = new.value(net)
        if value in by_value:
            name = f"base_{len(inputs)}"
            inputs[name] = {"kind": "base", "net": by_value[value]}
        elif (~value & MASK) in by_value:
            source = f"base_{len(inputs)}"
            inputs[source] = {"kind": "base", "net": by_value[~value & MASK]}
            name = f"inverted_{len(inverted)}"
            inverted[name] = source
        else:
            if driver is None or driver[0] == "port":
                raise CheckError(f"net {net} of the new netlist has a value that no base net carries")
            if driver[0] == "alias":
                name = resolve(driver[1])
                internal[net] = name
                return name
            instance, pin = driver
            cell = new.cells[instance.cell]
            if cell.sequential or cell.clock_gate or instance.cell in macros:
                raise CheckError(f"{instance.name} feeds the change but is no new register")
            name = f"patch_{len(internal)}"
            internal[net] = name
            connections = {p: resolve(instance.pins[p]) for p in cell.inputs()}
            gates.append({"instance": instance.name, "cell": instance.cell, "output": name,
                          "function": cell.functions[pin], "inputs": connections})
            gate_names.add(instance.name)
            return name
        internal[net] = name
        return name

    outputs = {}
    for index, name in enumerate(changed):
        point = new_points[name]
        net = new.point_net(point)
        outputs[f"out_{index}"] = {"point": name, "net": resolve(net)}
    registers = {}
    for key in new_registers:
        instance = new.registers[key]
        cell = cells[instance.cell]
        source = instance.pins.get(sorted(cell.clock_pins)[0])
        gate = None
        while True:
            driver = new.driver.get(source)
            if driver is None or driver[0] == "port":
                break
            if driver[0] == "alias":
                source = driver[1]
                continue
            driver_cell = new.cells[driver[0].cell]
            if driver_cell.clock_gate:
                gate = driver[0].name
                if gate not in base.gates:
                    raise CheckError(f"new register {key} is clocked by gate {gate}, which the base lacks")
                break
            if driver_cell.unary() != "buffer":
                raise CheckError(f"new register {key} is clocked through {driver[0].name}, which is no clock gate")
            source = driver[0].pins[driver_cell.inputs()[0]]
        if gate is None and source != "core_clk":
            raise CheckError(f"new register {key} is clocked from {source}")
        registers[key] = {"cell": instance.cell, "gate": gate}

    # the base pins that the changed points move, and the base nets that feed the patch, for its timing
    points = []
    for name, source in inputs.items():
        if source["kind"] == "base":
            points.append(f"input {name} {source['net']}")
        else:
            points.append(f"input {name} -")
    for name, output in outputs.items():
        kind, _, rest = output["point"].partition(" ")
        if kind == "register" and rest in registers:
            output["sink"] = None
        elif kind == "register":
            output["sink"] = [base.registers[rest].name, "D"]
        elif kind in ("gate", "macro"):
            output["sink"] = rest.rsplit("/", 1)
        else:
            driver = base.driver.get(rest)
            if not driver or driver[0] in ("port", "alias") or not cells[driver[0].cell].unary():
                raise CheckError(f"output {rest} has no port buffer to rewire")
            output["sink"] = [driver[0].name, cells[driver[0].cell].inputs()[0]]
        points.append(f"output {name} " + (" ".join(output["sink"]) if output["sink"] else "-"))

    # patch module for synthesis
    lines = ["// patch logic written by scripts/eco_patch.py find", "module eco_patch ("]
    ports = [f"  input  logic {name}" for name in inputs] + [f"  output logic {name}" for name in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    for gate in gates:
        lines.append(f"  logic {gate['output']};")
    for name in inverted:
        lines.append(f"  logic {name};")
    for name, source in inverted.items():
        lines.append(f"  assign {name} = ~{source};")
    for gate in gates:
        expression = gate["function"]
        for pin, signal in sorted(gate["inputs"].items(), key=lambda item: -len(item[0])):
            expression = re.sub(rf"\b{pin}\b", signal, expression)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        lines.append(f"  assign {gate['output']} = {expression};")
    for name, output in outputs.items():
        lines.append(f"  assign {name} = {output['net']};")
    lines.append("endmodule")
    out = Path(args.output)
    out.mkdir(parents=True, exist_ok=True)
    (out / "eco_patch.sv").write_text("\n".join(lines) + "\n")
    record = {"changed": changed, "inputs": inputs, "outputs": outputs, "new_registers": registers,
              "removed_registers": removed, "new_gates": len(gates), "inverted": len(inverted)}
    (out / "patch.json").write_text(json.dumps(record, indent=1) + "\n")
    (out / "points.txt").write_text("".join(f"{line}\n" for line in points))
    print(f"eco find: {len(changed)} changed points, {len(gates)} gates of the new netlist and {len(inverted)} "
          f"inversions behind them, {len(inputs)} patch inputs, {len(registers)} new registers, "
          f"{len(removed)} base registers left without use")
    for name in changed:
        print(f"eco find: changed {name}")
    return 0


def read_components(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise CheckError(f"{path} has no COMPONENTS section")
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start.end():end.start()], re.M):
        name, master, x, y = match.groups()
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    if not places:
        raise CheckError(f"{path}: no placed components")
    return places


def tcl_word(name):
    return "{" + name + "}"


def map_patch(args):
    cells = read_liberty(args.lib)
    record = json.loads(Path(args.patch).read_text())
    mapped = read_netlist(args.mapped, "eco_patch")
    base = read_netlist(args.base, args.top)
    places = read_components(args.defn)
    base_by_name = {instance.name: instance for instance in base.instances}
    base_driver = {}
    for instance in base.instances:
        cell = cells.get(instance.cell)
        for pin, net in instance.pins.items():
            if cell is not None and cell.direction(pin) == "output":
                base_driver[net] = instance.name

    # free spares by master, with their groups
    spares = {}
    groups = {}
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match:
            spares.setdefault(master, []).append((name, x, y))
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    if not spares:
        raise CheckError(f"{args.defn} holds no spare cells")
    used = set()

    def take(master, anchor):
        free = [s for s in spares.get(master, []) if s[0] not in used]
        if not free:
            raise CheckError(f"no free spare {master}")
        best = min(free, key=lambda s: abs(s[1] - anchor[0]) + abs(s[2] - anchor[1]))
        used.add(best[0])
        return best

    def place_of(instance):
        if instance not in places:
            raise CheckError(f"{instance} has no place in the base layout")
        return places[instance][1:]

    def mean(points):
        points = [p for p in points if p is not None]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # what each patch port joins in the base
    new_registers = record["new_registers"]
    anchors = {}
    for name, source in record["inputs"].items():
        if source["kind"] == "base":
            driver = base_driver.get(source["net"])
            anchors[name] = place_of(driver) if driver else None
    sinks = {}
    for name, output in record["outputs"].items():
        kind, _, rest = output["point"].partition(" ")
        if output["sink"] is None:
            sinks[name] = ("new_register", rest, "D")
            continue
        sinks[name] = ("instance", *output["sink"])
        anchors[name] = place_of(sinks[name][1])

    # new registers take spare flops near their loads and sources
    flop_master = None
    flops = {}
    for key in sorted(new_registers):
        near = [anchors.get(name) for name in record["inputs"] if name in anchors]
        near += [anchors.get(name) for name in record["outputs"] if name in anchors]
        anchor = mean(near)
        flop_master = next(iter(m for m in spares if m.startswith("SDF")), None)
        if flop_master is None or anchor is None:
            raise CheckError("no spare flop or no anchor for a new register")
        flop = take(flop_master, anchor)
        flops[key] = flop[0]
        for name, source in record["inputs"].items():
            if source["kind"] == "new_register" and source["register"] == key:
                anchors[name] = flop[1:]
        for name, sink in sinks.items():
            if sink[0] == "new_register" and sink[1] == key:
                anchors[name] = flop[1:]

    # cells of the mapped patch, placed by the anchors of what they join
    mapped_loads = {}
    mapped_driver = {}
    constants = {}
    for instance in mapped.instances:
        cell = cells.get(instance.cell)
        if cell is None:
            raise CheckError(f"the mapped patch uses {instance.cell}, which has no Liberty model")
        if cell.constant() is None and instance.cell not in spares:
            raise CheckError(f"the mapped patch uses {instance.cell}, which no spare provides")
        for pin, net in instance.pins.items():
            if net == CONSTANT:
                raise CheckError(f"the mapped patch ties {instance.name}/{pin} to a literal constant")
            if cell.direction(pin) == "output":
                mapped_driver[net] = instance.name
                if cell.constant() is not None:
                    constants[net] = cell.constant()
            else:
                mapped_loads.setdefault(net, []).append(instance.name)
    aliases = dict(mapped.aliases)

    def final_net(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        if net == CONSTANT:
            raise CheckError("the mapped patch assigns a literal constant")
        return net

    position = {}
    for _ in range(4):
        for instance in mapped.instances:
            nets = [final_net(net) for net in instance.pins.values()]
            near = [anchors.get(net) for net in nets]
            near += [position.get(mapped_driver.get(net)) for net in nets]
            near += [position.get(load) for net in nets for load in mapped_loads.get(net, [])]
            found = mean(near)
            if found:
                position[instance.name] = found
    fallback = mean(list(anchors.values()))
    assignment = {}
    for instance in mapped.instances:
        if cells[instance.cell].constant() is None:
            assignment[instance.name] = take(instance.cell, position.get(instance.name, fallback))[0]

    # base nets keep their names, the patch's own nets are new
    def net_name(net):
        net = final_net(net)
        source = record["inputs"].get(net)
        if source and source["kind"] == "base":
            return source["net"]
        if source:
            return f"{args.prefix}_{flops[source['register']]}_qn"
        return f"{args.prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"

    edits = []

    def connect(instance, pin, net):
        edits.append((instance, pin, net))

    def high(group):
        net = f"{args.prefix}_{group}_high"
        connect(groups[group]["tie_high"], "H", net)
        return net

    # spare cells of the patch; an input tied low stays on its group's tie net
    for instance in mapped.instances:
        if instance.name not in assignment:
            continue
        spare = assignment[instance.name]
        group = SPARE.match(spare).group(1)
        for pin, net in sorted(instance.pins.items()):
            net = final_net(net)
            if constants.get(net) == 0:
                continue
            connect(spare, pin, high(group) if constants.get(net) == 1 else net_name(net))

    # A new register behind a clock gate joins the nearest net below that gate in the base. An ungated one is
    # clocked through its spare group's gate, whose clock joins the nearest leaf that no gate lies above and
    # whose enable goes high.
    def clock_source(net):
        while net in base_driver:
            driver = base_by_name[base_driver[net]]
            driver_cell = cells[driver.cell]
            if driver_cell.clock_gate:
                return driver.name
            if not driver_cell.unary():
                return None
            net = driver.pins[driver_cell.inputs()[0]]
        return "core_clk" if net == "core_clk" else None

    clock_nets = {}
    for instance in base.instances:
        cell = cells.get(instance.cell)
        if cell and cell.sequential and not instance.name.startswith("spare_g") and cell.clock_pins:
            net = instance.pins.get(sorted(cell.clock_pins)[0])
            if net is not None and net not in clock_nets and net in base_driver:
                clock_nets[net] = (clock_source(net), places[base_driver[net]][1:])

    def nearest_clock(source, x, y):
        found = {net: place for net, (owner, place) in clock_nets.items() if owner == source}
        if not found:
            raise CheckError(f"no clock net below {source} in the base")
        return min(found, key=lambda net: abs(found[net][0] - x) + abs(found[net][1] - y))

    for key, flop in sorted(flops.items()):
        group = SPARE.match(flop).group(1)
        x, y = places[flop][1:]
        gate = new_registers[key]["gate"]
        if gate:
            connect(flop, "CLK", nearest_clock(gate, x, y))
        else:
            clock_gate = groups[group]["clock_gate"]
            connect(clock_gate, "CLK", nearest_clock("core_clk", *places[clock_gate][1:]))
            connect(clock_gate, "ENA", high(group))
        connect(flop, "QN", f"{args.prefix}_{flop}_qn")

    # A taken flop joins the chain link that its detour lengthens least. The link from one chain flop's QN to
    # the next one's SI is cut there and rejoined through the spare's SI and QN, so the chain gains one flop
    # and one inversion, and the spare's SE leaves its tie for the shift enable net of the next flop.
    links = []
    for instance in base.instances:
        cell = cells.get(instance.cell)
        if SPARE.match(instance.name) or cell is None or not cell.sequential or "SI" not in cell.pins:
            continue
        net = instance.pins.get("SI")
        source = base_by_name.get(base_driver.get(net))
        if source is None or SPARE.match(source.name) or source.pins.get("QN") != net:
            continue
        if "SI" not in cells[source.cell].pins:
            continue
        enable = instance.pins.get("SE")
        if enable in (None, CONSTANT):
            raise CheckError(f"chain flop {instance.name} has no shift enable net")
        links.append((source.name, instance.name, net, enable))
    if flops and not links:
        raise CheckError("the base netlist has no link from one chain flop to the next")

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    scan_links = {}
    for key, flop in sorted(flops.items()):
        spot = places[flop][1:]

        def detour(link):
            before, after = place_of(link[0]), place_of(link[1])
            return distance(before, spot) + distance(spot, after) - distance(before, after)

        link = min(links, key=lambda item: (detour(item), item[1]))
        links.remove(link)
        before, after, net, enable = link
        connect(after, "SI", f"{args.prefix}_{flop}_qn")
        connect(flop, "SI", net)
        connect(flop, "SE", enable)
        scan_links[flop] = {"register": key, "from": before, "to": after, "link": net, "enable": enable,
                      "detour_um": round(detour(link), 2)}

    # changed points move to the patch's outputs
    for name, sink in sorted(sinks.items()):
        net = final_net(name)
        if constants.get(net) is not None:
            raise CheckError(f"{record['outputs'][name]['point']} becomes a constant, which needs a tie cell")
        if sink[0] == "new_register":
            connect(flops[sink[1]], "D", net_name(name))
        else:
            connect(sink[1], sink[2], net_name(name))

    # hold: spare buffers in front of the pins that missed it when the edit was first routed
    buffers = []
    if args.delays:
        missing = {}
        for line in Path(args.delays).read_text().splitlines():
            pin, deficit = line.split()
            instance, _, pin_name = pin.replace("\\", "").rpartition("/")
            missing[(instance, pin_name)] = float(deficit)
        # A buffer at a patch input fed by a base net also delays what the patch drives from it. Each scan
        # link is a path of its own and gets its own buffers.
        base_nets = {source["net"] for source in record["inputs"].values() if source["kind"] == "base"}
        scan_pins = {(flop, "SI") for flop in scan_links} | {(link["to"], "SI") for link in scan_links.values()}
        entries = {key for key in missing if key not in scan_pins
                   and any(e[:2] == key and e[2] in base_nets for e in edits)}
        others = {key for key in missing if key not in scan_pins}
        chosen = (entries or others) | (set(missing) & scan_pins)
        buffer_master = next((m for m in spares if m.startswith("BUF")), None)
        if buffer_master is None:
            raise CheckError("no spare buffer for the hold repair")
        for key in sorted(chosen):
            at = next((i for i, e in enumerate(edits) if e[:2] == key), None)
            if at is None:
                raise CheckError(f"{key[0]}/{key[1]} misses hold but is no pin of the edit")
            instance, pin, net = edits[at]
            anchor = places[instance][1:] if instance in places else fallback
            stages = max(1, -int(-missing[key] // args.stage_delay))
            for stage in range(stages):
                spare = take(buffer_master, anchor)
                buffers.append(spare[0])
                output = f"{args.prefix}_{spare[0]}_y"
                edits.append((spare[0], "A", net))
                edits.append((spare[0], "Y", output))
                net = output
            edits[at] = (instance, pin, net)

    lines = ["# metal-only edit written by scripts/eco_patch.py map", ""]
    lines += [f"eco_connect {tcl_word(i)} {p} {tcl_word(n)}" for i, p, n in edits]
    Path(args.output).write_text("\n".join(lines) + "\n")
    spare_list = sorted(set(assignment.values()) | set(flops.values()) | set(buffers))
    report = {"spares": spare_list, "cells": {assignment[k]: mapped_by_cell(mapped, k) for k in assignment},
              "flops": flops, "hold_buffers": buffers, "scan": scan_links}
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    Path(args.pairs).write_text("".join(f"{key} {flop}\n" for key, flop in sorted(flops.items())))
    print(f"eco map: {len(assignment)} spare gates, {len(flops)} spare flops and {len(buffers)} spare hold buffers: "
          f"{' '.join(spare_list)}")
    for flop, link in sorted(scan_links.items()):
        print(f"eco map: {flop} joins the chain between {link['from']} and {link['to']} "
              f"({link['detour_um']} um of detour), shift enable {link['enable']}")
    return 0


def mapped_by_cell(mapped, name):
    return next(instance.cell for instance in mapped.instances if instance.name == name)


def delays(args):
    """Moved pins whose hold slack at FF lies under the margin, with the shortfall in ps."""
    lines = []
    rows = Path(args.pins).read_text().splitlines()
    if not rows:
        raise CheckError(f"{args.pins} is empty")
    # tied pins and shift enables are constant in both modes, so they have no path
    tied = set()
    for row in Path(args.edit).read_text().splitlines():
        match = re.fullmatch(r"eco_connect \{(\S+)\} (\S+) \{(\S+)\}", row)
        if match and (match.group(3).endswith("_high") or match.group(2) == "SE"):
            tied.add(f"{match.group(1)}/{match.group(2)}")
    for row in rows:
        match = re.fullmatch(r"(\S+) setup (\S+) hold (\S+)", row)
        if not match:
            raise CheckError(f"{args.pins}: cannot read '{row}'")
        pin, _, hold = match.groups()
        if hold.upper() in ("INF", "-INF"):
            if pin.replace("\\", "") in tied:
                continue
            raise CheckError(f"{pin} has no hold path after the edit")
        if float(hold) < args.margin:
            lines.append(f"{pin} {args.margin - float(hold):.1f}")
    Path(args.output).write_text("".join(f"{line}\n" for line in lines))
    print(f"eco delays: {len(lines)} of {len(rows)} moved pins under {args.margin:g} ps of hold slack")
    return 0


def expect(args):
    """The figures of a run against those that its case expects."""
    wanted = {}
    for line in Path(args.case).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            key, value = line.split()
            wanted[key] = value
    if not wanted:
        raise CheckError(f"{args.case} expects nothing")
    patch = json.loads((Path(args.patch) / "patch.json").read_text())
    spares = json.loads((Path(args.patch) / "spares.json").read_text())
    report = json.loads(Path(args.signoff).read_text())
    figures = dict(report.get("figures", {}))
    for check in report.get("checks", {}).values():
        for key, value in check.get("figures", {}).items():
            figures.setdefault(key, value["value"] if isinstance(value, dict) else value)
    figures["verdict"] = report.get("verdict")
    checks = report.get("checks", {})
    if not checks:
        raise CheckError(f"{args.signoff} holds no checks")
    figures["checks_failed"] = sum(1 for check in checks.values() if check.get("status") == "fail")
    figures["changed_points"] = len(patch["changed"])
    figures["new_registers"] = len(patch["new_registers"])
    figures["spare_gates"] = len(spares["cells"])
    figures["spare_flops"] = len(spares["flops"])
    figures["hold_buffers"] = len(spares["hold_buffers"])
    failed = []
    for key, value in sorted(wanted.items()):
        if key not in figures:
            failed.append(f"{key} is not among the figures")
            continue
        found = figures[key]
        if value.startswith("<="):
            good = float(found) <= float(value[2:])
        else:
            good = str(found) == value
        print(f"eco expect: {key} {found} (expected {value}){'' if good else ' MISS'}")
        if not good:
            failed.append(f"{key} is {found}, not {value}")
    if failed:
        raise CheckError("; ".join(failed))
    print(f"eco expect: {len(wanted)} figures as expected")
    return 0


def read_lengths(path):
    chains = {}
    for row in Path(path).read_text().splitlines():
        match = re.fullmatch(r"chain (\d+) length (\d+) inversions (\d+) invert ([01]) spares (\S+)", row)
        if not match:
            raise CheckError(f"{path}: cannot read '{row}'")
        spares = [] if match.group(5) == "-" else match.group(5).split(",")
        chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), spares)
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def scan(args):
    """The chains of the ECO against those of the base: each taken spare flop lengthens its chain by one flop
    and one inversion, between the two flops of the link that it took, and no other chain changes."""
    base = read_lengths(args.base)
    eco = read_lengths(args.eco)
    links = json.loads(Path(args.spares).read_text())["scan"]
    if sorted(base) != sorted(eco):
        raise CheckError(f"the base has chains {sorted(base)} and the ECO {sorted(eco)}")
    orders = {}
    for row in Path(args.chains).read_text().splitlines():
        head, _, flops = row.partition(": ")
        orders[int(head.split()[1])] = flops.split()
    placed = {}
    for chain, (length, inversions, spares) in sorted(eco.items()):
        for flop in spares:
            placed[flop] = chain
        added = len(spares)
        if (length, inversions) != (base[chain][0] + added, base[chain][1] + added):
            raise CheckError(f"chain {chain} has {length} flops and {inversions} inversions, the base "
                             f"{base[chain][0]} and {base[chain][1]}, with {added} spare flops added")
    if sorted(placed) != sorted(links):
        raise CheckError(f"spare flops on chains {sorted(placed)}, taken {sorted(links)}")
    lines = [f"# scan chains of the ECO, written by scripts/eco_patch.py scan from {args.eco}", ""]
    for flop, link in sorted(links.items()):
        order = orders[placed[flop]]
        at = order.index(flop)
        if order[at - 1:at + 2] != [link["from"], flop, link["to"]]:
            raise CheckError(f"{flop} does not lie between {link['from']} and {link['to']} "
                             f"on chain {placed[flop]}")
        lines.append(f"{flop} ({link['register']}) is flop {at + 1} of chain {placed[flop]}, between {link['from']} "
                     f"and {link['to']}")
    lines.append("")
    lines.append("chain  flops  inversions  output inverted  base flops  base inversions  spare flops")
    for chain, (length, inversions, spares) in sorted(eco.items()):
        lines.append(f"{chain:<5}  {length:<5}  {inversions:<10}  {'yes' if inversions % 2 else 'no':<15}  "
                     f"{base[chain][0]:<10}  {base[chain][1]:<15}  {' '.join(spares) or '-'}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    changed = sorted(set(placed.values()))
    print(f"eco scan: {len(links)} spare flops on chains {' '.join(map(str, changed)) or '-'}, "
          f"{len(eco) - len(changed)} chains as in the base")
    for chain in changed:
        length, inversions, _ = eco[chain]
        print(f"eco scan: chain {chain} {base[chain][0]} -> {length} flops, output inverted "
              f"{'yes' if base[chain][1] % 2 else 'no'} -> {'yes' if inversions % 2 else 'no'}")
    return 0


def windows(args):
    """The deck's windows that the wires of the rerouted nets cross, in the lattice of drc_windows.py."""
    import drc_windows
    wanted = set(Path(args.nets).read_text().split())
    if not wanted:
        raise CheckError(f"{args.nets} names no net")
    text = Path(args.defn).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = drc_windows.read_die(args.defn)
    grid = drc_windows.lattice(die)
    columns, rows, pitch_x, pitch_y = grid
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    found = set()
    routed = set()
    for item in re.split(r";\s*\n", text[start.end():end.start()]):
        match = re.match(r"\s*-\s+(\S+)", item)
        if not match or match.group(1).replace("\\", "") not in wanted:
            continue
        for path in re.split(r"\b(?:ROUTED|NEW)\b", item)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else int(x) / units, previous[1] if y == "*" else int(y) / units))
            for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                routed.add(match.group(1))
                for column in range(columns):
                    for row in range(rows):
                        low_x, low_y, high_x, high_y = drc_windows.window_box((column, row), die, grid)
                        if min(x0, x1) <= high_x and max(x0, x1) >= low_x and min(y0, y1) <= high_y and max(y0, y1) >= low_y:
                            found.add((column, row))
    if not found:
        raise CheckError(f"no wire of the nets of {args.nets} lies in {args.defn}")
    Path(args.output).write_text("".join(f"{drc_windows.name(w)}\n" for w in sorted(found)))
    print(f"eco windows: {len(routed)} of {len(wanted)} nets have wires, crossing {len(found)} windows: "
          f"{' '.join(drc_windows.name(w) for w in sorted(found))}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("find")
    one.add_argument("--base", required=True, help="routed netlist of the base layout")
    one.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    one.add_argument("--top", required=True)
    one.add_argument("--lib", action="append", required=True)
    one.add_argument("--macro", action="append", default=[])
    one.add_argument("--hold", action="append", default=[], help="input held at a value, NAME=0 or NAME=1")
    one.add_argument("--seed", type=int, default=1)
    one.add_argument("--output", required=True, help="folder for the patch module and its record")
    two = sub.add_parser("map")
    two.add_argument("--patch", required=True, help="record written by find")
    two.add_argument("--mapped", required=True, help="patch module synthesized onto the spares' kinds")
    two.add_argument("--base", required=True)
    two.add_argument("--top", required=True)
    two.add_argument("--def", dest="defn", required=True, help="DEF of the base layout")
    two.add_argument("--lib", action="append", required=True)
    two.add_argument("--prefix", default="eco")
    two.add_argument("--delays", help="pins that missed hold and by how much, written by delays")
    two.add_argument("--stage-delay", type=float, default=8.0, help="hold gained by one spare buffer at FF, in ps")
    two.add_argument("--output", required=True, help="Tcl script of the edit")
    two.add_argument("--report", required=True)
    two.add_argument("--pairs", required=True, help="each new register and the spare flop that holds it")
    three = sub.add_parser("delays")
    three.add_argument("--pins", required=True, help="slack of the moved pins after the edit")
    three.add_argument("--edit", required=True, help="the edit that was routed, whose tied pins have no path")
    three.add_argument("--margin", type=float, required=True)
    three.add_argument("--output", required=True)
    four = sub.add_parser("expect")
    four.add_argument("--case", required=True, help="figures that a case expects")
    four.add_argument("--patch", required=True, help="folder of patch.json and spares.json")
    four.add_argument("--signoff", required=True, help="report.json of the ECO's sign-off run")
    five = sub.add_parser("windows")
    five.add_argument("--nets", required=True, help="nets that the edit routed again, one a line")
    five.add_argument("--def", dest="defn", required=True, help="DEF of the ECO")
    five.add_argument("--output", required=True, help="window names, for drc_windows.py")
    six = sub.add_parser("scan")
    six.add_argument("--base", required=True, help="chain lengths of the base netlist, from the scan check")
    six.add_argument("--eco", required=True, help="chain lengths of the ECO netlist")
    six.add_argument("--chains", required=True, help="flops of each chain of the ECO netlist")
    six.add_argument("--spares", required=True, help="the spares report of map")
    six.add_argument("--output", required=True)
    args = parser.parse_args()
    commands = {"find": find, "map": map_patch, "delays": delays, "expect": expect, "windows": windows,
                "scan": scan}
    try:
        return commands[args.command](args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"eco {args.command}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
