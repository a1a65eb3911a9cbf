# Abstract LEF against the routed layout

import argparse
import os
import re
import sys
from collections import defaultdict

FREE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
DRAWN_LAYERS = ["M8", "M9"]

# R0, MX, MY and R180 keep the preferred directions of the pins' and straps' layers, and a 90 degree turn does not
SYMMETRY = ["X", "Y"]

# Pin sides and layers of the interface, first match wins
SIDES = [
    (r"in_", "west", "M4"),
    (r"rpt_", "east", "M4"),
    (r"(clk|rst_n|scan_en)$", "south", "M5"),
    (r"scan_in\[", "south west half", "M5"),
    (r"scan_out\[", "south east half", "M5"),
]


class Fault(Exception):
    pass


def to_dbu(text, scale=1000):
    return round(float(text) * scale)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(rect, hole):
    if not overlap(rect, hole):
        return [rect]
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    pieces = []
    if hy1 > y1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    low, high = max(y1, hy1), min(y2, hy2)
    if hx1 > x1:
        pieces.append((x1, low, hx1, high))
    if hx2 < x2:
        pieces.append((hx2, low, x2, high))
    return pieces


def um(value):
    return f"{value / 1000:.3f}"


def box_text(rect):
    return "(" + " ".join(um(value) for value in rect) + ")"


