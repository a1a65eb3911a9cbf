# Scan flop with its enable tied low

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Tie the scan enable of the first scan flop to 0, so that it captures D while the chain shifts
    flop = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\([^;]*?\.SE\((\S+?)\)[^;]*;", re.M | re.S)
    match = flop.search(text)
    if not match:
        print(f"fault: no scan flop in {args.netlist}")
        return 1
    start, end = match.span(2)
    text = text[:start] + "1'b0" + text[end:]
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"fault: {match.group(1)} has SE tied to 1'b0 instead of {match.group(2)} in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
