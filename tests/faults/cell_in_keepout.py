# Buffer moved into the keep-out

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--keepout-width", type=float, default=40.0)
    parser.add_argument("--keepout-height", type=float, default=30.0)
    args = parser.parse_args()

    with open(args.path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    width, height = map(int, re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M).groups())

    # Take the first placed buffer, or else the first that repair placed, and put it in the middle of the keep-out
    x = width - round(args.keepout_width * units / 2)
    y = height - round(args.keepout_height * units / 2)
    component = re.compile(r"^(    - (\S+) BUF\w+ \+ PLACED \( )(\d+) (\d+)( \) \w+ ;)$", re.M)
    repaired = re.compile(r"^(    - (\S+) BUF\w+ \+ SOURCE \w+ \+ PLACED \( )(\d+) (\d+)( \) \w+ ;)$", re.M)
    match = component.search(text) or repaired.search(text)
    if not match:
        print(f"fault: no placed buffer in {args.path}")
        return 1
    text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(5)}" + text[match.end():]
    with open(args.path, "w") as handle:
        handle.write(text)
    print(f"fault: {match.group(2)} moved from ({match.group(3)} {match.group(4)}) to ({x} {y}) in {args.path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
