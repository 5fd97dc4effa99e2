#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

SOUTH_PORTS = re.compile(r"^(apb_\w+|scan_en|test_mode|scan_in|scan_out|clk|pclk|rst_n|presetn)(\[\d+\])?$")
SETTINGS = [
    "core_utilization", "core_margin", "placement_grid_x", "placement_grid_y", "macro_pin_offset", "map_master", "bank_master",
    "map_pattern", "bank_pattern", "macro_halo", "map_channel", "bank_channel", "pin_layers_horizontal",
    "pin_layers_vertical", "signal_layers", "clock_layers", "scan_chains", "scan_chain_limit",
    "scan_pclk_chain", "sync_first_pattern", "kit_tech_lef", "kit_cell_lefs", "kit_macro_lefs",
]

# placement may add this much to the starting utilization for taps, repair buffers and the logic added after the
# outline was frozen, up to the flow's own limit of 65%, so that the clock tree and hold repair still fit
UTILIZATION_GROWTH = 0.09


def read_settings():
    environment = dict(os.environ)
    environment.setdefault("TOP", "fgm_packer")
    environment.setdefault("BUILD_DIR", "build/fgm_packer")
    environment.setdefault("KIT_DIR", "build/kit")
    environment.setdefault("FLOW_THREADS", "1")
    script = "source flow/settings.tcl\n" + "".join(
        f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: flow/settings.tcl could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: settings missing: {', '.join(missing)}")
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_layer_directions(path):
    directions = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["DIRECTION"] and layer:
                directions[layer] = words[1]
    return directions


def def_statements(path, section):
    """Statements of one DEF section, each as a list of words."""
    inside = False
    statement = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            statement.extend(words)
            if words[-1] == ";":
                yield statement
                statement = []
    if not inside:
        raise ValueError(f"no {section} section")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["COMPONENTS"]:
                break
    units = design["units"]
    design["die"] = tuple(value / units for value in design["die"])

    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5], status)
        design["components"][name] = (master, place)

    for words in def_statements(path, "PINS"):
        name = words[1]
        special = "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND")
        position = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                position = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        shapes = []
        for index, word in enumerate(words):
            if word == "LAYER":
                corners = [float(words[index + offset]) / units for offset in (3, 4, 7, 8)]
                shapes.append((words[index + 1], corners))
        for layer, corners in shapes or [(None, None)]:
            rectangle = None
            if position and corners:
                rectangle = (position[0] + corners[0], position[1] + corners[1],
                             position[0] + corners[2], position[1] + corners[3])
            design["pins"].setdefault(name, []).append((layer, rectangle, special))

    for words in def_statements(path, "NETS"):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections

    for words in def_statements(path, "SPECIALNETS"):
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                if index + 1 < len(words):
                    layers.add(words[index + 1])
        design["special"][words[1]] = layers
    return design


def layer_number(layer):
    return int(re.fullmatch(r"M(\d+)", layer).group(1))


def box(place, size):
    x, y, orientation, _ = place
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-4


