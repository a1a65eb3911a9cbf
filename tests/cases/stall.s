; Loads and multiplies in flight around a waiting pinld

; Set scalars and clear the vector registers
        addi r1, r0, #0           | addi r2, r0, #8       | vmov v2.0, v0.0 | vmov v3.0, v0.0
        addi r3, r0, #16          | addi r4, r0, #32      | vmov v2.1, v0.0 | vmov v3.1, v0.0
        addi r5, r0, #37          | addi r6, r0, #-59     | vmov v2.2, v0.0 | vmov v3.2, v0.0
        addi r7, r0, #0           | addi r8, r0, #0       | vmov v2.3, v0.0 | vmov v1.2, v0.0
        addi r9, r0, #0           | addi r10, r0, #0      | vmov v1.3, v0.0
        addi r11, r0, #0          | addi r12, r0, #0
        addi r13, r0, #4          | addi r14, r0, #0
        addi r15, r0, #0          | spread v1.1, r5, r6

; Fill scratchpad entries 0 to 15 with distinct vectors
        vtriang v1.0, v1.1, v0.0
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1 | vcml v3.3, v1.0, v1.0
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1
        vstore r7, v1.0           | vadd v1.0, v1.0, v1.1 | addi r7, r7, #1
        vstore r7, v1.0

; One vector a pass. The load and multiply ahead of pinld are in flight while it
; waits, and the load ahead of the same-bank pair is in flight during that freeze.
loop:   vload v2.0, r1            | vcml v3.0, v3.3, v1.1 | S1: addi r9, r0, #1
        pinld v1.0                | S1: addi r9, r9, #2
        vadd v1.2, v1.0, v2.0     | vload v2.2, r2        | S1: addi r9, r9, #4
        vload v2.3, r13           | vstore r4, v1.0
        rgrep r11, v1.2, #0       | V2: vadd v3.3, v3.0, v2.2 | modi r1, r1, r3, #1
        igrep r12, v2.3, #3       | modi r2, r2, r3, #3
        report r11, r12           | modi r13, r13, r3, #2
        rgrep r11, v3.3, #1       | S2: addi r9, r9, #8
        igrep r12, v1.0, #2       | S2: addi r9, r9, #16
        j loop                    | addi r4, r4, #2
        report r11, r12
        report r9, r4
