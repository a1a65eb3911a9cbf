# Layers of two GDS files compared, for a change by metal masks

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as kdb

METAL = re.compile(r"^(M[1-9]|V[0-8])$")
MASK_PURPOSES = ("drawing", "pin", "label")


class Fault(Exception):
    pass


def read_layer_names(properties_path):
    names = defaultdict(list)
    try:
        root = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Fault(f"cannot read the layer properties {properties_path}: {error}")
    for element in root.iter():
        source = element.find("source")
        name = element.find("name")
        if source is None or name is None or not source.text or not name.text:
            continue
        match = re.match(r"\s*(\d+)/(\d+)", source.text)
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            names[key].append(re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.text).strip())

    # The technology file maps the LEF and DEF layers, with names such as M1.PIN and V0.LABEL
    technology_path = os.path.splitext(properties_path)[0] + ".lyt"
    try:
        technology = open(technology_path).read()
    except OSError as error:
        raise Fault(f"cannot read the technology file {technology_path}: {error}")
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", technology):
        names[(int(layer), int(datatype))].append(name)
    if not names:
        raise Fault(f"no layers named in {properties_path} or {technology_path}")
    return names


def is_metal(names):
    for name in names:
        words = re.split(r"[ .]", name)
        purpose = words[1].lower() if len(words) > 1 else "drawing"
        if METAL.match(words[0]) and purpose in MASK_PURPOSES:
            return True
    return False


