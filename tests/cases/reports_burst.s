; Back-to-back reports for report-path back-pressure

; Each input vector gives eight reports in consecutive bundles and a trigger.
        addi r9, r0, #0           | addi r10, r0, #0x0B0

loop:   pinld v1.0                | addi r9, r9, #1
        rgrep r1, v1.0, #0
        igrep r2, v1.0, #0
        rgrep r3, v1.0, #1
        igrep r4, v1.0, #1
        rgrep r5, v1.0, #2
        igrep r6, v1.0, #2
        rgrep r7, v1.0, #3
        igrep r8, v1.0, #3
        report r10, r9
        report r1, r2
        report r3, r4
        report r5, r6
        report r7, r8
        report r9, r1
        report r9, r3
        report r9, r5
        trig
        j loop
        nop
        nop
