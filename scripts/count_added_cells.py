#!/usr/bin/env python3
"""Break down the standard cells of the routed layout against the synthesized netlist, by the step that made them."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;",
                      re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.DOTALL)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;",
                  re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")

BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_[RL]$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[RL]$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_[RL]$")
LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_[RL]$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_[RL]$")
SCAN_TWIN = re.compile(r"^DFF([HL])QNx(\d)_ASAP7_75t_([RL])$")
FLAVOR = re.compile(r"^(\w+)_ASAP7_75t_([RL])$")

# added cells by the names that the layout steps give them, each with the kind of cell it must be
HOLD = "hold buffers (hold)"
REBUFFER = "repair buffers and inverters (rebuffer)"
LOAD_SLEW = "slew and capacitance buffers (load_slew)"
CLOCK_TREE = "clock tree buffers (clkbuf)"
ADDED_KINDS = [
    (HOLD, re.compile(r"^hold\d+$"), "buffer"),
    (REBUFFER, re.compile(r"^rebuffer\d+$"), "buffer or inverter"),
    ("logic rebuilt by setup repair (remap)", re.compile(r"^remap\d+$"), "logic"),
    (LOAD_SLEW, re.compile(r"^load_slew\d+$"), "buffer"),
    ("long wire buffers (max_length)", re.compile(r"^max_length\d+$"), "buffer"),
    ("wire repair buffers (wire)", re.compile(r"^wire\d+$"), "buffer"),
    ("capacitance repair buffers (max_cap)", re.compile(r"^max_cap\d+$"), "buffer"),
    (CLOCK_TREE, re.compile(r"^clkbuf_(?!memory_)\w+$"), "buffer"),
    ("memory clock buffers (clkbuf_memory)", re.compile(r"^clkbuf_memory_\d+$"), "buffer"),
    ("input port buffers (input)", re.compile(r"^input\d+$"), "buffer"),
    ("output port buffers (output)", re.compile(r"^output\d+$"), "buffer"),
    ("scan lockup latches (lockup)", re.compile(r"^lockup\w*$"), "latch"),
]
# tie cells are known by their class, because the repair names each copy after the instance that it feeds
TIE = "tie cells (TIEHI, TIELO)"
UNCLASSIFIED = "unclassified"
TEST_ROOTS = {"scan_en", "test_mode"}

# a hold buffer goes to the first of these classes that its fan-out cone or its source reaches
SRAM = "SRAM inputs"
OUTPUT_PORTS = "output ports"
SCAN = "scan paths (SI pins, scan_in ports)"
INPUT_PORTS = "input ports to registers"
GATE = "clock gate enables"
REGISTER = "register data pins"
HOLD_CLASSES = [SRAM, OUTPUT_PORTS, SCAN, INPUT_PORTS, GATE, REGISTER]

KEPT_KINDS = ["unchanged", "scan flops as swapped", "scan flops resized after the swap",
              "resized, threshold voltage only", "resized, drive strength or function"]
REMOVED_LABELS = {"buffer": "buffers", "inverter": "inverters", "logic": "logic cells", "tie": "tie cells",
                  "latch": "latches", "sequential": "registers and clock gates"}


class Unreadable(Exception):
    pass


def unescape(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_lefs(paths):
    classes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(";").strip()
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                if words[1] == macro:
                    macro = None
                pin = None
    if not classes:
        raise Unreadable("no MACRO read from the LEF files")
    return classes, directions


def read_def_components(path):
    components = {}
    declared = None
    with path.open(errors="replace") as lines:
        for line in lines:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[:1] == ["-"]:
                if len(words) < 3:
                    raise Unreadable(f"{path}: unparsed component line: {line.strip()[:80]}")
                components[unescape(words[1])] = words[2]
        else:
            raise Unreadable(f"{path}: no complete COMPONENTS section")
    if len(components) != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} entries, {len(components)} read")
    return components


class Netlist:
    def __init__(self, path, directions, classes):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(errors="replace"), flags=re.DOTALL)
        self.directions = directions
        self.classes = classes
        self.ports = {"input": set(), "output": set(), "inout": set()}
        for kind, high, low, name in PORT.findall(text):
            name = unescape(name)
            if not high:
                self.ports[kind].add(name)
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                self.ports[kind].add(f"{name}[{bit}]")
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for cell, name, body in INSTANCE.findall(text):
            if cell not in KEYWORDS:
                self.add(path, cell, unescape(name), body)
        if not self.instances:
            raise Unreadable(f"{path}: no instance read")
        self.reached = {}

    def add(self, path, cell, name, body):
        # a bus pin of a macro is connected by a concatenation, most significant bit first
        pins = {}
        for pin, net in CONNECTION.findall(body.strip()):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net
        self.instances[name] = (cell, pins)
        for pin, net in pins.items():
            if not net or CONSTANT.match(net):
                continue
            direction = self.directions.get(cell, {}).get(pin)
            if direction is None:
                raise Unreadable(f"{path}: pin {pin} of {cell} ({name}) is in no LEF")
            if direction == "OUTPUT":
                self.drivers[unescape(net)] = (name, pin)
            else:
                self.loads[unescape(net)].append((name, pin))

    def net(self, name, pin):
        return unescape(self.instances[name][1].get(pin, ""))

    def output_nets(self, name):
        cell, pins = self.instances[name]
        return [unescape(net) for pin, net in pins.items() if net and self.directions[cell].get(pin) == "OUTPUT"]

    # endpoint classes in the fan-out cone of a net, through every combinational cell
    def endpoints(self, net):
        if net in self.reached:
            return self.reached[net]
        self.reached[net] = frozenset()
        found = set()
        if net in self.ports["output"]:
            found.add(OUTPUT_PORTS)
        for name, pin in self.loads.get(net, []):
            cell = self.instances[name][0]
            if self.classes.get(cell) == "BLOCK":
                found.add(SRAM)
            elif pin == "SI":
                found.add(SCAN)
            elif CLOCK_GATE.match(cell):
                found.add(GATE)
            elif FLOP.match(cell) or LATCH.match(cell):
                found.add(REGISTER)
            else:
                for output in self.output_nets(name):
                    found |= self.endpoints(output)
        self.reached[net] = frozenset(found)
        return self.reached[net]

    # the port or instance that drives a net, through buffers and inverters, and through clock gates if asked
    def source(self, net, through_gates=False):
        seen = set()
        gated = False
        while net not in seen:
            seen.add(net)
            if net in self.ports["input"]:
                return net, gated
            driver = self.drivers.get(net)
            if driver is None:
                return None, gated
            cell = self.instances[driver[0]][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.net(driver[0], "A")
            elif through_gates and CLOCK_GATE.match(cell):
                gated = True
                net = self.net(driver[0], "CLK")
            else:
                return driver[0], gated
        return None, gated


def cell_kind(master, classes):
    macro_class = classes.get(master, "")
    if macro_class.startswith("CORE TIE"):
        return "tie"
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    if LATCH.match(master):
        return "latch"
    if FLOP.match(master) or CLOCK_GATE.match(master) or macro_class == "BLOCK":
        return "sequential"
    return "logic"


def added_kind(name, master, classes):
    kind = cell_kind(master, classes)
    if kind == "tie":
        return TIE
    for label, pattern, required in ADDED_KINDS:
        if pattern.match(name):
            allowed = ("logic", "buffer", "inverter") if required == "logic" else required.split(" or ")
            return label if kind in allowed else UNCLASSIFIED
    return UNCLASSIFIED


def hold_class(netlist, name):
    reached = netlist.endpoints(netlist.net(name, "Y"))
    source, _ = netlist.source(netlist.net(name, "A"))
    if source in netlist.ports["input"]:
        reached = reached | {SCAN if source.startswith("scan_in[") else INPUT_PORTS}
    for label in HOLD_CLASSES:
        if label in reached:
            same = {label, REGISTER} if label == INPUT_PORTS else {label}
            return label, bool(reached - same)
    return UNCLASSIFIED, False


def clock_root(netlist, name):
    source, gated = netlist.source(netlist.net(name, "A"), through_gates=True)
    if source not in netlist.ports["input"]:
        return None
    return f"from {source}, below a clock gate" if gated else f"from {source}"


def resize_kind(before, after):
    twin = SCAN_TWIN.match(before)
    if twin and after.startswith("SDF"):
        edge, drive, flavor = twin.groups()
        swapped = after == f"SDF{edge}x{drive}_ASAP7_75t_{flavor}"
        return "scan flops as swapped" if swapped else "scan flops resized after the swap"
    first, second = FLAVOR.match(before), FLAVOR.match(after)
    if first and second and first.group(1) == second.group(1):
        return "resized, threshold voltage only"
    return "resized, drive strength or function"


def row(label, count, indent=2, extra=""):
    return f"{'':<{indent}}{label:<{50 - indent}}{count:>9,}{extra}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synthesized", type=Path, required=True, help="netlist written by synthesis")
    parser.add_argument("--netlist", type=Path, required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="DEF of the routed layout")
    parser.add_argument("--placed", type=Path, help="DEF of the placed layout, to tell the cells added by placement")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", type=Path, required=True, help="report file")
    arguments = parser.parse_args()

    try:
        classes, directions = read_lefs(arguments.lef)
        components = read_def_components(arguments.layout)
        synthesized = Netlist(arguments.synthesized, directions, classes).instances
        netlist = Netlist(arguments.netlist, directions, classes)
        placed_names = set(read_def_components(arguments.placed)) if arguments.placed else set()
    except (OSError, ValueError, Unreadable) as error:
        print(f"cannot count the cells: {error}")
        sys.exit(2)
    failures = []

    # placed components
    unknown_masters = sorted({master for master in components.values() if master not in classes})
    if unknown_masters:
        failures.append(f"masters in no LEF: {len(unknown_masters)}, first {unknown_masters[0]}")
    placed = Counter()
    cells = {}
    for name, master in components.items():
        macro_class = classes.get(master, "")
        if macro_class == "CORE SPACER":
            placed["fillers"] += 1
        elif macro_class == "CORE WELLTAP":
            placed["end caps" if name.startswith("PHY_EDGE_ROW") else "taps"] += 1
        elif macro_class == "BLOCK":
            placed["memory macros"] += 1
        else:
            placed["standard cells"] += 1
            cells[name] = master

    # the netlist is written without fillers and must hold every other component, with the same master
    written = {name for name, master in components.items() if classes.get(master) != "CORE SPACER"}
    mismatched = sorted(written ^ set(netlist.instances))
    if mismatched:
        failures.append(f"instances in only one of the netlist and the DEF: {len(mismatched)}, first {mismatched[0]}")
    differing = sorted(name for name in written & set(netlist.instances)
                       if components[name] != netlist.instances[name][0])
    if differing:
        failures.append(f"instances with another master in the netlist: {len(differing)}, first {differing[0]}")

    synthesized_cells = {name: cell for name, (cell, _) in synthesized.items() if classes.get(cell) != "BLOCK"}
    synthesized_macros = len(synthesized) - len(synthesized_cells)

    # kept and removed cells
    kept = Counter()
    for name, master in cells.items():
        if name in synthesized_cells:
            before = synthesized_cells[name]
            kept["unchanged" if before == master else resize_kind(before, master)] += 1
    removed = Counter()
    for name, master in synthesized_cells.items():
        if name not in cells:
            removed[REMOVED_LABELS[cell_kind(master, classes)]] += 1

    # added cells
    added = Counter()
    from_placement = Counter()
    unclassified = []
    hold = Counter()
    hold_shared = Counter()
    clock_roots = Counter()
    test_trees = Counter()
    for name, master in cells.items():
        if name in synthesized_cells:
            continue
        label = added_kind(name, master, classes)
        added[label] += 1
        from_placement[label] += name in placed_names
        if label == UNCLASSIFIED:
            unclassified.append(f"{name} ({master})")
        elif label == HOLD:
            hold_label, shared = hold_class(netlist, name)
            hold[hold_label] += 1
            hold_shared[hold_label] += shared
            if hold_label == UNCLASSIFIED:
                unclassified.append(f"{name} ({master}) reaches no register, SRAM or port")
        elif label == CLOCK_TREE:
            root = clock_root(netlist, name)
            if root is None:
                unclassified.append(f"{name} ({master}) is fed by no clock port")
                root = "from no clock port"
            clock_roots[root] += 1
        elif label in (REBUFFER, LOAD_SLEW) and netlist.source(netlist.net(name, "A"))[0] in TEST_ROOTS:
            test_trees[label] += 1

    # sums
    total_added = sum(added.values())
    total_kept = sum(kept.values())
    if total_kept + total_added != placed["standard cells"]:
        failures.append(f"kept {total_kept} and added {total_added} do not make {placed['standard cells']}")
    if total_kept + sum(removed.values()) != len(synthesized_cells):
        failures.append(f"kept {total_kept} and removed {sum(removed.values())} do not make {len(synthesized_cells)}")
    if sum(hold.values()) != added[HOLD]:
        failures.append(f"the hold classes hold {sum(hold.values())} of {added[HOLD]} hold buffers")
    if synthesized_macros != placed["memory macros"]:
        failures.append(f"{synthesized_macros} macros synthesized, {placed['memory macros']} placed")
    if unclassified:
        failures.append(f"unclassified cells: {len(unclassified)}, first {unclassified[0]}")

    # report
    lines = [f"cells of {arguments.layout} against {arguments.synthesized}", "", "placed components"]
    for label in ("standard cells", "memory macros", "taps", "end caps", "fillers"):
        lines.append(row(label, placed[label]))
    lines.append(row("total", len(components)))

    lines += ["", "standard cells", row("synthesized", len(synthesized_cells))]
    lines.append(row("removed by the layout steps", -sum(removed.values())))
    lines += [row(label, count, 4) for label, count in sorted(removed.items())]
    lines.append(row("added by the layout steps", total_added))
    lines.append(row("placed", placed["standard cells"]))

    lines += ["", "synthesized cells that stay"]
    lines += [row(label, kept[label]) for label in KEPT_KINDS]
    lines.append(row("total", total_kept))
    gates = [name for name, master in cells.items() if CLOCK_GATE.match(master)]
    lines.append(row("clock gates among them", sum(name in synthesized_cells for name in gates)))
    lines.append(row("clock gates in the layout", len(gates)))

    placement = bool(arguments.placed)
    lines += ["", f"{'added cells':<50}{'total':>9}" + (f"{'from placement':>16}" if placement else "")]
    for label in [entry[0] for entry in ADDED_KINDS] + [TIE, UNCLASSIFIED]:
        lines.append(row(label, added[label], extra=f"{from_placement[label]:>16,}" if placement else ""))
        if label in test_trees:
            lines.append(row("on the scan_en and test_mode trees", test_trees[label], 4))
        if label == CLOCK_TREE:
            lines += [row(root, count, 4) for root, count in sorted(clock_roots.items())]
    lines.append(row("total", total_added, extra=f"{sum(from_placement.values()):>16,}" if placement else ""))

    lines += ["", f"{'hold buffers by endpoint class':<50}{'total':>9}{'shared':>16}"]
    for label in HOLD_CLASSES + [UNCLASSIFIED]:
        lines.append(row(label, hold[label], extra=f"{hold_shared[label]:>16,}"))
    lines.append(row("total", sum(hold.values()), extra=f"{sum(hold_shared.values()):>16,}"))
    lines.append("a shared buffer's fan-out cone also reaches a later class")

    lines.append("")
    lines += [f"unclassified: {entry}" for entry in unclassified[:20]]
    lines += [f"FAIL: {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS: {placed['standard cells']:,} standard cells, {total_added:,} added, every one classified")
    lines += ["", f"added_cells {total_added}", f"hold_buffers {added[HOLD]}",
              f"hold_buffers_sram_inputs {hold[SRAM]}", f"unclassified_cells {added[UNCLASSIFIED]}"]
    report = "\n".join(lines) + "\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(report)
    print(report, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