def check_macros(design, settings, sizes, core, failures):
    map_pattern = re.compile(settings["map_pattern"])
    bank_pattern = re.compile(settings["bank_pattern"])
    halo = float(settings["macro_halo"])
    grid_x = float(settings["placement_grid_x"])
    grid_y = float(settings["placement_grid_y"])
    maps = {}
    banks = {}
    for name, (master, place) in design["components"].items():
        plain = name.replace("\\", "")
        if master == settings["map_master"] and map_pattern.search(plain):
            slice_index, copy = (int(group) for group in map_pattern.search(plain).groups())
            maps[(slice_index, copy)] = (name, master, place)
        elif master == settings["bank_master"] and bank_pattern.search(plain):
            banks[int(bank_pattern.search(plain).group(1))] = (name, master, place)
        elif master in (settings["map_master"], settings["bank_master"]):
            failures.append(f"macro {name} matches no instance pattern")
    if len(maps) != 8 or len(banks) != 16:
        failures.append(f"found {len(maps)} map and {len(banks)} bank macros, expected 8 and 16")
        return []

    boxes = []
    for name, master, place in list(maps.values()) + list(banks.values()):
        if place is None or place[3] not in ("FIXED", "PLACED"):
            failures.append(f"macro {name} is not placed")
            continue
        if place[2] not in ("N", "FN"):
            failures.append(f"macro {name} is {place[2]}, but only N and FN keep its pins on track")
        pin_offset = float(settings["macro_pin_offset"]) if place[2] == "N" else 0.0
        if not (on_grid(place[0] - pin_offset, grid_x) and on_grid(place[1], grid_y)):
            failures.append(f"macro {name} at ({place[0]}, {place[1]}) is off the {grid_x} x {grid_y} um grid")
        boxes.append((name, box(place, sizes[master])))
    if failures:
        return boxes

    # map rows: copy 0 against the north edge, copy 1 against the south edge, slices west to east in pairs whose
    # pin edges face a channel
    channel = float(settings["map_channel"])
    for copy, edge in ((0, "north"), (1, "south")):
        row = [box(maps[(index, copy)][2], sizes[maps[(index, copy)][1]]) for index in range(4)]
        for index in range(4):
            name, _, place = maps[(index, copy)]
            if edge == "north" and core[3] - row[index][3] > grid_y + 1e-6:
                failures.append(f"map macro {name} is not against the north edge of the core")
            if edge == "south" and row[index][1] - core[1] > grid_y + 1e-6:
                failures.append(f"map macro {name} is not against the south edge of the core")
            wanted = "FN" if index % 2 == 0 else "N"
            if place[2] != wanted:
                failures.append(f"map macro {name} is {place[2]}, expected {wanted} (pins facing its pair)")
            if index > 0 and row[index][0] < row[index - 1][2]:
                failures.append(f"map macro {name} is not east of slice {index - 1}")
        for first in (0, 2):
            gap = row[first + 1][0] - row[first][2]
            if abs(gap - channel) > grid_x:
                failures.append(f"the channel between map slices {first} and {first + 1} of copy {copy} is "
                                f"{gap:.2f} um, expected {channel}")
    for index in range(4):
        if maps[(index, 0)][2][0] != maps[(index, 1)][2][0]:
            failures.append(f"map slice {index} of copy 1 is not straight below copy 0")

    # bank columns: mirrored pairs facing a channel, all west of the map rows
    west_of_maps = min(box(place, sizes[master])[0] for _, master, place in maps.values())
    for bank, (name, master, place) in banks.items():
        bank_box = box(place, sizes[master])
        if bank_box[2] > west_of_maps:
            failures.append(f"bank macro {name} is not west of the map rows")
    columns = sorted({round(place[0], 3) for _, _, place in banks.values()})
    if len(columns) != 4:
        failures.append(f"the bank macros stand in {len(columns)} columns, expected 4")
    else:
        for bank, (name, master, place) in banks.items():
            column = columns.index(round(place[0], 3))
            wanted = "FN" if column % 2 == 0 else "N"
            if place[2] != wanted:
                failures.append(f"bank macro {name} is {place[2]}, expected {wanted} (pins facing its pair)")
        width = sizes[settings["bank_master"]][0]
        for first in (0, 2):
            gap = columns[first + 1] - columns[first] - width
            if abs(gap - float(settings["bank_channel"])) > grid_x:
                failures.append(f"the channel between bank columns {first} and {first + 1} is {gap:.2f} um")

    # nothing may overlap another macro, and no cell may stand in a macro's keep-out
    for index, (name, first) in enumerate(boxes):
        for other, second in boxes[index + 1:]:
            if first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]:
                failures.append(f"macros {name} and {other} overlap")
    return boxes


def check_keepouts(design, sizes, boxes, halo, failures):
    keepouts = [(name, (b[0] - halo + 1e-3, b[1] - halo + 1e-3, b[2] + halo - 1e-3, b[3] + halo - 1e-3))
                for name, b in boxes]
    intruders = []
    for name, (master, place) in design["components"].items():
        if place is None or master not in sizes or master.startswith(("fakeram", "fakeregfile")):
            continue
        cell = box(place, sizes[master])
        for macro, zone in keepouts:
            if cell[0] < zone[2] and zone[0] < cell[2] and cell[1] < zone[3] and zone[1] < cell[3]:
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    if intruders:
        failures.append(f"{len(intruders)} cells stand in macro keep-outs, such as {intruders[0]}")


