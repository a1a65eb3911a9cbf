# Spare cell taken out of its cluster

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--out", help="fault copy; the DEF is rewritten where this is left out")
    parser.add_argument("--spare", default="spare_x06y04_xor2_0")
    args = parser.parse_args()

    with open(args.path) as handle:
        text = handle.read()

    # Drop the component and count one fewer
    component = re.compile(rf"^\s*- {re.escape(args.spare)} \S+ .*;\n", re.M)
    match = component.search(text)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not match or not count:
        print(f"fault: no component {args.spare} in {args.path}")
        return 1
    text = text[:match.start()] + text[match.end():]
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - 1} ;", 1)
    out = args.out or args.path
    with open(out, "w") as handle:
        handle.write(text)
    print(f"fault: {args.spare} taken out of {args.path}, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
