#!/usr/bin/env python3

import argparse
import re
import sys


def read_abstract(path):
    """Die size and, for each pin, its direction, use and shapes as (layer, rectangle) pairs."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"check_abstract: {path} gives no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                if layer is None:
                    sys.exit(f"check_abstract: {path}: a shape of pin {name} has no layer")
                shapes.append((layer, tuple(round(float(value), 4) for value in found.groups())))
        if not shapes:
            sys.exit(f"check_abstract: {path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit(f"check_abstract: {path} holds no pin")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description="Compare the die, pins and pin layers of an abstract with a "
                                     "released one.")
    parser.add_argument("--released", required=True, help="abstract of the released block")
    parser.add_argument("--abstract", required=True, help="abstract just built")
    arguments = parser.parse_args()

    released_size, released_pins = read_abstract(arguments.released)
    size, pins = read_abstract(arguments.abstract)
    failures = []
    if size != released_size:
        failures.append(f"die {size[0]} x {size[1]} um, released {released_size[0]} x {released_size[1]} um")
    for name in sorted(set(released_pins) - set(pins)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(released_pins)):
        failures.append(f"pin {name} is new")
    for name in sorted(set(pins) & set(released_pins)):
        direction, use, shapes = pins[name]
        released_direction, released_use, released_shapes = released_pins[name]
        if (direction, use) != (released_direction, released_use):
            failures.append(f"pin {name} is {direction} {use}, released {released_direction} {released_use}")
        if shapes != released_shapes:
            layers = sorted({layer for layer, _ in shapes})
            released_layers = sorted({layer for layer, _ in released_shapes})
            failures.append(f"pin {name} moved: {' '.join(layers)} {shapes[0][1]}, released "
                            f"{' '.join(released_layers)} {released_shapes[0][1]}")

    print(f"check_abstract: {len(pins)} pins on a die of {size[0]} x {size[1]} um against {arguments.released}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS: die, pins and pin layers as released")


if __name__ == "__main__":
    main()
