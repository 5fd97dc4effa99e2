#!/usr/bin/env python3
"""Hand-off views against each other, against the block's own timing at its ports, and loaded alone."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CLIENT_INPUTS = ["client_valid", "client_data[*]", "client_tag[*]", "client_tag_valid[*]"]
LINE_OUTPUTS = ["line_valid", "line_data[*]", "line_mf_start", "line_map_switch"]
CORE_CHAINS = range(16)
APB_CHAIN = 16
# ports whose arcs each mode's model is compared on, as (clock, inputs, outputs)
PORT_GROUPS = {
    "func": [("clk", CLIENT_INPUTS, LINE_OUTPUTS)],
    "shift": [
        ("clk", [f"scan_in[{chain}]" for chain in CORE_CHAINS], [f"scan_out[{chain}]" for chain in CORE_CHAINS]),
        ("pclk", [f"scan_in[{APB_CHAIN}]"], [f"scan_out[{APB_CHAIN}]"]),
    ],
}
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M9"
PORT_TOLERANCE_PS = 2.0
FIGURES = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "late clock to output",
    ("output", "min"): "early clock to output",
}
# the stated insertion is rounded to 0.1 ps, and the stated offset of a reference pin to 0.01 ps
INSERTION_TOLERANCE_PS = 0.1
OFFSET_TOLERANCE_PS = 0.05
# a reference pin of the handed constraints stands for the mean register arrival, at every corner
REFERENCE_TOLERANCE_PS = 1.0
# text that makes a view read another file when a tool loads it
INCLUDES = {
    ".lib": re.compile(r"^\s*include_file\s*\("),
    ".v": re.compile(r"^\s*`include\b"),
    ".sdc": re.compile(r"(^\s*|\[\s*)(source|open|exec|load|read_\w+)\s"),
}
# text that makes a view depend on the environment of the session that loads it
ENVIRONMENT = re.compile(r"\$(::)?env\(|\[\s*array\s+get\s+(::)?env\b")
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
    for name, pins in liberties.items():
        views[f"Liberty {name}"] = pins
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


def check_includes(failures, paths):
    for path in paths:
        pattern = INCLUDES.get(Path(path).suffix)
        if pattern is None:
            continue
        with open(path) as view:
            for number, line in enumerate(view, 1):
                if not line.lstrip().startswith("#") and pattern.search(line):
                    failures.add(f"{path} line {number} reads another file: {line.strip()}")
    print(f"includes: {len(paths)} views searched for commands that read other files")


def check_environment(failures, paths):
    for path in paths:
        with open(path) as view:
            for number, line in enumerate(view, 1):
                if not line.lstrip().startswith("#") and ENVIRONMENT.search(line):
                    failures.add(f"{path} line {number} reads the environment: {line.strip()}")
    print(f"environment: {len(paths)} constraints searched for environment reads")


def read_header(path):
    """The insertion rows and reference pin rows at the head of a handed SDC."""
    insertion = {}
    references = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("#"):
            break
        row = re.match(r"#\s+(\w+)\s+(\w+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\d+)\s*$", line)
        if row:
            corner, clock = row.group(1), row.group(2)
            insertion[(corner, clock)] = tuple(float(value) for value in row.groups()[2:5]) + (int(row.group(6)),)
            continue
        row = re.match(r"#\s+(\w+)\s+(\w+)\s+([-\d.]+)\s+([-+\d.]+)\s+(\S+)\s*$", line)
        if row:
            corner, clock = row.group(1), row.group(2)
            references[(corner, clock)] = (row.group(5), float(row.group(3)), float(row.group(4)))
    return insertion, references


def read_period(sdc_path, clock):
    for line in Path(sdc_path).read_text().splitlines():
        match = re.match(rf"\s*create_clock\s.*-name\s+{clock}\s.*-period\s+([\d.]+)", line)
        if match:
            return float(match.group(1))
    raise ValueError(f"{sdc_path} creates no clock {clock}")


def port_pattern(patterns):
    return re.compile("(?:" + "|".join(re.escape(pattern).replace(r"\*", r"\d+") for pattern in patterns) + ")$")


def constraints_for(session, mode, sdc_path, out_path):
    lines = []
    for line in Path(sdc_path).read_text().splitlines():
        command = line.strip().split(" ", 1)[0]
        if session == "model" and command in MODEL_COMMANDS and "$" not in line:
            lines.append(line)
        elif session == "layout" and command not in LAYOUT_DROPPED:
            lines.append(line)
    for clock, inputs, outputs in PORT_GROUPS[mode]:
        lines += [
            f"set_input_delay 0 -clock {clock} [get_ports {{{' '.join(inputs)}}}]",
            f"set_output_delay 0 -clock {clock} [get_ports {{{' '.join(outputs)}}}]",
        ]
    Path(out_path).write_text("\n".join(lines) + "\n")


def run_session(timer, script, environment, log_path):
    command = shlex.split(timer) + [script]
    with open(log_path, "w") as log:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"the timing session failed with status {result.returncode} (see {log_path})")


def read_session(path):
    found = {"ports": {}, "insertion": {}, "annotation": {"counts": {}, "unannotated": {}}, "outside": [],
             "environment": [], "sdc_error": None, "references": {}}
    for line in Path(path).read_text().splitlines():
        if "\t" in line:
            fields = line.split("\t")
            if fields[0] == "outside" and len(fields) == 4:
                found["outside"].append(tuple(fields[1:]))
            elif fields[0] == "environment" and len(fields) == 3:
                found["environment"].append(tuple(fields[1:]))
            elif fields[0] == "sdc_error" and len(fields) == 2:
                found["sdc_error"] = fields[1]
            elif fields[0] == "reference" and len(fields) in (5, 7):
                found["references"][fields[1]] = (fields[2], int(fields[3]), *(float(value) for value in fields[4:]))
            else:
                raise ValueError(f"{path}: unread line {line}")
            continue
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "annotation":
            found["annotation"]["counts"][fields[1]] = int(fields[2])
        elif fields[0] == "unannotated":
            found["annotation"]["unannotated"][fields[1]] = fields[2]
        elif fields[0] == "port":
            kind, name = fields[1], fields[2]
            try:
                setup, hold = float(fields[3]), float(fields[4])
            except ValueError:
                raise ValueError(f"{path}: port {name} has no slack ({fields[3]} {fields[4]})")
            found["ports"][name] = (kind, setup, hold)
        elif fields[0] == "insertion":
            found["insertion"][fields[1]] = tuple(float(value) for value in fields[2:5]) + (int(fields[5]),)
        else:
            raise ValueError(f"{path}: unread line {line}")
    return found


def report_outside(failures, label, found):
    for command, path, origin in found["outside"]:
        source = f"reading {origin}" if origin else "the session"
        failures.add(f"{label}: {source} calls {command} on {path}, which is not one of the views or the kit's files")
    for name, origin in found["environment"]:
        source = f"reading {origin}" if origin else "the session"
        failures.add(f"{label}: {source} reads the environment variable {name}")
    if found["sdc_error"]:
        failures.add(f"{label}: the constraints did not load: {found['sdc_error']}")


class Views:
    def __init__(self, arguments):
        self.arguments = arguments
        self.grade = arguments.grade
        self.kit = read_kit(arguments.kit)
        self.sdc = dict(arguments.sdc)
        self.spef = dict(arguments.spef)
        self.work = Path(arguments.work)

    def session(self, name, label, environment):
        report = self.work / f"{label}.txt"
        environment = {key: " ".join(value) if isinstance(value, list) else str(value)
                       for key, value in environment.items()}
        environment.update({"CHECK_SESSION": name, "CHECK_REPORT": str(report)})
        run_session(self.arguments.timer, self.arguments.script, environment, self.work / f"{label}.log")
        return read_session(report)

    def kit_files(self, corner):
        key = f"KIT_LIBS_{corner.upper()}"
        if key not in self.kit:
            raise ValueError(f"the kit has no Liberty for corner {corner}")
        return {
            "CHECK_LEFS": self.kit["KIT_TECH_LEF"] + self.kit["KIT_CELL_LEFS"] + self.kit["KIT_MACRO_LEFS"],
            "CHECK_LIBERTIES": self.kit[key] + self.kit["KIT_MACRO_LIBS"],
        }


def read_kit(path):
    kit = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(\w+)\s*:=\s*(.*)$", line)
        if match:
            kit[match.group(1)] = match.group(2).split()
    for key in ("KIT_TECH_LEF", "KIT_CELL_LEFS", "KIT_MACRO_LEFS", "KIT_MACRO_LIBS"):
        if not kit.get(key):
            raise ValueError(f"{path} gives no {key}")
    return kit


def check_model(failures, views, mode, corner, liberty, wrapper, wrapper_top, figures):
    arguments = views.arguments
    label = f"{views.grade} {mode} {corner}"
    sdc = views.sdc[mode]
    spef = views.spef.get(corner)
    if spef is None:
        raise ValueError(f"no parasitics for corner {corner}")
    groups = PORT_GROUPS[mode]
    inputs = [pattern for _, patterns, _ in groups for pattern in patterns]
    outputs = [pattern for _, _, patterns in groups for pattern in patterns]
    results = {}
    for session in ("model", "layout"):
        constraints = views.work / f"{session}_{mode}_{corner}.sdc"
        constraints_for(session, mode, sdc, constraints)
        environment = {"CHECK_SDC": constraints, "CHECK_INPUTS": inputs, "CHECK_OUTPUTS": outputs}
        if session == "model":
            environment.update({
                "CHECK_LEFS": views.kit["KIT_TECH_LEF"] + [arguments.lef],
                "CHECK_LIBERTIES": [liberty],
                "CHECK_VERILOG": wrapper,
                "CHECK_TOP": wrapper_top,
            })
        else:
            environment.update(views.kit_files(corner))
            environment.update({"CHECK_VERILOG": arguments.netlist, "CHECK_TOP": arguments.top, "CHECK_SPEF": spef})
        results[session] = views.session(session, f"{session}_{mode}_{corner}", environment)
        report_outside(failures, f"{label} {session} session", results[session])
        if results[session]["sdc_error"]:
            return None
    model_ports = results["model"]["ports"]
    layout = results["layout"]
    layout_ports = layout["ports"]

    # the parasitics cover every net that has a load
    annotation = layout["annotation"]
    counts = annotation["counts"]
    if set(counts) != {"unannotated", "partially_unannotated"}:
        raise ValueError(f"{label}: the annotation of the parasitics was not reported")
    if counts["unannotated"] != len(annotation["unannotated"]):
        raise ValueError(f"{label}: {counts['unannotated']} drivers without parasitics, "
                         f"{len(annotation['unannotated'])} listed")
    if counts["partially_unannotated"]:
        failures.add(f"{label}: {counts['partially_unannotated']} drivers have parasitics only in part")
    for name, loads in sorted(annotation["unannotated"].items()):
        if loads != "0":
            failures.add(f"{label}: {name} drives {loads} loads but has no parasitics in the SPEF")
    print(f"{label}: parasitics for every loaded net; {len(annotation['unannotated'])} drivers without a load")

    # the model's checks at the inputs and clock to output at the outputs, against the layout's
    # both sessions take the ports at zero delay from the ideal clock edge, so each figure follows from a slack
    if not layout_ports or set(model_ports) != set(layout_ports):
        failures.add(f"{label}: the model and the layout time different ports "
                     f"({len(model_ports)} against {len(layout_ports)})")
        return
    periods = {clock: read_period(sdc, clock) for clock, _, _ in groups}
    matchers = [(clock, port_pattern(inputs + outputs)) for clock, inputs, outputs in groups]
    values = {label_: [] for label_ in FIGURES.values()}
    worst = (0.0, None, None)
    for name, (kind, *model_slacks) in sorted(model_ports.items()):
        clocks = [clock for clock, matcher in matchers if matcher.match(name)]
        if len(clocks) != 1:
            raise ValueError(f"{label}: port {name} belongs to {len(clocks)} port groups")
        period = periods[clocks[0]]
        layout_slacks = layout_ports[name][1:]
        for side, model_slack, layout_slack in zip(("max", "min"), model_slacks, layout_slacks):
            figure = FIGURES[(kind, side)]
            if abs(model_slack) > 1e6 or abs(layout_slack) > 1e6:
                failures.add(f"{label}: {figure} at {name} is not timed (Liberty {model_slack}, layout {layout_slack})")
                continue
            if side == "max":
                model_value, layout_value = period - model_slack, period - layout_slack
            elif kind == "input":
                model_value, layout_value = -model_slack, -layout_slack
            else:
                model_value, layout_value = model_slack, layout_slack
            values[figure].append((model_value, layout_value))
            difference = model_value - layout_value
            if abs(difference) > abs(worst[0]):
                worst = (difference, name, figure)
            if abs(difference) > PORT_TOLERANCE_PS:
                failures.add(f"{label}: {figure} at {name} is {model_value:.1f} ps in the Liberty but "
                             f"{layout_value:.1f} ps on the layout ({difference:+.1f} ps)")
    prefix = f"views_{views.grade}" if mode == "func" else f"views_{views.grade}_{mode}"
    for figure, pairs in values.items():
        if not pairs:
            failures.add(f"{label}: no port has a {figure} figure")
            continue
        model_values = [pair[0] for pair in pairs]
        layout_values = [pair[1] for pair in pairs]
        print(f"{label}: {figure}, {len(pairs)} ports: Liberty {min(model_values):.1f} to {max(model_values):.1f} ps, "
              f"layout {min(layout_values):.1f} to {max(layout_values):.1f} ps")
        figures[f"{prefix}_{figure.replace(' ', '_')}_{corner}_ps"] = max(model_values)
    print(f"{label}: largest difference {worst[0]:+.2f} ps ({worst[2]} at {worst[1]}), limit {PORT_TOLERANCE_PS} ps")
    figures[f"{prefix}_port_difference_{corner}_ps"] = abs(worst[0])

    # the insertion stated with the handed constraints, against the layout
    insertion = layout["insertion"]
    stated = {clock: values for (stated_corner, clock), values in read_header(sdc)[0].items()
              if stated_corner == corner}
    if not insertion or set(stated) != set(insertion):
        failures.add(f"{label}: the constraints state the insertion of {' '.join(sorted(stated)) or 'no clock'}, the "
                     f"layout has {' '.join(sorted(insertion)) or 'no clock'}")
    for clock in sorted(set(stated) & set(insertion)):
        given, measured = stated[clock], insertion[clock]
        wrong = [name for name, given_value, measured_value in zip(("min", "mean", "max"), given, measured)
                 if abs(given_value - measured_value) > INSERTION_TOLERANCE_PS]
        if wrong or given[3] != measured[3]:
            stated_text = " ".join(f"{value:.1f}" for value in given[:3])
            measured_text = " ".join(f"{value:.1f}" for value in measured[:3])
            failures.add(f"{label}: {clock} insertion is stated as {stated_text} ps over {given[3]} registers but is "
                         f"{measured_text} ps over {measured[3]} on the layout")
        else:
            print(f"{label}: {clock} insertion min {measured[0]:.1f} mean {measured[1]:.1f} max {measured[2]:.1f} ps "
                  f"over {measured[3]} registers, as stated")
    return insertion


def check_handed(failures, views, mode, corner, layout_insertion, figures):
    """The handed constraints as they stand, on the handed netlist and parasitics, with nothing else but the kit."""
    arguments = views.arguments
    label = f"{views.grade} {mode} {corner}"
    sdc = views.sdc[mode]
    stated = {clock: values for (stated_corner, clock), values in read_header(sdc)[1].items()
              if stated_corner == corner}
    if not stated:
        failures.add(f"{label}: {sdc} names no reference pin for corner {corner}")
    environment = views.kit_files(corner)
    environment.update({
        "CHECK_VERILOG": arguments.netlist,
        "CHECK_TOP": arguments.top,
        "CHECK_SPEF": views.spef[corner],
        "CHECK_SDC": sdc,
        "CHECK_REFERENCES": " ".join(f"{clock} {{{pin}}}" for clock, (pin, _, _) in sorted(stated.items())),
    })
    found = views.session("handed", f"handed_{mode}_{corner}", environment)
    report_outside(failures, f"{label} handed session", found)
    if found["sdc_error"]:
        return
    for clock, (pin, _, stated_offset) in sorted(stated.items()):
        measured = found["references"].get(clock)
        if measured is None:
            raise ValueError(f"{label}: the session did not report the reference pin of {clock}")
        if measured[1] != 1:
            failures.add(f"{label}: the reference pin {pin} of {clock} matches {measured[1]} pins of the netlist")
            continue
        mean, early, late = measured[2:]
        offset = (early + late) / 2 - mean
        if abs(offset) > REFERENCE_TOLERANCE_PS:
            failures.add(f"{label}: the reference pin {pin} of {clock} arrives {offset:+.2f} ps from the mean "
                         f"register arrival, limit {REFERENCE_TOLERANCE_PS} ps")
        elif abs(offset - stated_offset) > OFFSET_TOLERANCE_PS:
            failures.add(f"{label}: the reference pin {pin} of {clock} is stated {stated_offset:+.2f} ps from the mean "
                         f"but is {offset:+.2f} ps")
        else:
            print(f"{label}: {clock} reference {pin} arrives {offset:+.2f} ps from the mean register arrival, as "
                  f"stated")
        figures[f"views_{views.grade}_{mode}_reference_offset_{clock}_{corner}_ps"] = abs(offset)
        if layout_insertion and clock in layout_insertion:
            # the handed constraints keep the port drivers, which the views and the layout session leave out
            print(f"{label}: {clock} mean arrival {mean:.2f} ps with the handed port drivers, "
                  f"{layout_insertion[clock][1]:.2f} ps without ({mean - layout_insertion[clock][1]:+.2f} ps)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--grade", required=True, help="name of the speed grade, in messages and figures")
    parser.add_argument("--core-period", type=float, required=True,
                        help="core clock period in ps of the grade, which the functional constraints must give clk")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", nargs=2, action="append", metavar=("MODE", "SDC"), required=True,
                        help="the handed constraints of a mode")
    parser.add_argument("--spef", nargs=2, action="append", metavar=("CORNER", "SPEF"), required=True)
    parser.add_argument("--model", nargs=3, action="append", metavar=("MODE", "CORNER", "LIBERTY"), required=True)
    parser.add_argument("--kit", required=True, help="make include that names the kit's files")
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
        views = Views(arguments)
        for mode, _ in arguments.sdc:
            if mode not in PORT_GROUPS:
                raise ValueError(f"mode {mode} is not one of {', '.join(PORT_GROUPS)}")
        for mode, corner, _ in arguments.model:
            if mode not in views.sdc:
                raise ValueError(f"the {mode} model at {corner} has no constraints")
        paths = [arguments.lef, arguments.netlist] + list(views.sdc.values()) + list(views.spef.values()) + \
            [liberty for _, _, liberty in arguments.model]
        for path in paths:
            if not Path(path).is_file():
                raise FileNotFoundError(f"no view {path}")
        lef = read_lef(arguments.lef, arguments.top)
        liberties = {f"{views.grade} {mode} {corner}": read_liberty(liberty, arguments.top)
                     for mode, corner, liberty in arguments.model}
        netlist_ports, buses = read_netlist_ports(arguments.netlist, arguments.top)
        check_includes(failures, [arguments.lef, arguments.netlist] + list(views.sdc.values()) +
                       [liberty for _, _, liberty in arguments.model])
        check_environment(failures, list(views.sdc.values()))
        if "func" in views.sdc:
            period = read_period(views.sdc["func"], "clk")
            if period != arguments.core_period:
                failures.add(f"{views.grade}: {views.sdc['func']} gives clk a period of {period:g} ps against the "
                             f"grade's {arguments.core_period:g} ps")
            else:
                print(f"{views.grade}: clk period {period:g} ps, as the grade's")
        check_abstract(failures, lef)
        compare_pins(failures, lef, liberties, netlist_ports)

        wrapper_top = f"{arguments.top}_views"
        wrapper = work / f"{wrapper_top}.v"
        write_wrapper(wrapper, arguments.top, wrapper_top, netlist_ports, buses)
        for mode, corner, liberty in arguments.model:
            insertion = check_model(failures, views, mode, corner, liberty, wrapper, wrapper_top, figures)
            check_handed(failures, views, mode, corner, insertion, figures)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"ERROR: {error}")
        print("check_views: could not run")
        return 2

    if arguments.figures:
        Path(arguments.figures).write_text("".join(f"{key} {value:.2f}\n" for key, value in figures.items()))
    if failures.items:
        print(f"check_views: {len(failures.items)} faults")
        return 1
    print("PASS: views agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
