#!/usr/bin/env python3
"""Trace the scan chains of a netlist from each scan output back to its scan input."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.DOTALL)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[RL]$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[RL]$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[RL]$")
OUTPUT_PINS = ("Y", "QN", "Q")


class Broken(Exception):
    pass


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(errors="replace"), flags=re.DOTALL)
    drivers = {}
    flops = 0
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(body.strip())}
        if SCAN_FLOP.match(cell):
            flops += 1
        for pin in OUTPUT_PINS:
            if pin in pins and pins[pin]:
                drivers[pins[pin].strip()] = (cell, name.strip(), pins)
    for target, source in ASSIGN.findall(text):
        drivers[target.strip()] = ("assign", target, {"A": source})
    if not drivers:
        raise Broken(f"{path}: no instance read")
    return drivers, flops


def trace(drivers, chain):
    # walk from the output port to the input port through buffers, inverters and flops
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            raise Broken(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net.startswith("scan_in["):
            raise Broken(f"chain {chain} starts at {net}, after {len(flops)} flops")
        if net not in drivers:
            raise Broken(f"chain {chain}: net {net} has no driver, after {len(flops)} flops")
        cell, name, pins = drivers[net]
        if SCAN_FLOP.match(cell):
            flops.append(name)
            net = pins.get("SI", "").strip()
        elif cell == "assign" or BUFFER.match(cell):
            net = pins.get("A", "").strip()
        elif INVERTER.match(cell):
            inverters += 1
            net = pins.get("A", "").strip()
        else:
            raise Broken(f"chain {chain}: net {net} is driven by {cell} {name}, after {len(flops)} flops")
    flops.reverse()
    return flops, inverters


def read_report(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:2] != ["chain", "flops"]:
        raise Broken(f"{path}: no header line 'chain flops ...'")
    lengths = {}
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit():
            raise Broken(f"{path}: unparsed line: {line}")
        lengths[int(words[0])] = int(words[1])
    if not lengths:
        raise Broken(f"{path}: no chain listed")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", type=Path, help="the layout's chain report, whose lengths the netlist must have")
    parser.add_argument("--plusargs", type=Path, required=True, help="where the expected lengths are written for the bench")
    arguments = parser.parse_args()

    try:
        drivers, scan_flops = read_netlist(arguments.netlist)
        expected = read_report(arguments.report) if arguments.report else None
    except (OSError, Broken) as error:
        print(f"cannot trace the chains: {error}")
        sys.exit(2)
    if expected is not None and sorted(expected) != list(range(arguments.chains)):
        print(f"the chain report lists chains {sorted(expected)}, not 0 to {arguments.chains - 1}")
        sys.exit(2)

    failures = []
    traced = 0
    members = set()
    plusargs = []
    for chain in range(arguments.chains):
        try:
            flops, inverters = trace(drivers, chain)
            traced += len(flops)
            members.update(flops)
            print(f"chain {chain}: {len(flops)} flops, {inverters} inverters, first {flops[0]}, last {flops[-1]}")
        except Broken as error:
            flops, inverters = None, 0
            failures.append(str(error))
            print(str(error))
        length = expected[chain] if expected is not None else len(flops or [])
        if expected is not None and flops is not None and len(flops) != expected[chain]:
            failures.append(f"chain {chain}: {len(flops)} flops traced, {expected[chain]} in the report")
        # each scan flop has only QN, so a chain inverts once per flop
        inversion = (length + inverters) % 2
        plusargs.append(f"+length{chain}={length} +inversion{chain}={inversion}")

    if len(members) != traced:
        failures.append(f"{traced - len(members)} flops are traced in more than one chain")
    if traced != scan_flops:
        failures.append(f"{traced} of {scan_flops} scan flops lie on a chain")
    arguments.plusargs.write_text(" ".join(plusargs) + "\n")
    print(f"scan_chain_flops {traced}")
    print(f"scan_flops_off_chains {scan_flops - len(members)}")
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