class Cover:
    """Rectangles of one layer, indexed on a coarse grid for containment tests."""

    STEP = 5000

    def __init__(self, rects):
        self.rects = list(rects)
        self.cells = defaultdict(list)
        for index, rect in enumerate(self.rects):
            for cell in self.cells_of(rect):
                self.cells[cell].append(index)

    def cells_of(self, rect):
        step = self.STEP
        for i in range(rect[0] // step, (rect[2] - 1) // step + 1):
            for j in range(rect[1] // step, (rect[3] - 1) // step + 1):
                yield i, j

    def candidates(self, rect):
        found = set()
        for cell in self.cells_of(rect):
            found.update(self.cells.get(cell, ()))
        return [self.rects[index] for index in found]

    def covers(self, rect):
        if rect[0] >= rect[2] or rect[1] >= rect[3]:
            return True
        near = self.candidates(rect)
        for other in near:
            if other[0] <= rect[0] and other[1] <= rect[1] and other[2] >= rect[2] and other[3] >= rect[3]:
                return True
        rest = [rect]
        for other in near:
            rest = [piece for part in rest for piece in subtract(part, other)]
            if not rest:
                return True
        return False


# Abstract LEF, read strictly: any line that is not understood fails the check
def read_abstract(path):
    abstract = {"pins": {}, "obs": defaultdict(list), "macros": []}
    state = "top"
    pin = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            where = f"{path}:{number}"
            key = words[0]
            closed = words[-1] == ";"
            if state == "top":
                if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and closed:
                    pass
                elif words == ["UNITS"]:
                    state = "units"
                elif key == "MACRO" and len(words) == 2:
                    abstract["macros"].append(words[1])
                    state = "macro"
                elif words == ["END", "LIBRARY"]:
                    state = "done"
                else:
                    raise Fault(f"{where}: unparsed line: {line}")
            elif state == "units":
                if key == "DATABASE" and words[1] == "MICRONS" and closed:
                    abstract["dbu"] = int(float(words[2]))
                elif words == ["END", "UNITS"]:
                    state = "top"
                else:
                    raise Fault(f"{where}: unparsed line: {line}")
            elif state == "macro":
                if key == "FOREIGN" and closed:
                    abstract["foreign"] = words[1:-1]
                elif key == "CLASS" and closed:
                    abstract["class"] = words[1:-1]
                elif key == "SIZE" and closed and len(words) == 5 and words[2] == "BY":
                    abstract["size"] = (to_dbu(words[1]), to_dbu(words[3]))
                elif key == "ORIGIN" and closed:
                    abstract["origin"] = (to_dbu(words[1]), to_dbu(words[2]))
                elif key == "SYMMETRY" and closed:
                    if "symmetry" in abstract:
                        raise Fault(f"{where}: a second SYMMETRY statement")
                    abstract["symmetry"] = words[1:-1]
                elif key == "SITE" and closed:
                    pass
                elif key == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "shapes": set(), "direction": None, "use": None}
                    if pin["name"] in abstract["pins"]:
                        raise Fault(f"{where}: pin {pin['name']} is given twice")
                    abstract["pins"][pin["name"]] = pin
                    state = "pin"
                elif words == ["OBS"]:
                    state = "obs"
                    layer = None
                elif key == "END" and len(words) == 2:
                    state = "top"
                else:
                    raise Fault(f"{where}: unparsed line: {line}")
            elif state == "pin":
                if key == "DIRECTION" and closed:
                    pin["direction"] = words[1]
                elif key == "USE" and closed:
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
                    rect = tuple(to_dbu(word) for word in words[1:5])
                    rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                    if state == "port":
                        pin["shapes"].add((layer, rect))
                    else:
                        abstract["obs"][layer].append(rect)
                elif words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                else:
                    raise Fault(f"{where}: unparsed line: {line}")
            else:
                raise Fault(f"{where}: text after END LIBRARY: {line}")
    if state != "done":
        raise Fault(f"{path}: ends without END LIBRARY")
    for field in ("dbu", "size", "class", "foreign"):
        if field not in abstract:
            raise Fault(f"{path}: no {field.upper()} statement")
    return abstract


# Statements of the kit's LEF files, which are read for layers, vias and cell outlines only
def lef_statements(path):
    pending = ""
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw
            if pending.count('"') % 2 == 0:
                line = re.sub(r'#[^"]*$', "", line)
            pending += " " + line
            if pending.count('"') % 2:
                continue
            words = re.findall(r'"[^"]*"|;|[^\s;"]+', pending)
            pending = ""
            statement = []
            for word in words:
                statement.append(word)
                if word == ";":
                    yield number, statement
                    statement = []
            if statement:
                yield number, statement


def rect_of(words):
    values = [word for word in words[1:] if word not in (";",)]
    if values and values[0] == "MASK":
        values = values[2:]
    numbers = [to_dbu(value) for value in values]
    if words[0] == "RECT":
        x1, y1, x2, y2 = numbers[:4]
    else:
        xs, ys = numbers[0::2], numbers[1::2]
        x1, y1, x2, y2 = min(xs), min(ys), max(xs), max(ys)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def read_kit_lef(path, tech, masters):
    stack = []
    layer_block = None
    shape_layer = None
    for number, words in lef_statements(path):
        key = words[0]
        closed = words[-1] == ";"
        block = stack[-1] if stack else None
        if key == "END":
            if stack and (len(words) == 1 or words[1] == stack[-1][1]):
                stack.pop()
            continue
        if block is None:
            if key == "LAYER" and not closed:
                layer_block = {"type": None, "width": None}
                tech["layers"][words[1]] = layer_block
                stack.append(("LAYER", words[1]))
            elif key == "VIA" and not closed:
                tech["vias"][words[1]] = defaultdict(list)
                stack.append(("VIA", words[1]))
            elif key == "MACRO" and not closed:
                masters[words[1]] = {"size": None, "layers": {}}
                stack.append(("MACRO", words[1]))
            elif key in ("VIARULE", "SITE", "NONDEFAULTRULE", "SPACING", "PROPERTYDEFINITIONS", "UNITS") and not closed:
                stack.append(("SKIP", words[1] if len(words) > 1 else key))
            continue
        kind, name = block
        if kind == "LAYER":
            if key == "TYPE" and closed:
                layer_block["type"] = layer_block["type"] or words[1]
            elif key == "WIDTH" and closed and len(words) == 3 and layer_block["width"] is None:
                layer_block["width"] = to_dbu(words[1])
        elif kind == "VIA":
            if key == "LAYER" and closed:
                shape_layer = words[1]
            elif key in ("RECT", "POLYGON") and closed:
                tech["vias"][name][shape_layer].append(rect_of(words))
        elif kind == "MACRO":
            master = masters[name]
            if key == "SIZE" and closed:
                master["size"] = (to_dbu(words[1]), to_dbu(words[3]))
            elif key == "ORIGIN" and closed and (to_dbu(words[1]), to_dbu(words[2])) != (0, 0):
                raise Fault(f"{path}:{number}: {name} has its origin off 0 0, which is not handled")
            elif key in ("PIN", "OBS", "PORT") and not closed:
                stack.append((key, words[1] if len(words) > 1 else key))
        elif kind in ("PIN", "PORT", "OBS"):
            macro = next(item[1] for item in reversed(stack) if item[0] == "MACRO")
            master = masters[macro]
            if key == "PORT" and not closed:
                stack.append(("PORT", "PORT"))
            elif key == "LAYER" and closed:
                shape_layer = words[1]
            elif key in ("RECT", "POLYGON") and closed:
                rect = rect_of(words)
                old = master["layers"].get(shape_layer)
                if old:
                    rect = (min(old[0], rect[0]), min(old[1], rect[1]), max(old[2], rect[2]), max(old[3], rect[3]))
                master["layers"][shape_layer] = rect


def place(rect, size, x, y, orient):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        return x + x1, y + y1, x + x2, y + y2
    if orient == "S":
        return x + width - x2, y + height - y2, x + width - x1, y + height - y1
    if orient == "FN":
        return x + width - x2, y + y1, x + width - x1, y + y2
    if orient == "FS":
        return x + x1, y + height - y2, x + x2, y + height - y1
    raise Fault(f"orientation {orient} is not handled")


def place_pin(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    if orient == "N":
        return x + x1, y + y1, x + x2, y + y2
    if orient == "S":
        return x - x2, y - y2, x - x1, y - y1
    if orient == "FN":
        return x - x2, y + y1, x - x1, y + y2
    if orient == "FS":
        return x + x1, y - y2, x + x2, y - y1
    raise Fault(f"pin orientation {orient} is not handled")


class Layout:
    """The routed DEF: outline, pins, blockages and every drawn shape by layer."""

    SKIPPED = {"ROW", "TRACKS", "GCELLGRID", "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
               "HISTORY"}
    SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS"}
    STATEMENT_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}

    def __init__(self, path, tech, masters):
        self.path = path
        self.tech = tech
        self.masters = masters
        self.vias = {}
        self.rules = {}
        self.pins = {}
        self.components = []
        self.blockages = defaultdict(list)
        self.placement_blockages = []
        self.shapes = defaultdict(list)
        self.dbu = None
        self.die = None
        self.read()

    def read(self):
        section = None
        statement = []
        first = 0
        with open(self.path) as handle:
            for number, raw in enumerate(handle, 1):
                words = raw.split()
                if not words:
                    continue
                where = f"{self.path}:{number}"
                if section is None:
                    key = words[0]
                    if key in self.STATEMENT_SECTIONS or key in self.SKIPPED_SECTIONS:
                        section = key
                    elif key == "UNITS":
                        self.dbu = int(words[3])
                    elif key == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        if len(numbers) != 4:
                            raise Fault(f"{where}: the die area is not a rectangle")
                        self.die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                    max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                    elif words[:2] == ["END", "DESIGN"]:
                        section = "done"
                    elif key not in self.SKIPPED:
                        raise Fault(f"{where}: unparsed line: {raw.strip()}")
                    continue
                if section == "done":
                    raise Fault(f"{where}: text after END DESIGN")
                if words[:2] == ["END", section]:
                    if statement:
                        raise Fault(f"{where}: {section} ends inside a statement")
                    section = None
                    continue
                if section in self.SKIPPED_SECTIONS:
                    continue
                if not statement:
                    first = number
                    if words[0] != "-":
                        raise Fault(f"{where}: unparsed line: {raw.strip()}")
                statement.extend(words)
                if statement[-1] == ";":
                    try:
                        getattr(self, "read_" + section.lower())(statement[1:-1])
                    except (Fault, ValueError, IndexError, KeyError) as error:
                        raise Fault(f"{self.path}:{first}: {error}") from None
                    statement = []
        if section != "done":
            raise Fault(f"{self.path}: ends without END DESIGN")
        if self.die is None or self.dbu is None:
            raise Fault(f"{self.path}: no DIEAREA or UNITS")

    # Generated and fixed vias of the design
    def read_vias(self, words):
        name = words[0]
        options = self.plus_groups(words[1:])
        shapes = defaultdict(list)
        if "VIARULE" in options:
            cut_x, cut_y = (int(value) for value in options["CUTSIZE"][:2])
            bottom, cut, top = options["LAYERS"][:3]
            space_x, space_y = (int(value) for value in options["CUTSPACING"][:2])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"][:4])
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"])[:2])
            origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"])[:2])
            offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])[:4]]
            if "PATTERN" in options:
                raise Fault(f"via {name}: cut patterns are not handled")
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            x1, y1 = origin_x - width // 2, origin_y - height // 2
            x2, y2 = x1 + width, y1 + height
            shapes[cut].append((x1, y1, x2, y2))
            shapes[bottom].append((x1 - bottom_x + offsets[0], y1 - bottom_y + offsets[1],
                                   x2 + bottom_x + offsets[0], y2 + bottom_y + offsets[1]))
            shapes[top].append((x1 - top_x + offsets[2], y1 - top_y + offsets[3],
                                x2 + top_x + offsets[2], y2 + top_y + offsets[3]))
        else:
            for key, values in self.plus_list(words[1:]):
                if key == "RECT":
                    numbers = [int(value) for value in values[1:] if value not in "()"]
                    shapes[values[0]].append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                              max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                else:
                    raise Fault(f"via {name}: + {key} is not handled")
        self.vias[name] = shapes

    def read_nondefaultrules(self, words):
        name = words[0]
        widths = {}
        for key, values in self.plus_list(words[1:]):
            if key == "LAYER":
                widths[values[0]] = int(values[values.index("WIDTH") + 1])
        self.rules[name] = widths

    def read_components(self, words):
        name, master = words[0], words[1]
        for key, values in self.plus_list(words[2:]):
            if key in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(values[1]), int(values[2]), values[4]
                if master not in self.masters:
                    raise Fault(f"component {name}: no LEF for {master}")
                cell = self.masters[master]
                for layer, rect in cell["layers"].items():
                    self.shapes[layer].append(place(rect, cell["size"], x, y, orient))
                outline = place((0, 0) + cell["size"], cell["size"], x, y, orient)
                self.components.append((name, master, outline))
            elif key == "UNPLACED":
                raise Fault(f"component {name} is not placed")
            elif key not in ("SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER",
                             "GENERATE", "MASKSHIFT"):
                raise Fault(f"component {name}: + {key} is not handled")

    def read_pins(self, words):
        name = words[0]
        pin = {"name": name, "direction": None, "use": "SIGNAL", "special": False, "shapes": set()}
        ports = []
        port = None
        for key, values in self.plus_list(words[1:]):
            if key == "PORT":
                port = {"rects": [], "place": None}
                ports.append(port)
            elif key == "LAYER":
                if port is None:
                    port = {"rects": [], "place": None}
                    ports.append(port)
                numbers = [int(value) for value in values if re.fullmatch(r"-?\d+", value)]
                layer = values[0]
                if "MASK" in values:
                    numbers = numbers[1:]
                if "SPACING" in values or "DESIGNRULEWIDTH" in values:
                    numbers = numbers[1:]
                x1, y1, x2, y2 = numbers[-4:]
                port["rects"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif key in ("FIXED", "PLACED", "COVER"):
                if port is None:
                    raise Fault(f"pin {name} is placed before any shape")
                port["place"] = (int(values[1]), int(values[2]), values[4])
            elif key == "DIRECTION":
                pin["direction"] = values[0]
            elif key == "USE":
                pin["use"] = values[0]
            elif key == "SPECIAL":
                pin["special"] = True
            elif key in ("POLYGON", "VIA"):
                raise Fault(f"pin {name}: + {key} is not handled")
            elif key not in ("NET", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
                             "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA",
                             "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                             "ANTENNAPINMAXCUTCAR"):
                raise Fault(f"pin {name}: + {key} is not handled")
        for port in ports:
            if port["place"] is None:
                raise Fault(f"pin {name} has a shape that is not placed")
            x, y, orient = port["place"]
            for layer, rect in port["rects"]:
                placed = place_pin(rect, x, y, orient)
                pin["shapes"].add((layer, placed))
                self.shapes[layer].append(placed)
        self.pins[name] = pin

    def read_blockages(self, words):
        key = words[0]
        rects = []
        index = 0
        while index < len(words):
            if words[index] == "RECT":
                numbers = [int(value) for value in words[index + 1:index + 9] if value not in "()"]
                rects.append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                              max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                index += 9
            elif words[index] == "POLYGON":
                raise Fault("polygon blockages are not handled")
            else:
                index += 1
        soft = "SOFT" in words or "PARTIAL" in words
        if key == "LAYER":
            self.blockages[words[1]].extend(rects)
        elif key == "PLACEMENT" and not soft:
            self.placement_blockages.extend(rects)
        elif key != "PLACEMENT":
            raise Fault(f"blockage {key} is not handled")

    def read_specialnets(self, words):
        self.read_net(words, special=True)

    def read_nets(self, words):
        self.read_net(words, special=False)

    # Routing of one net, regular or special
    def read_net(self, words, special):
        rule = None
        index = 1
        while index < len(words) and words[index] != "+":
            index += 1
        while index < len(words):
            if words[index] != "+":
                raise Fault(f"net {words[0]}: unexpected {words[index]}")
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.read_route(words, index, special, rule)
            elif key == "NONDEFAULTRULE":
                rule = self.rules[words[index]]
                index += 1
            elif key in ("RECT", "POLYGON"):
                layer = words[index]
                numbers = [int(value) for value in words[index + 1:] if re.fullmatch(r"-?\d+", value)]
                end = index + 1
                while end < len(words) and words[end] != "+":
                    end += 1
                numbers = [int(value) for value in words[index + 1:end] if re.fullmatch(r"-?\d+", value)]
                xs, ys = numbers[0::2], numbers[1::2]
                self.shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
                index = end
            else:
                while index < len(words) and words[index] != "+":
                    index += 1

    def read_route(self, words, index, special, rule):
        layer = None
        width = None
        previous = None
        extension = None
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if words[index + 1] == "STYLE":
                    raise Fault("wire styles are not handled")
                index += 3
                continue
            if word == "+":
                break
            if word == "NEW" or layer is None:
                if word == "NEW":
                    index += 1
                layer = words[index]
                index += 1
                previous = None
                if special:
                    width = int(words[index])
                    index += 1
                else:
                    width = (rule or {}).get(layer) or self.tech["layers"][layer]["width"]
                continue
            if word == "TAPER":
                width = self.tech["layers"][layer]["width"]
                index += 1
            elif word == "TAPERRULE":
                width = self.rules[words[index + 1]].get(layer, width)
                index += 2
            elif word == "MASK":
                index += 2
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point_extension = int(values[2]) if len(values) > 2 else None
                if previous is not None:
                    self.add_wire(layer, width, previous, (x, y), extension, point_extension, special)
                previous = (x, y)
                extension = point_extension
                index = end + 1
            elif word == "RECT":
                numbers = [int(value) for value in words[index + 1:index + 7] if value not in "()"]
                px, py = previous
                self.shapes[layer].append((px + min(numbers[0], numbers[2]), py + min(numbers[1], numbers[3]),
                                           px + max(numbers[0], numbers[2]), py + max(numbers[1], numbers[3])))
                index += 7
            elif word == "VIRTUAL":
                end = words.index(")", index)
                values = words[index + 2:end]
                previous = (previous[0] if values[0] == "*" else int(values[0]),
                            previous[1] if values[1] == "*" else int(values[1]))
                index = end + 1
            else:
                index = self.add_via(words, index, previous, layer)
                via = self.via_shapes(word)
                others = [name for name in via if name != layer and self.tech["layers"].get(name, {}).get("type") == "ROUTING"]
                if others:
                    layer = others[0]
                    if not special:
                        width = (rule or {}).get(layer) or self.tech["layers"][layer]["width"]
        return index

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.tech["vias"]:
            return self.tech["vias"][name]
        raise Fault(f"via {name} is defined nowhere")

    def add_via(self, words, index, point, layer):
        shapes = self.via_shapes(words[index])
        index += 1
        columns, rows, step_x, step_y = 1, 1, 0, 0
        if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            if words[index] != "N":
                raise Fault(f"via orientation {words[index]} is not handled")
            index += 1
        if index < len(words) and words[index] == "DO":
            columns, rows = int(words[index + 1]), int(words[index + 3])
            step_x, step_y = int(words[index + 5]), int(words[index + 6])
            index += 7
        for column in range(columns):
            for row in range(rows):
                x = point[0] + column * step_x
                y = point[1] + row * step_y
                for name, rects in shapes.items():
                    for rect in rects:
                        self.shapes[name].append((x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
        return index

    def add_wire(self, layer, width, start, end, start_extension, end_extension, special):
        half = width // 2
        default = 0 if special else half
        first = default if start_extension is None else start_extension
        last = default if end_extension is None else end_extension
        (x1, y1), (x2, y2) = start, end
        if y1 == y2:
            if x1 > x2:
                (x1, first), (x2, last) = (x2, last), (x1, first)
            self.shapes[layer].append((x1 - first, y1 - half, x2 + last, y1 + width - half))
        elif x1 == x2:
            if y1 > y2:
                (y1, first), (y2, last) = (y2, last), (y1, first)
            self.shapes[layer].append((x1 - half, y1 - first, x1 + width - half, y2 + last))
        else:
            raise Fault(f"diagonal wire on {layer} is not handled")

    @staticmethod
    def plus_list(words):
        groups = []
        for word in words:
            if word == "+":
                groups.append([None, []])
            elif groups and groups[-1][0] is None:
                groups[-1][0] = word
            elif groups:
                groups[-1][1].append(word)
            else:
                raise Fault(f"unexpected {word}")
        return [(key, values) for key, values in groups]

    @classmethod
    def plus_groups(cls, words):
        return {key: values for key, values in cls.plus_list(words)}


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, condition, message, details=()):
        self.say(("ok   " if condition else "FAIL ") + message)
        if not condition:
            self.failures += 1
            for line in list(details)[:8]:
                self.say("     " + line)

    def say(self, line):
        print(f"check_lef: {line}", flush=True)
        self.lines.append(line)


def pin_edge(rects, die):
    x1 = min(rect[0] for rect in rects)
    y1 = min(rect[1] for rect in rects)
    x2 = max(rect[2] for rect in rects)
    y2 = max(rect[3] for rect in rects)
    edges = []
    if x1 <= die[0]:
        edges.append("west")
    if x2 >= die[2]:
        edges.append("east")
    if y1 <= die[1]:
        edges.append("south")
    if y2 >= die[3]:
        edges.append("north")
    return " ".join(edges) or "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract under check")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--kit-lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--keepout", nargs=2, type=float, default=[40.0, 30.0], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = Report()

    try:
        for path in [args.lef, args.def_file] + args.kit_lef:
            if not os.path.isfile(path):
                raise Fault(f"{path} is missing")
        report.say(f"reading {args.lef}")
        abstract = read_abstract(args.lef)
        tech = {"layers": {}, "vias": {}}
        masters = {}
        for path in args.kit_lef:
            report.say(f"reading {path}")
            read_kit_lef(path, tech, masters)
        report.say(f"reading {args.def_file}")
        layout = Layout(args.def_file, tech, masters)
    except Fault as error:
        report.check(False, f"views read completely: {error}")
        write(report, args.report)
        return 1
    die = layout.die
    report.say(f"layout: die {box_text(die)}, {len(layout.components)} components, {len(layout.pins)} pins, "
               f"{sum(len(rects) for rects in layout.shapes.values())} drawn shapes")

    # Outline
    report.check(abstract["macros"] == ["misima_sync"], f"one macro, misima_sync ({', '.join(abstract['macros'])})")
    report.check(abstract["class"] == ["BLOCK"], f"class BLOCK ({' '.join(abstract['class'])})")
    report.check(abstract["dbu"] == layout.dbu, f"database units {abstract['dbu']} as the layout's {layout.dbu}")
    size = (die[2] - die[0], die[3] - die[1])
    report.check(die[:2] == (0, 0) and abstract["size"] == size,
                 f"size {um(abstract['size'][0])} x {um(abstract['size'][1])} um is the die's "
                 f"{um(size[0])} x {um(size[1])} um")
    report.check(abstract.get("origin", (0, 0)) == (0, 0) and abstract["foreign"][1:] in ([], ["0", "0"]),
                 "origin and foreign point at 0 0")
    symmetry = abstract.get("symmetry")
    report.check(symmetry is not None and sorted(symmetry) == SYMMETRY,
                 f"symmetry {' '.join(SYMMETRY)} (R0, MX, MY and R180), as the notes allow ("
                 f"{'none given' if symmetry is None else ' '.join(symmetry)})")

    # Pins: names, direction, use, shapes and edges
    lef_pins, def_pins = abstract["pins"], layout.pins
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report.check(not missing and not extra, f"{len(lef_pins)} pins, the layout's {len(def_pins)}",
                 [f"not in the LEF: {name}" for name in missing] + [f"not in the layout: {name}" for name in extra])
    wrong = []
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            wrong.append(f"{name}: {lef_pin['direction']} {lef_pin['use']} in the LEF, "
                         f"{def_pin['direction']} {def_pin['use']} in the layout")
    report.check(not wrong, "every pin has the layout's direction and use", wrong)
    wrong = []
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes, def_shapes = lef_pins[name]["shapes"], def_pins[name]["shapes"]
        for layer, rect in sorted(lef_shapes - def_shapes):
            wrong.append(f"{name}: {layer} {box_text(rect)} is in the LEF only")
        for layer, rect in sorted(def_shapes - lef_shapes):
            wrong.append(f"{name}: {layer} {box_text(rect)} is in the layout only")
    report.check(not wrong, f"every pin has the layout's layers and shapes "
                 f"({sum(len(pin['shapes']) for pin in lef_pins.values())} shapes)", wrong)
    wrong = []
    sides = defaultdict(int)
    for name in sorted(set(lef_pins) & set(def_pins)):
        if lef_pins[name]["use"] in ("POWER", "GROUND"):
            continue
        lef_rects = [rect for layer, rect in lef_pins[name]["shapes"]]
        def_rects = [rect for layer, rect in def_pins[name]["shapes"]]
        if not lef_rects or not def_rects:
            wrong.append(f"{name} has no shape")
            continue
        lef_edge, def_edge = pin_edge(lef_rects, die), pin_edge(def_rects, die)
        layers = sorted({layer for layer, rect in lef_pins[name]["shapes"]})
        rule = next(((side, layer) for pattern, side, layer in SIDES if re.match(pattern, name)), None)
        if lef_edge != def_edge:
            wrong.append(f"{name} is on the {lef_edge} edge in the LEF, the {def_edge} edge in the layout")
        elif rule is None:
            wrong.append(f"{name} has no side in the interface")
        else:
            side, layer = rule
            middle = (die[0] + die[2]) / 2
            half_ok = ("west half" not in side or max(rect[2] for rect in lef_rects) <= middle) and \
                      ("east half" not in side or min(rect[0] for rect in lef_rects) >= middle)
            if lef_edge != side.split()[0] or layers != [layer] or not half_ok:
                wrong.append(f"{name} is on {' '.join(layers)} at the {lef_edge} edge, the interface puts it on "
                             f"{layer} at the {side} edge")
            sides[f"{lef_edge} {layer}"] += 1
    report.check(not wrong, "every signal pin is on the layout's edge and the interface's side and layer ("
                 + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())) + ")", wrong)

    # Keep-out at the north-east corner, free of M1 to M7 in the abstract and in the layout
    keepout = (die[2] - round(args.keepout[0] * layout.dbu), die[3] - round(args.keepout[1] * layout.dbu),
               die[2], die[3])
    report.say(f"keep-out {box_text(keepout)}")
    inside = []
    for layer in FREE_LAYERS:
        for rect in abstract["obs"].get(layer, []):
            if overlap(rect, keepout):
                inside.append(f"OBS {layer} {box_text(rect)}")
        for name, pin in lef_pins.items():
            for pin_layer, rect in pin["shapes"]:
                if pin_layer == layer and overlap(rect, keepout):
                    inside.append(f"pin {name} {layer} {box_text(rect)}")
    report.check(not inside, "the abstract leaves the keep-out free on M1 to M7", inside)
    inside = []
    for layer in FREE_LAYERS:
        count = sum(1 for rect in layout.shapes.get(layer, []) if overlap(rect, keepout))
        if count:
            inside.append(f"{count} shapes on {layer}")
    report.check(not inside, "the layout draws nothing on M1 to M7 in the keep-out", inside)
    inside = [f"{name} ({master})" for name, master, outline in layout.components if overlap(outline, keepout)]
    report.check(not inside, "no component stands in the keep-out", inside)
    unblocked = [layer for layer in FREE_LAYERS
                 if not Cover(layout.blockages.get(layer, [])).covers(keepout)]
    report.check(not unblocked, "the layout blocks M1 to M7 over the keep-out", [f"{layer} is open" for layer in unblocked])

    # Obstructions and pins cover every drawn shape of the layers they name
    covers = {}
    for layer in set(abstract["obs"]) | {layer for pin in lef_pins.values() for layer, rect in pin["shapes"]}:
        rects = list(abstract["obs"].get(layer, []))
        rects += [rect for pin in lef_pins.values() for pin_layer, rect in pin["shapes"] if pin_layer == layer]
        covers[layer] = Cover(rects)
    unknown = sorted(layer for layer in covers if layer not in tech["layers"])
    report.check(not unknown, "every layer of the abstract is in the technology LEF", unknown)
    uncovered = []
    skipped = []
    for layer in sorted(layout.shapes):
        kind = tech["layers"].get(layer, {}).get("type")
        if kind not in ("ROUTING", "IMPLANT"):
            skipped.append(layer)
            continue
        cover = covers.get(layer, Cover([]))
        misses = [rect for rect in layout.shapes[layer] if not cover.covers(rect)]
        if misses:
            uncovered.append(f"{layer}: {len(misses)} of {len(layout.shapes[layer])} shapes, first "
                             f"{box_text(misses[0])}")
        else:
            report.say(f"     {layer}: {len(layout.shapes[layer])} shapes covered")
    report.check(not uncovered, "obstructions and pins cover every drawn shape of the routing and implant layers",
                 uncovered)
    report.say(f"     cut and base layers left out: {' '.join(skipped)}")

    # M1 to M7 blocked over the whole die but the keep-out, M8 and M9 as drawn
    open_layers = []
    for layer in FREE_LAYERS:
        cover = covers.get(layer, Cover([]))
        rest = subtract(die, keepout)
        if not all(cover.covers(rect) for rect in rest):
            open_layers.append(f"{layer} leaves part of the block open")
    report.check(not open_layers, "M1 to M7 are obstructed over the die but the keep-out", open_layers)
    loose = []
    for layer in DRAWN_LAYERS:
        drawn = Cover(layout.shapes.get(layer, []))
        extra = [rect for rect in abstract["obs"].get(layer, []) if not drawn.covers(rect)]
        if extra:
            loose.append(f"{layer}: {len(extra)} obstructions beyond the drawn shapes, first {box_text(extra[0])}")
    report.check(not loose, "M8 and M9 obstructions are the drawn shapes", loose)

    report.say("result: " + ("PASS" if report.failures == 0 else f"FAIL ({report.failures} checks)"))
    write(report, args.report)
    return 1 if report.failures else 0


def write(report, path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
