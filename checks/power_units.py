#!/usr/bin/env python3
"""Standard-cell power of each unit, from the power analysis's per-instance reports.

Registers and clock gates belong to the unit their names give, two levels deep with the generate indices
folded (u_vertical.g_tap[*]). A clock-tree buffer belongs to the clock gate above it, or to the root. Any
other cell, which synthesis left without a unit in its name, belongs to the unit of the first register it
feeds. Spare cells form a unit of their own. The table is a breakdown for reading, not a check: the ratios themselves come from power_ratios.py.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

from netlist import CONSTANT, CheckError, Connectivity, read_liberty, read_netlist, read_text

CHECK = "power-units"
ROW = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")
INDEX = re.compile(r"\[\d+\]")


def read_instances(path):
    """Total power in mW of each instance in a report_power -instances table."""
    power = {}
    for line in read_text(path, "instance power report").splitlines():
        match = ROW.match(line)
        if match:
            power[match.group(5).replace("\\", "")] = 1000.0 * float(match.group(4))
    if not power:
        raise CheckError(f"{path} has no instance rows")
    return power


def unit_of(name):
    parts = INDEX.sub("[*]", name).split(".")[:-1]
    return ".".join(parts[:2]) if parts else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="a macro's cell name")
    parser.add_argument("--clock", required=True, help="the clock port")
    parser.add_argument("--run", action="append", required=True, help="NAME=instance report")
    parser.add_argument("--reference", required=True, help="the run that the ratios divide by")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        netlist = read_netlist(args.netlist, args.top)
        connectivity = Connectivity(netlist, cells)
        runs = {}
        for item in args.run:
            name, _, path = item.partition("=")
            runs[name] = read_instances(path)
        if args.reference not in runs:
            raise CheckError(f"no run named {args.reference}")

        loads = defaultdict(list)
        for instance in netlist.instances:
            cell = cells[instance.cell]
            for pin, net in instance.pins.items():
                if net != CONSTANT and cell.direction(pin) == "input":
                    loads[net].append((instance, pin))
        outputs = {}
        for instance in netlist.instances:
            cell = cells[instance.cell]
            outputs[instance.name] = [net for pin, net in instance.pins.items()
                                      if net != CONSTANT and cell.direction(pin) == "output"]

        def is_register(instance):
            cell = cells[instance.cell]
            return cell.sequential or cell.clock_gate or instance.cell in args.macro

        # clock tree: buffers and inverters reached from the clock port or a gate's output through such cells
        owner = {}
        queue = deque([(args.clock, "clock root")])
        for instance in netlist.instances:
            if cells[instance.cell].clock_gate:
                for net in outputs[instance.name]:
                    queue.append((net, f"clock tree under {unit_of(instance.name) or instance.name}"))
        seen = set()
        while queue:
            net, unit = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for instance, _ in loads.get(net, []):
                if cells[instance.cell].unary() and instance.name not in owner:
                    owner[instance.name] = unit
                    queue.extend((out, unit) for out in outputs[instance.name])

        # spare cells, registers, gates and macros by name; the rest by the first register they feed
        for instance in netlist.instances:
            if instance.name.startswith("spare_g"):
                owner[instance.name] = "spare cells"
            elif instance.name not in owner and is_register(instance):
                owner[instance.name] = "SRAM" if instance.cell in args.macro else (unit_of(instance.name) or
                                                                                   "top")
        by_name = {instance.name: instance for instance in netlist.instances}
        unresolved = [i for i in netlist.instances if i.name not in owner]
        for instance in unresolved:
            queue = deque(outputs[instance.name])
            visited = set()
            found = "output ports"
            while queue:
                net = queue.popleft()
                if net in visited:
                    continue
                visited.add(net)
                hit = None
                for load, _ in loads.get(net, []):
                    if is_register(load) or load.name in owner and not owner[load.name].startswith("clock"):
                        hit = owner.get(load.name) or unit_of(load.name)
                        break
                    queue.extend(outputs[load.name])
                if hit:
                    found = hit
                    break
            owner[instance.name] = found
        missing = sorted({name for power in runs.values() for name in power if name not in by_name})
        if missing:
            raise CheckError(f"{len(missing)} instances of the report are not in the netlist, such as {missing[0]}")

        totals = {name: Counter() for name in runs}
        for name, power in runs.items():
            for instance, value in power.items():
                totals[name][owner[instance]] += value
        reference = totals[args.reference]
        cells_total = {name: sum(v for k, v in t.items() if k != "SRAM") for name, t in totals.items()}
        names = list(runs)
        lines = ["# written by checks/power_units.py", "Standard-cell power at TT in mW by unit, from the "
                 "per-instance reports of the power analysis.", ""]
        lines.append(f"{'unit':52}" + "".join(f"{name:>14}" for name in names) +
                     "".join(f"{name + ' %':>16}" for name in names if name != args.reference))
        for unit, _ in sorted(reference.items(), key=lambda item: -item[1]):
            if unit == "SRAM":
                continue
            row = f"{unit:52}" + "".join(f"{totals[name][unit]:14.3f}" for name in names)
            for name in names:
                if name != args.reference:
                    share = 100.0 * totals[name][unit] / reference[unit] if reference[unit] else 0.0
                    row += f"{share:15.1f}%"
            lines.append(row)
        lines.append(f"{'all standard cells':52}" + "".join(f"{cells_total[name]:14.3f}" for name in names) +
                     "".join(f"{100.0 * cells_total[name] / cells_total[args.reference]:15.1f}%"
                             for name in names if name != args.reference))
        Path(args.output).write_text("\n".join(lines) + "\n")
        print(f"{CHECK}: {len(reference)} units written to {args.output}")
        return 0
    except CheckError as error:
        print(f"{CHECK}: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
