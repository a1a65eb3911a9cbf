# Pin plan of an abstract against a reference abstract

import argparse
import os
import sys
from decimal import Decimal

from check_abstract import Fault, read_abstract, text_of

SIDES = ("west", "east", "south", "north")
SIGNAL_USES = ("SIGNAL", "CLOCK")
SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 10


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, condition, message, details=()):
        self.say(("ok   " if condition else "FAIL ") + message)
        if not condition:
            self.failures += 1
            details = list(details)
            for line in details[:SHOWN]:
                self.say("     " + line)
            if len(details) > SHOWN:
                self.say(f"     and {len(details) - SHOWN} more")

    def say(self, line):
        print(f"check_pin_plan: {line}", flush=True)
        self.lines.append(line)


def bounds(shape):
    layer, kind, points = shape
    xs, ys = points[0::2], points[1::2]
    return min(xs), min(ys), max(xs), max(ys)


# Side, layers and position along the edge of each signal pin, measured against the macro's SIZE
def pin_plan(macro):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"] or (Decimal(0), Decimal(0))
    plan = {}
    faults = []
    for pin in macro["pins"]:
        name, use = pin["name"], pin["use"]
        if use in SUPPLY_USES:
            continue
        if use not in SIGNAL_USES:
            faults.append(f"{name}: USE {use or 'is not given'}, neither a signal nor a supply")
            continue
        sides = {}
        for shape in pin["shapes"]:
            x1, y1, x2, y2 = bounds(shape)
            x1, x2, y1, y2 = x1 + origin_x, x2 + origin_x, y1 + origin_y, y2 + origin_y
            touched = {"west": x1 == 0, "east": x2 == width, "south": y1 == 0, "north": y2 == height}
            for side in SIDES:
                if touched[side]:
                    span = (y1, y2) if side in ("west", "east") else (x1, x2)
                    sides.setdefault(side, []).append(span)
        layers = " ".join(sorted({shape[0] for shape in pin["shapes"]}))
        plan[name] = {"side": None, "layers": layers, "position": None}
        if not sides:
            faults.append(f"{name}: no {layers} shape reaches an edge of the {text_of((width,))} x "
                          f"{text_of((height,))} outline")
        elif len(sides) > 1:
            faults.append(f"{name}: shapes on the {' and '.join(sorted(sides))} edges")
        else:
            side, spans = next(iter(sides.items()))
            low, high = min(span[0] for span in spans), max(span[1] for span in spans)
            plan[name].update(side=side, position=(low + high) / 2)
    return plan, faults


# Pins of one side from south to north or from west to east
def edge_order(plan, side, names):
    pins = sorted((plan[name]["position"], name) for name in names if plan[name]["side"] == side)
    return [name for position, name in pins]


def ties(plan, side):
    pins = sorted((plan[name]["position"], name) for name in plan if plan[name]["side"] == side)
    return [f"{side}: {first} and {second} both at {text_of((position,))}"
            for (position, first), (other, second) in zip(pins, pins[1:]) if position == other]


def counts(plan):
    per_side = [f"{sum(pin['side'] == side for pin in plan.values())} {side}" for side in SIDES]
    astray = sum(pin["side"] is None for pin in plan.values())
    if astray:
        per_side.append(f"{astray} on no single edge")
    return f"{len(plan)} signal pins ({', '.join(per_side)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract under check")
    parser.add_argument("--reference", required=True, help="abstract whose pin plan it must keep")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = Report()

    # Read both abstracts
    abstracts = {}
    for role, path in (("LEF", args.lef), ("reference", args.reference)):
        report.say(f"reading the {role} {path}")
        try:
            abstracts[role] = read_abstract(path)
        except (Fault, OSError, UnicodeDecodeError) as error:
            report.check(False, f"the {role} is read completely: {error}")
    if len(abstracts) < 2:
        return finish(report, args.report)
    lef, reference = abstracts["LEF"], abstracts["reference"]
    report.check(lef["name"] == reference["name"], f"MACRO is the reference's {reference['name']}",
                 [f"{lef['name']} in the LEF"])

    # Place every signal pin on an edge
    plans = {}
    for role, macro in (("LEF", lef), ("reference", reference)):
        plan, faults = pin_plan(macro)
        plans[role] = plan
        size = f"{text_of(macro['size'][:1])} BY {text_of(macro['size'][1:])}"
        report.say(f"     {role}: SIZE {size}, {counts(plan)}")
        report.check(not faults, f"every signal pin of the {role} lies on exactly one edge", faults)
        shared = [line for side in SIDES for line in ties(plan, side)]
        report.check(not shared, f"no two signal pins of the {role} share a position on an edge", shared)
    plan, reference_plan = plans["LEF"], plans["reference"]

    # Compare the names
    extra = [f"{name} is in the LEF only" for name in plan if name not in reference_plan]
    extra += [f"{name} is in the reference only" for name in reference_plan if name not in plan]
    report.check(not extra, f"the LEF has the reference's {len(reference_plan)} signal pins", extra)
    common = [name for name in reference_plan if name in plan]

    # Compare each pin's side and layers
    wrong = []
    for name in common:
        pin, other = plan[name], reference_plan[name]
        if (pin["side"], pin["layers"]) != (other["side"], other["layers"]):
            wrong.append(f"{name}: {pin['side'] or 'no single edge'} {pin['layers']} in the LEF, "
                         f"{other['side'] or 'no single edge'} {other['layers']} in the reference")
    report.check(not wrong, "every pin is on the reference's side and layers", wrong)

    # Compare the order along each edge, over the pins that are on the same side in both
    kept = [name for name in common if plan[name]["side"] and plan[name]["side"] == reference_plan[name]["side"]]
    for side in SIDES:
        order = edge_order(plan, side, kept)
        reference_order = edge_order(reference_plan, side, kept)
        if not order and not reference_order:
            continue
        start, end = ("south", "north") if side in ("west", "east") else ("west", "east")
        moved = [f"{side} pin {index + 1} from the {start}: {name} in the LEF, {other} in the reference"
                 for index, (name, other) in enumerate(zip(order, reference_order)) if name != other]
        report.check(not moved, f"the {len(reference_order)} {side} pins are in the reference's order, "
                     f"{start} to {end}", moved)
    return finish(report, args.report)


def finish(report, path):
    report.say("result: " + ("PASS" if report.failures == 0 else f"FAIL ({report.failures} checks)"))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
