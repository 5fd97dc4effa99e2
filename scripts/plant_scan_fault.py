#!/usr/bin/env python3
"""Write a copy of a netlist in which two scan flops have swapped their scan inputs."""

import argparse
import re
import sys
from pathlib import Path

SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    pins = list(SCAN_INPUT.finditer(text))
    if len(pins) < 4:
        print(f"{arguments.netlist}: only {len(pins)} scan inputs")
        sys.exit(2)

    # the first scan input and the one half way down the file, which lie on different chains
    first = pins[0]
    second = pins[len(pins) // 2]
    if first.group(1).strip() == second.group(1).strip():
        print("the two scan inputs share a net")
        sys.exit(2)
    planted = (text[:first.start()] + f".SI({second.group(1)})" + text[first.end():second.start()]
               + f".SI({first.group(1)})" + text[second.end():])
    arguments.output.write_text(planted)
    print(f"swapped scan inputs {first.group(1).strip()} and {second.group(1).strip()}")


if __name__ == "__main__":
    main()
