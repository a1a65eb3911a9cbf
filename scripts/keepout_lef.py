# Abstract LEF with the keep-out left free

import argparse
import math
import sys


def to_dbu(text):
    return round(float(text) * 1000)


def to_um(value):
    if math.isinf(value):
        raise ValueError("unbounded shape")
    text = f"{value / 1000:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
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


def covered(rect, cover):
    rest = [rect]
    for hole in cover:
        rest = [piece for part in rest for piece in subtract(part, hole)]
        if not rest:
            return True
    return False


def split_lef(path):
    """Lines before OBS, the OBS rectangles by layer, pin rectangles by layer, the size."""
    head = []
    obstructions = {}
    pins = {}
    size = None
    name = None
    section = "head"
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if section == "head":
                if words[:1] == ["OBS"]:
                    section = "obs"
                    continue
                head.append(line)
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"]:
                    size = (to_dbu(words[1]), to_dbu(words[3]))
                elif words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    pins.setdefault(layer, []).append(tuple(to_dbu(word) for word in words[1:5]))
                elif words[:1] == ["POLYGON"]:
                    raise ValueError(f"{where}: polygon pins are not handled")
            elif section == "obs":
                if words == ["END"]:
                    section = "tail"
                elif words[:1] == ["LAYER"] and words[-1] == ";":
                    layer = words[1]
                    obstructions.setdefault(layer, [])
                elif words[:1] == ["RECT"] and words[-1] == ";" and len(words) == 6:
                    obstructions[layer].append(tuple(to_dbu(word) for word in words[1:5]))
                else:
                    raise ValueError(f"{where}: unexpected line in OBS: {line.strip()}")
            elif words and words[0] not in ("END",):
                raise ValueError(f"{where}: unexpected line after OBS: {line.strip()}")
    if section != "tail" or size is None or name is None:
        raise ValueError(f"{path}: no MACRO, no SIZE or no complete OBS section")
    return name, head, obstructions, pins, size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", required=True, help="abstract with each layer blocked over its extent")
    parser.add_argument("--drawn", required=True, help="abstract with the shapes as drawn")
    parser.add_argument("--keepout", required=True, help="file with the keep-out box in um")
    parser.add_argument("--drawn-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--symmetry", nargs="+", required=True, help="LEF symmetry of the macro, such as X Y")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both abstracts, whose pins must agree
    print(f"keepout_lef: reading {args.outline} and {args.drawn}")
    try:
        name, head, outline, pins, size = split_lef(args.outline)
        drawn_name, drawn_head, drawn, _, drawn_size = split_lef(args.drawn)
        with open(args.keepout) as handle:
            keepout = [to_dbu(word) for word in handle.read().split()]
    except (OSError, ValueError) as error:
        print(f"keepout_lef: {error}")
        return 1
    if drawn_name != name or drawn_head != head or drawn_size != size:
        print("keepout_lef: the two abstracts differ outside their obstructions")
        return 1
    if len(keepout) != 4:
        print(f"keepout_lef: {args.keepout} does not hold one box")
        return 1

    # Open the keep-out up to the outline on the sides where it meets the die's edge
    hole = list(keepout)
    for index, limit in ((0, 0), (1, 0)):
        if hole[index] <= limit:
            hole[index] = -math.inf
    for index, limit in ((2, size[0]), (3, size[1])):
        if hole[index] >= limit:
            hole[index] = math.inf

    # Block every layer but the drawn ones over its extent less the keep-out
    blocks = {}
    for layer, rects in outline.items():
        if layer in args.drawn_layers:
            extra = [rect for rect in drawn.get(layer, []) if not covered(rect, pins.get(layer, []))]
            blocks[layer] = extra
            print(f"keepout_lef: {layer} as drawn, {len(extra)} shapes besides the pins")
        else:
            blocks[layer] = [piece for rect in rects for piece in subtract(rect, hole)]
    missing = [layer for layer in args.drawn_layers if layer in drawn and layer not in outline]
    if missing:
        print(f"keepout_lef: drawn layers {missing} have no outline")
        return 1

    # State the orientations that the block allows, in place of any that the layout tool wrote
    lines = [line for line in head if line.split()[:1] != ["SYMMETRY"]]
    sizes = [index for index, line in enumerate(lines) if line.split()[:1] == ["SIZE"]]
    if len(sizes) != 1:
        print(f"keepout_lef: {len(sizes)} SIZE statements in {args.outline}, one expected")
        return 1
    lines.insert(sizes[0] + 1, f"  SYMMETRY {' '.join(args.symmetry)} ;\n")

    # Write the abstract
    lines.insert(1, f"# Obstructions: each layer over its extent, {' and '.join(args.drawn_layers)} as drawn, and the keep-out "
                    f"{' '.join(to_um(value) for value in keepout)} free of the other layers\n")
    lines.append("  OBS\n")
    for layer, rects in blocks.items():
        if not rects:
            continue
        lines.append(f"    LAYER {layer} ;\n")
        for rect in rects:
            lines.append(f"     RECT  {' '.join(to_um(value) for value in rect)} ;\n")
    lines.append("  END\n")
    lines.append(f"END {name}\n")
    lines.append("END LIBRARY\n")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"keepout_lef: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
