# Abstract LEF against a reference abstract

import argparse
import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class Fault(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, condition, message, details=()):
        self.say(("ok   " if condition else "FAIL ") + message)
        if not condition:
            self.failures += 1
            for line in list(details)[:10]:
                self.say("     " + line)

    def say(self, line):
        print(f"check_abstract: {line}", flush=True)
        self.lines.append(line)


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        value = None
    if value is None or not value.is_finite():
        raise Fault(f"{where}: {text} is not a number")
    return value


def text_of(values):
    return " ".join(f"{value.normalize():f}" for value in values)


def size_text(size):
    return f"{text_of(size[:1])} BY {text_of(size[1:])}"


def shape_text(shape):
    layer, kind, points = shape
    return f"{layer} {kind} ({text_of(points)})"


# One macro's abstract, read strictly: a line that is not understood is a fault
def read_abstract(path):
    macro = None
    state = "top"
    pin = None
    layer = None
    with open(path) as handle:
        for line_number, raw in enumerate(handle, 1):
            line = raw.strip() if '"' in raw else raw.split("#", 1)[0].strip()
            if not line:
                continue
            where = f"{path}:{line_number}"
            words = line.split()
            key = words[0]
            closed = words[-1] == ";"
            if state == "top":
                if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and closed:
                    pass
                elif words == ["UNITS"]:
                    state = "units"
                elif key == "MACRO" and len(words) == 2:
                    if macro is not None:
                        raise Fault(f"{where}: a second MACRO, where one is expected")
                    macro = {"name": words[1], "class": None, "size": None, "origin": None, "symmetry": None,
                             "pins": [], "obs": []}
                    state = "macro"
                elif words == ["END", "LIBRARY"]:
                    state = "done"
                else:
                    raise Fault(f"{where}: unparsed line: {line}")
            elif state == "units":
                if key == "DATABASE" and len(words) == 4 and words[1] == "MICRONS" and closed:
                    pass
                elif words == ["END", "UNITS"]:
                    state = "top"
                else:
                    raise Fault(f"{where}: unparsed line: {line}")
            elif state == "macro":
                if key in ("FOREIGN", "SITE") and closed:
                    pass
                elif key in ("CLASS", "SYMMETRY") and closed and macro[key.lower()] is None:
                    macro[key.lower()] = " ".join(words[1:-1])
                elif key == "SIZE" and closed and len(words) == 5 and words[2] == "BY" and macro["size"] is None:
                    macro["size"] = (number(words[1], where), number(words[3], where))
                elif key == "ORIGIN" and closed and len(words) == 4 and macro["origin"] is None:
                    macro["origin"] = (number(words[1], where), number(words[2], where))
                elif key == "PIN" and len(words) == 2:
                    if any(other["name"] == words[1] for other in macro["pins"]):
                        raise Fault(f"{where}: pin {words[1]} is given twice")
                    pin = {"name": words[1], "direction": None, "use": None, "shapes": Counter()}
                    macro["pins"].append(pin)
                    state = "pin"
                elif words == ["OBS"]:
                    state = "obs"
                    layer = None
                elif words == ["END", macro["name"]]:
                    state = "top"
                else:
                    raise Fault(f"{where}: unparsed line: {line}")
            elif state == "pin":
                if key == "DIRECTION" and closed and len(words) == 3:
                    pin["direction"] = words[1]
                elif key == "USE" and closed and len(words) == 3:
                    pin["use"] = words[1]
                elif key == "SHAPE" and closed:
                    pass
                elif words == ["PORT"]:
                    state = "port"
                    layer = None
                elif words == ["END", pin["name"]]:
                    state = "macro"
                else:
                    raise Fault(f"{where}: unparsed line: {line}")
            elif state in ("port", "obs"):
                if key == "LAYER" and closed and len(words) == 3:
                    layer = words[1]
                elif key == "RECT" and closed and len(words) == 6 and layer:
                    x1, y1, x2, y2 = (number(word, where) for word in words[1:5])
                    shape = (layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    if state == "port":
                        pin["shapes"][shape] += 1
                    else:
                        macro["obs"].append(shape)
                elif key == "POLYGON" and closed and len(words) % 2 == 0 and len(words) >= 8 and layer:
                    shape = (layer, "POLYGON", tuple(number(word, where) for word in words[1:-1]))
                    if state == "port":
                        pin["shapes"][shape] += 1
                    else:
                        macro["obs"].append(shape)
                elif words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                else:
                    raise Fault(f"{where}: unparsed line: {line}")
            else:
                raise Fault(f"{where}: text after END LIBRARY: {line}")
    if state != "done":
        raise Fault(f"{path}: ends without END LIBRARY")
    if macro is None:
        raise Fault(f"{path}: no MACRO")
    for field in ("class", "size"):
        if macro[field] is None:
            raise Fault(f"{path}: no {field.upper()} statement")
    for pin in macro["pins"]:
        if not pin["shapes"]:
            raise Fault(f"{path}: pin {pin['name']} has no port shape")
    return macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract under check")
    parser.add_argument("--reference", required=True, help="abstract that it must match")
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

    # Compare the outline statements
    report.check(lef["name"] == reference["name"], f"MACRO is the reference's {reference['name']}",
                 [f"{lef['name']} in the LEF"])
    report.check(lef["class"] == reference["class"], f"CLASS is the reference's {reference['class']}",
                 [f"{lef['class']} in the LEF"])
    report.check(lef["size"] == reference["size"], f"SIZE is the reference's {size_text(reference['size'])}",
                 [f"{size_text(lef['size'])} in the LEF"])
    zero = (Decimal(0), Decimal(0))
    origin, reference_origin = lef["origin"] or zero, reference["origin"] or zero
    report.check(origin == reference_origin, f"ORIGIN is the reference's {text_of(reference_origin)}",
                 [f"{text_of(origin)} in the LEF"])
    report.check(lef["symmetry"] == reference["symmetry"], f"SYMMETRY is the reference's {reference['symmetry']}",
                 [f"{lef['symmetry']} in the LEF"])

    # Compare the pins, name by name and in order
    names = [pin["name"] for pin in lef["pins"]]
    reference_names = [pin["name"] for pin in reference["pins"]]
    extra = [f"{name} is in the LEF only" for name in names if name not in reference_names]
    extra += [f"{name} is in the reference only" for name in reference_names if name not in names]
    report.check(not extra, f"the LEF has the reference's {len(reference_names)} pins", extra)
    common = set(names) & set(reference_names)
    order = [name for name in names if name in common]
    reference_order = [name for name in reference_names if name in common]
    moved = [f"pin {index + 1}: {name} in the LEF, {other} in the reference"
             for index, (name, other) in enumerate(zip(order, reference_order)) if name != other]
    report.check(not moved, "the pins are in the reference's order", moved)

    pins = {pin["name"]: pin for pin in lef["pins"]}
    reference_pins = {pin["name"]: pin for pin in reference["pins"]}
    wrong = []
    for name in reference_order:
        pin, other = pins[name], reference_pins[name]
        if (pin["direction"], pin["use"]) != (other["direction"], other["use"]):
            wrong.append(f"{name}: {pin['direction']} {pin['use']} in the LEF, {other['direction']} {other['use']} "
                         f"in the reference")
    report.check(not wrong, "every pin has the reference's direction and use", wrong)
    wrong = []
    for name in reference_order:
        shapes, reference_shapes = pins[name]["shapes"], reference_pins[name]["shapes"]
        for shape in sorted(shapes - reference_shapes):
            wrong.append(f"{name}: {shape_text(shape)} is in the LEF only")
        for shape in sorted(reference_shapes - shapes):
            wrong.append(f"{name}: {shape_text(shape)} is in the reference only")
    count = sum(sum(pin["shapes"].values()) for pin in reference["pins"])
    report.check(not wrong, f"every pin has the reference's port shapes ({count} shapes)", wrong)

    # Obstructions may differ, so they are only counted
    report.say(f"     obstructions: {len(lef['obs'])} shapes in the LEF, {len(reference['obs'])} in the reference, "
               f"not compared")
    return finish(report, args.report)


def finish(report, path):
    report.say("result: " + ("PASS" if report.failures == 0 else f"FAIL ({report.failures} checks)"))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
