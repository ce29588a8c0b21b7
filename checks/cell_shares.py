#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import CONSTANT, CheckError, Connectivity, read_liberty, read_netlist, run_check, verdict


def tied(connectivity, net):
    """Whether an enable is a constant, through buffers and inverters, so that its gate gates nothing."""
    for _ in range(len(connectivity.driver) + 1):
        if net is None or net == CONSTANT:
            return True
        driver = connectivity.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        if driver[0] == "alias":
            net = driver[1]
            continue
        cell = connectivity.cells[driver[0].cell]
        if cell.constant() is not None:
            return True
        if not cell.unary():
            return False
        net = driver[0].pins.get(cell.inputs()[0])
    raise CheckError(f"enable net {net} lies on a loop")


def clock_source(connectivity, net, known):
    """The clock gate, port or logic cell that a clock net comes from, through buffers and inverters."""
    path = []
    while net not in known:
        if net in path:
            raise CheckError(f"clock net {net} lies on a loop")
        path.append(net)
        driver = connectivity.driver.get(net)
        if driver is None:
            source = ("undriven", net)
            break
        if driver[0] == "port":
            source = ("port", driver[1])
            break
        if driver[0] == "alias":
            net = driver[1]
            continue
        instance, _ = driver
        cell = connectivity.cells[instance.cell]
        if cell.clock_gate:
            source = ("gate", instance.name)
            if not cell.enable_pins:
                raise CheckError(f"{instance.cell} names no enable pin")
            if any(tied(connectivity, instance.pins.get(pin)) for pin in cell.enable_pins):
                source = ("tied gate", instance.name)
            break
        if cell.unary():
            net = instance.pins.get(cell.inputs()[0])
            if net is None:
                source = ("undriven", instance.name)
                break
            continue
        source = ("logic", f"{instance.cell} {instance.name}")
        break
    else:
        source = known[net]
    for step in path:
        known[step] = source
    return source


def gated_share(connectivity, netlist, cells, physical, limit):
    known = {}
    flops = 0
    gated = 0
    gates = set()
    ungated = {}
    for instance in netlist.instances:
        cell = cells.get(instance.cell)
        if cell is None or not cell.sequential or physical.search(instance.cell):
            continue
        if not cell.clock_pins:
            raise CheckError(f"{instance.cell} is sequential but has no clock pin")
        flops += 1
        clock_pin = sorted(cell.clock_pins)[0]
        net = instance.pins.get(clock_pin)
        if net is None:
            source = ("undriven", instance.name)
        else:
            source = clock_source(connectivity, net, known)
        if source[0] == "gate":
            gated += 1
            gates.add(source[1])
        else:
            key = f"{source[0]} {source[1]}"
            ungated[key] = ungated.get(key, 0) + 1
    if flops == 0:
        raise CheckError("the netlist has no flops")
    share = 100.0 * gated / flops
    sources = ", ".join(f"{count} from {key}" for key, count in sorted(ungated.items(), key=lambda item: -item[1])[:4])
    figure = (f"{share:.1f}% of flops behind a clock gate (limit >= {limit:g}%): {gated} of {flops} flops, "
              f"{len(gates)} gates in use")
    if sources:
        figure += f"; ungated {sources}"
    return verdict("gated-flops", share >= limit, figure)


def slvt_share(netlist, cells, macros, physical, limit):
    counts = {}
    for instance in netlist.instances:
        if instance.cell in macros or physical.search(instance.cell):
            continue
        library = cells[instance.cell].library
        flavour = re.search(r"(SLVT|LVT|RVT)", library)
        if not flavour:
            raise CheckError(f"library {library} of {instance.cell} names no threshold flavour")
        counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        raise CheckError("the netlist has no standard cells")
    share = 100.0 * counts.get("SLVT", 0) / total
    flavours = ", ".join(f"{name} {counts.get(name, 0)}" for name in ("SLVT", "LVT", "RVT"))
    figure = f"{share:.1f}% of cells are SLVT (limit <= {limit:g}%): {flavours} of {total} cells"
    return verdict("slvt-cells", share <= limit, figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=["gated-flops", "slvt-cells"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--physical", default=r"^(TAPCELL|FILLER|DECAP)")
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()

    def body():
        if not args.lib:
            raise CheckError("no Liberty file given")
        cells = read_liberty(args.lib)
        netlist = read_netlist(args.netlist, args.top)
        physical = re.compile(args.physical)
        kept = [i for i in netlist.instances if not physical.search(i.cell)]
        netlist.instances = kept
        print(f"{args.check}: netlist {args.netlist}, {len(kept)} instances")
        connectivity = Connectivity(netlist, cells, set(args.macro))
        if args.check == "gated-flops":
            return gated_share(connectivity, netlist, cells, physical, args.limit)
        return slvt_share(netlist, cells, set(args.macro), physical, args.limit)

    return run_check(args.check, body)


if __name__ == "__main__":
    sys.exit(main())
