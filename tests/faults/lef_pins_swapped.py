#!/usr/bin/env python3
# Deliberate test bug: two adjacent west pins swapped

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", default="in_data[0]")
    arguments = parser.parse_args()

    # Find each pin's port lines and the west pins' heights
    lines = open(arguments.lef).read().splitlines(keepends=True)
    ports = {}
    west = {}
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            name = words[1]
        elif name and words == ["PORT"]:
            ports[name] = [index + 1, None]
        elif name and words == ["END"] and name in ports and ports[name][1] is None:
            ports[name][1] = index
        elif name and words == ["END", name]:
            name = None
        elif name and re.match(r"RECT\s+0\s", line.strip()) and name not in west:
            west[name] = float(words[2])
    if arguments.pin not in west:
        sys.exit(f"lef_pins_swapped: {arguments.pin} is not on the west edge of {arguments.lef}")

    # Swap the port shapes of the pin and of its neighbour to the north
    north = sorted((height, other) for other, height in west.items() if height > west[arguments.pin])
    if not north:
        sys.exit(f"lef_pins_swapped: {arguments.pin} is the northmost west pin")
    neighbour = north[0][1]
    (first, first_end), (second, second_end) = sorted((ports[arguments.pin], ports[neighbour]))
    lines[first:second_end] = (lines[second:second_end] + lines[first_end:second] + lines[first:first_end])
    open(arguments.lef, "w").write("".join(lines))
    print(f"lef_pins_swapped: {arguments.pin} moved to y = {west[neighbour]:g} and {neighbour} to "
          f"y = {west[arguments.pin]:g}")


if __name__ == "__main__":
    main()
