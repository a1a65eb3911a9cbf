# Wire parasitics by routing layer

import argparse
import os
import re
import sys

import numpy

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    print(f"spef_layers: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Cut layer of each via in the technology LEF
def read_lef_vias(path, cuts):
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
            elif name and words[:1] == ["LAYER"] and len(words) >= 2 and words[1] in cuts:
                vias[name] = words[1]
            elif name and words[:1] == ["END"]:
                name = None
    return vias


# Routed length by layer and via count by cut layer of each net
def read_def(path, vias, cuts):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    scale = 1.0 / int(units.group(1))

    # Add the DEF's own vias to the LEF's
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2:
                continue
            found = [word for word in words if word in cuts]
            if not found:
                fail(f"via {words[1]} in {path} has no cut layer")
            vias[words[1]] = found[0]

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"no NETS section in {path}")
    nets = {}
    for entry in section.group(1).split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"unparsed net entry in {path}: {' '.join(words[:6])}")
        name = plain(words[1])
        lengths = {}
        counts = {}
        wide = False
        layer = None
        point = None
        at = 2
        while at < len(words):
            word = words[at]
            if word == "+":
                keyword = words[at + 1]
                if keyword == "NONDEFAULTRULE":
                    wide = True
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer = words[at + 2]
                    point = None
                    at += 3
                else:
                    layer = None
                    at += 2
                continue
            if layer is None:
                at += 1
                continue
            if word == "NEW":
                layer = words[at + 1]
                point = None
                at += 2
            elif word == "TAPER":
                at += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                at += 2
            elif word == "RECT":
                at += 7
            elif word == "VIRTUAL":
                point = None
                at += 5
            elif word == "(":
                close = words.index(")", at)
                values = words[at + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - point[0]) + abs(y - point[1])) * scale
                point = (x, y)
                at = close + 1
            elif word in vias:
                counts[vias[word]] = counts.get(vias[word], 0) + 1
                at += 1
            elif word.isdigit() or word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                at += 1
            else:
                fail(f"unparsed word {word} in the route of net {name}")
        nets[name] = (lengths, counts, wide)
    return nets


