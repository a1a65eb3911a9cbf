# Timing model held to the routed design's port slack

import argparse
import math
import os
import re
import sys

from liberty import Fault

CHECKS = ("setup rise", "setup fall", "hold rise", "hold fall")

# The model's tables interpolate between characterised slews, which moved ports' slack by up to 0.2 ps either way,
# so only a port that reads better by more than this is padded
TOLERANCE_PS = 0.5
ARCS = {"setup": "setup_rising", "hold": "hold_rising"}
TABLES = {"rise": "rise_constraint", "fall": "fall_constraint"}


def read_table(path):
    """Port slack as (context, port): (direction, [four slacks])."""
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 7 or words[0] not in ("bare", "driven") or words[2] not in ("input", "output"):
                raise Fault(f"{path}:{number}: unparsed line: {line.strip()}")
            values = [math.inf if word.upper() == "INF" else -math.inf if word.upper() == "-INF" else float(word)
                      for word in words[3:]]
            table[(words[0], words[1])] = (words[2], values)
    if not table:
        raise Fault(f"{path} holds no port")
    return table


def excesses(flat, model):
    """How much better the model reads each port's check than the routed design, where it does."""
    if set(flat) != set(model):
        raise Fault("the two tables list other ports")
    found = {}
    for key, (direction, flat_values) in flat.items():
        for check, flat_value, model_value in zip(CHECKS, flat_values, model[key][1]):
            if math.isinf(flat_value) and math.isinf(model_value):
                continue
            excess = model_value - flat_value
            if excess > TOLERANCE_PS:
                if direction != "input":
                    raise Fault(f"output {key[1]} reads {check} {excess:.2f} ps better in the model; not handled")
                port = key[1]
                found[(port, check)] = max(found.get((port, check), 0.0), excess)
    return found


def block_end(text, start):
    """Index just past the group whose opening brace is the first at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Fault("unbalanced braces")


def pad(text, port, check, amount):
    """Add amount to every value of the port's constraint table for that check and edge."""
    kind, edge = check.split()
    pin = re.search(r'\n\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(port), text)
    if pin is None:
        raise Fault(f"no pin {port} in the model")
    pin_end = block_end(text, pin.start())
    body = text[pin.start():pin_end]
    arcs = [match for match in re.finditer(r"timing\s*\(\s*\)\s*\{", body)
            if re.search(r"timing_type\s*:\s*%s\s*;" % ARCS[kind], body[match.start():block_end(body, match.start())])]
    if len(arcs) != 1:
        raise Fault(f"{port}: {len(arcs)} {ARCS[kind]} arcs, one expected")
    arc_start = arcs[0].start()
    arc = body[arc_start:block_end(body, arc_start)]
    group = re.search(r"%s\s*\([^)]*\)\s*\{" % TABLES[edge], arc)
    if group is None:
        raise Fault(f"{port}: no {TABLES[edge]} in its {ARCS[kind]} arc")
    group_text = arc[group.start():block_end(arc, group.start())]
    values = re.search(r'values\s*\(([^;]*)\)\s*;', group_text)
    if values is None:
        raise Fault(f"{port}: no values in {TABLES[edge]}")
    padded = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                    lambda number: f"{float(number.group(0)) + amount:.4f}".rstrip("0").rstrip("."), values.group(1))
    new_group = group_text[:values.start(1)] + padded + group_text[values.end(1):]
    new_arc = arc[:group.start()] + new_group + arc[group.start() + len(group_text):]
    new_body = body[:arc_start] + new_arc + body[arc_start + len(arc):]
    return text[:pin.start()] + new_body + text[pin_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="timing model as the layout tool wrote it")
    parser.add_argument("--flat", required=True, help="port slack of the routed design")
    parser.add_argument("--model-timing", required=True, help="port slack of the model as written")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the checks that the model reads better than the routed design
    print(f"liberty_guard: comparing {args.model_timing} with {args.flat}")
    try:
        found = excesses(read_table(args.flat), read_table(args.model_timing))
        with open(args.model) as handle:
            text = handle.read()

        # Pad those constraints by the difference, rounded up to 0.01 ps
        notes = []
        for (port, check), excess in sorted(found.items()):
            amount = math.ceil(excess * 100) / 100
            text = pad(text, port, check, amount)
            notes.append(f"{port} {check} +{amount:.2f} ps")
            print(f"liberty_guard: {port} {check} read {excess:.2f} ps better in the model, padded by {amount:.2f} ps")
    except (Fault, OSError, ValueError) as error:
        print(f"liberty_guard: FAIL {error}")
        return 1

    first = text.index("\n") + 1
    note = ("/* constraints padded where the model read a port better than the routed design: "
            + ("; ".join(notes) if notes else "none") + "; set by scripts/liberty_guard.py */\n")
    with open(args.out, "w") as handle:
        handle.write(text[:first] + note + text[first:])
    print(f"liberty_guard: wrote {args.out}, {len(notes)} constraints padded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
