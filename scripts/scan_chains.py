# Scan chains of a flat netlist

import argparse
import os
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$", re.S)


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unread statement: {statement[:80]}")
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        cells[net_name(match.group(2))] = (match.group(1), pins)
    return cells, aliases


def read_taken(value):
    if os.path.isfile(value):
        with open(value) as handle:
            words = [line.split("#")[0].strip() for line in handle]
    else:
        words = value.split(",")
    return [word.strip() for word in words if word.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--taken", help="spares that an engineering change takes, as NAME,NAME or a file of one "
                        "name a line; the flops among them must be on a chain")
    args = parser.parse_args()

    print(f"scan: reading {args.netlist}")
    cells, aliases = read_netlist(args.netlist)

    # Join each assigned port to the net behind it
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(root(net), []).append((name, pin))
    out_ports = {root(f"scan_out[{index}]"): index for index in range(args.chains)}
    flops = {name for name, (master, _) in cells.items() if master.startswith(("SDFH", "SDFL"))}
    spares = {name for name in flops if name.startswith("spare_")}
    print(f"scan: {len(cells)} cells, {len(flops) - len(spares)} scan flops and {len(spares)} spare flops")

    # Sort the taken spares into flops, which join a chain, and gates
    taken = set()
    faults = 0
    if args.taken is not None:
        names = read_taken(args.taken)
        strange = [name for name in names if not name.startswith("spare_") or name not in cells]
        for name in strange:
            print(f"scan: taken cell {name} is {'not a spare' if name in cells else 'not in the netlist'}")
        faults += len(strange) + (not names)
        taken = spares & set(names)
        print(f"scan: {len(names)} taken spares, {len(taken)} of them flops: {', '.join(sorted(taken))}")

    # Find where a net leads through buffers and inverters: scan inputs and scan outputs
    def reach(net, inverted, depth=0):
        found = []
        if net in out_ports:
            found.append(("port", out_ports[net], inverted))
        if depth > 64:
            return found
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if name in flops and pin == "SI":
                found.append(("flop", name, inverted))
            elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master) and "Y" in pins:
                found += reach(root(pins["Y"]), inverted ^ bool(re.match(r"(INV|CKINV)", master)), depth + 1)
        return found

    # Walk each chain from its scan input to a scan output
    lengths = []
    inverts = []
    outputs = []
    on_chains = set()
    places = {}
    for chain in range(args.chains):
        net = root(f"scan_in[{chain}]")
        inverted = False
        length = 0
        inverters = 0
        previous = f"scan_in[{chain}]"
        while True:
            ahead = reach(net, inverted)
            if len(ahead) != 1:
                print(f"scan: chain {chain} forks or stops after {length} flops at net {net}: {ahead[:4]}")
                faults += 1
                break
            kind, target, inverted = ahead[0]
            if kind == "port":
                break
            if target in on_chains:
                print(f"scan: chain {chain} reaches {target} a second time")
                faults += 1
                break
            on_chains.add(target)
            length += 1
            if target in taken:
                places[target] = (chain, length, previous)
            previous = target
            inverted = not inverted
            net = root(cells[target][1]["QN"])
        lengths.append(length)
        inverts.append(int(inverted))
        outputs.append(target if kind == "port" else -1)
        print(f"scan: chain {chain} from scan_in[{chain}] to scan_out[{outputs[-1]}], {length} flops, "
              f"{'inverting' if inverted else 'upright'}")

    # Every scan flop lies on a chain, and no spare flop does
    missing = sorted(flops - spares - on_chains)
    if missing:
        print(f"scan: {len(missing)} scan flops on no chain, first {missing[0]}")
        faults += 1
    chained_spares = sorted((spares - taken) & on_chains)
    if chained_spares:
        kind = "spare flops" if args.taken is None else "untaken spare flops"
        print(f"scan: {len(chained_spares)} {kind} on a chain, first {chained_spares[0]}")
        faults += 1
    for name in sorted(taken):
        if name in places:
            chain, position, previous = places[name]
            print(f"scan: taken {name} is flop {position} of chain {chain}, after {previous}")
        else:
            print(f"scan: taken {name} is on no chain")
            faults += 1
    if faults:
        return 1

    with open(args.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {args.chains};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
        handle.write(f"localparam int OUTPUT [CHAINS] = '{{{', '.join(map(str, outputs))}}};\n")
    with open(args.report, "w") as handle:
        handle.write("chain  flops  output      polarity\n")
        for chain in range(args.chains):
            handle.write(f"{chain:5d}  {lengths[chain]:5d}  scan_out[{outputs[chain]}]  "
                         f"{'inverting' if inverts[chain] else 'upright'}\n")
        for name in sorted(taken):
            chain, position, previous = places[name]
            handle.write(f"taken {name}: flop {position} of chain {chain}, after {previous}\n")
    print(f"scan: {sum(lengths)} flops on {args.chains} chains, lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
