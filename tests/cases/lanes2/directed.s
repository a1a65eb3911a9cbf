; Directed checks at two lanes

; The samples give eight vectors in this order:
;   X0 (32767,-32768) (-32768,32767)
;   X1 (1,-1) (-32768,-32768)
;   X2 (32767,-32768) (32767,100)
;   X0 and X1 again
;   A  (-32768,-32768) (1,-3)
;   B  (-32768,-32768) (16384,0)
;   X5 (111,222) (333,444)

; Load vectors and set scalars
        addi r1, r0, #1           | pinld v1.0
        lsl r3, r1, #15           | pinld v1.1
        sub r4, r0, r3            | pinld v1.3
        addi r2, r0, #-1          | pinld v2.0
        addi r5, r0, #0x2A5       | pinld v2.1
        addi r6, r0, #-0x15A      | pinld v3.1
        vrot v1.2, v1.0, #1       | addi r7, r0, #0       | pinld v3.2
        addi r8, r0, #0           | spread v2.2, r0, r0
        addi r9, r0, #0           | spread v2.3, r0, r0
        addi r10, r0, #0          | spread v3.0, r0, r0
        addi r11, r0, #14         | spread v3.3, r0, r0
        addi r12, r0, #16         | addi r13, r0, #100
        addi r14, r0, #8          | addi r15, r0, #0

; Vector ALU, lane 0 of each result, next bundle after the operation
        V1: vadd v3.0, v1.0, v1.1 | add r9, r4, r1
        rgrep r7, v3.0, #0        | sub r10, r3, r1
        igrep r8, v3.0, #0
        report r7, r8             | V1: vsub v3.0, v1.0, v1.2
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0        | vcml v3.3, v3.1, v3.2
        report r7, r8             | V2: vasr v3.0, v2.0, #3
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0
        report r7, r8             | V1: vasr v3.0, v1.0, #15 | vcmc v2.3, v3.1, v3.2
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0
        report r7, r8             | V2: vlsl v3.0, v2.0, #1
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0
        report r7, r8             | V2: vand v3.0, v2.0, v2.1
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0
        report r7, r8             | V2: vor v3.0, v2.0, v2.1
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0
        report r7, r8             | V2: vxor v3.0, v2.0, v2.1
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0
        report r7, r8             | V2: vcon v3.0, v2.0
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0
        report r7, r8             | V1: vrot v3.0, v1.0, #1
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0
        report r7, r8
        rgrep r7, v3.0, #1
        igrep r8, v3.0, #1
        report r7, r8             | V1: vrot v3.0, v1.0, #3
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0
        report r7, r8             | V1: vtriang v3.0, v1.3, v1.1
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0
        report r7, r8
        rgrep r7, v3.0, #1
        igrep r8, v3.0, #1
        report r7, r8             | V2: vlevel v3.0, v2.0, #2
        rgrep r7, v3.0, #1
        igrep r8, v3.0, #1
        report r7, r8             | V1: vlevel v3.0, v1.0, #5
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0
        report r7, r8             | V2: vreal v3.0, v2.0
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0
        report r7, r8             | V2: vimag v3.0, v2.0
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0
        report r7, r8             | V2: vmov v3.0, v2.1
        rgrep r7, v3.0, #0
        igrep r8, v3.0, #0
        report r7, r8

; Complex multiply, both lanes of vcml A,B and vcmc A,B
        rgrep r7, v3.3, #0
        igrep r8, v3.3, #0
        report r7, r8
        rgrep r7, v3.3, #1
        igrep r8, v3.3, #1
        report r7, r8
        rgrep r7, v2.3, #0
        igrep r8, v2.3, #0
        report r7, r8
        rgrep r7, v2.3, #1
        igrep r8, v2.3, #1
        report r7, r8

; Scalar operations in both slots, edge values
        report r9, r10            | S2: addi r9, r4, #1000
        S1: addi r10, r3, #-1000  | S2: and r7, r5, r6
        report r9, r10            | S2: or r8, r5, r6
        report r7, r8             | S2: xor r9, r5, r6
        S1: lsl r10, r5, #7       | S2: asr r7, r3, #15
        report r9, r10            | S2: asr r8, r6, #3
        report r7, r8             | S2: max r9, r3, r4
        S1: min r10, r6, r5       | S2: max r7, r6, r1
        report r9, r10            | S2: par r8, #5
        report r7, r8             | S2: stat r9, #3
        S1: stat r10, #1          | S2: stat r7, #2
        report r9, r10            | S2: stat r8, #7
        report r7, r8             | S2: modi r9, r11, r12, #3
        S1: addi r7, r0, #11      | S2: addi r7, r0, #22
        report r9, r7             | S2: modi r10, r1, r12, #-5
        addi r0, r0, #5           | S2: modi r9, r11, r12, #2
        report r10, r0            | S2: modi r10, r11, r12, #0
        report r9, r10            | S2: modi r9, r4, r13, #63
        S2: modi r10, r3, r14, #-64
        report r9, r10

; Branches, taken and not taken, with a path mask
        addi r15, r0, #0          | addi r14, r0, #0
        beq r1, r1, branch_1      | addi r15, r15, #1
        addi r15, r15, #2
        addi r15, r15, #4
        addi r15, r15, #8
branch_1:
        beq r1, r2, branch_9      | addi r15, r15, #16
        bne r1, r2, branch_2      | addi r15, r15, #32
        addi r15, r15, #64
        addi r15, r15, #128
        addi r15, r15, #256
