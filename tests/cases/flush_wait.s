; Program stopped while its last bundle waits

; The bundle at wait never leaves EX. Without samples its pinld waits, and with
; rpt_ready held low its report finds the report path full after the four
; reports before it. The stop must leave every register as set here.
; ROTATE_1 to ROTATE_3 write files 1 to 3 from V1, V2 and S2 in turn, and
; ROTATE_4 has a multiply and a load due in the waiting bundle.

; Set every scalar and vector register to its own value
        addi r1, r0, #101         | addi r2, r0, #-202
        addi r3, r0, #303         | addi r4, r0, #-404
        addi r5, r0, #505         | addi r6, r0, #-606
        addi r7, r0, #707         | addi r8, r0, #-808
        addi r9, r0, #909         | addi r10, r0, #-1010
        addi r11, r0, #111        | addi r12, r0, #-222
        addi r13, r0, #333        | addi r14, r0, #-444
        addi r15, r0, #555
        spread v2.0, r6, r13
        spread v2.1, r8, r15
        spread v2.2, r9, r1
        spread v2.3, r11, r3
        spread v1.0, r1, r4       | V2: vtriang v2.0, v2.0, v0.0
        spread v1.1, r2, r7       | V2: vtriang v2.1, v2.1, v2.0
        spread v1.2, r3, r10      | V2: vtriang v2.2, v2.2, v2.1
        spread v1.3, r5, r12      | V2: vtriang v2.3, v2.3, v2.2
        spread v3.0, r14, r5      | V1: vtriang v1.0, v1.0, v0.0
        spread v3.1, r4, r6       | V1: vtriang v1.1, v1.1, v1.0
        spread v3.2, r7, r9       | V1: vtriang v1.2, v1.2, v1.1
        spread v3.3, r10, r11     | V1: vtriang v1.3, v1.3, v1.2
        V1: vtriang v3.0, v3.0, v1.3
        V1: vtriang v3.1, v3.1, v1.2
        V1: vtriang v3.2, v3.2, v1.1
        V1: vtriang v3.3, v3.3, v1.0 | vstore r9, v1.3

; Four reports fill the report path when rpt_ready is low
        report r1, r2
        report r3, r4
        report r5, r6
        report r7, r8

.ifdef ROTATE_1
        nop
        vcmc v2.0, v3.1, v1.3
wait:   pinld v3.3                | report r9, r10      | V1: vadd v1.1, v1.0, v1.2 | V2: vmov v2.2, v2.3 | vcml v1.0, v3.2, v3.0
.endif
.ifdef ROTATE_2
        nop
        vcml v3.0, v3.1, v2.3
wait:   pinld v1.3                | report r9, r10      | V1: vadd v2.1, v1.0, v1.1 | V2: vmov v3.2, v2.0 | vcmc v2.3, v3.3, v3.1
.endif
.ifdef ROTATE_3
        nop
        vcml v1.0, v3.2, v2.2
wait:   pinld v2.3                | report r9, r10      | V1: vsub v3.1, v1.2, v1.3 | V2: vxor v1.2, v2.1, v2.2 | vcmc v3.3, v3.0, v3.2
.endif
.ifdef ROTATE_4
        vcml v1.2, v2.0, v3.0
        vcmc v3.2, v1.1, v2.2     | vload v2.1, r9
wait:   pinld v3.0                | report r9, r10
.endif
        j .
        nop
        nop