def check_utilization(design, sizes, core, settings, failures, figures):
    unplaced = [name for name, (_, place) in design["components"].items() if place is None]
    if unplaced:
        failures.append(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    missing = {master for master, _ in design["components"].values() if master not in sizes}
    if missing:
        failures.append(f"masters without a LEF size: {', '.join(sorted(missing))}")
        return
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in design["components"].values()
               if not master.startswith(("FILLER", "DECAP")))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = used / core_area
    figures.append(f"utilization {100 * utilization:.1f}% ({used:.0f} of {core_area:.0f} um2)")
    target = float(settings["core_utilization"])
    if not target - 0.01 <= utilization <= target + UTILIZATION_GROWTH:
        failures.append(f"utilization {100 * utilization:.1f}% is outside {100 * (target - 0.01):.0f}% to "
                        f"{100 * (target + UTILIZATION_GROWTH):.0f}%")
    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    figures.append(f"die {width:.3f} x {height:.3f} um")
    if not (width > height and abs(width / height - 1.2) < 0.02):
        failures.append(f"the die is {width:.3f} x {height:.3f} um, not 1.2:1 with the long side east-west")


def check_pins(design, settings, directions, failures, figures):
    die = design["die"]
    horizontal = settings["pin_layers_horizontal"].split()
    vertical = settings["pin_layers_vertical"].split()
    sides = {}
    for name, shapes in design["pins"].items():
        for layer, position, special in shapes:
            if special or name in ("VDD", "VSS"):
                continue
            if position is None or layer is None:
                failures.append(f"pin {name} is not placed")
                continue
            left, bottom, right, top = position
            if abs(left - die[0]) < 1e-3:
                side = "west"
            elif abs(right - die[2]) < 1e-3:
                side = "east"
            elif abs(bottom - die[1]) < 1e-3:
                side = "south"
            elif abs(top - die[3]) < 1e-3:
                side = "north"
            else:
                side = "inside"
            sides[name] = (side, (left + right) / 2, (bottom + top) / 2)
            if name.startswith("client_"):
                wanted = "west"
            elif name.startswith("line_"):
                wanted = "east"
            elif SOUTH_PORTS.match(name):
                wanted = "south"
            else:
                wanted = None
            if wanted is None:
                failures.append(f"pin {name} has no side in the floorplan")
            elif side != wanted:
                failures.append(f"pin {name} is on the {side} edge, expected {wanted}")
            allowed = horizontal if side in ("west", "east") else vertical
            if layer not in allowed:
                failures.append(f"pin {name} is on {layer}, expected one of {' '.join(allowed)}")
            elif directions.get(layer) != ("HORIZONTAL" if side in ("west", "east") else "VERTICAL"):
                failures.append(f"pin {name} is on {layer}, which does not run across its edge")

    # lanes in order along their edges
    for bus, step in (("client_data", 64), ("line_data", 8)):
        heads = [sides.get(f"{bus}[{bit}]") for bit in range(0, 512, step)]
        if None in heads:
            failures.append(f"{bus} is missing pins")
            continue
        along = [head[2] for head in heads]
        if along != sorted(along):
            failures.append(f"{bus} lanes are not in order from south to north")
    counts = {}
    for side, _, _ in sides.values():
        counts[side] = counts.get(side, 0) + 1
    figures.append("pins " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


def check_layers(design, settings, failures, figures):
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name].split("-")
        if layer_number(low) < 1 or layer_number(high) > 7:
            failures.append(f"{name} {settings[name]} reaches beyond M1 to M7")
    for net, layers in design["special"].items():
        high = [layer for layer in layers if layer in ("M8", "M9")]
        if high and net not in ("VDD", "VSS"):
            failures.append(f"special net {net} uses {' '.join(high)}, which carry power only")
    for supply in ("VDD", "VSS"):
        if "M9" not in design["special"].get(supply, set()):
            failures.append(f"{supply} has no straps on M9")
        pins = design["pins"].get(supply, [])
        if not pins or any(layer != "M9" for layer, _, _ in pins):
            failures.append(f"{supply} block pins are not all on M9")
    for name, shapes in design["pins"].items():
        for layer, _, _ in shapes:
            if name not in ("VDD", "VSS") and layer and layer_number(layer) > 7:
                failures.append(f"signal pin {name} is on {layer}")
    figures.append(f"routing layers: signals {settings['signal_layers']}, clocks {settings['clock_layers']}")


