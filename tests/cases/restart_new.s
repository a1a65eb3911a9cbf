; Program started by the restart test

; Every bundle adds its own constant to r1 (S2) and most report r1 with the last
; vector lane read (S1), so the reports show the order of the executed bundles
; and the writes they made. The constants are the address plus one, and 100 or
; more for bundles that must never run.

.equ TAG_NEW, 0x0E0

        addi r2, r0, #TAG_NEW     | addi r1, r0, #1       | vmov v1.0, v0.0 | vmov v2.0, v0.0
        addi r5, r0, #0           | spread v3.0, r1, r2   | vmov v1.1, v0.0 | vmov v2.1, v0.0
        report r2, r1             | addi r1, r1, #3       | vmov v1.2, v0.0 | vmov v2.2, v0.0
        rgrep r5, v3.0, #0        | addi r1, r1, #4       | vlsl v1.0, v3.0, #7   | vmov v2.3, v0.0
        report r1, r5             | addi r1, r1, #5       | vtriang v1.1, v1.0, v3.0
        j step_9                  | addi r1, r1, #6       | vcml v3.1, v1.0, v1.0
        report r1, r5             | addi r1, r1, #7       | vadd v1.2, v1.1, v1.0
        rgrep r5, v1.1, #1        | addi r1, r1, #8       | vmov v1.3, v0.0
        report r1, r0             | addi r1, r1, #100     | vmov v1.2, v0.0
step_9: report r1, r5             | addi r1, r1, #10      | vmov v3.2, v0.0
        rgrep r5, v3.1, #2        | addi r1, r1, #11      | V1: vsub v2.0, v1.2, v1.1
        beq r1, r0, never         | addi r1, r1, #12      | vcml v3.3, v3.1, v3.0
        vstore r0, v1.2           | addi r1, r1, #13
        rgrep r5, v2.0, #3        | addi r1, r1, #14
        report r1, r5             | vload v1.3, r0
        j step_22                 | addi r1, r1, #16      | vlsl v2.1, v2.0, #3
        j step_25                 | addi r1, r1, #17      | vcmc v3.2, v3.3, v3.1
        report r1, r5             | addi r1, r1, #18
        report r1, r0             | addi r1, r1, #200
        report r1, r0             | addi r1, r1, #300
        report r1, r0             | addi r1, r1, #400
        report r1, r0             | addi r1, r1, #500
step_22:
        rgrep r5, v1.3, #0        | addi r1, r1, #23
        report r1, r0             | addi r1, r1, #600
        report r1, r0             | addi r1, r1, #700
step_25:
        report r1, r5             | addi r1, r1, #26      | V2: vadd v2.2, v2.1, v2.0
        rgrep r5, v3.3, #1        | addi r1, r1, #27
        report r1, r5             | addi r1, r1, #28
        igrep r5, v3.2, #3        | addi r1, r1, #29
        report r1, r5             | addi r1, r1, #30
        rgrep r5, v2.2, #0        | addi r1, r1, #31
        report r1, r5             | addi r1, r1, #32
        rgrep r5, v2.1, #2        | addi r1, r1, #33
        report r1, r5             | addi r1, r1, #34
        rgrep r5, v1.2, #3        | addi r1, r1, #35
        report r1, r5             | addi r1, r1, #36
        j .
        nop
        nop
never:  trig
        j never
        nop
        nop