branch_2:
        bne r1, r1, branch_9      | addi r15, r15, #512
        blt r3, r4, branch_3      | addi r14, r14, #1
        addi r14, r14, #2
        addi r14, r14, #4
        addi r14, r14, #8
branch_3:
        blt r4, r3, branch_9      | addi r14, r14, #16
        bge r1, r1, branch_4      | addi r14, r14, #32
        addi r14, r14, #64
        addi r14, r14, #128
        addi r14, r14, #256
branch_4:
        bge r3, r4, branch_9      | addi r14, r14, #512
        report r15, r14           | addi r15, r0, #0

; A branch in the delay slot of another
        j slot_x                  | addi r15, r15, #1
        j slot_y                  | addi r15, r15, #2
        addi r15, r15, #4
        addi r15, r15, #8
slot_x: addi r15, r15, #16
        addi r15, r15, #32
slot_y: addi r15, r15, #64
        addi r15, r15, #128
        report r15, r0            | S2: addi r15, r0, #10
        j branch_done
        nop
        nop
branch_9:
        trig
        j branch_9
        nop
        nop
branch_done:

; Latency two of a load and three of a multiply, old value inside it
        vstore r15, v1.0          | spread v1.3, r5, r6   | vcml v3.3, v3.2, v3.2
        vload v1.3, r15           | V2: vmov v2.2, v3.3
        rgrep r7, v1.3, #0        | V2: vmov v2.3, v3.3
        rgrep r8, v1.3, #0        | V1: vadd v1.2, v1.3, v1.1 | V2: vmov v2.1, v3.3
        report r7, r8
        rgrep r7, v2.2, #1
        rgrep r8, v2.3, #1
        report r7, r8
        rgrep r7, v2.1, #1
        rgrep r8, v1.2, #0
        report r7, r8

; Broadcast port, one register for two readers, then two conflicts
        V1: vmov v1.2, v2.0       | rgrep r7, v2.0, #0
        stat r8, #0
        report r7, r8             | V1: vmov v1.2, v2.0 | vcml v3.3, v2.1, v2.1
        V2: vmov v2.2, v1.0       | rgrep r7, v1.1, #0
        stat r8, #0
        report r7, r8
        igrep r7, v3.3, #0
        rgrep r8, v3.3, #0
        report r7, r8

; Write-port collisions, six pairs, then four more
        addi r9, r0, #20          | addi r10, r0, #21
        vstore r9, v3.1
        vstore r10, v2.3
        vcml v1.0, v3.1, v3.2     | stat r7, #0
        vload v1.1, r9            | vcml v2.0, v3.1, v3.1 | report r7, r0
        vcml v3.0, v3.2, v3.2
        vcml v1.2, v3.1, v3.1     | V1: vmov v2.1, v1.3
        vload v2.2, r10           | V2: vmov v3.1, v2.3
        spread v1.3, r5, r6       | V1: vmov v2.3, v1.1
        vload v3.2, r9
        V2: vmov v3.3, v2.0
        rgrep r7, v1.0, #1
        rgrep r8, v1.1, #1
        report r7, r8
        rgrep r7, v2.0, #1
        rgrep r8, v2.1, #1
        report r7, r8
        rgrep r7, v3.0, #1
        rgrep r8, v3.1, #1
        report r7, r8
        rgrep r7, v1.2, #1
        rgrep r8, v1.3, #1
        report r7, r8
        rgrep r7, v2.2, #1
        rgrep r8, v2.3, #1
        report r7, r8
        rgrep r7, v3.2, #1
        rgrep r8, v3.3, #1
        report r7, r8
        vload v1.0, r9            | V1: vmov v2.0, v1.1 | V2: vmov v2.1, v2.3
        spread v1.1, r6, r5
        spread v3.1, r5, r5       | V1: vmov v3.0, v1.3
        spread v1.3, r6, r6       | V2: vmov v1.2, v2.2
        rgrep r7, v1.0, #1
        rgrep r8, v1.1, #1
        report r7, r8
        rgrep r7, v2.0, #1
        rgrep r8, v2.1, #1
        report r7, r8
        rgrep r7, v3.0, #1
        rgrep r8, v3.1, #1
        report r7, r8
        rgrep r7, v1.2, #1
        rgrep r8, v1.3, #1
        report r7, r8
        stat r7, #0
        report r7, r7

; Scratchpad: same bank with the address from modi, other bank, pinld to vstore
        addi r9, r0, #2
        vstore r9, v3.3           | modi r10, r11, r12, #4
        vstore r10, v3.0          | vload v2.0, r10
        vstore r1, v3.1           | vload v2.1, r9
        rgrep r7, v2.0, #0        | pinld v1.0
        vstore r13, v1.0          | vload v2.2, r1
        rgrep r8, v2.1, #0        | vload v2.3, r13
        report r7, r8
        rgrep r7, v2.2, #0
        igrep r8, v2.3, #1
        report r7, r8             | V1: vsub v1.2, v1.0, v1.1
        rmax r7, v1.2
        imax r8, v1.2
        report r7, r8

; Reserved operations write nothing
        V1: .field 0xF5A5         | V2: .field 0x1FA5A | V3: .field 0x3B55 | S1: .field 0x7C8000 | S2: .field 0x6C0000
        S1: .field 0xE38000       | S2: .field 0xA28000
        rgrep r7, v1.1, #0
        rgrep r10, v2.2, #0       | stat r11, #4
        rgrep r12, v2.3, #0
        report r7, r8
        report r9, r10
        report r12, r11
        trig
        j .
        nop
        nop
