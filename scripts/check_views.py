#!/usr/bin/env python3
"""Hand-off views against each other and against the block's own timing at its ports."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORE_CLOCK = "clk"
CLIENT_INPUTS = "client_valid client_data[*] client_tag[*] client_tag_valid[*]"
LINE_OUTPUTS = "line_valid line_data[*] line_mf_start line_map_switch"
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M9"
PORT_TOLERANCE_PS = 2.0
FIGURES = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "late clock to output",
    ("output", "min"): "early clock to output",
}
# the stated insertion is rounded to 0.1 ps
INSERTION_TOLERANCE_PS = 0.1
# constraints that the model session takes from the mode's SDC, the rest being in the model's arcs. Its setup and hold
# arcs hold the block's derates, but its clock-to-output arcs are nominal, so the model session derates cell delays as
# a chip's session would; the derates that name the memories' cells are left out, since the model has none.
MODEL_COMMANDS = ("create_clock", "set_load", "set_timing_derate")
# constraints that the layout session leaves out: the port budgets and uncertainty, which the model does not hold, and
# the drivers, which the view step leaves out too
LAYOUT_DROPPED = ("set_input_delay", "set_output_delay", "set_clock_uncertainty", "set_driving_cell")


class Failures:
    def __init__(self):
        self.items = []

    def add(self, message):
        self.items.append(message)
        print(f"FAIL: {message}")


def expand_bus(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_lef(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no macro {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: macro {top} has no size")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            rect_match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match and layer:
                shapes.append((layer, tuple(float(value) for value in rect_match.groups())))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes,
        }
    obstructions = {}
    obs = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            rect_match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match and layer:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in rect_match.groups()))
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obstructions": obstructions}


def read_liberty(path, top):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cell = re.search(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    if not cell or cell.group(1) != top:
        raise ValueError(f"{path} has no cell {top}")
    pins = {}
    current = None
    for line in text.splitlines():
        pin_match = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
        direction_match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if pin_match:
            current = pin_match.group(1)
            pins[current] = None
        elif direction_match and current is not None and pins[current] is None:
            pins[current] = direction_match.group(1).lower()
    return pins


def read_netlist_ports(path, top):
    ports = {}
    buses = {}
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if not in_module:
                in_module = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", line)
            if declaration:
                direction, msb, lsb, name = declaration.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    buses[name] = (direction, int(msb), int(lsb))
                    for bit in expand_bus(name, int(msb), int(lsb)):
                        ports[bit] = direction
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\S+\s+\S+\s*\(", line):
                break
    if not ports:
        raise ValueError(f"{path} declares no ports of {top}")
    return ports, buses


def write_wrapper(path, top, wrapper, ports, buses):
    singles = sorted(name for name in ports if "[" not in name)
    names = singles + sorted(buses)
    lines = [f"module {wrapper} ({', '.join(names)});"]
    for name in singles:
        lines.append(f"  {ports[name]} {name};")
    for name, (direction, msb, lsb) in sorted(buses.items()):
        lines.append(f"  {direction} [{msb}:{lsb}] {name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {top} block ({connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def compare_pins(failures, lef, liberties, netlist_ports):
    lef_signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    views = {"LEF": lef_signals, "netlist": netlist_ports}
    for corner, pins in liberties.items():
        views[f"Liberty {corner}"] = pins
    reference_name, reference = "netlist", netlist_ports
    for view_name, pins in views.items():
        if view_name == reference_name:
            continue
        for name in sorted(set(reference) - set(pins)):
            failures.add(f"pin {name} of the {reference_name} is missing from the {view_name}")
        for name in sorted(set(pins) - set(reference)):
            failures.add(f"pin {name} of the {view_name} is missing from the {reference_name}")
        for name in sorted(set(pins) & set(reference)):
            if pins[name] != reference[name]:
                failures.add(f"pin {name} is an {pins[name]} in the {view_name} but an {reference[name]} in the "
                             f"{reference_name}")
    print(f"pins: {len(reference)} signal pins compared across {', '.join(views)}")


def check_abstract(failures, lef):
    width, height = lef["size"]
    for name, pin in sorted(lef["pins"].items()):
        if not pin["shapes"]:
            failures.add(f"LEF pin {name} has no shape")
        elif pin["use"] == "SIGNAL" and any(layer not in SIGNAL_LAYERS for layer, _ in pin["shapes"]):
            failures.add(f"LEF pin {name} has a shape off the signal layers")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(supply)
        if pin is None or pin["use"] != use:
            failures.add(f"LEF has no {use.lower()} pin {supply}")
        elif not pin["shapes"] or any(layer != SUPPLY_LAYER for layer, _ in pin["shapes"]):
            failures.add(f"LEF pin {supply} is not on {SUPPLY_LAYER} alone")
    for layer in SIGNAL_LAYERS:
        rects = lef["obstructions"].get(layer, [])
        if not any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in rects):
            failures.add(f"LEF obstruction on {layer} does not cover the outline")
    supply_pins = [rect for name in ("VDD", "VSS") for layer, rect in lef["pins"].get(name, {"shapes": []})["shapes"]
                   if layer == SUPPLY_LAYER]
    for rect in lef["obstructions"].get(SUPPLY_LAYER, []):
        if any(rect[0] < pin[2] and pin[0] < rect[2] and rect[1] < pin[3] and pin[1] < rect[3] for pin in supply_pins):
            failures.add(f"LEF obstruction on {SUPPLY_LAYER} covers a supply pin")
            break
    print(f"abstract: {width} x {height} um, {len(lef['pins'])} pins, obstructions on "
          f"{' '.join(sorted(lef['obstructions']))}")


def read_insertion(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"#\s+(\w+)\s+(\w+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\d+)\s*$", line)
        if match:
            corner, clock = match.group(1), match.group(2)
            found[(corner, clock)] = tuple(float(value) for value in match.groups()[2:5]) + (int(match.group(6)),)
    return found


def read_period(sdc_path):
    for line in Path(sdc_path).read_text().splitlines():
        match = re.match(rf"\s*create_clock\s.*-name\s+{CORE_CLOCK}\s.*-period\s+([\d.]+)", line)
        if match:
            return float(match.group(1))
    raise ValueError(f"{sdc_path} creates no clock {CORE_CLOCK}")


def constraints_for(session, sdc_path, out_path):
    lines = []
    for line in Path(sdc_path).read_text().splitlines():
        command = line.strip().split(" ", 1)[0]
        if session == "model" and command in MODEL_COMMANDS and "$" not in line:
            lines.append(line)
        elif session == "layout" and command not in LAYOUT_DROPPED:
            lines.append(line)
    lines += [
        f"set_input_delay 0 -clock {CORE_CLOCK} [get_ports {{{CLIENT_INPUTS}}}]",
        f"set_output_delay 0 -clock {CORE_CLOCK} [get_ports {{{LINE_OUTPUTS}}}]",
    ]
    Path(out_path).write_text("\n".join(lines) + "\n")


def run_session(timer, script, environment, log_path):
    command = shlex.split(timer) + [script]
    with open(log_path, "w") as log:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"the timing session failed with status {result.returncode} (see {log_path})")


def read_session(path):
    ports = {}
    insertion = {}
    annotation = {"counts": {}, "unannotated": {}}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "annotation":
            annotation["counts"][fields[1]] = int(fields[2])
        elif fields[0] == "unannotated":
            annotation["unannotated"][fields[1]] = fields[2]
        elif fields[0] == "port":
            kind, name = fields[1], fields[2]
            try:
                setup, hold = float(fields[3]), float(fields[4])
            except ValueError:
                raise ValueError(f"{path}: port {name} has no slack ({fields[3]} {fields[4]})")
            ports[name] = (kind, setup, hold)
        elif fields[0] == "insertion":
            insertion[fields[1]] = tuple(float(value) for value in fields[2:5]) + (int(fields[5]),)
        else:
            raise ValueError(f"{path}: unread line {line}")
    return ports, insertion, annotation


def check_corner(failures, arguments, corner, liberty, spef, wrapper, wrapper_top, figures):
    work = Path(arguments.work)
    results = {}
    for session in ("model", "layout"):
        constraints = work / f"{session}_{corner}.sdc"
        constraints_for(session, arguments.sdc, constraints)
        report = work / f"{session}_{corner}.txt"
        environment = {
            "CHECK_SESSION": session,
            "CHECK_CORNER": corner,
            "CHECK_REPORT": str(report),
            "CHECK_SDC": str(constraints),
            "CHECK_INPUTS": CLIENT_INPUTS,
            "CHECK_OUTPUTS": LINE_OUTPUTS,
            "CHECK_LEF": arguments.lef,
            "CHECK_LIBERTY": liberty,
            "CHECK_WRAPPER": str(wrapper),
            "CHECK_WRAPPER_TOP": wrapper_top,
            "CHECK_NETLIST": arguments.netlist,
            "CHECK_SPEF": spef,
            "CHECK_TOP": arguments.top,
        }
        run_session(arguments.timer, arguments.script, environment, work / f"{session}_{corner}.log")
        results[session] = read_session(report)
    model_ports = results["model"][0]
    layout_ports, insertion, annotation = results["layout"]

    # the parasitics cover every net that has a load
    counts = annotation["counts"]
    if set(counts) != {"unannotated", "partially_unannotated"}:
        raise ValueError(f"{corner}: the annotation of the parasitics was not reported")
    if counts["unannotated"] != len(annotation["unannotated"]):
        raise ValueError(f"{corner}: {counts['unannotated']} drivers without parasitics, "
                         f"{len(annotation['unannotated'])} listed")
    if counts["partially_unannotated"]:
        failures.add(f"{corner}: {counts['partially_unannotated']} drivers have parasitics only in part")
    for name, loads in sorted(annotation["unannotated"].items()):
        if loads != "0":
            failures.add(f"{corner}: {name} drives {loads} loads but has no parasitics in the SPEF")
    print(f"{corner}: parasitics for every loaded net; {len(annotation['unannotated'])} drivers without a load")

    # the model's checks at the client inputs and clock to output at the line outputs, against the layout's
    # both sessions take the ports at zero delay from the ideal clock edge, so each figure follows from a slack
    period = read_period(arguments.sdc)
    if not layout_ports or set(model_ports) != set(layout_ports):
        failures.add(f"{corner}: the model and the layout time different ports "
                     f"({len(model_ports)} against {len(layout_ports)})")
        return
    values = {label: [] for label in FIGURES.values()}
    worst = (0.0, None, None)
    for name, (kind, *model_slacks) in sorted(model_ports.items()):
        layout_slacks = layout_ports[name][1:]
        for side, model_slack, layout_slack in zip(("max", "min"), model_slacks, layout_slacks):
            label = FIGURES[(kind, side)]
            if abs(model_slack) > 1e6 or abs(layout_slack) > 1e6:
                failures.add(f"{corner}: {label} at {name} is not timed (Liberty {model_slack}, layout {layout_slack})")
                continue
            if side == "max":
                model_value, layout_value = period - model_slack, period - layout_slack
            elif kind == "input":
                model_value, layout_value = -model_slack, -layout_slack
            else:
                model_value, layout_value = model_slack, layout_slack
            values[label].append((model_value, layout_value))
            difference = model_value - layout_value
            if abs(difference) > abs(worst[0]):
                worst = (difference, name, label)
            if abs(difference) > PORT_TOLERANCE_PS:
                failures.add(f"{corner}: {label} at {name} is {model_value:.1f} ps in the Liberty but "
                             f"{layout_value:.1f} ps on the layout ({difference:+.1f} ps)")
    for label, pairs in values.items():
        if not pairs:
            failures.add(f"{corner}: no port has a {label} figure")
            continue
        model_values = [pair[0] for pair in pairs]
        layout_values = [pair[1] for pair in pairs]
        print(f"{corner}: {label}, {len(pairs)} ports: Liberty {min(model_values):.1f} to {max(model_values):.1f} ps, "
              f"layout {min(layout_values):.1f} to {max(layout_values):.1f} ps")
        key = label.replace(" ", "_")
        figures[f"views_{key}_{corner}_ps"] = max(model_values)
    print(f"{corner}: largest difference {worst[0]:+.2f} ps ({worst[2]} at {worst[1]}), limit {PORT_TOLERANCE_PS} ps")
    figures[f"views_port_difference_{corner}_ps"] = abs(worst[0])

    # the insertion stated with the handed constraints, against the layout
    stated = {clock: values for (stated_corner, clock), values in read_insertion(arguments.sdc).items()
              if stated_corner == corner}
    if not insertion or set(stated) != set(insertion):
        failures.add(f"{corner}: the constraints state the insertion of {' '.join(sorted(stated)) or 'no clock'}, the "
                     f"layout has {' '.join(sorted(insertion)) or 'no clock'}")
    for clock in sorted(set(stated) & set(insertion)):
        given, measured = stated[clock], insertion[clock]
        wrong = [label for label, given_value, measured_value in zip(("min", "mean", "max"), given, measured)
                 if abs(given_value - measured_value) > INSERTION_TOLERANCE_PS]
        if wrong or given[3] != measured[3]:
            stated_text = " ".join(f"{value:.1f}" for value in given[:3])
            measured_text = " ".join(f"{value:.1f}" for value in measured[:3])
            failures.add(f"{corner}: {clock} insertion is stated as {stated_text} ps over {given[3]} registers but is "
                         f"{measured_text} ps over {measured[3]} on the layout")
        else:
            print(f"{corner}: {clock} insertion min {measured[0]:.1f} mean {measured[1]:.1f} max {measured[2]:.1f} ps "
                  f"over {measured[3]} registers, as stated")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="the handed functional constraints")
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "LIBERTY", "SPEF"), required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--script", default=str(Path(__file__).with_suffix(".tcl")))
    parser.add_argument("--work", required=True)
    parser.add_argument("--figures")
    arguments = parser.parse_args()

    failures = Failures()
    figures = {}
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in [arguments.lef, arguments.netlist, arguments.sdc] + [file for corner in arguments.corner
                                                                          for file in corner[1:]]:
            if not Path(path).is_file():
                raise FileNotFoundError(f"no view {path}")
        lef = read_lef(arguments.lef, arguments.top)
        liberties = {name: read_liberty(liberty, arguments.top) for name, liberty, _ in arguments.corner}
        netlist_ports, buses = read_netlist_ports(arguments.netlist, arguments.top)
        check_abstract(failures, lef)
        compare_pins(failures, lef, liberties, netlist_ports)

        wrapper_top = f"{arguments.top}_views"
        wrapper = work / f"{wrapper_top}.v"
        write_wrapper(wrapper, arguments.top, wrapper_top, netlist_ports, buses)
        for name, liberty, spef in arguments.corner:
            check_corner(failures, arguments, name, liberty, spef, wrapper, wrapper_top, figures)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"ERROR: {error}")
        print("check_views: could not run")
        return 2

    if arguments.figures:
        Path(arguments.figures).write_text("".join(f"{key} {value:.1f}\n" for key, value in figures.items()))
    if failures.items:
        print(f"check_views: {len(failures.items)} faults")
        return 1
    print("PASS: views agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
