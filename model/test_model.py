#!/usr/bin/env python3
"""Reference model self-test"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asm  # noqa: E402
import misima  # noqa: E402

failures = []


def check(name, got, expected):
    if got == expected:
        print("  %-44s ok" % name)
    else:
        print("  %-44s FAILED: got %r, expected %r" % (name, got, expected))
        failures.append(name)


def run(source, samples=(), parameters=None, lanes=4, words=None):
    stream = misima.parameter_packet(parameters) if parameters else []
    stream += misima.program_packet(asm.assemble_text(source))
    if samples:
        stream += misima.sample_packets(list(samples))
    stream += words or []
    return misima.run_stream(stream, lanes, max_bundles=10000)


def fields(core):
    return [(misima.to_signed(word >> 16), misima.to_signed(word)) for word in core.reports]


END = """
        j .
        nop
        nop
"""


def test_complex_multiply():
    print("complex multiply")
    a = [(-32768, -32768), (1, 0), (-1, 0), (3, 0)]
    b = [(-32768, -32768), (16384, 0), (16384, 0), (-16384, 0)]
    source = """
        pinld v3.0
        pinld v3.1
        vcml v3.2, v3.0, v3.1
        vcmc v3.3, v3.0, v3.1
        nop
        rgrep r1, v3.2, #0
        igrep r2, v3.2, #0
        rgrep r3, v3.3, #0
        igrep r4, v3.3, #0
        report r1, r2
        report r3, r4
        rgrep r1, v3.2, #1
        rgrep r2, v3.2, #2
        rgrep r3, v3.2, #3
        report r1, r2
        report r3, r0
    """ + END
    got = fields(run(source, a + b))

    # -32768 * -32768 twice gives 2^31 in the imaginary sum, saturated
    check("vcml -32768 squared", got[0], (0, 32767))
    check("vcmc -32768 squared", got[1], (32767, 0))

    # 0.5, -0.5 and -1.5 LSB round half up to 1, 0 and -1
    check("ties round half up", got[2], (1, 0))
    check("tie at -1.5 rounds to -1", got[3], (-1, 0))


def test_running_sum():
    print("vtriang and vlevel")
    x = [(32767, -32768), (32767, -32768), (-32768, 32767), (-32768, 100)]
    y = [(1, -1), (-32768, -32768), (16384, 16384), (-16384, 3)]
    source = """
        pinld v1.0
        pinld v1.1
        vtriang v1.2, v1.0, v1.1
        vlevel v1.3, v1.0, #6
        rgrep r1, v1.2, #1
        rgrep r2, v1.2, #2
        igrep r3, v1.2, #2
        rgrep r4, v1.3, #3
        report r1, r2
        report r3, r4
    """ + END
    got = fields(run(source, x + y))

    # Lane 1 real is 32767 + 32767 - 32768, lane 2 imaginary -32768 - 32768 + 32767 + 16384
    check("vtriang at full precision, then saturated", got[0], (32766, 32767))
    check("vtriang imaginary, vlevel lane 6 mod 4", got[1], (-16385, -32768))


def test_modi():
    print("modi")
    source = """
        addi r1, r0, #14          | addi r2, r0, #16
        addi r3, r0, #2           | addi r4, r0, #1
        lsl r4, r4, #15
        modi r5, r1, r2, #3
        modi r6, r3, r2, #-5
        modi r7, r1, r2, #1
        modi r8, r4, r2, #-64
        report r5, r6
        report r7, r8
    """ + END
    got = fields(run(source))
    check("wrap up and down", got[0], (1, 13))

    # -32768 - 64 + 16 kept to 16 bits
    check("no wrap, and a 17-bit sum kept to 16", got[1], (15, 32720))


def test_branches():
    print("branches")
    source = """
        addi r1, r0, #0
        j x                       | addi r1, r1, #1
        j y                       | addi r1, r1, #2
        addi r1, r1, #4
        addi r1, r1, #8
    x:  addi r1, r1, #16
        addi r1, r1, #32
    y:  addi r1, r1, #64
        bne r1, r1, y             | addi r1, r1, #128
        blt r0, r1, z             | addi r2, r0, #1
        addi r2, r2, #2
        addi r2, r2, #4
        addi r2, r2, #8
    z:  report r1, r2
    """ + END
    got = fields(run(source))

    # A, A+1, A+2, X, Y, Y+1 then a taken blt after a not-taken bne
    check("branch in a delay slot", got[0], (1 + 2 + 4 + 16 + 64 + 128, 1 + 2 + 4))


def test_write_priority():
    print("write ports and broadcast")
    source = """
        addi r1, r0, #100         | addi r2, r0, #7
        spread v1.0, r1, r1
        spread v1.1, r2, r2       | vstore r0, v1.0
        spread v1.2, r0, r0
        spread v1.3, r0, r0       | vstore r2, v1.1
        vcml v1.2, v1.0, v1.0     | stat r3, #0
        vload v1.3, r2            | vmov v2.0, v1.1
        vadd v1.1, v1.0, v1.0
        igrep r4, v1.2, #0        | stat r5, #0
        rgrep r6, v1.3, #0
        report r3, r5
        report r4, r6
        rgrep r7, v1.1, #0
        report r7, r0
        V2: vmov v2.1, v1.1       | V3: vcml v3.2, v1.0, v1.0  | S1: addi r8, r0, #1 | S2: addi r8, r0, #2
        stat r9, #0
        report r8, r9
    """ + END
    got = fields(run(source))

    # The multiply, (0, 1) from 100+100j squared, wins over the load of 7 and the vadd
    check("status before and after a collision", got[0], (0, 1))
    check("multiply wins, load dropped", got[1], (1, 0))
    check("V1 dropped in the same cycle", got[2], (7, 0))
    check("S2 wins on a scalar, broadcast flag set", got[3], (2, 3))


def test_scratchpad_and_index():
    print("scratchpad, sample index and stat")
    for lanes in (2, 4):
        scratchpad_and_index(lanes)


def scratchpad_and_index(lanes):
    source = """
        addi r1, r0, #4           | addi r2, r0, #6
        pinld v1.0
        vstore r1, v1.0           | pinld v2.0
        vstore r1, v2.0           | vload v1.1, r1
        vstore r2, v2.0           | vload v1.2, r1
        stat r3, #4
        rgrep r4, v1.1, #0
        rgrep r5, v1.2, #0        | stat r6, #3
        report r3, r4
        report r5, r6
    """ + END
    samples = [(10, 0)] * lanes + [(20, 0)] * lanes
    core = run(source, samples, lanes=lanes)
    got = fields(core)
    check("load reads the old word, one freeze (%d lanes)" % lanes, got[0], (2, 10))
    check("load after store, index of two vectors (%d lanes)" % lanes, got[1], (20, 2 * lanes))
    check("report word carries the sample index (%d lanes)" % lanes, core.reports[0] >> 32, 2 * lanes)


# 4 KB at every lane count: 512 vectors at two lanes, 256 at four, 128 at eight
def test_scratchpad_depth():
    print("scratchpad depth and address wrap")
    for lanes, depth in ((2, 512), (4, 256), (8, 128)):
        core = misima.Core(lanes)
        check("%d vectors at %d lanes" % (depth, lanes), (core.scratchpad_words, len(core.scratchpad)),
              (depth, depth))

    source = """
        addi r1, r0, #256         | addi r2, r0, #{top}
        addi r5, r0, #5           | addi r6, r0, #6
        addi r7, r0, #7           | addi r8, r0, #{depth}
        spread v1.0, r5, r0       | addi r10, r0, #-1
        spread v1.1, r6, r0
        spread v1.2, r7, r0
        vstore r0, v1.0
        vstore r1, v1.1
        vstore r2, v1.2           | modi r9, r2, r8, #1
        vload v2.0, r0
        vload v2.1, r1
        vload v2.2, r10
        rgrep r11, v2.0, #0
        rgrep r12, v2.1, #0
        rgrep r13, v2.2, #0
        report r11, r12
        report r13, r9
    """ + END

    # Address 256 is its own vector at two lanes and wraps onto 0 at four
    for lanes, depth, low in ((2, 512, 5), (4, 256, 6)):
        got = fields(run(source.format(top=depth - 1, depth=depth), lanes=lanes))
        check("vectors 0 and 256 at %d lanes" % lanes, got[0], (low, 6))
        check("address -1 and modi wrap at %d" % depth, got[1], (7, 0))


def test_parser():
    print("packet parser")
    source = """
        par r1, #3
        par r2, #4
        stat r3, #2
        report r1, r2
        report r3, r0
    """ + END
    unknown = [(1, (7 << 60) | (2 << 32)), (0, 0x1234), (0, 0x5678)]
    stray = [(0, 0xDEAD)]
    cut = [(1, misima.header(misima.KIND_PARAMETERS, 3, 4)), (0, 0x1111)]
    parameters = [(1, misima.header(misima.KIND_PARAMETERS, 2, 2)), (0, 0xAAAA), (0, 0x2222)]
    stream = unknown + stray + cut + parameters + misima.program_packet(asm.assemble_text(source))
    core = misima.run_stream(stream)
    got = fields(core)
    check("parameter writes, also from a cut packet", got[0], (0x2222, 0x1111))
    check("unknown and cut packets counted", got[1], (2, 0))


def test_flush():
    print("stop while a bundle waits")
    waiting = """
        addi r1, r0, #5           | addi r2, r0, #9
        spread v1.0, r1, r2       | addi r3, r0, #3
        spread v2.0, r2, r1       | vstore r3, v1.0
        spread v3.1, r1, r1       | addi r4, r0, #77
        spread v3.2, r2, r2       | report r1, r2
        spread v2.2, r4, r1
        spread v1.1, r2, r2
        spread v2.1, r4, r4
        vcml v3.1, v1.0, v2.0
        vcmc v3.2, v1.0, v2.0     | vload v2.2, r3
        pinld v1.2                | report r3, r4       | V1: vadd v1.1, v1.0, v1.0 | V2: vmov v2.1, v1.0
    """ + END
    dump = """
        rgrep r5, v1.1, #0
        rgrep r6, v2.1, #0
        report r5, r6
        igrep r5, v3.1, #0
        igrep r6, v3.2, #0
        report r5, r6
        rgrep r5, v2.2, #0
        report r5, r0
    """ + END
    for report_wait in (False, True):
        machine = misima.Misima()
        core = machine.core
        words = misima.program_packet(asm.assemble_text(waiting))
        if report_wait:
            core.report_space = 1
            words += misima.sample_packets([(1, 2)] * 4)
        machine.feed_words(words)
        status = core.run(1000)

        # The receiver takes words again only once the program packet has stopped the core
        replacement = misima.program_packet(asm.assemble_text(dump))
        machine.feed_words(replacement[:1])
        core.report_space = None
        machine.feed_words(replacement[1:])
        got = fields(machine.finish())
        what = "report path" if report_wait else "samples"
        check("waits for %s in the last bundle" % what, (status, core.vectors_taken), ("waiting", 0))
        check("report of the waiting bundle flushed (%s)" % what, len(got), 4)
        check("waiting bundle writes nothing (%s)" % what, got[1], (9, 77))

        # Multiplies and the load in flight are dropped, the registers keep their spread values
        check("multiplies in flight dropped (%s)" % what, got[2], (5, 9))
        check("load in flight dropped (%s)" % what, got[3], (77, 0))


def test_trace():
    print("trace after a restart")
    source = """
        addi r1, r0, #1000        | addi r2, r0, #-900
        spread v1.0, r1, r2
        vcml v3.0, v1.0, v1.0     | vstore r0, v1.0
        j skip                    | vload v2.0, r0
        addi r3, r0, #1           | addi r3, r0, #2
        addi r4, r0, #9
        addi r5, r0, #100
