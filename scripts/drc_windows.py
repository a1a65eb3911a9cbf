#!/usr/bin/env python3
# DRC of chosen die windows with the platform's deck

import argparse
import concurrent.futures
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

COLUMNS = 16
ROWS = 11
HALO = 1.0


def window_box(column, row, width, height, columns=COLUMNS, rows=ROWS):
    step_x = width / columns
    step_y = height / rows
    return (column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y)


def marker_centre(text):
    # Values look like "polygon: (x,y;x,y;...)", "edge-pair: (x,y;x,y)|(x,y;x,y)" or "box: (x,y;x,y)"
    numbers = []
    body = text.split(":", 1)[1] if ":" in text else text
    for part in body.replace("|", ";").replace("/", ";").split(";"):
        part = part.strip(" ()")
        if "," not in part:
            continue
        x, y = part.split(",")[:2]
        numbers.append((float(x.strip(" ()")), float(y.strip(" ()"))))
    if not numbers:
        raise ValueError(f"no coordinates in marker value '{text}'")
    xs = [point[0] for point in numbers]
    ys = [point[1] for point in numbers]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def rule_name(text):
    # The deck names one rule with its name twice and its description ('X.S.7X.S.7 : Min. ... : 15nm')
    name = text.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def read_markers(path):
    root = ElementTree.parse(path).getroot()

    # Name a rule by its description where the deck gives it a blank name
    names = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        key = name.strip().strip("'").strip()
        rule = rule_name(key) if key else (category.findtext("description") or "").split(":")[0].strip()
        if key in names and names[key] != rule:
            raise ValueError(f"{path}: two rules named '{key}'")
        names[key] = rule
    markers = []
    for item in root.iter("item"):
        key = item.findtext("category", "").strip().strip("'").strip()
        category = names.get(key, key)
        if not category:
            raise ValueError(f"{path}: marker without a rule name")
        values = [value.text or "" for value in item.iter("value")]
        if not values:
            raise ValueError(f"{path}: marker of {category} without a value")
        markers.append((category, marker_centre(values[0])))
    return markers


def read_stock(paths):
    rules = set()
    for path in paths:
        with open(path) as file:
            for line in file:
                if line.strip() and not line.startswith("#"):
                    rules.add(line.split()[0])
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="misima_sync")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--windows", required=True, help="file with COLUMN,ROW of each window, one a line")
    parser.add_argument("--stock", required=True, help="file with the stock rules, one a line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--grid", default=f"{COLUMNS}x{ROWS}",
                        help="COLUMNSxROWS of the drc check's window grid on this die")
    parser.add_argument("--context-rules", nargs="*", default=["ACTIVE.LUP.1"],
                        help="rules that reach further than the halo, so that a cut window breaks them at its edges")
    arguments = parser.parse_args()

    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    stock = read_stock([arguments.stock])
    with open(arguments.windows) as file:
        chosen = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    if not chosen:
        sys.exit(f"drc_windows: no window in {arguments.windows}")
    print(f"drc_windows: {len(stock)} stock rules: {' '.join(sorted(stock))}")
    print(f"drc_windows: rules not judged in a cut window: {' '.join(arguments.context_rules) or 'none'}")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"drc_windows: no cell {arguments.top} in {arguments.gds}")
    boundary = db.Region(top.begin_shapes_rec(layout.layer(235, 0))).bbox().to_dtype(layout.dbu)
    if boundary.empty():
        sys.exit("drc_windows: no die boundary (235/0) in the GDS")
    width, height = boundary.width(), boundary.height()

    # Cut each window with a halo, so that rules see the shapes around its edges
    columns, rows = (int(value) for value in arguments.grid.split("x"))
    windows = []
    for text in chosen:
        column, row = (int(value) for value in text.split(","))
        if not (0 <= column < columns and 0 <= row < rows):
            sys.exit(f"drc_windows: window {text} lies outside the {arguments.grid} grid")
        x0, y0, x1, y1 = window_box(column, row, width, height, columns, rows)
        name = f"window_{column}_{row}"
        clip_box = db.DBox(x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO) & boundary.enlarged(HALO, HALO)
        clip_index = layout.clip(top.cell_index(), clip_box)
        clip = layout.cell(clip_index)
        clip.flatten(True)
        gds = os.path.abspath(os.path.join(arguments.work, name + ".gds"))
        options = db.SaveLayoutOptions()
        options.select_cell(clip_index)
        layout.write(gds, options)
        layout.delete_cell(clip_index)
        windows.append((name, (x0, y0, x1, y1), gds))

    # Run the deck on every cut, a few at a time
    def run_deck(window):
        name, _, gds = window
        report = gds[:-4] + ".lyrdb"
        if os.path.exists(report):
            os.remove(report)
        print(f"drc_windows: {name} started", flush=True)
        with open(gds[:-4] + ".log", "w") as log_file:
            result = subprocess.run([arguments.klayout, "-b", "-r", os.path.abspath(arguments.deck),
                                     "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                    stdout=log_file, stderr=subprocess.STDOUT)
        return result.returncode, report

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(run_deck, windows))

    # Count the markers inside each window itself
    lines = []
    failed = False
    counts = {}
    for (name, (x0, y0, x1, y1), gds), (code, report) in zip(windows, results):
        if code != 0 or not os.path.exists(report):
            lines.append(f"FAIL {name}: the deck did not finish (exit {code}, {gds[:-4]}.log)")
            failed = True
            continue
        inside = {}
        for rule, (x, y) in read_markers(report):
            if x0 <= x < x1 and y0 <= y < y1:
                inside[rule] = inside.get(rule, 0) + 1
        new = {rule: count for rule, count in inside.items()
               if rule not in stock and rule not in arguments.context_rules}
        for rule, count in inside.items():
            counts[rule] = counts.get(rule, 0) + count
        summary = ", ".join(f"{rule} {count}" for rule, count in sorted(inside.items())) or "no markers"
        if new:
            summary += "; not stock: " + ", ".join(sorted(new))
        failed = failed or bool(new)
        lines.append(f"{'FAIL' if new else 'pass'} {name} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}): {summary}")
        print(f"drc_windows: {lines[-1]}", flush=True)

    lines.append("markers by rule: " + (", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
                                        or "none"))
    lines.append("not judged, stock: " + " ".join(sorted(stock)))
    lines.append("not judged, reach beyond the cut: " + (" ".join(arguments.context_rules) or "none"))
    lines.append("result: " + ("FAIL" if failed else "PASS"))
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
