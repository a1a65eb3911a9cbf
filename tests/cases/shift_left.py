#!/usr/bin/env python3
"""Saturating left shift in every lane"""

import argparse
import random
import sys

SHIFTS = 16
RESULTS = ("v1.1", "v1.2")


# Values on both sides of every saturation bound, and a few others of both signs
def shift_values():
    values = {0, 1, 2, -1, -2, -3, -5, 7, 300, -300, 0x1234, -0x1234, 0x2AAA, -0x2AAB, 12345, -23456, 32767, -32768}
    for shift in range(SHIFTS):
        values |= {32767 >> shift, (32767 >> shift) + 1, -(32768 >> shift), -(32768 >> shift) - 1}
    values = sorted(value for value in values if -32768 <= value <= 32767)
    random.Random(5).shuffle(values)
    return values


# Vector j holds value j + p in position p, so every value visits every lane and part
def samples(lanes):
    values = shift_values()
    count = len(values)
    result = []
    for vector in range(count):
        for lane in range(lanes):
            result.append((values[(vector + 2 * lane) % count], values[(vector + 2 * lane + 1) % count]))
    return result


def bundle_text(bundle):
    if not bundle:
        return "        nop"
    return "        " + " | ".join("%s: %s" % (slot, text) for slot, text in sorted(bundle.items()))


def generate(slot, lanes=4):
    source = "v1.0" if slot == "V1" else "v2.0"
    results = RESULTS if slot == "V1" else ("v2.1", "v2.2")
    bundles = [{"S2": "pinld %s" % source}, {slot: "vlsl %s, %s, #0" % (results[0], source)}]

    # Report every lane of each shift; the next shift goes to the other register
    for shift in range(SHIFTS):
        result = results[shift % 2]
        for lane in range(lanes):
            bundles.append({"S1": "rgrep r1, %s, #%d" % (result, lane)})
            bundles.append({"S1": "igrep r2, %s, #%d" % (result, lane)})
            bundles.append({"S1": "report r1, r2"})
        if shift + 1 < SHIFTS:
            bundles[-1][slot] = "vlsl %s, %s, #%d" % (results[(shift + 1) % 2], source, shift + 1)
    bundles.append({"S1": "j loop"})
    bundles.append({})
    bundles.append({})

    lines = ["; Saturating left shift in %s, every amount on every lane" % slot, "loop:"]
    lines.extend(bundle_text(bundle) for bundle in bundles)
    return "\n".join(lines) + "\n", samples(lanes)


def main():
    parser = argparse.ArgumentParser(description="Print the left-shift program of one vector slot.")
    parser.add_argument("slot", choices=("V1", "V2"))
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=4)
    args = parser.parse_args()
    text, inputs = generate(args.slot, args.lanes)
    sys.stdout.write(text)
    print("; %d vectors" % (len(inputs) // args.lanes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
