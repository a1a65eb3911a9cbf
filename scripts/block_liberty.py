# Outline area and leakage in a timing model

import argparse
import os
import re
import sys

from liberty import Fault, power_unit, read_leakage


def die_area(path):
    """Area of the DEF's die in um2, with its sides, from a rectangular DIEAREA."""
    scale = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if scale is None or len(numbers) != 4:
                    raise Fault(f"{path}: DIEAREA is not a rectangle after UNITS: {line.strip()}")
                width = (numbers[2] - numbers[0]) / scale
                height = (numbers[3] - numbers[1]) / scale
                if width <= 0 or height <= 0:
                    raise Fault(f"{path}: empty die {line.strip()}")
                return width * height, width, height
            elif words[:1] == ["COMPONENTS"]:
                break
    raise Fault(f"{path}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="timing model as the layout tool wrote it")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout, for the outline")
    parser.add_argument("--leakage", required=True, help="leakage measured at the model's corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the outline, the leakage and the model
    print(f"block_liberty: reading {args.model}, {args.def_file} and {args.leakage}")
    try:
        area, width, height = die_area(args.def_file)
        leakage = read_leakage(args.leakage, args.corner)
        with open(args.model) as handle:
            text = handle.read()
        scale, unit = power_unit(text, args.model)
        cells = list(re.finditer(r'\n(\s*)cell\s*\(\s*"?misima_sync"?\s*\)\s*\{', text))
        if len(cells) != 1:
            raise Fault(f"{args.model}: {len(cells)} cell groups misima_sync, one expected")
        start = cells[0].end()
        body_end = text.index("{", start)
        area_line = re.compile(r"\n(\s*)area\s*:\s*[^;\n]*;").search(text, start, body_end)
        if area_line is None:
            raise Fault(f"{args.model}: no area ahead of the cell's first group")
        if re.search(r"\bcell_leakage_power\b", text[start:body_end]):
            raise Fault(f"{args.model}: the cell already has a cell_leakage_power")
    except (Fault, OSError, ValueError) as error:
        print(f"block_liberty: {error}")
        return 1

    # Replace the cells' area by the outline's and add the leakage in the file's own unit
    indent = area_line.group(1)
    area_text = f"{area:.6f}".rstrip("0").rstrip(".")
    value = f"{leakage / scale:.10g}"
    lines = f"\n{indent}area : {area_text};\n{indent}cell_leakage_power : {value};"
    text = text[:area_line.start()] + lines + text[area_line.end():]
    first = text.index("\n") + 1
    note = (f"/* area: the die area of {os.path.basename(args.def_file)}, {width:g} x {height:g} um; "
            f"cell_leakage_power: {os.path.basename(args.leakage)}, in {unit}; set by scripts/block_liberty.py */\n")
    text = text[:first] + note + text[first:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"block_liberty: wrote {args.out}, area {area_text} um2, cell_leakage_power {value} ({unit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
