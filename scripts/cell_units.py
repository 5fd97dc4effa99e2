#!/usr/bin/env python3
"""Assign every standard cell of a layout to a unit of the specification and sum the cells and their area by unit."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from count_added_cells import (BUFFER, CLOCK_GATE, CONSTANT, FLOP, INVERTER, LATCH, Netlist, Unreadable, read_lefs,
                               unescape)

UNITS = ["ingress", "bank", "justification", "map", "network", "output", "control", "clock tree", "physical"]

# registers and macros by name
# a bank's decision registers, the write stamps, passed marks and pipeline of its balance estimate, and its
# evaluation are its share of the justification engine. Every other register of a bank counts to the bank, the
# sram write, forwarding and held read address registers included.
NAMED = [
    (re.compile(r"g_bank\[\d+\]\.u_bank\.(next_decision|current_decision|evaluate\w*|justify_bit|justify_ahead|"
                r"estimate_high|age_\w+|produced_\w+|window_allocation|g_write_pointer\[\d+\]\.stamp)\b"),
     "justification"),
    (re.compile(r"g_bank\[\d+\]\.u_bank\."), "bank"),
    (re.compile(r"u_justify_ctl\."), "justification"),
    (re.compile(r"u_ingress\."), "ingress"),
    (re.compile(r"u_map\."), "map"),
    (re.compile(r"u_benes\."), "network"),
    (re.compile(r"u_output\."), "output"),
    (re.compile(r"u_(apb|regs|reset_sync)\."), "control"),
]
PORTS = [(re.compile(r"client_"), "ingress"), (re.compile(r"line_"), "output"),
         (re.compile(r"(apb_|pclk$|presetn$)"), "control")]
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
INPUT = ("INPUT", "INOUT")
OUTPUT = ("OUTPUT",)
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.DOTALL)


def read_masters(paths):
    classes, directions = read_lefs(paths)
    sizes = {}
    clock_pins = set()
    for path in paths:
        macro = pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif pin and words[:2] == ["USE", "CLOCK"]:
                clock_pins.add((macro, pin))
    # the memories declare their clock pins (clk, rclk, wclk) as signals
    for macro, macro_class in classes.items():
        if macro_class == "BLOCK":
            clock_pins |= {(macro, pin) for pin in directions[macro] if pin.endswith("clk")}
    missing = sorted(set(classes) - set(sizes))
    if missing:
        raise Unreadable(f"no SIZE for {len(missing)} masters, first {missing[0]}")
    return classes, directions, sizes, clock_pins


def read_def(path):
    scale = None
    die = None
    components = {}
    declared = None
    entry = ""
    with path.open(errors="replace") as lines:
        for line in lines:
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            entry += line
            if ";" not in line:
                continue
            match = COMPONENT.match(entry.strip())
            if not match:
                raise Unreadable(f"{path}: component not read or not placed: {' '.join(entry.split())[:100]}")
            name, master, _, x, y, orient = match.groups()
            components[unescape(name)] = (master, int(x), int(y), orient)
            entry = ""
        else:
            raise Unreadable(f"{path}: no complete COMPONENTS section")
    if scale is None or die is None or len(die) != 4:
        raise Unreadable(f"{path}: no UNITS or DIEAREA before the components")
    if len(components) != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} entries, {len(components)} read")
    return scale, [value / scale for value in die], components


def named_unit(name):
    for pattern, unit in NAMED:
        if pattern.match(name):
            return unit
    return None


def port_unit(name):
    for pattern, unit in PORTS:
        if pattern.match(name):
            return unit
    return None


def first_reached(seeds, cells_of, nets_of):
    """Spread pin counts by unit from the seed nets through the logic, one level of cells at a time, and give every
    cell the counts of the units that reach it at its first level."""
    found = {}
    frontier = seeds
    seen = set(seeds)
    while frontier:
        reached = defaultdict(Counter)
        for net, counts in frontier.items():
            for cell in cells_of(net):
                if cell not in found:
                    reached[cell].update(counts)
        found.update(reached)
        frontier = defaultdict(Counter)
        for cell, counts in reached.items():
            for net in nets_of(cell):
                if net not in seen:
                    frontier[net].update(counts)
        seen.update(frontier)
    return found


def assign_units(netlist, classes, clock_pins):
    """Map every instance of the netlist but the memories to (unit, rule), where rule tells how it was decided.

    Registers, latches and clock gates go by their name. A cell that feeds only clock pins, through buffers and
    inverters, is clock tree. Any other cell takes the unit of the registers, memories or output ports that its
    fan-out reaches in the fewest levels of logic. Where several units tie, the units that its fan-in reaches first
    (registers, memories, input ports) decide. A tie that remains goes to the unit with the most pins at that level,
    counted once for every path, and then to the first of them in UNITS. A cell whose fan-out reaches no unit takes
    its fan-in's by the same count."""
    instances = netlist.instances
    directions = netlist.directions
    units = {}
    sequential = {}
    logic = set()
    inferred_gates = []
    for name, (master, _) in instances.items():
        master_class = classes.get(master, "")
        if master_class.startswith(PHYSICAL_CLASSES):
            units[name] = ("physical", "class")
        elif master_class == "BLOCK" or FLOP.match(master) or LATCH.match(master) or CLOCK_GATE.match(master):
            unit = named_unit(name)
            if unit is None and CLOCK_GATE.match(master):
                inferred_gates.append(name)
                continue
            if unit is None:
                raise Unreadable(f"register or memory {name} ({master}) has a name of no unit")
            sequential[name] = unit
            if master_class != "BLOCK":
                units[name] = (unit, "name")
        else:
            logic.add(name)

    # a gate that synthesis inferred takes the unit of the registers behind it, through buffers and inverters
    for name in inferred_gates:
        found = Counter()
        pending = [unescape(instances[name][1].get("GCLK", ""))]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, _ in netlist.loads.get(net, []):
                if load in sequential:
                    found[sequential[load]] += 1
                elif BUFFER.match(instances[load][0]) or INVERTER.match(instances[load][0]):
                    pending += netlist.output_nets(load)
        if not found:
            raise Unreadable(f"clock gate {name} ({instances[name][0]}) reaches no register of a unit")
        sequential[name] = found.most_common(1)[0][0]
        units[name] = (sequential[name], "registers behind the gate")
        logic.discard(name)

    def pins(name, direction):
        master, connections = instances[name]
        return [(pin, unescape(net)) for pin, net in connections.items()
                if net and not CONSTANT.match(net) and directions[master].get(pin) in direction]

    # clock nets feed only clock pins, directly or through buffers and inverters
    clock_nets = {}
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

    def is_clock(net):
        if net not in clock_nets:
            clock_nets[net] = False
            loads = netlist.loads.get(net, [])
            clock_nets[net] = bool(loads) and net not in netlist.ports["output"] and all(
                (instances[load][0], pin) in clock_pins or
                (load in logic and (BUFFER.match(instances[load][0]) or INVERTER.match(instances[load][0]))
                 and all(is_clock(output) for _, output in pins(load, OUTPUT)))
                for load, pin in loads)
        return clock_nets[net]

    for name in logic:
        outputs = pins(name, OUTPUT)
        if outputs and all(is_clock(net) for _, net in outputs):
            units[name] = ("clock tree", "clock net")
    logic -= set(units)

    # fan-out towards register, memory and output port pins, clock pins excepted
    endpoints = defaultdict(Counter)
    for net, loads in netlist.loads.items():
        for load, pin in loads:
            if load in sequential and (instances[load][0], pin) not in clock_pins:
                endpoints[net][sequential[load]] += 1
    for port in netlist.ports["output"]:
        if port_unit(port):
            endpoints[port][port_unit(port)] += 1
    fan_out = first_reached(
        endpoints,
        lambda net: [driver[0]] if (driver := netlist.drivers.get(net)) and driver[0] in logic else [],
        lambda cell: [net for _, net in pins(cell, INPUT)])

    # fan-in from register and memory outputs and input ports
    sources = defaultdict(Counter)
    for net, (driver, _) in netlist.drivers.items():
        if driver in sequential and not is_clock(net):
            sources[net][sequential[driver]] += 1
    for port in netlist.ports["input"]:
        if port_unit(port):
            sources[port][port_unit(port)] += 1
    fan_in = first_reached(
        sources,
        lambda net: [load for load, _ in netlist.loads.get(net, []) if load in logic],
        lambda cell: [net for _, net in pins(cell, OUTPUT)])

    order = {unit: index for index, unit in enumerate(UNITS)}

    def most(counts, candidates):
        return max(candidates, key=lambda unit: (counts[unit], -order[unit]))

    for name in logic:
        reached = fan_out.get(name, Counter())
        feeding = fan_in.get(name, Counter())
        tied = set(reached) & set(feeding)
        if len(reached) == 1:
            units[name] = (next(iter(reached)), "fan-out")
        elif reached and len(tied) == 1:
            units[name] = (tied.pop(), "fan-out, tie broken by fan-in")
        elif reached:
            units[name] = (most(reached, tied or set(reached)), "fan-out, tie broken by pin count")
        elif feeding:
            units[name] = (most(feeding, set(feeding)), "fan-in only")
        else:
            raise Unreadable(f"{name} ({instances[name][0]}) reaches no register, memory or port of a unit")
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="DEF of the layout")
    parser.add_argument("--netlist", type=Path, required=True, help="netlist of the same layout")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--csv", type=Path, required=True, help="instance, master, unit and lower left corner in um")
    parser.add_argument("--summary", type=Path, required=True, help="table of cells and area by unit")
    arguments = parser.parse_args()

    try:
        classes, directions, sizes, clock_pins = read_masters(arguments.lef)
        scale, _, components = read_def(arguments.layout)
        netlist = Netlist(arguments.netlist, directions, classes)

        # the netlist is written without fillers and must hold every other component, with the same master
        unknown = sorted(name for name, (master, *_) in components.items() if master not in classes)
        if unknown:
            raise Unreadable(f"{len(unknown)} components have a master in no LEF, first {unknown[0]}")
        written = {name for name, (master, *_) in components.items() if classes[master] != "CORE SPACER"}
        mismatched = sorted(written ^ set(netlist.instances))
        if mismatched:
            raise Unreadable(f"{len(mismatched)} instances are in only one of the DEF and the netlist, "
                             f"first {mismatched[0]}")
        differing = sorted(name for name in written if components[name][0] != netlist.instances[name][0])
        if differing:
            raise Unreadable(f"{len(differing)} instances have another master in the netlist, first {differing[0]}")

        units = assign_units(netlist, classes, clock_pins)
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL: cannot assign the cells to units: {error}")
        sys.exit(1)

    cells = Counter()
    registers = Counter()
    area = Counter()
    rules = Counter()
    arguments.csv.parent.mkdir(parents=True, exist_ok=True)
    with arguments.csv.open("w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["instance", "master", "unit", "x", "y"])
        for name, (master, x, y, _) in sorted(components.items()):
            if classes[master] == "BLOCK":
                continue
            unit, rule = units[name] if name in netlist.instances else ("physical", "filler")
            writer.writerow([name, master, unit, f"{x / scale:.3f}", f"{y / scale:.3f}"])
            width, height = sizes[master]
            cells[unit] += 1
            registers[unit] += rule == "name" and not CLOCK_GATE.match(master)
            area[unit] += width * height
            rules[rule] += 1

    drawn = sum(area[unit] for unit in UNITS if unit != "physical")
    lines = [f"standard cells of {arguments.layout} by unit", "",
             f"{'unit':<16}{'cells':>10}{'registers':>11}{'area um2':>12}{'share':>8}"]
    for unit in UNITS:
        share = f"{100 * area[unit] / drawn:7.1f}%" if unit != "physical" else ""
        lines.append(f"{unit:<16}{cells[unit]:>10,}{registers[unit]:>11,}{area[unit]:>12,.1f}{share}")
    lines.append(f"{'total':<16}{sum(cells.values()):>10,}{sum(registers.values()):>11,}{sum(area.values()):>12,.1f}")
    lines += ["", "the share is of the cells other than physical ones", "", f"{'decided by':<34}{'cells':>10}"]
    lines += [f"{rule:<34}{count:>10,}" for rule, count in sorted(rules.items())]
    report = "\n".join(lines) + "\n"
    arguments.summary.parent.mkdir(parents=True, exist_ok=True)
    arguments.summary.write_text(report)
    print(report, end="")


if __name__ == "__main__":
    main()
