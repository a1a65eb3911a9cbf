; Bank conflicts after a load, and load data against pinld at one write port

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
        igrep r8, v2.0, #3
        report r7, r8
        rgrep r7, v2.1, #1
        igrep r8, v2.1, #2
        report r7, r8

; The store went through: the next load of address 6 sees it
        vload v2.2, r2
        nop
        rgrep r7, v2.2, #0
        igrep r8, v2.2, #3
        report r7, r8

; Load bank 1, then a conflict on bank 0 behind it
        vload v3.0, r3
        vstore r1, v1.1           | vload v3.1, r1
        vload v3.2, r1
        rgrep r7, v3.0, #2
        igrep r8, v3.0, #2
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

; The dropped pinld still took its samples: the next one gets the following four
        pinld v1.3
        nop
        rgrep r7, v1.3, #0
        igrep r8, v1.3, #3
        report r7, r8
        j .
        nop
        nop
