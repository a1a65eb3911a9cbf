# Untaken spare input moved from its tie net onto a signal net

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--spare", default="spare_x06y04_nand2_0")
    parser.add_argument("--pin", default="A")
    parser.add_argument("--net", default="net80", help="signal net that takes the pin")
    args = parser.parse_args()

    with open(args.path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]

    # Take the pin off its net, and put it on the signal net
    pin = f"( {args.spare} {args.pin} )"
    if nets.count(pin) != 1:
        print(f"spare_rewired: {pin} is on {nets.count(pin)} nets")
        return 1
    nets = nets.replace(pin + " ", "", 1) if pin + " " in nets else nets.replace(pin, "", 1)
    head = re.compile(r"(\n    - " + re.escape(args.net) + r" )")
    if not head.search(nets):
        print(f"spare_rewired: no net {args.net}")
        return 1
    nets = head.sub(lambda match: match.group(1) + pin + " ", nets, count=1)

    with open(args.path, "w") as handle:
        handle.write(text[:start] + nets + text[end:])
    print(f"spare_rewired: {args.spare}/{args.pin} moved onto {args.net} in {args.path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