skip:   addi r5, r0, #7
    """ + END
    words = misima.program_packet(asm.assemble_text(source))
    core = misima.run_stream(words * 2, record_trace=True)
    value = ((1000, -900),) * 4
    product = (misima.complex_multiply(value[0], value[0], False),) * 4
    expected = [("bundle", 0, None), ("scalar", 1, 1000), ("scalar", 2, -900),
                ("bundle", 1, None), ("vector", 4, value),
                ("bundle", 2, None),
                ("bundle", 3, None),
                ("bundle", 4, None), ("scalar", 3, 2), ("vector", 8, value), ("vector", 12, product),
                ("bundle", 5, None), ("scalar", 4, 9),
                ("bundle", 7, None), ("scalar", 5, 7)]
    check("S2 wins r3, load and multiply on time", core.trace[:len(expected)], expected)
    check("trace starts again at the second restart", core.trace.count(("bundle", 0, None)), 1)


def test_lanes():
    print("lanes")
    source = """
        pinld v1.0
        vrot v1.1, v1.0, #3
        rgrep r1, v1.1, #0
        rgrep r2, v1.1, #1
        report r1, r2
    """ + END
    got = fields(run(source, [(1, 0), (2, 0)], lanes=2))
    check("vrot at two lanes", got[0], (2, 1))


def main():
    for test in (test_complex_multiply, test_running_sum, test_modi, test_branches, test_write_priority,
                 test_scratchpad_and_index, test_scratchpad_depth, test_parser, test_flush, test_trace, test_lanes):
        try:
            test()
        except (misima.ModelError, asm.AsmError, IndexError) as error:
            print("  %s raised %s" % (test.__name__, error))
            failures.append(test.__name__)
    if failures:
        print("%d checks failed" % len(failures))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
