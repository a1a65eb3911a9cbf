#!/usr/bin/env python3
"""Forwarding into one vector register file"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import asm  # noqa: E402
import misima  # noqa: E402

SLOTS = ("V1", "V2", "V3", "S1", "S2")
SOURCES = ("spread", "V1", "V2", "V3", "load", "pinld")
LATENCY = {"spread": 1, "V1": 1, "V2": 1, "pinld": 1, "load": 2, "V3": 3}

# Scalar registers
TEMPORARIES = (1, 2, 3, 4, 5, 6)
STORE_ADDRESSES = (7, 8, 9, 10)
LOAD_ADDRESSES = (11, 12)
SPREAD_VALUES = (13, 14)
MINIMUM = 15

# Vector registers besides the one under test, v<file>.0
STEP_V1 = "v1.1"
STEP_V2 = "v2.1"
TURN = "v3.1"
NEGATE = "v3.3"
CAPTURE_V1 = "v1.3"
CAPTURE_V2 = "v2.3"
CAPTURE_V3 = "v3.2"
LOADED = "v1.2"

SETUP = """
        addi r1, r0, #1           | addi r7, r0, #16
        lsl r15, r1, #15          | addi r8, r0, #18
        addi r9, r0, #20          | addi r10, r0, #22
        addi r11, r0, #41         | addi r12, r0, #43
        addi r13, r0, #-777       | addi r14, r0, #555
        addi r2, r0, #311         | addi r3, r0, #-187
        addi r4, r0, #-409        | addi r5, r0, #263
        sub r6, r0, r15           | spread v1.1, r2, r3
        addi r2, r0, #1000        | spread v2.1, r4, r5
        addi r3, r0, #-900        | spread v3.3, r15, r0
        spread v3.1, r0, r6       | V1: vtriang v1.1, v1.1, v0.0  | V2: vtriang v2.1, v2.1, v0.0
        spread {x}, r2, r3
        V1: vtriang {x}, {x}, {step}
        V1: vrot v1.2, v1.1, #1   | V2: vcon v2.2, v2.1
        vstore r11, v1.2          | V2: vlsl v2.2, v2.2, #2
        vstore r12, v2.2