def check_chains(design, settings, failures, figures):
    masters = {name: master for name, (master, _) in design["components"].items()}
    pin_nets = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_nets[(component, pin)] = net

    def is_buffer(component):
        return masters.get(component, "").startswith(("BUF", "INV", "CKINV", "HB"))

    def driver(net):
        for component, pin in design["nets"].get(net, []):
            if component == "PIN" or pin in ("Y", "GCLK", "QN"):
                return component, pin
        return None

    def clock_root(component):
        net = pin_nets.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            following = "CLK" if source[1] == "GCLK" else "A"
            net = pin_nets.get((source[0], following))
        return None

    def next_scan_input(net, visited, depth=0):
        """Scan inputs and scan outputs that a net reaches directly or through repair buffers."""
        found = []
        for component, pin in design["nets"].get(net, []):
            if pin == "SI" and component not in visited:
                found.append(("flop", component))
            elif component == "PIN" and pin.startswith("scan_out["):
                found.append(("port", pin))
            elif pin == "A" and is_buffer(component) and depth < 8:
                following = pin_nets.get((component, "Y"))
                if following:
                    found.extend(next_scan_input(following, visited, depth + 1))
        return found

    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    sync_pattern = re.compile(settings["sync_first_pattern"])
    limit = int(settings["scan_chain_limit"])
    pclk_chain = int(settings["scan_pclk_chain"])
    chained = set()
    lengths = []
    for chain in range(int(settings["scan_chains"])):
        port_net = pin_nets.get(("PIN", f"scan_in[{chain}]"))
        if port_net is None:
            failures.append(f"scan_in[{chain}] is not connected")
            continue
        members = []
        net = port_net
        ending = None
        while True:
            reached = next_scan_input(net, chained)
            flops = [name for kind, name in reached if kind == "flop"]
            ports = [name for kind, name in reached if kind == "port"]
            if len(flops) > 1:
                failures.append(f"chain {chain} forks after {len(members)} flops")
                break
            if flops:
                members.append(flops[0])
                chained.add(flops[0])
                net = pin_nets.get((flops[0], "QN"))
                continue
            ending = ports[0] if ports else None
            break
        lengths.append(len(members))
        if ending != f"scan_out[{chain}]":
            failures.append(f"chain {chain} ends at {ending or 'nothing'} after {len(members)} flops, "
                            f"expected scan_out[{chain}]")
        if len(members) > limit:
            failures.append(f"chain {chain} has {len(members)} flops, over the limit of {limit}")
        if not members:
            continue
        domains = {clock_root(member) for member in members}
        wanted = "pclk" if chain == pclk_chain else "clk"
        if domains != {wanted}:
            failures.append(f"chain {chain} holds flops of {', '.join(sorted(map(str, domains)))}, expected "
                            f"{wanted} alone")
        if sync_pattern.search(members[-1]):
            failures.append(f"chain {chain} ends on the synchronizer first stage {members[-1]}")
    # every scan enable hangs on scan_en through a tree of buffers and inverters
    loose = []
    for name, master in masters.items():
        net = pin_nets.get((name, "SE"))
        if net is None:
            if master.startswith("SDF"):
                loose.append(name)
            continue
        for _ in range(32):
            source = driver(net)
            if source is None or source[0] == "PIN" or not is_buffer(source[0]):
                break
            net = pin_nets.get((source[0], "A"))
        if source != ("PIN", "scan_en"):
            loose.append(name)
    if loose:
        failures.append(f"{len(loose)} scan enables are not driven from scan_en, such as {loose[0]}")

    left_out = scan_flops - chained
    if left_out:
        failures.append(f"{len(left_out)} scan flops are on no chain, such as {sorted(left_out)[0]}")
    plain = [name for name, master in masters.items() if re.match(r"(DFF|DHL|DLL)", master)]
    if plain:
        failures.append(f"{len(plain)} flops or latches have no scan twin, such as {plain[0]}")
    if lengths:
        figures.append(f"scan chains {len(lengths)}, {sum(lengths)} flops, longest {max(lengths)}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets on a placed DEF")
    parser.add_argument("def_file", help="placed DEF")
    arguments = parser.parse_args()

    settings = read_settings()
    lefs = [settings["kit_tech_lef"]] + settings["kit_cell_lefs"].split() + settings["kit_macro_lefs"].split()
    sizes = read_sizes(lefs)
    directions = read_layer_directions(settings["kit_tech_lef"])
    try:
        design = read_def(arguments.def_file)
    except (OSError, ValueError, KeyError, IndexError) as problem:
        sys.exit(f"check_floorplan: {arguments.def_file} could not be read: {problem}")

    margin = float(settings["core_margin"])
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    failures = []
    figures = []
    check_utilization(design, sizes, core, settings, failures, figures)
    boxes = check_macros(design, settings, sizes, core, failures)
    check_keepouts(design, sizes, boxes, float(settings["macro_halo"]), failures)
    check_pins(design, settings, directions, failures, figures)
    check_layers(design, settings, failures, figures)
    check_chains(design, settings, failures, figures)

    for figure in figures:
        print(figure)
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
