#!/usr/bin/env python3
"""Random bundle programs"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import asm  # noqa: E402
import misima  # noqa: E402

PROGRAM_WORDS = 256
ADDRESS_REGISTERS = (1, 2, 3)
MODULUS_REGISTER = 4
ENTRIES = 8
DATA_REGISTERS = tuple(range(5, 16))
VECTOR_CODES = tuple(range(4, 16))


def vector(rng, allow_none=True):
    if allow_none and rng.random() < 0.08:
        return "v0.%d" % rng.randrange(4)
    code = rng.choice(VECTOR_CODES)
    return "v%d.%d" % (code >> 2, code & 3)


def destination(rng):
    return "r0" if rng.random() < 0.08 else "r%d" % rng.choice(DATA_REGISTERS)


def source(rng):
    return "r%d" % rng.randrange(16)


def vector_operation(rng):
    name = rng.choice(sorted(asm.VECTOR_ALU))
    form = asm.VECTOR_ALU[name][1]
    text = "%s %s, %s" % (name, vector(rng), vector(rng))
    if form == "dab":
        text += ", " + vector(rng)
    elif form == "dan":
        text += ", #%d" % rng.randrange(16)
    return text


def multiply(rng):
    return "%s %s, %s, %s" % (rng.choice(("vcml", "vcmc")), vector(rng), vector(rng), vector(rng))


def scalar_common(rng):
    name = rng.choice(sorted(asm.SCALAR))
    form = asm.SCALAR[name][1]
    if form == "rst":
        return "%s %s, %s, %s" % (name, destination(rng), source(rng), source(rng))
    if form == "rsi":
        return "%s %s, %s, #%d" % (name, destination(rng), source(rng), rng.randrange(-1024, 1024))
    if form == "rsk":
        return "%s %s, %s, #%d" % (name, destination(rng), source(rng), rng.randrange(16))
    return "%s %s, #%d" % (name, destination(rng), rng.randrange(16))


# Branch targets are three bundles on, so taken or not the code stays straight
def slot_s1(rng, address):
    choice = rng.random()
    if choice < 0.45:
        return scalar_common(rng)
    if choice < 0.60:
        name = rng.choice(("beq", "bne", "blt", "bge", "j"))
        if name == "j":
            return "j %d" % (address + 3)
        return "%s %s, %s, %d" % (name, source(rng), source(rng), address + 3)
    if choice < 0.72:
        return "vstore %s, %s" % (source(rng), vector(rng))
    if choice < 0.88:
        name = rng.choice(("rmax", "imax", "rgrep", "igrep"))
        text = "%s %s, %s" % (name, destination(rng), vector(rng))
        if name in ("rgrep", "igrep"):
            text += ", #%d" % rng.randrange(8)
        return text
    if choice < 0.96:
        return "report %s, %s" % (source(rng), source(rng))
    return "trig"


def slot_s2(rng):
    choice = rng.random()
    if choice < 0.45:
        return scalar_common(rng)
    if choice < 0.65:
        return "vload %s, r%d" % (vector(rng, allow_none=False), rng.choice(ADDRESS_REGISTERS))
    if choice < 0.80:
        register = rng.choice(ADDRESS_REGISTERS)
        return "modi r%d, r%d, r%d, #%d" % (register, register, MODULUS_REGISTER, rng.randrange(-8, 8))
    if choice < 0.88:
        return "modi %s, %s, %s, #%d" % (destination(rng), source(rng), source(rng), rng.randrange(-64, 64))
    return "spread %s, %s, %s" % (vector(rng), source(rng), source(rng))


def random_bundle(rng, address):
    bundle = {}
    for slot, make in (("V1", vector_operation), ("V2", vector_operation), ("V3", multiply)):
        if rng.random() < 0.92:
            bundle[slot] = make(rng)
    if rng.random() < 0.92:
        bundle["S1"] = slot_s1(rng, address)
    if rng.random() < 0.92:
        bundle["S2"] = slot_s2(rng)
    return bundle


def line(bundle):
    if not bundle:
        return "        nop"
    return "        " + " | ".join("%s: %s" % (slot, text) for slot, text in sorted(bundle.items()))


def prologue(rng):
    bundles = []

    # Set scalars, addresses below ENTRIES and extreme values among the data
    values = {register: rng.randrange(ENTRIES) for register in ADDRESS_REGISTERS}
    values[MODULUS_REGISTER] = ENTRIES
    for register in DATA_REGISTERS:
        values[register] = rng.randrange(-1024, 1024)
    values[5] = 1
    registers = sorted(values)
    for index in range(0, len(registers), 2):
        pair = registers[index:index + 2]
        bundle = {}
        for slot, register in zip(("S1", "S2"), pair):
            bundle[slot] = "addi r%d, r0, #%d" % (register, values[register])
        bundles.append(bundle)
    bundles.append({"S1": "lsl r5, r5, #15", "S2": "lsl r6, r6, #6"})
    bundles.append({"S1": "sub r7, r0, r5", "S2": "lsl r8, r8, #5"})

    # Set every vector register, lanes made different by a running sum
    codes = list(VECTOR_CODES)
    for code in codes:
        bundles.append({"S2": "spread v%d.%d, r%d, r%d" % (code >> 2, code & 3, rng.choice(DATA_REGISTERS),
                                                        rng.choice(DATA_REGISTERS))})
    for register in range(4):
        bundles.append({"V1": "vtriang v1.%d, v1.%d, v1.%d" % (register, register, (register + 1) % 4),
                        "V2": "vtriang v2.%d, v2.%d, v2.%d" % (register, register, (register + 2) % 4)})

    # Fill the scratchpad entries that loads can reach
    bundles.append({"S2": "addi r9, r0, #0"})
    for entry in range(ENTRIES):
        bundle = {"S1": "vstore r9, %s" % vector(rng, allow_none=False), "S2": "addi r9, r9, #1"}
        if entry < 4:
            bundle["V1"] = "vtriang v3.%d, v1.%d, v1.%d" % (entry, entry, (entry + 1) % 4)
        bundles.append(bundle)
    bundles.append({"S2": "addi r9, r0, #%d" % rng.randrange(-1024, 1024)})
    return bundles


def epilogue():
    bundles = []

    # Dump scalars, then every lane of every vector register
    for register in range(1, 16, 2):
        bundles.append({"S1": "report r%d, r%d" % (register, (register + 1) % 16)})
    for code in VECTOR_CODES:
        name = "v%d.%d" % (code >> 2, code & 3)
        for lane in range(4):
            bundles.append({"S1": "rgrep r5, %s, #%d" % (name, lane)})
            bundles.append({"S1": "igrep r6, %s, #%d" % (name, lane)})
            bundles.append({"S1": "report r5, r6"})
    bundles.append({"S1": "j ."})
    bundles.append({})
    bundles.append({})
    return bundles


def source_text(seed, bundles):
    lines = ["; Random bundles, seed %d" % seed]
    lines.extend(line(bundle) for bundle in bundles)
    return "\n".join(lines) + "\n"


def run(bundles, parameters, seed, lanes):
    words = misima.parameter_packet(parameters)
    words += misima.program_packet(asm.assemble_text(source_text(seed, bundles)))
    return misima.run_stream(words, lanes, record_events=True, max_bundles=4 * PROGRAM_WORDS)


def generate(seed, lanes=4):
    rng = random.Random(seed)
    parameters = [rng.randrange(-32768, 32768) for _ in range(16)]
    head = prologue(rng)
    tail = epilogue()
    body_length = PROGRAM_WORDS - len(head) - len(tail)
    body = [random_bundle(rng, len(head) + index) for index in range(body_length)]
    bundles = head + body + tail

    # Drop stat reads that would see an event of their own bundle, which the
    # specification leaves open, and repeat while the change moves others
    for _ in range(20):
        core = run(bundles, parameters, seed, lanes)
        changed = False
        for address, _, broadcast, bank in core.events:
            bundle = bundles[address]
            for slot in ("S1", "S2"):
                text = bundle.get(slot, "")
                if (broadcast and text.startswith("stat") and text.endswith("#0")) or \
                        (bank and text.startswith("stat") and text.endswith("#4")):
                    del bundle[slot]
                    changed = True
        if not changed:
            break
    else:
        raise RuntimeError("stat clean-up did not settle for seed %d" % seed)
    return source_text(seed, bundles), parameters


def main():
    parser = argparse.ArgumentParser(description="Print a random bundle program.")
    parser.add_argument("seed", type=int)
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=4)
    args = parser.parse_args()
    text, parameters = generate(args.seed, args.lanes)
    sys.stdout.write("; parameters %s\n" % " ".join(str(value) for value in parameters))
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
