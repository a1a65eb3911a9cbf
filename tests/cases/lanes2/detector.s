; 802.11a short-preamble detector at two lanes

; Vector registers
;   v3.0 x        v3.1 x16      v3.2 x32      v3.3 threshold
;   v1.0 c, dc    v1.1 c16      v1.2 C, level v1.3 |C|^2, margin
;   v2.0 e, de    v2.1 e32      v2.2 E, level v2.3 E^2, threshold P^2
; Scalar registers
;   r1 store pointer   r2 x16 pointer   r3 x32 pointer   r4 delay line length
;   r5 margin, edge    r6 scratch       r7 above mask    r8 previous above mask
;   r9 |C|^2 lane 1    r10 thP^2 lane 1 r11 |C|^2 peak of the vector, masked
;   r12 detection peak r13 vectors above r14 heartbeat count r15 scratch

.equ DELAY_LINE, 32
.equ HEARTBEAT, 64
.equ TAG_DETECT, 0x101
.equ TAG_PEAK, 0x102
.equ TAG_LENGTH, 0x103
.equ TAG_HEARTBEAT, 0x104

; Set scalars and the threshold vector. The taps 16 and 32 samples back are 8 and 16 vectors back.
        addi r1, r0, #16            | addi r2, r0, #8
        addi r3, r0, #0             | addi r4, r0, #DELAY_LINE
        addi r5, r0, #0             | addi r6, r0, #0
        addi r7, r0, #0             | addi r8, r0, #0
        addi r9, r0, #0             | addi r10, r0, #0
        addi r11, r0, #0            | addi r12, r0, #0
        addi r13, r0, #0            | addi r14, r0, #HEARTBEAT
        par r15, #0

; Quarter the threshold, because P is half the 32-sample energy sum E
        asr r15, r15, #2
        vmov v1.0, v0.0 | vmov v2.0, v0.0 | spread v3.3, r15, r0
        vmov v1.1, v0.0 | vmov v2.1, v0.0 | spread v3.0, r0, r0
        vmov v1.2, v0.0 | vmov v2.2, v0.0 | spread v3.1, r0, r0
        vmov v1.3, v0.0 | vmov v2.3, v0.0 | spread v3.2, r0, r0

; Clear the delay line
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0 | addi r6, r6, #1
        vstore r6, v0.0

; Steady loop, one vector in 12 bundles. Each bundle holds stage 0 of vector k,
; stage 1 of vector k-1 and stage 2 of vector k-2.
loop:   pinld v3.0                                                  | bne r5, r0, event
        vload v3.1, r2            | vcml v2.3, v2.3, v3.3           | rmax r11, v1.3
        vload v3.2, r3            | vcmc v2.0, v3.0, v3.0           | rgrep r9, v1.3, #1
resume_event:
        modi r1, r1, r4, #1       | vcmc v1.0, v3.0, v3.1           | vstore r1, v3.0
        modi r2, r2, r4, #1       | vcmc v1.1, v3.1, v3.2           | V1: vsub v1.3, v1.3, v2.3 | rgrep r10, v2.3, #1
        modi r3, r3, r4, #1       | vcmc v2.1, v3.2, v3.2           | rmax r5, v1.3
        S2: sub r5, r0, r5                                          | beq r14, r0, heartbeat
.ifdef PLATEAU
        asr r7, r5, #15           | V1: vsub v1.0, v1.0, v1.1       | report r9, r10
.else
        asr r7, r5, #15           | V1: vsub v1.0, v1.0, v1.1
.endif
        S1: sub r5, r7, r8        | S2: and r11, r11, r7            | V1: vtriang v1.2, v1.0, v1.2 | V2: vsub v2.0, v2.0, v2.1
resume_heartbeat:
        j loop                    | or r8, r7, r0                   | V1: vlevel v1.2, v1.2, #1 | V2: vtriang v2.2, v2.0, v2.2 | vcmc v1.3, v1.2, v1.2
        S1: sub r13, r13, r7      | S2: max r12, r12, r11           | V2: vlevel v2.2, v2.2, #1 | vcmc v2.3, v2.2, v2.2
        addi r14, r14, #-1

; Report the peak and length at a falling edge, trigger and report at a rising edge
event:  blt r7, r0, rising        | addi r15, r0, #TAG_PEAK
        addi r6, r0, #TAG_LENGTH
        nop
        j resume_event
        report r15, r12           | addi r12, r0, #0
        report r6, r13            | addi r13, r0, #0
rising: j resume_event            | addi r15, r0, #TAG_DETECT
        trig
        report r15, r12

; Heartbeat with the status flags and the conflict-freeze count
heartbeat:
        stat r6, #0               | stat r15, #4
        j resume_heartbeat        | lsl r6, r6, #8
        or r6, r6, r15            | addi r15, r0, #TAG_HEARTBEAT
        report r15, r6            | addi r14, r0, #HEARTBEAT
