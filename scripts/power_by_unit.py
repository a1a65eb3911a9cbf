#!/usr/bin/env python3
"""Power by unit from sign-off's instance power table and the final netlist."""

import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*(?:\[[^\]]*\])?\s*\)")


def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    return None


def read_netlist(path):
    text = open(path).read()
    start = text.index(");", text.index("module ")) + 2
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text, start):
        name = match.group(2).lstrip("\\").strip()
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip()
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drives[name].append(net)
            else:
                loads[net].append(name)
    return drives, loads


def attribute(cells, drives, loads, depth):
    owner = {}
    for name in cells:
        unit = unit_of(name)
        if unit:
            owner[name] = unit
    for name in cells:
        if name in owner:
            continue
        if name.startswith(("clkbuf", "clkload", "clknet")):
            owner[name] = "(clock tree)"
            continue
        if name.startswith("spare"):
            owner[name] = "(spare cells)"
            continue
        frontier = list(drives.get(name, []))
        seen = set(frontier)
        found = collections.Counter()
        for _ in range(depth):
            following = []
            for net in frontier:
                for sink in loads.get(net, []):
                    unit = unit_of(sink)
                    if unit:
                        found[unit] += 1
                    else:
                        for next_net in drives.get(sink, []):
                            if next_net not in seen:
                                seen.add(next_net)
                                following.append(next_net)
            if found:
                break
            frontier = following
        owner[name] = found.most_common(1)[0][0] if found else "(ports and other)"
    return owner


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the final netlist that sign-off read")
    parser.add_argument("--depth", type=int, default=30, help="levels of logic followed to a named register")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read each instance's power
    power = {}
    masters = {}
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"].startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            power[row["instance"]] = float(row["total_w"]) * 1e3
            masters[row["instance"]] = row["cell"]
    if not power:
        sys.exit("power_by_unit: no instance in " + args.instances)
    print(f"power_by_unit: {len(power)} instances read, {sum(power.values()):.3f} mW")

    # Give each unnamed cell the unit of the registers that it feeds
    drives, loads = read_netlist(args.netlist)
    owner = attribute(power, drives, loads, args.depth)
    print(f"power_by_unit: {sum(1 for name in power if not unit_of(name))} unnamed cells attributed")

    # Sum by unit, with the SRAM macros apart
    totals = collections.Counter()
    counts = collections.Counter()
    sequential = collections.Counter()
    for name, value in power.items():
        unit = owner[name]
        if masters[name].startswith("fakeram"):
            unit = "(SRAM macros)"
        totals[unit] += value
        counts[unit] += 1
        if re.match(r"(SDFH|DFF|ICG|DHL|DLL)", masters[name]):
            sequential[unit] += value
    total = sum(totals.values())
    with open(args.report, "w") as report:
        report.write(f"power by unit from {args.instances} (sign-off's SRAM power not included), mW\n")
        report.write(f"{'unit':24} {'cells':>7} {'total':>8} {'share':>7} {'registers and gates':>20}\n")
        for unit, value in totals.most_common():
            report.write(f"{unit:24} {counts[unit]:7d} {value:8.3f} {100 * value / total:6.1f}% "
                         f"{sequential[unit]:20.3f}\n")
        report.write(f"{'total':24} {sum(counts.values()):7d} {total:8.3f}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
