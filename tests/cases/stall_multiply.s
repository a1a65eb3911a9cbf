; Multiplies in flight around a waiting pinld

; Each pass takes two vectors, forty bundles apart. Multiplies issued one and
; two bundles ahead of each pinld are in the multiplier while it waits, the
; first pinld shares its bundle with a third multiply and the second has one
; in the bundle behind it. Every product is reported. The jump's delay slots
; repeat the first two bundles, so the pass goes on at again.

; Set the operands
        addi r1, r0, #-700        | addi r2, r0, #450
        addi r3, r0, #913         | addi r4, r0, #-1021
        spread v1.0, r1, r2
        spread v2.0, r3, r1
        spread v2.1, r4, r3       | V1: vtriang v1.0, v1.0, v0.0
        V2: vtriang v2.0, v2.0, v1.0
        V2: vtriang v2.1, v2.1, v2.0

loop:
        V3: vcml v3.0, v2.0, v1.0
        V3: vcmc v3.1, v2.1, v1.0
again:
        V2: vmov v2.0, v1.0 | V3: vcml v3.2, v1.0, v2.1 | S2: pinld v1.0
        V1: vxor v2.1, v2.1, v1.0 | S1: rgrep r1, v3.0, #0
        S1: igrep r2, v3.0, #0
        S1: report r1, r2
        S1: rgrep r1, v3.0, #1
        S1: igrep r2, v3.0, #1
        S1: report r1, r2
        S1: rgrep r1, v3.0, #2
        S1: igrep r2, v3.0, #2
        S1: report r1, r2
        S1: rgrep r1, v3.0, #3
        S1: igrep r2, v3.0, #3
        S1: report r1, r2
        S1: rgrep r1, v3.1, #0
        S1: igrep r2, v3.1, #0
        S1: report r1, r2
        S1: rgrep r1, v3.1, #1
        S1: igrep r2, v3.1, #1
        S1: report r1, r2
        S1: rgrep r1, v3.1, #2
        S1: igrep r2, v3.1, #2
        S1: report r1, r2
        S1: rgrep r1, v3.1, #3
        S1: igrep r2, v3.1, #3
        S1: report r1, r2
        S1: rgrep r1, v3.2, #0
        S1: igrep r2, v3.2, #0
        S1: report r1, r2
        S1: rgrep r1, v3.2, #1
        S1: igrep r2, v3.2, #1
        S1: report r1, r2
        S1: rgrep r1, v3.2, #2
        S1: igrep r2, v3.2, #2
        S1: report r1, r2
        S1: rgrep r1, v3.2, #3
        S1: igrep r2, v3.2, #3
        S1: report r1, r2
        nop
        V3: vcmc v3.0, v2.1, v1.0
        V3: vcml v3.1, v1.0, v2.0
        V2: vmov v2.0, v1.0 | S2: pinld v1.0
        V1: vxor v2.1, v2.1, v1.0 | V3: vcmc v3.2, v1.0, v2.1 | S1: rgrep r1, v3.0, #0
        S1: igrep r2, v3.0, #0
        S1: report r1, r2
        S1: rgrep r1, v3.0, #1
        S1: igrep r2, v3.0, #1
        S1: report r1, r2
        S1: rgrep r1, v3.0, #2
        S1: igrep r2, v3.0, #2
        S1: report r1, r2
        S1: rgrep r1, v3.0, #3
        S1: igrep r2, v3.0, #3
        S1: report r1, r2
        S1: rgrep r1, v3.1, #0
        S1: igrep r2, v3.1, #0
        S1: report r1, r2
        S1: rgrep r1, v3.1, #1
        S1: igrep r2, v3.1, #1
        S1: report r1, r2
        S1: rgrep r1, v3.1, #2
        S1: igrep r2, v3.1, #2
        S1: report r1, r2
        S1: rgrep r1, v3.1, #3
        S1: igrep r2, v3.1, #3
        S1: report r1, r2
        S1: rgrep r1, v3.2, #0
        S1: igrep r2, v3.2, #0
        S1: report r1, r2
        S1: rgrep r1, v3.2, #1
        S1: igrep r2, v3.2, #1
        S1: report r1, r2
        S1: rgrep r1, v3.2, #2
        S1: igrep r2, v3.2, #2
        S1: report r1, r2
        S1: rgrep r1, v3.2, #3
        S1: igrep r2, v3.2, #3
        S1: report r1, r2
        S1: j again

; Delay slots
        V3: vcml v3.0, v2.0, v1.0
        V3: vcmc v3.1, v2.1, v1.0
