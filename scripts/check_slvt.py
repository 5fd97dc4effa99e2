#!/usr/bin/env python3
"""Count ASAP7 cell instances by threshold voltage and fail on SLVT or SRAM-Vt cells."""

import argparse
import gzip
import re
import struct
import sys
from collections import Counter
from pathlib import Path

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
BANNED = ("SLVT", "SRAM")
CELL = re.compile(r"\b[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM)\b")
BANNED_NAME = re.compile(r"[A-Za-z0-9_]+_ASAP7_75t_(SL|SRAM)\b")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[[0-9]+\])?)\s*\(", re.MULTILINE)
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}


class Unreadable(Exception):
    pass


def flavor(cell):
    match = CELL.fullmatch(cell)
    return FLAVORS[match.group(1)] if match else "other"


def read(path):
    data = path.read_bytes()
    return gzip.decompress(data) if path.suffix == ".gz" else data


def verilog_cells(data):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", data.decode(errors="replace"), flags=re.DOTALL)
    cells = Counter()
    for match in VERILOG_INSTANCE.finditer(text):
        if match.group(1) not in VERILOG_KEYWORDS:
            cells[match.group(1)] += 1
    if "module" not in text:
        raise Unreadable("no module in the netlist")
    return cells, text


def def_cells(data):
    text = data.decode(errors="replace")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise Unreadable("no COMPONENTS section")
    cells = Counter()
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component entry: {' '.join(words)[:80]}")
        cells[words[2]] += 1
    declared = int(section.group(1))
    if sum(cells.values()) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} entries, {sum(cells.values())} read")
    return cells, text


def gds_cells(data):
    # references count as instances; structure names are checked too, so a banned cell defined but unused fails
    cells = Counter()
    defined = []
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise Unreadable(f"bad record length at byte {position}")
        body = data[position + 4:position + length]
        if kind == 0x0606:
            defined.append(body.rstrip(b"\0").decode(errors="replace"))
        elif kind == 0x1206:
            cells[body.rstrip(b"\0").decode(errors="replace")] += 1
        elif kind == 0x0400:
            ended = True
            break
        position += length
    if not ended:
        raise Unreadable("no end of library record")
    return cells, "\n".join(defined + list(cells))


def check(path):
    data = read(path)
    name = path.name.removesuffix(".gz")
    if name.endswith((".v", ".sv")):
        cells, text = verilog_cells(data)
    elif name.endswith(".def"):
        cells, text = def_cells(data)
    elif name.endswith((".gds", ".gds2")):
        cells, text = gds_cells(data)
    else:
        raise Unreadable("not a Verilog netlist, DEF or GDS by its name")

    counts = Counter()
    for cell, number in cells.items():
        counts[flavor(cell)] += number
    if counts["RVT"] + counts["LVT"] + counts["SLVT"] + counts["SRAM"] == 0:
        raise Unreadable("no standard cell instance found")

    # a banned name anywhere in the file fails, also where the instance parser missed it
    stray = sorted(set(match.group(0) for match in BANNED_NAME.finditer(text)) - set(cells))
    summary = ", ".join(f"{counts[kind]} {kind}" for kind in ("RVT", "LVT", "SLVT", "SRAM", "other"))
    print(f"{path}: {summary}")
    bad = [(cell, number) for cell, number in sorted(cells.items()) if flavor(cell) in BANNED]
    for cell, number in bad:
        print(f"  {number} x {cell}")
    for cell in stray:
        print(f"  named but not counted as an instance: {cell}")
    return not bad and not stray


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path)
    arguments = parser.parse_args()

    clean = True
    for path in arguments.files:
        try:
            clean = check(path) and clean
        except (OSError, Unreadable, EOFError, gzip.BadGzipFile) as error:
            print(f"{path}: cannot be checked: {error}", file=sys.stderr)
            sys.exit(2)
    if not clean:
        print("FAIL: SLVT or SRAM-Vt cells found")
        sys.exit(1)
    print("PASS: RVT and LVT cells only")


if __name__ == "__main__":
    main()
