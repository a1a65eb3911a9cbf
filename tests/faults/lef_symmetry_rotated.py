#!/usr/bin/env python3
# Deliberate test bug: an abstract that allows a 90 degree turn

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    # Add R90 to the macro's symmetry
    text = open(arguments.lef).read()
    changed, count = re.subn(r"^(\s*SYMMETRY [^;\n]*?)\s*;", r"\1 R90 ;", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"lef_symmetry_rotated: no SYMMETRY in {arguments.lef}")
    open(arguments.lef, "w").write(changed)
    print(f"lef_symmetry_rotated: {arguments.lef} allows R90")


if __name__ == "__main__":
    main()
