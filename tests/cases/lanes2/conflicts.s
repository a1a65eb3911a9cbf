; Bank conflicts after a load, load data against pinld at one write port, and the upper scratchpad half,
; at two lanes

; Fill addresses 4 and 6 (bank 0) and 5 (bank 1) with distinct vectors
        addi r1, r0, #4           | addi r2, r0, #6
        addi r3, r0, #5           | addi r4, r0, #0x123
        addi r5, r0, #-0x321      | addi r6, r0, #0x77
        spread v1.0, r4, r5
        spread v1.1, r5, r6
        spread v1.2, r6, r4
        spread v1.3, r4, r6
        vstore r1, v1.0
        vstore r2, v1.1
        vstore r3, v1.2
        nop

; Load bank 0, then load and store bank 0 in one bundle: both loads see old words
        vload v2.0, r1
        vstore r2, v1.2           | vload v2.1, r2
        nop
        rgrep r7, v2.0, #0
        igrep r8, v2.0, #1
        report r7, r8
        rgrep r7, v2.1, #1
        igrep r8, v2.1, #0
        report r7, r8

; The store went through: the next load of address 6 sees it
        vload v2.2, r2
        nop
        rgrep r7, v2.2, #0
        igrep r8, v2.2, #1
        report r7, r8

; Load bank 1, then a conflict on bank 0 behind it
        vload v3.0, r3
        vstore r1, v1.1           | vload v3.1, r1
        vload v3.2, r1
        rgrep r7, v3.0, #1
        igrep r8, v3.0, #1
        report r7, r8
        rgrep r7, v3.1, #0
        igrep r8, v3.1, #0
        report r7, r8
        rgrep r7, v3.2, #0
        igrep r8, v3.2, #0
        report r7, r8

; Load into file 1 and pinld into file 1 one bundle later: both due at one edge
        vload v1.0, r3
        pinld v1.3
        nop
        rgrep r7, v1.0, #0
        rgrep r8, v1.3, #0
        report r7, r8
        stat r7, #0
        stat r8, #4
        report r7, r8

; The dropped pinld still took its samples: the next one gets the following two
        pinld v1.3
        nop
        rgrep r7, v1.3, #0
        igrep r8, v1.3, #1
        report r7, r8

; Upper scratchpad half: distinct vectors at 44, 255, 256, 300 and 511, in both banks, read back in another
; order, so that an address that loses bit 8 reads another vector
        addi r1, r0, #44          | addi r2, r0, #255
        addi r3, r0, #256         | addi r4, r0, #300
        addi r5, r0, #511
        spread v3.0, r1, r2
        spread v3.1, r2, r3       | V1: vtriang v1.0, v3.0, v3.0
        spread v3.2, r3, r4       | V1: vtriang v1.1, v3.1, v3.1
        spread v3.3, r4, r5       | V1: vtriang v1.2, v3.2, v3.2
        spread v3.0, r5, r1       | V1: vtriang v1.3, v3.3, v3.3
        V2: vtriang v2.0, v3.0, v3.0 | vstore r1, v1.0
        vstore r2, v1.1
        vstore r3, v1.2
        vstore r4, v1.3
        vstore r5, v2.0
        vload v2.1, r5
        vload v2.2, r4
        vload v2.3, r3            | rgrep r7, v2.1, #0
        vload v1.0, r2            | igrep r8, v2.1, #1
        vload v1.1, r1            | report r7, r8
        rgrep r7, v2.2, #0
        igrep r8, v2.2, #1
        report r7, r8
        rgrep r7, v2.3, #0
        igrep r8, v2.3, #1
        report r7, r8
        rgrep r7, v1.0, #0
        igrep r8, v1.0, #1
        report r7, r8
        rgrep r7, v1.1, #0
        igrep r8, v1.1, #1
        report r7, r8

; Addresses wrap at 512: 556 reads 44 and -1 reads 511
        addi r9, r0, #556         | addi r10, r0, #-1
        vload v3.0, r9
        vload v3.1, r10
        rgrep r7, v3.0, #0
        rgrep r8, v3.1, #1
        report r7, r8

; A modi index that wraps at 512 both ways: stores at 510, 511, 0 and 1, loads at 511, 0, 1 and 510
        addi r6, r0, #512         | addi r9, r0, #510
        vstore r9, v2.2           | modi r9, r9, r6, #1
        vstore r9, v2.3           | modi r9, r9, r6, #1
        vstore r9, v1.0           | modi r9, r9, r6, #1
        vstore r9, v1.1           | modi r9, r9, r6, #-2
        report r9, r0             | vload v3.0, r9
        modi r9, r9, r6, #1
        vload v3.1, r9
        modi r9, r9, r6, #1       | rgrep r7, v3.0, #0
        vload v3.2, r9            | rgrep r8, v3.1, #1
        modi r9, r9, r6, #-3      | report r7, r8
        vload v3.3, r9
        report r9, r0
        rgrep r7, v3.2, #0
        igrep r8, v3.3, #1
        report r7, r8

; V1 results of the bundles fetched while a bank conflict freezes the core, which come from the program memory's
; held word
        addi r1, r0, #4           | addi r2, r0, #6
        vstore r2, v3.0           | vload v2.0, r1
        V1: vadd v1.0, v1.3, v1.1
        V1: vadd v1.1, v1.2, v1.3
        V1: vadd v1.2, v1.0, v1.3
        nop
        rgrep r7, v1.0, #0
        rgrep r8, v1.1, #1
        report r7, r8
        igrep r7, v1.2, #0
        rgrep r8, v2.0, #1
        report r7, r8

        j .
        nop
        nop