"""

PINLD_SAMPLES = [(1201, -1313), (-1429, 1531), (1607, 1709), (-1801, -1907),
                 (2003, -2111), (-2203, 2309), (2411, -2503), (2609, 2707)]


class GenerationError(Exception):
    pass


def vector_code(name):
    return 4 * int(name[1]) + int(name[3])


class Program:
    def __init__(self, lanes):
        self.lanes = lanes
        self.bundles = []
        self.cursor = 0
        self.pending = []
        self.probes = []
        self.greps = 0

    def put(self, index, slot, text):
        while len(self.bundles) <= index:
            self.bundles.append({})
        if slot in self.bundles[index]:
            raise GenerationError("bundle %d: slot %s used twice" % (index, slot))
        self.bundles[index][slot] = text

    def free(self, index, slot):
        return index >= len(self.bundles) or slot not in self.bundles[index]

    def next_s1(self, index):
        while not self.free(index, "S1"):
            index += 1
        return index

    # Rotate lanes and parts so that every lane and both parts are read
    def component(self):
        lane = self.greps % self.lanes
        part = (self.greps // self.lanes) % 2
        return lane, part

    def grep_at(self, index, register, probe):
        lane, part = self.component()
        temporary = TEMPORARIES[self.greps % len(TEMPORARIES)]
        self.greps += 1
        self.put(index, "S1", "%s r%d, %s, #%d" % ("igrep" if part else "rgrep", temporary, register, lane))
        probe.update(lane=lane, part=part)
        self.pending.append((temporary, probe))
        if len(self.pending) >= len(TEMPORARIES):
            raise GenerationError("bundle %d: too many values wait for a report" % index)

    def report(self, force=False):
        while len(self.pending) >= 2 or (force and self.pending):
            first = self.pending.pop(0)
            second = self.pending.pop(0) if self.pending else (0, None)
            index = self.next_s1(self.cursor)
            self.put(index, "S1", "report r%d, r%d" % (first[0], second[0]))
            self.cursor = index + 1
            self.probes.extend((first[1], second[1]))

    def grep(self, earliest, register, probe):
        self.report()
        index = self.next_s1(max(self.cursor, earliest))
        self.grep_at(index, register, probe)
        self.cursor = index + 1

    # Bring a stored vector back through a load two bundles ahead of the grep
    def grep_stored(self, earliest, address, probe):
        self.report()
        index = self.next_s1(max(self.cursor, earliest))
        while not (self.free(index, "S1") and self.free(index - 2, "S2")):
            index += 1
        self.put(index - 2, "S2", "vload %s, r%d" % (LOADED, address))
        self.grep_at(index, LOADED, probe)
        self.cursor = index + 1

    def text(self):
        lines = []
        for bundle in self.bundles:
            if bundle:
                lines.append("        " + " | ".join("%s: %s" % (slot, bundle[slot]) for slot in SLOTS
                                                     if slot in bundle))
            else:
                lines.append("        nop")
        return "\n".join(lines) + "\n"


def source_operation(source, target, part):
    if source == "spread":
        first, second = SPREAD_VALUES if part == 0 else SPREAD_VALUES[::-1]
        return "S2", "spread %s, r%d, r%d" % (target, first, second)
    if source == "V1":
        return "V1", "vadd %s, %s, %s" % (target, target, STEP_V1)
    if source == "V2":
        return "V2", "vsub %s, %s, %s" % (target, target, STEP_V2)
    if source == "V3":
        return "V3", "vcml %s, %s, %s" % (target, target, TURN)
    if source == "load":
        return "S2", "vload %s, r%d" % (target, LOAD_ADDRESSES[part])
    return "S2", "pinld %s" % target


def probe(kind, step, due, transform="copy"):
    return {"kind": kind, "step": step, "due": due, "transform": transform}


# Readers of a and S1 by rgrep; old values read by rgrep inside the latency
def first_part(program, register, source):
    write = program.cursor
    latency = LATENCY[source]
    due = write + latency
    program.put(write, *source_operation(source, register, 0))
    for offset in range(latency):
        program.grep_at(write + offset, register, probe("old", write + offset, due))
    program.put(due, "V1", "vmov %s, %s" % (CAPTURE_V1, register))
    program.put(due, "V2", "vmov %s, %s" % (CAPTURE_V2, register))
    program.put(due, "V3", "vcml %s, %s, %s" % (CAPTURE_V3, register, NEGATE))
    program.grep_at(due, register, probe("new", due, due))
    program.cursor = due + 1
    program.grep(due + 1, CAPTURE_V1, probe("new", due, due))
    program.grep(due + 1, CAPTURE_V2, probe("new", due, due))
    program.grep(due + 3, CAPTURE_V3, probe("new", due, due, "negate"))


# Readers of b and S1 by vstore; old values stored inside the latency
def second_part(program, register, source):
    write = program.cursor
    latency = LATENCY[source]
    due = write + latency
    program.put(write, *source_operation(source, register, 1))
    stores = []
    for offset in range(latency + 1):
        address = STORE_ADDRESSES[offset]
        program.put(write + offset, "S1", "vstore r%d, %s" % (address, register))
        stores.append((address, probe("old" if offset < latency else "new", write + offset, due)))
    program.put(due, "V1", "vor %s, v0.0, %s" % (CAPTURE_V1, register))
    program.put(due, "V2", "vor %s, v0.0, %s" % (CAPTURE_V2, register))
    program.put(due, "V3", "vcml %s, %s, %s" % (CAPTURE_V3, NEGATE, register))
    program.cursor = due + 1
    program.grep(due + 1, CAPTURE_V1, probe("new", due, due))
    program.grep(due + 1, CAPTURE_V2, probe("new", due, due))
    program.grep(due + 3, CAPTURE_V3, probe("new", due, due, "negate"))
    for address, stored in stores:
        program.grep_stored(due + 3, address, stored)


def build(register_file, lanes):
    register = "v%d.0" % register_file
    program = Program(lanes)
    program.bundles = setup_bundles(SETUP.format(x=register, step=STEP_V1))
    program.cursor = len(program.bundles)
    for source in SOURCES:
        first_part(program, register, source)
        program.report()
        second_part(program, register, source)
        program.report()
    program.report(force=True)
    end = program.next_s1(program.cursor)
    program.put(end, "S1", "j .")
    program.bundles += [{}, {}]
    return program


# Parse the set-up text into slot dictionaries through the assembler's own placement
def setup_bundles(text):
    assembler = asm.Assembler()
    bundles = []
    for number, raw in enumerate(text.strip().splitlines(), 1):
        placed = assembler.place(assembler.parse_bundle(raw.strip(), "setup:%d" % number), "setup:%d" % number)
        bundle = {}
        for slot, (mnemonic, operands) in placed.items():
            bundle[slot] = "%s %s" % (mnemonic, ", ".join(operands))
        bundles.append(bundle)
    return bundles


def transformed(value, transform):
    if transform == "negate":
        return misima.complex_multiply(value, (-32768, 0), False)
    return value


# Step the model and check that every report half shows what its reader is meant to see
def check(register_file, program, text, samples):
    bundles = asm.assemble_text(text, name="forward_%d" % register_file)
    machine = misima.Misima(program.lanes)
    machine.feed_words(misima.program_packet(bundles) + misima.sample_packets(samples))
    core = machine.core
    history = []
    while not core.halted:
        history.append([list(entries) for entries in core.vectors])
        if not core.step():
            raise GenerationError("forward_%d waits at bundle %d" % (register_file, core.pc))
        if core.step_count > 2 * len(bundles):
            raise GenerationError("forward_%d does not end" % register_file)
    code = 4 * register_file
    halves = []
    for word in core.reports:
        halves.extend((misima.to_signed(word >> 16), misima.to_signed(word)))
    if len(halves) != len(program.probes):
        raise GenerationError("forward_%d: %d report halves for %d probes" % (register_file, len(halves),
                                                                          len(program.probes)))
    for number, (got, item) in enumerate(zip(halves, program.probes)):
        if item is None:
            continue

        def seen(step):
            value = history[step][(code >> 2) - 1][code & 3][item["lane"]]
            return transformed(value, item["transform"])[item["part"]]

        before = seen(item["due"] - 1)
        after = seen(item["due"])
        expected = seen(item["step"])
        if got != expected or before == after:
            raise GenerationError("forward_%d: report half %d shows %d, its reader should see %d (%s value), "
                                  "and the write changes %d to %d" % (register_file, number, got, expected,
                                                                      item["kind"], before, after))
    return len(halves)


def generate(register_file, lanes=4):
    program = build(register_file, lanes)
    text = "; Forwarding of every source into file %d, read by every reader\n" % register_file
    text += program.text()

    # Send two vectors, one for each pinld
    samples = PINLD_SAMPLES[:2 * lanes]
    check(register_file, program, text, samples)
    return text, samples


def main():
    parser = argparse.ArgumentParser(description="Print the forwarding program of one vector register file.")
    parser.add_argument("register_file", type=int, choices=(1, 2, 3))
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=4)
    args = parser.parse_args()
    text, _ = generate(args.register_file, args.lanes)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
