#!/usr/bin/env python3
"""Registers and clock gates of a routed layout by unit and group, with their gating state, their load activity on
the workload and their share of the power at TT, from the sign-off power check's instance table and activity."""

import argparse
import csv
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from count_added_cells import BUFFER, CLOCK_GATE, FLOP, INVERTER, Netlist, Unreadable, read_lefs

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INDEX = re.compile(r"\[\d+\]")
SUFFIX = re.compile(r"\$_\w+$")
ENABLE_KIND = re.compile(r"\$_S?DFFE_")
# registers behind one gate: a pointer-file entry has an enable of its own, a decision bit is written at a run-time
# index, and synthesis splits a wider set into gates of six
GATE_WIDTHS = [(".g_read_pointer[", 6), (".g_write_pointer[", 3), (".next_decision[", 1)]
UNITS = ["ingress", "bank", "justification", "map", "network", "output", "control"]


def read_activity(path):
    pins = {}
    with path.open(errors="replace") as lines:
        for line in lines:
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.strip())
            if not match:
                raise Unreadable(f"{path}: unparsed activity line: {line.strip()[:100]}")
            name = match.group(1).replace("\\", "")
            pins[name] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in pins:
        raise Unreadable(f"{path}: no activity for the clock port clk")
    return pins


def read_power(path):
    power = {}
    with path.open(newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise Unreadable(f"{path}: header lacks {sorted(needed - set(reader.fieldnames or []))}")
        for row in reader:
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]))
    if not power:
        raise Unreadable(f"{path}: no instance rows")
    return power


def read_units(path):
    with path.open(newline="") as table:
        return {row["instance"]: row["unit"] for row in csv.DictReader(table)}


def clock_pin_capacitance(paths, cells):
    """CLK pin capacitance in fF of the named cells, from Liberty files."""
    found = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt", errors="replace") as lines:
            for line in lines:
                words = line.strip()
                if words.startswith("cell ("):
                    cell = words.split("(")[1].split(")")[0].strip('" ')
                    pin = None
                elif cell in cells and words.startswith("pin ("):
                    pin = words.split("(")[1].split(")")[0].strip('" ')
                elif cell in cells and pin == "CLK" and words.startswith("capacitance :"):
                    found.setdefault(cell, float(words.split(":")[1].strip(" ;")))
    missing = sorted(set(cells) - set(found))
    if missing:
        raise Unreadable(f"no CLK capacitance for {', '.join(missing)}")
    return found


