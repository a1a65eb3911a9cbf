; Program replaced by the restart test

; It reports once, then loops for ever without reports, samples, collisions or
; bank conflicts, so that the state it leaves never depends on where it stops.

.equ TAG_OLD, 0x0D0

; Set registers and scratchpad entries 0 to 7
        addi r1, r0, #0           | addi r2, r0, #1       | vmov v1.0, v0.0 | vmov v2.0, v0.0
        addi r3, r0, #8           | addi r4, r0, #77      | vmov v1.1, v0.0 | vmov v2.1, v0.0
        addi r5, r0, #-91         | addi r6, r0, #0       | vmov v1.2, v0.0 | vmov v2.2, v0.0
        addi r7, r0, #0           | addi r8, r0, #0       | vmov v1.3, v0.0 | vmov v2.3, v0.0
        addi r9, r0, #0           | addi r10, r0, #0
        addi r11, r0, #0          | addi r12, r0, #0
        addi r13, r0, #0          | addi r14, r0, #0
        addi r15, r0, #TAG_OLD    | spread v3.0, r4, r5
        spread v3.1, r5, r4       | vtriang v1.0, v3.0, v0.0
        spread v3.2, r4, r4       | vtriang v2.0, v3.1, v0.0
        spread v3.3, r5, r5
        vstore r1, v1.0           | addi r1, r1, #1
        vstore r1, v2.0           | addi r1, r1, #1
        vstore r1, v3.0           | addi r1, r1, #1
        vstore r1, v3.1           | addi r1, r1, #1
        vstore r1, v3.2           | addi r1, r1, #1
        vstore r1, v3.3           | addi r1, r1, #1
        vstore r1, v1.0           | addi r1, r1, #1
        vstore r1, v2.0
        report r15, r0            | addi r1, r0, #0

; Twenty bundles a pass. V1 writes file 1, V2 file 2 on even bundles, V3 file 3,
; loads land in file 2 on odd bundles, stores never share a bundle with a load.
loop:   vadd v1.1, v1.0, v1.2     | vcml v3.0, v3.2, v3.3 | vload v2.1, r1
        vsub v1.2, v1.1, v1.0     | vcmc v3.1, v3.3, v3.2 | vstore r6, v1.1   | modi r1, r1, r3, #1
        vtriang v1.3, v1.1, v1.2  | V2: vadd v2.2, v2.1, v2.0 | vcml v3.2, v3.0, v3.1 | vload v2.3, r2
        vlevel v1.0, v1.3, #3     | vcml v3.3, v3.1, v3.0 | modi r2, r2, r3, #3
        vasr v1.2, v1.3, #1       | V2: vsub v2.0, v2.2, v2.3 | vcmc v3.0, v3.2, v3.3 | vload v2.1, r1
        vcon v1.1, v1.2           | vcml v3.1, v3.3, v3.2 | vstore r7, v2.2 | addi r4, r4, #3
        vrot v1.0, v1.1, #1       | V2: vxor v2.2, v2.1, v2.0 | vcml v3.2, v3.1, v3.0 | vload v2.3, r2
        vreal v1.3, v1.0          | vcmc v3.3, v3.0, v3.1 | blt r4, r5, loop_skip | addi r5, r5, #-2
        vimag v1.2, v1.1          | V2: vadd v2.0, v2.3, v2.2 | vcml v3.0, v3.3, v3.2 | vload v2.1, r1
        vlsl v1.1, v1.2, #2       | vcml v3.1, v3.2, v3.3 | vstore r6, v3.0 | modi r1, r1, r3, #5
loop_skip:
        vand v1.0, v1.1, v1.3     | V2: vor v2.2, v2.1, v2.0 | vcmc v3.2, v3.1, v3.0 | vload v2.3, r2
        vor v1.3, v1.0, v1.2      | vcml v3.3, v3.0, v3.1 | addi r7, r7, #1
        vxor v1.2, v1.3, v1.1     | V2: vtriang v2.0, v2.3, v2.2 | vcml v3.0, v3.3, v3.2 | vload v2.1, r1
        vmov v1.1, v1.2           | vcmc v3.1, v3.2, v3.3 | vstore r7, v1.3 | modi r2, r2, r3, #1
        vadd v1.0, v1.1, v1.3     | V2: vlevel v2.2, v2.1, #2 | vcml v3.2, v3.1, v3.0 | vload v2.3, r2
        vsub v1.3, v1.0, v1.2     | vcml v3.3, v3.0, v3.1 | addi r6, r6, #2
        vadd v1.2, v1.3, v1.1     | V2: vcon v2.0, v2.3 | vcmc v3.0, v3.3, v3.2 | vload v2.1, r1
        vsub v1.1, v1.2, v1.0     | vcml v3.1, v3.2, v3.3 | j loop | and r6, r6, r3
        vadd v1.0, v1.1, v1.2     | V2: vrot v2.2, v2.1, #3 | vcml v3.2, v3.1, v3.0 | vload v2.3, r2
        vsub v1.2, v1.0, v1.1     | vcml v3.3, v3.0, v3.1 | and r7, r7, r3