def read_gds(path):
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Fault(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Fault(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_indexes(layout):
    return {(info.layer, info.datatype): index for index in layout.layer_indexes()
            for info in [layout.get_info(index)]}


def flat_counts(layout, top, indexes):
    # Multiply each cell's own shapes by the number of its placements under the top cell
    placed = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        if placed[index] and cell.child_cells():
            for inst in cell.each_inst():
                placed[inst.cell_index] += placed[index] * inst.size()
    counts = Counter()
    for index, times in placed.items():
        cell = layout.cell(index)
        for key, layer in indexes.items():
            counts[key] += times * cell.shapes(layer).size()
    return counts


def placements(layout, top, name):
    if name == top.name:
        return [kdb.ICplxTrans()]
    if not layout.has_cell(name):
        return []
    target = layout.cell(name).cell_index()
    found = []
    walk = kdb.RecursiveInstanceIterator(layout, top)
    walk.targets = [target]
    while not walk.at_end():
        if walk.inst_cell().cell_index() == target:
            found.append(walk.trans() * walk.inst_trans())
        walk.next()
    return found


def differences(release, changed, release_top, changed_top, keys):
    # Collect, cell by cell and layer by layer, the boxes around every shape or instance in one file only
    windows = defaultdict(list)
    state = {"cell": None, "key": None}
    missing_cells = []

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        state["key"] = (info.layer, info.datatype)

    def shape(item, _properties):
        windows[(state["cell"], state["key"])].append(item.bbox().enlarged(1, 1))

    def instance(layout):
        indexes = layer_indexes(layout)

        def record(array, _properties):
            for key in keys:
                if key in indexes:
                    box = array.bbox_per_layer(layout, indexes[key])
                    if not box.empty():
                        windows[(state["cell"], key)].append(box)
        return record

    diff = kdb.LayoutDiff()
    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for event in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{event}_in_a_only")(shape)
        getattr(diff, f"on_{event}_in_b_only")(shape)
    diff.on_instance_in_a_only(instance(release))
    diff.on_instance_in_b_only(instance(changed))
    diff.on_cell_in_a_only(lambda cell: missing_cells.append(f"{cell.name} only in the release"))
    diff.on_cell_in_b_only(lambda cell: missing_cells.append(f"{cell.name} only in the changed file"))
    flags = kdb.LayoutDiff.Verbose | kdb.LayoutDiff.NoProperties | kdb.LayoutDiff.DontSummarizeMissingLayers \
        | kdb.LayoutDiff.NoLayerNames
    identical = diff.compare(release_top, changed_top, flags)
    return identical, windows, missing_cells


def flat_shapes(layout, top, index, window):
    if index is None:
        return kdb.Region(), []
    walk = kdb.RecursiveShapeIterator(layout, top, index, window, False)
    walk.shape_flags = kdb.Shapes.SPolygons | kdb.Shapes.SBoxes | kdb.Shapes.SPaths
    region = kdb.Region(walk) & window
    walk = kdb.RecursiveShapeIterator(layout, top, index, window, False)
    walk.shape_flags = kdb.Shapes.STexts
    texts = sorted((text.string, text.x, text.y) for text in kdb.Texts(walk).interacting(window).each())
    return region, texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="GDS of the released design")
    parser.add_argument("--changed", required=True, help="GDS of the changed design")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms", "asap7")), "KLayout", "asap7.lyp"),
        help="KLayout layer properties of the kit, with its .lyt beside it")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    started = time.time()

    try:
        names = read_layer_names(args.layers)
        print(f"gds: reading {args.release}")
        release, release_top = read_gds(args.release)
        print(f"gds: reading {args.changed}")
        changed, changed_top = read_gds(args.changed)
        if abs(release.dbu - changed.dbu) > 1e-12:
            raise Fault(f"the database units differ ({release.dbu} and {changed.dbu} um)")
    except Fault as error:
        print(f"gds: FAIL {error}")
        return 1
    print(f"gds: read in {time.time() - started:.1f} s, top cells {release_top.name} and {changed_top.name}")

    # Compare cell by cell, then flat inside the boxes where the cells differ
    release_indexes = layer_indexes(release)
    changed_indexes = layer_indexes(changed)
    keys = sorted(set(release_indexes) | set(changed_indexes))
    identical, windows, missing_cells = differences(release, changed, release_top, changed_top, keys)
    cells = sorted({cell for cell, _ in windows})
    print(f"gds: {'no cell differs' if identical else f'{len(cells)} cells differ: ' + ', '.join(cells[:8])}"
          f"{' ...' if len(cells) > 8 else ''}")
    for note in missing_cells[:8]:
        print(f"gds: cell {note}")

    placed = {cell: placements(release, release_top, cell) + placements(changed, changed_top, cell)
              for cell in cells}
    status = {}
    for key in keys:
        boxes = [box.transformed(trans) for (cell, layer), cell_boxes in windows.items() if layer == key
                 for trans in placed[cell] for box in cell_boxes]
        if not boxes:
            status[key] = "same"
            continue
        window = kdb.Region()
        for box in boxes:
            window.insert(box)
        window.merge()
        release_region, release_texts = flat_shapes(release, release_top, release_indexes.get(key), window)
        changed_region, changed_texts = flat_shapes(changed, changed_top, changed_indexes.get(key), window)
        differs = not (release_region ^ changed_region).is_empty() or release_texts != changed_texts
        status[key] = "changed" if differs else "same"

    # Count the shapes of every layer as if flat
    release_counts = flat_counts(release, release_top, release_indexes)
    changed_counts = flat_counts(changed, changed_top, changed_indexes)

    rows = []
    masks = []
    base = []
    for key in keys:
        layer_names = names.get(key, [])
        title = layer_names[0] if layer_names else "unnamed"
        kind = "metal" if is_metal(layer_names) else "base"
        rows.append(f"{title:16s} {key[0]:>4d}/{key[1]:<4d} {kind:6s} {release_counts[key]:>10d} "
                    f"{changed_counts[key]:>10d}  {status[key]}")
        if status[key] == "changed":
            (masks if kind == "metal" else base).append(f"{title} ({key[0]}/{key[1]})")
    elapsed = time.time() - started

    with open(args.report, "w") as handle:
        handle.write(f"release {args.release}\nchanged {args.changed}\n\n")
        handle.write(f"{'layer':16s} {'gds':9s} {'kind':6s} {'release':>10s} {'changed':>10s}  shapes\n")
        handle.write("\n".join(rows) + "\n\n")
        handle.write(f"masks that the change needs: {', '.join(masks) or 'none'}\n")
        handle.write(f"base layers changed: {', '.join(base) or 'none'}\n")
        handle.write(f"run time {elapsed:.1f} s\n")
    changed_layers = len(masks) + len(base)
    print(f"gds: {len(keys)} layers, {changed_layers} changed, report in {args.report}")
    print(f"gds: masks that the change needs: {', '.join(masks) or 'none'}")
    if base:
        print(f"gds: FAIL {len(base)} layers besides metal and vias changed: {', '.join(base)}")
    else:
        print("gds: PASS no layer besides metal and vias changed")
    print(f"gds: run time {elapsed:.1f} s")
    return 1 if base else 0


if __name__ == "__main__":
    sys.exit(main())
