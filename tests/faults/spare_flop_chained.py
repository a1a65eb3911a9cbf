# Spare flop stitched into a scan chain

import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare", default="spare_x06y04_sdfh_0")
    parser.add_argument("--after", help="chain flop to put the spare behind; the nearest one where left out")
    args = parser.parse_args()

    with open(args.path) as handle:
        text = handle.read()

    # Find the flops and their places
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    places = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (SDFH\S+) .*?\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         text[start:end], re.M):
        places[name] = (int(x), int(y))
    if args.spare not in places:
        print(f"fault: no spare flop {args.spare} in {args.path}")
        return 1

    # Split the nets into their pins and the rest of each statement
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        print(f"fault: no NETS section in {args.path}")
        return 1
    body_start = text.index("\n", start + 1) + 1
    nets = []
    for statement in re.findall(r"\s*-\s.*?;\n", text[body_start:end + 1], re.S):
        name = re.match(r"\s*-\s+(\S+)", statement).group(1)
        plus = statement.find(" + ")
        head = statement[:plus] if plus >= 0 else statement.rstrip().rstrip(";")
        rest = statement[plus:] if plus >= 0 else " ;\n"
        nets.append([name, PIN.findall(head[head.index(name) + len(name):]), rest])
    net_of = {pin: index for index, (_, pins, _) in enumerate(nets) for pin in pins}

    # Pick a chain link from a scan flop straight to the next one
    links = {}
    for index, (_, pins, _) in enumerate(nets):
        drivers = [inst for inst, pin in pins if pin == "QN" and inst in places and not inst.startswith("spare_")]
        loads = [inst for inst, pin in pins if pin == "SI" and inst in places and not inst.startswith("spare_")]
        if len(drivers) == 1 and len(loads) == 1:
            links[drivers[0]] = (index, loads[0])
    if args.after:
        after = args.after
    else:
        x, y = places[args.spare]
        after = min(links, key=lambda inst: abs(places[inst][0] - x) + abs(places[inst][1] - y), default=None)
    if after not in links or (after, "SE") not in net_of:
        print(f"fault: {after} drives no scan input directly in {args.path}")
        return 1
    chain_net, follower = links[after]

    # Move the spare's scan pins off its ties and in behind the chosen flop
    for pin in ("SI", "SE"):
        if (args.spare, pin) in net_of:
            nets[net_of[(args.spare, pin)]][1].remove((args.spare, pin))
    nets[chain_net][1].append((args.spare, "SI"))
    nets[net_of[(after, "SE")]][1].append((args.spare, "SE"))
    nets[chain_net][1].remove((follower, "SI"))
    if (args.spare, "QN") in net_of:
        nets[net_of[(args.spare, "QN")]][1].remove((args.spare, "QN"))
    scan_net = f"{args.spare}_scan"
    nets.append([scan_net, [(args.spare, "QN"), (follower, "SI")], " + USE SIGNAL ;\n"])

    section = f"NETS {len(nets)} ;\n" + "".join(
        f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + rest for name, pins, rest in nets)
    with open(args.out, "w") as handle:
        handle.write(text[:start + 1] + section + text[end + 1:])
    print(f"fault: {args.spare} put between {after} and {follower} over net {scan_net}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