# Ground and coupling capacitance (fF) and summed resistance (ohm) of each net
def read_spef(path):
    names = {}
    nets = {}
    section = None
    cap_unit = None
    res_unit = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                if len(words) < 3 or words[2].upper() not in UNITS:
                    fail(f"{path}:{number}: unknown unit")
                if keyword == "*C_UNIT":
                    cap_unit = float(words[1]) * UNITS[words[2].upper()]
                else:
                    res_unit = float(words[1]) * UNITS[words[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*D_NET":
                if cap_unit is None or res_unit is None:
                    fail(f"{path} gives no capacitance or resistance unit before its nets")
                name = plain(names.get(words[1], words[1]))
                current = [0.0, 0.0, 0.0]
                nets[name] = current
                section = None
            elif keyword in ("*CAP", "*RES", "*CONN", "*END"):
                section = keyword
            elif section == "map" and keyword.startswith("*") and len(words) == 2:
                names[keyword] = words[1]
            elif section == "*CAP":
                if len(words) == 3:
                    current[0] += float(words[2]) * cap_unit
                elif len(words) == 4:
                    current[1] += float(words[3]) * cap_unit
                else:
                    fail(f"{path}:{number}: unparsed capacitance line")
            elif section == "*RES":
                if len(words) < 4:
                    fail(f"{path}:{number}: unparsed resistance line")
                current[2] += float(words[3]) * res_unit
    if not nets:
        fail(f"no nets in {path}")
    return nets


def fit(matrix, values):
    coefficients, _, _, _ = numpy.linalg.lstsq(matrix, values, rcond=None)
    residual = values - matrix @ coefficients
    explained = 1.0 - float(residual @ residual) / float(values @ values)
    return coefficients, explained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--spef", action="append", required=True, metavar="NAME=FILE")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    for path in [args.def_file, args.lef] + [entry.split("=", 1)[-1] for entry in args.spef]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Read the routing
    cuts = [f"V{index}" for index in range(10)]
    layers = [f"M{index}" for index in range(1, 10)]
    print(f"spef_layers: reading {args.def_file}")
    vias = read_lef_vias(args.lef, cuts)
    if not vias:
        fail(f"no vias in {args.lef}")
    routes = read_def(args.def_file, vias, cuts)
    routed = {name: route for name, route in routes.items() if route[0]}
    print(f"spef_layers: {len(routed)} routed nets of {len(routes)}")

    # Read each extraction and match its nets to the routing
    results = {}
    for entry in args.spef:
        if "=" not in entry:
            fail(f"--spef wants NAME=FILE, not {entry}")
        label, path = entry.split("=", 1)
        print(f"spef_layers: reading {label} from {path}")
        nets = read_spef(path)
        missing = [name for name in routed if name not in nets]
        if len(missing) > 0.001 * len(routed):
            fail(f"{len(missing)} routed nets are missing from {path}, such as {missing[0]}")
        results[label] = nets

    # Fit each extraction's net capacitance to the length on each layer, and its resistance to that length and
    # the cuts on each via layer
    names = [name for name, route in routed.items() if not route[2]
             and all(name in nets for nets in results.values())]
    used_layers = [layer for layer in layers if any(routed[name][0].get(layer, 0) for name in names)]
    used_cuts = [cut for cut in cuts if any(routed[name][1].get(cut, 0) for name in names)]
    columns = used_layers + used_cuts
    matrix = numpy.array([[routed[name][0].get(column, 0.0) if column in used_layers
                           else routed[name][1].get(column, 0) for column in columns] for name in names])
    totals = {column: float(matrix[:, index].sum()) for index, column in enumerate(columns)}
    lines = [f"nets fitted {len(names)} of {len(routed)} routed (nets with a non-default rule left out)", ""]
    fits = {}
    for label, nets in results.items():
        capacitance = numpy.array([nets[name][0] + nets[name][1] for name in names])
        coupling = sum(nets[name][1] for name in names)
        resistance = numpy.array([nets[name][2] for name in names])
        cap_fit, cap_explained = fit(matrix[:, :len(used_layers)], capacitance)
        res_fit, res_explained = fit(matrix, resistance)
        fits[label] = (cap_fit, res_fit)
        lines.append(f"{label}: capacitance {capacitance.sum() / 1000:.3f} pF ({coupling / 1000:.3f} pF coupling), "
                     f"resistance {resistance.sum() / 1000:.1f} kohm; fit explains {100 * cap_explained:.1f}% "
                     f"and {100 * res_explained:.1f}%")
    lines.append("")

    # Write the layers side by side, with the ratio of the first extraction to the second
    labels = list(results)
    header = f"{'layer':6s} {'length um':>10s}"
    for label in labels:
        header += f" {label + ' fF/um':>16s} {label + ' pF':>12s} {label + ' ohm/um':>16s} {label + ' kohm':>12s}"
    if len(labels) == 2:
        header += f" {'C ratio':>8s} {'R ratio':>8s}"
    lines.append(header)
    for index, column in enumerate(columns):
        unit = "um" if column in used_layers else "cuts"
        row = f"{column:6s} {totals[column]:10.1f}" if unit == "um" else f"{column:6s} {totals[column]:10.0f}"
        for label in labels:
            res = fits[label][1][index]
            if unit == "um":
                cap = fits[label][0][index]
                row += f" {cap:16.4f} {cap * totals[column] / 1000:12.3f}"
            else:
                row += f" {'-':>16s} {'-':>12s}"
            row += f" {res:16.3f} {res * totals[column] / 1000:12.1f}"
        if len(labels) == 2:
            first, second = (fits[label] for label in labels)
            cap_ratio = f"{first[0][index] / second[0][index]:8.3f}" if unit == "um" else f"{'-':>8s}"
            row += f" {cap_ratio} {first[1][index] / second[1][index]:8.3f}"
        lines.append(row)
    lines.append("")
    lines.append("Via rows give ohm per cut, and their capacitance is counted in the metal rows. The layer values "
                 "are fitted to the net totals, since SPEF files carry no layer.")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
