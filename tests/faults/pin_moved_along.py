# Pin moved along its edge to another place

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", default="in_valid")
    parser.add_argument("--y", type=float, default=20.0, help="new place along a west or east edge, um")
    args = parser.parse_args()

    with open(args.path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.index("\nPINS ")
    pin = re.compile(r"(\n    - " + re.escape(args.pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \))", re.S)
    match = pin.search(text, start)
    if not match:
        print(f"fault: no pin {args.pin} in {args.path}")
        return 1
    y = round(args.y * units)
    text = text[:match.start()] + f"{match.group(1)}{y}{match.group(3)}" + text[match.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"fault: {args.pin} moved from y = {match.group(2)} to {y} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