def group_name(instance):
    return SUFFIX.sub("", INDEX.sub("[*]", instance))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--units", type=Path, required=True, help="instance table by unit of the same layout")
    parser.add_argument("--power", type=Path, required=True, help="instance power table of the sign-off power check")
    parser.add_argument("--activity", type=Path, required=True, help="pin activity of the sign-off power check")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="typical Liberty of the registers")
    parser.add_argument("--voltage", type=float, default=0.7, help="supply at TT in V")
    parser.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_R", help="clock gate cell of the estimate")
    parser.add_argument("--min-bits", type=int, default=64, help="smallest group listed apart")
    parser.add_argument("--out", type=Path, required=True, help="report")
    arguments = parser.parse_args()

    try:
        classes, directions = read_lefs(arguments.lef)
        netlist = Netlist(arguments.netlist, directions, classes)
        activity = read_activity(arguments.activity)
        power = read_power(arguments.power)
        units = read_units(arguments.units)
        clock_rate = activity["clk"][0] / 2
        registers = {name: master for name, (master, _) in netlist.instances.items() if FLOP.match(master)}
        gates = {name: master for name, (master, _) in netlist.instances.items() if CLOCK_GATE.match(master)}
        unknown = sorted(name for name in list(registers) + list(gates) if name not in power)
        if unknown:
            raise Unreadable(f"{len(unknown)} registers or gates have no power row, first {unknown[0]}")
        capacitance = clock_pin_capacitance(arguments.liberty, set(registers.values()) | {arguments.gate_cell})
    except (OSError, ValueError, KeyError, Unreadable) as error:
        print(f"FAIL: cannot read the inputs: {error}")
        sys.exit(1)

    # gating state, load share and power of each register
    groups = defaultdict(lambda: {"bits": 0, "unit": "", "state": Counter(), "enable": False, "loads": 0.0,
                                  "opens": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "pin_ff": 0.0})
    by_unit = defaultdict(Counter)
    for name, master in registers.items():
        clock_net = netlist.net(name, "CLK")
        _, gated = netlist.source(clock_net, through_gates=True)
        output = "QN" if f"{name}.QN" in activity else "Q"
        if f"{name}.{output}" not in activity or f"{name}.CLK" not in activity:
            print(f"FAIL: no activity for {name}")
            sys.exit(1)
        group = groups[group_name(name)]
        group["bits"] += 1
        group["unit"] = units.get(name, "")
        group["state"]["behind a gate" if gated else "free-running"] += 1
        group["enable"] |= bool(ENABLE_KIND.search(name))
        group["loads"] += activity[f"{name}.{output}"][0] / clock_rate
        group["opens"] += activity[f"{name}.CLK"][0] / 2 / clock_rate
        _, internal, switching, leakage = power[name]
        group["internal"] += internal
        group["switching"] += switching
        group["leakage"] += leakage
        group["pin_ff"] += capacitance[master]
        unit = units.get(name, "")
        by_unit[unit]["gated" if gated else "free"] += 1
        by_unit[unit]["sequential"] += internal + switching + leakage

    # the rest of the standard cells: clock gates and tree, and logic
    for name, (master, internal, switching, leakage) in power.items():
        if name in registers or classes.get(master, "") == "BLOCK" or master.startswith("fake"):
            continue
        unit = units.get(name)
        if unit is None:
            continue
        total = internal + switching + leakage
        if name in gates or unit == "clock tree":
            key = "clock tree" if unit == "clock tree" else unit
            by_unit[key]["clock"] += total
            by_unit[key]["gates"] += name in gates
        else:
            by_unit[unit]["combinational"] += total
    gate_cost = min(power[name][1] for name in gates) if gates else 0.0
    memories = sum(1 for name, (master, _) in netlist.instances.items() if classes.get(master, "") == "BLOCK")

    lines = [f"registers of {arguments.netlist} on the workload at TT",
             f"power from {arguments.power}, activity from {arguments.activity}",
             f"clock {clock_rate / 1e6:.1f} MHz; load share is the share of cycles in which a register takes a new "
             f"value (output toggles), open share the share in which its clock pin sees an edge", ""]
    lines.append(f"{'unit':<15}{'free':>8}{'gated':>8}{'gates':>7}{'seq mW':>9}{'comb mW':>9}{'clock mW':>10}")
    totals = Counter()
    for unit in UNITS + ["clock tree", "physical"]:
        row = by_unit[unit]
        totals.update(row)
        lines.append(f"{unit:<15}{row['free']:>8,}{row['gated']:>8,}{row['gates']:>7,}{row['sequential'] * 1e3:>9.2f}"
                     f"{row['combinational'] * 1e3:>9.2f}{row['clock'] * 1e3:>10.2f}")
    lines.append(f"{'total':<15}{totals['free']:>8,}{totals['gated']:>8,}{totals['gates']:>7,}"
                 f"{totals['sequential'] * 1e3:>9.2f}{totals['combinational'] * 1e3:>9.2f}{totals['clock'] * 1e3:>10.2f}")
    other = [unit for unit in by_unit if unit not in UNITS + ["clock tree", "physical"]]
    if other:
        lines.append(f"cells of no listed unit: {', '.join(sorted(other))}")
    lines += ["", f"register groups of {arguments.min_bits} bits or more, then the rest by unit", ""]
    lines.append(f"{'group':<58}{'bits':>6} {'state':<14}{'enable':>7}{'load':>7}{'open':>7}{'mW':>7}{'share':>7}")
    sequential = totals["sequential"]
    listed = sorted(groups.items(), key=lambda item: -(item[1]["internal"] + item[1]["switching"]))
    rest = defaultdict(Counter)
    for name, group in listed:
        group_power = group["internal"] + group["switching"] + group["leakage"]
        state = "/".join(sorted(group["state"]))
        if group["bits"] < arguments.min_bits:
            rest[(group["unit"], state)].update({"bits": group["bits"], "power": group_power, "loads": group["loads"],
                                                "opens": group["opens"]})
            continue
        lines.append(f"{name[:57]:<58}{group['bits']:>6} {state:<14}{'yes' if group['enable'] else 'no':>7}"
                     f"{group['loads'] / group['bits']:>7.1%}{group['opens'] / group['bits']:>7.1%}"
                     f"{group_power * 1e3:>7.2f}{group_power / sequential:>7.1%}")
    for (unit, state), row in sorted(rest.items()):
        lines.append(f"{'other ' + unit + ' registers':<58}{row['bits']:>6} {state:<14}{'':>7}"
                     f"{row['loads'] / row['bits']:>7.1%}{row['opens'] / row['bits']:>7.1%}"
                     f"{row['power'] * 1e3:>7.2f}{row['power'] / sequential:>7.1%}")

    # what gating each free-running group with an enable would save
    # a gated register keeps only the share of its clock-pin power in which its gate opens, taken here as its load
    # share. An enable can be high in cycles that bring no new value, so the open share is at least that, and each
    # saving is an upper bound. The
    # tree's power is split into the pin part, which follows the clock pin
    # capacitance, and the rest (wires and buffers), which is spread evenly over its register and memory sinks; a
    # group behind gates trades its sinks for one gate each. Each gate costs the least internal power of a gate in
    # this layout, the write-side gates that open in about half of the cycles.
    gate_pin = capacitance[arguments.gate_cell]
    energy = arguments.voltage ** 2 * clock_rate * 1e-15
    pin_part = sum(capacitance[master] for master in registers.values()) * energy
    sinks = len(registers) + memories
    per_sink = (totals["clock"] - pin_part) / sinks
    lines += ["", "estimate of gating the free-running groups that have an enable in the RTL, each saving an upper "
              "bound: a gate is taken to open only in the cycles in which its registers load",
              f"gate {arguments.gate_cell}: {gate_cost * 1e6:.2f} uW each, clock pin {gate_pin:.3f} fF; "
              f"{arguments.voltage} V; tree {totals['clock'] * 1e3:.2f} mW, of which {pin_part * 1e3:.2f} mW in "
              f"register clock pins and {per_sink * 1e6:.3f} uW for each of {sinks:,} sinks in wires and buffers",
              "", f"{'group':<58}{'bits':>6}{'gates':>7}{'registers mW':>14}{'tree mW':>9}{'gates mW':>10}"
              f"{'saving mW':>11}"]
    saving_total = 0.0
    for name, group in listed:
        if group["bits"] < arguments.min_bits or not group["enable"] or group["state"]["behind a gate"]:
            continue
        width = next((bits for pattern, bits in GATE_WIDTHS if pattern in name), 6)
        count = -(-group["bits"] // width)
        load_share = group["loads"] / group["bits"]
        registers_saved = group["internal"] * (1 - load_share)
        tree_saved = (group["pin_ff"] - count * gate_pin) * energy + (group["bits"] - count) * per_sink
        gates_cost = count * gate_cost
        saving = registers_saved + tree_saved - gates_cost
        saving_total += max(saving, 0.0)
        lines.append(f"{name[:57]:<58}{group['bits']:>6}{count:>7}{registers_saved * 1e3:>14.2f}{tree_saved * 1e3:>9.2f}"
                     f"{-gates_cost * 1e3:>10.2f}{saving * 1e3:>11.2f}")
    lines.append(f"{'total of the groups that gain, at most':<58}{'':>6}{'':>7}{'':>14}{'':>9}{'':>10}{saving_total * 1e3:>11.2f}")
    report = "\n".join(lines) + "\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(report)
    print(report, end="")


if __name__ == "__main__":
    main()
