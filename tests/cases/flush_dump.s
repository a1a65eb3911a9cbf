; Every register after a stopped program

; Scalars first, then the flags and counters, then every lane of every vector register
        report r1, r2
        report r3, r4
        report r5, r6
        report r7, r8
        report r9, r10
        report r11, r12
        report r13, r14
        report r15, r0
        stat r1, #0               | stat r2, #1
        stat r3, #2               | stat r4, #3
        report r1, r2
        report r3, r4
        rgrep r1, v1.0, #0
        igrep r2, v1.0, #0
        report r1, r2
        rgrep r1, v1.0, #1
        igrep r2, v1.0, #1
        report r1, r2
        rgrep r1, v1.0, #2
        igrep r2, v1.0, #2
        report r1, r2
        rgrep r1, v1.0, #3
        igrep r2, v1.0, #3
        report r1, r2
        rgrep r1, v1.1, #0
        igrep r2, v1.1, #0
        report r1, r2
        rgrep r1, v1.1, #1
        igrep r2, v1.1, #1
        report r1, r2
        rgrep r1, v1.1, #2
        igrep r2, v1.1, #2
        report r1, r2
        rgrep r1, v1.1, #3
        igrep r2, v1.1, #3
        report r1, r2
        rgrep r1, v1.2, #0
        igrep r2, v1.2, #0
        report r1, r2
        rgrep r1, v1.2, #1
        igrep r2, v1.2, #1
        report r1, r2
        rgrep r1, v1.2, #2
        igrep r2, v1.2, #2
        report r1, r2
        rgrep r1, v1.2, #3
        igrep r2, v1.2, #3
        report r1, r2
        rgrep r1, v1.3, #0
        igrep r2, v1.3, #0
        report r1, r2
        rgrep r1, v1.3, #1
        igrep r2, v1.3, #1
        report r1, r2
        rgrep r1, v1.3, #2
        igrep r2, v1.3, #2
        report r1, r2
        rgrep r1, v1.3, #3
        igrep r2, v1.3, #3
        report r1, r2
        rgrep r1, v2.0, #0
        igrep r2, v2.0, #0
        report r1, r2
        rgrep r1, v2.0, #1
        igrep r2, v2.0, #1
        report r1, r2
        rgrep r1, v2.0, #2
        igrep r2, v2.0, #2
        report r1, r2
        rgrep r1, v2.0, #3
        igrep r2, v2.0, #3
        report r1, r2
        rgrep r1, v2.1, #0
        igrep r2, v2.1, #0
        report r1, r2
        rgrep r1, v2.1, #1
        igrep r2, v2.1, #1
        report r1, r2
        rgrep r1, v2.1, #2
        igrep r2, v2.1, #2
        report r1, r2
        rgrep r1, v2.1, #3
        igrep r2, v2.1, #3
        report r1, r2
        rgrep r1, v2.2, #0
        igrep r2, v2.2, #0
        report r1, r2
        rgrep r1, v2.2, #1
        igrep r2, v2.2, #1
        report r1, r2
        rgrep r1, v2.2, #2
        igrep r2, v2.2, #2
        report r1, r2
        rgrep r1, v2.2, #3
        igrep r2, v2.2, #3
        report r1, r2
        rgrep r1, v2.3, #0
        igrep r2, v2.3, #0
        report r1, r2
        rgrep r1, v2.3, #1
        igrep r2, v2.3, #1
        report r1, r2
        rgrep r1, v2.3, #2
        igrep r2, v2.3, #2
        report r1, r2
        rgrep r1, v2.3, #3
        igrep r2, v2.3, #3
        report r1, r2
        rgrep r1, v3.0, #0
        igrep r2, v3.0, #0
        report r1, r2
        rgrep r1, v3.0, #1
        igrep r2, v3.0, #1
        report r1, r2
        rgrep r1, v3.0, #2
        igrep r2, v3.0, #2
        report r1, r2
        rgrep r1, v3.0, #3
        igrep r2, v3.0, #3
        report r1, r2
        rgrep r1, v3.1, #0
        igrep r2, v3.1, #0
        report r1, r2
        rgrep r1, v3.1, #1
        igrep r2, v3.1, #1
        report r1, r2
        rgrep r1, v3.1, #2
        igrep r2, v3.1, #2
        report r1, r2
        rgrep r1, v3.1, #3
        igrep r2, v3.1, #3
        report r1, r2
        rgrep r1, v3.2, #0
        igrep r2, v3.2, #0
        report r1, r2
        rgrep r1, v3.2, #1
        igrep r2, v3.2, #1
        report r1, r2
        rgrep r1, v3.2, #2
        igrep r2, v3.2, #2
        report r1, r2
        rgrep r1, v3.2, #3
        igrep r2, v3.2, #3
        report r1, r2
        rgrep r1, v3.3, #0
        igrep r2, v3.3, #0
        report r1, r2
        rgrep r1, v3.3, #1
        igrep r2, v3.3, #1
        report r1, r2
        rgrep r1, v3.3, #2
        igrep r2, v3.3, #2
        report r1, r2
        rgrep r1, v3.3, #3
        igrep r2, v3.3, #3
        report r1, r2
        j .
        nop
        nop
