#!/usr/bin/env python3
"""Count the standard cells of a netlist or DEF by threshold voltage, with their area from the kit's LEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VT_SUFFIX = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
BANNED = ("SLVT", "SRAM")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
PHYSICAL_NAME = re.compile(r"^(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_[RL]$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                      re.DOTALL)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri",
            "parameter", "localparam", "defparam"}
ROWS = ("RVT", "LVT", "physical", "macro")


class Unreadable(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        definitions = False
        for line in path.read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[-1] == "PROPERTYDEFINITIONS":
                definitions = words[0] != "END"
            elif definitions:
                continue
            elif words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {"class": "", "area": None}
            elif macro and words[0] == "CLASS":
                masters[macro]["class"] = " ".join(words[1:])
            elif macro and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                masters[macro]["area"] = float(words[1]) * float(words[3])
            elif macro and words[:2] == ["END", macro]:
                macro = None
    missing = sorted(name for name, master in masters.items() if master["area"] is None)
    if not masters or missing:
        raise Unreadable(f"no MACRO read from the LEF files" if not masters else f"no SIZE for {missing[0]}")
    return masters


def verilog_masters(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", path.read_text(errors="replace"), flags=re.DOTALL)
    if not re.search(r"\bmodule\b", text):
        raise Unreadable("no module in the netlist")
    masters = Counter()
    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", text))
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", " ", statement)
        statement = re.sub(r"^\s*module\b[^(]*\(.*?\)\s*$", " ", statement, flags=re.DOTALL).strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS or first.startswith(("`", "(", ".", ")")):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Unreadable(f"unparsed statement: {' '.join(statement.split())[:80]}")
        if match.group(1) in modules:
            raise Unreadable(f"hierarchical netlist: {match.group(1)} is a module of the file")
        masters[match.group(1)] += 1
    return masters


def def_masters(path):
    masters = Counter()
    declared = None
    entry = []
    with path.open(errors="replace") as lines:
        for line in lines:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            entry += words
            if entry and entry[-1].endswith(";"):
                if entry[0] != "-" or len(entry) < 3:
                    raise Unreadable(f"unparsed component: {' '.join(entry)[:80]}")
                masters[entry[2]] += 1
                entry = []
        else:
            raise Unreadable("no complete COMPONENTS section")
    if sum(masters.values()) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} entries, {sum(masters.values())} read")
    return masters


def classify(master, lef):
    match = VT_SUFFIX.match(master)
    if match and VT_NAMES[match.group(1)] in BANNED:
        return VT_NAMES[match.group(1)]
    if master not in lef:
        return None
    if match:
        if lef[master]["class"] in PHYSICAL_CLASSES or PHYSICAL_NAME.match(master):
            return "physical"
        return VT_NAMES[match.group(1)]
    if lef[master]["class"].startswith("BLOCK"):
        return "macro"
    return None


def report(path, masters, lef):
    cells = Counter()
    area = Counter()
    banned = Counter()
    unknown = Counter()
    for master, number in sorted(masters.items()):
        kind = classify(master, lef)
        if kind is None:
            unknown[master] += number
        elif kind in BANNED:
            banned[master] += number
        else:
            cells[kind] += number
            area[kind] += number * lef[master]["area"]
    logic_cells = cells["RVT"] + cells["LVT"]
    logic_area = area["RVT"] + area["LVT"]
    lines = [f"{path}", f"  {'':10} {'cells':>9} {'area um2':>11} {'cells %':>8} {'area %':>7}"]
    for kind in ROWS:
        share = ""
        if kind in ("RVT", "LVT") and logic_cells:
            share = f" {100 * cells[kind] / logic_cells:8.1f} {100 * area[kind] / logic_area:7.1f}"
        lines.append(f"  {kind:10} {cells[kind]:9,} {area[kind]:11.1f}{share}")
    for master, number in banned.items():
        lines.append(f"  banned threshold voltage: {number} x {master}")
    for master, number in unknown.items():
        lines.append(f"  unclassified: {number} x {master}")
    if logic_cells == 0 and not banned and not unknown:
        lines.append("  unclassified: no standard cell found")
        unknown["none"] = 1
    return lines, cells, area, not banned and not unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="Verilog netlists (.v) or DEF files (.def)")
    parser.add_argument("--lef", action="append", type=Path, required=True,
                        help="a cell or macro LEF file of the kit; give each one")
    parser.add_argument("--label", action="append", default=[], help="a name for each file in the figures")
    parser.add_argument("--figures", type=Path, help="write vt_* figures to this file")
    arguments = parser.parse_args()
    labels = arguments.label or [path.name.split(".")[0] for path in arguments.files]
    if len(labels) != len(arguments.files):
        parser.error("give one --label for each file, or none")

    try:
        lef = read_lefs(arguments.lef)
    except (OSError, Unreadable) as error:
        print(f"the LEF files cannot be read: {error}", file=sys.stderr)
        sys.exit(2)

    clean = True
    figures = []
    for path, label in zip(arguments.files, labels):
        try:
            if path.name.endswith(".v"):
                masters = verilog_masters(path)
            elif path.name.endswith(".def"):
                masters = def_masters(path)
            else:
                raise Unreadable("not a Verilog netlist or DEF by its name")
        except (OSError, Unreadable, ValueError) as error:
            print(f"{path}: cannot be read: {error}", file=sys.stderr)
            sys.exit(2)
        lines, cells, area, passed = report(path, masters, lef)
        print("\n".join(lines))
        clean = clean and passed
        for kind in ("RVT", "LVT"):
            figures.append(f"vt_{kind.lower()}_cells_{label} {cells[kind]}")
            figures.append(f"vt_{kind.lower()}_area_um2_{label} {area[kind]:.1f}")
    if arguments.figures:
        arguments.figures.write_text("\n".join(figures) + "\n")
    if not clean:
        print("FAIL: cells outside RVT and LVT, or not in the kit")
        sys.exit(1)
    print("PASS: every cell classified, RVT and LVT only")


if __name__ == "__main__":
    main()
