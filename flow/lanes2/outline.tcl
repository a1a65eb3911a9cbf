# Two-lane derivative: the sites, pins and spare grid that follow from the outline's height and the channels. A
# configuration sets core_height, scratch_channel, program_channel and program_gap before it sources this file.

set core_width [expr {1.5 * $core_height}]

# Four macros of 42.0 um on a die about 80 um tall: no two on opposite edges can share an x range
set macro_counts {fakeram_256x64 3 fakeram7_256x32 1}
set macro_orients {R0 MY MX R180}
set scratch_plan whole
set block_sliver 0

# Scratchpad pair in the north-west corner, flush with the north edge, each bank facing the channel. Both are
# flipped about x unless a study candidate sets scratch_flipped to 0, so that the address, enable and clock pins (38 to 42 um above the macro's base) lie at the
# channel's south end beside the load and store logic.
set scratch_width 16.72
set scratch_height 42.0

# Flipped about x, the macro's M4 pins fall on the tracks (0.012 um plus steps of 0.048 um) only where its base lies
# 0.024 um past a step, so the pair sits that much below the north edge on an outline of whole eight-row steps
if {![info exists scratch_flipped]} {
    set scratch_flipped 1
}
set scratch_y [expr {$core_height - $scratch_height}]
if {$scratch_flipped} {
    set scratch_y [expr {$scratch_y - fmod($scratch_y - 0.024 + 1e-6, 0.048) + 1e-6}]
}
set scratch_y [format %.3f $scratch_y]
set scratch_orients [expr {$scratch_flipped ? {R180 MX} : {MY R0}}]
set bank_east [expr {2 * $scratch_width + $scratch_channel}]

# Program pair on the south edge east of the scratchpad's halo, facing its own channel, with the address and
# enable pins at the top beside the fetch and decode logic
set program_x [expr {$bank_east + $program_gap}]
set program_east [expr {$program_x + 16.72 + $program_channel + 8.36}]
if {$program_east > $core_width - 20.0} {
    error [format "the program pair ends at %.2f um, too near the east pins at %.2f um" $program_east $core_width]
}
set macro_sites [list \
    u_scratchpad.g_whole.u_bank0.u_macro [list 0.0 $scratch_y [lindex $scratch_orients 0]] \
    u_scratchpad.g_whole.u_bank1.u_macro [list [expr {$scratch_width + $scratch_channel}] $scratch_y [lindex $scratch_orients 1]] \
    u_fetch.u_program_low.u_macro        [list $program_x 0.0 MY] \
    u_fetch.u_program_high.u_macro       [list [expr {$program_x + 16.72 + $program_channel}] 0.0 R0]]

# West pins under the scratchpad, less its halo, at the widest pitch in whole M4 tracks (0.048 um) that fits the
# 67 pins, and never wider than release 1.1's 0.48 um
set west_span [expr {$scratch_y - $macro_halo}]
set west_pin_pitch [expr {min(0.48, 0.048 * floor($west_span / 66 / 0.048 + 1e-9))}]

# South pins clear of the program pair: the clock, reset, scan enable and scan inputs west of it, the scan outputs
# east of it
set clock_pin_x [expr {$program_x - $macro_halo - 4.0}]
set scan_in_east [expr {$clock_pin_x - 8.0}]
set scan_out_west [expr {$program_east + $macro_halo + 4.0}]

# Spare grid at the specification's pitch, its last row on the north edge as on the compact outline, and a column
# just west of the keep-out. With the last column on the east edge instead, the keep-out took the east corners of the
# two dense squares beside it, and cells there lay 16.3 um (Manhattan) from a spare. Rounded down to a site (0.054 um)
# and a row (1.08 um).
lassign $spare_pitch pitch_x pitch_y
set rows_up [expr {int(ceil(($core_height - $pitch_y) / $pitch_y)) + 1}]
set origin_x [expr {0.054 * floor(fmod($core_width - $keepout_width - 0.1, $pitch_x) / 0.054 + 1e-9)}]
if {$origin_x > $pitch_x / 2 || $core_width - $origin_x - $pitch_x * floor(($core_width - $origin_x) / $pitch_x) > $pitch_x / 2} {
    # No column fits west of the keep-out with both edges within half a pitch: keep the last column on the east edge
    set columns [expr {int(ceil(($core_width - $pitch_x) / $pitch_x)) + 1}]
    set origin_x [expr {0.054 * floor(min($pitch_x / 2, $core_width - ($columns - 1) * $pitch_x) / 0.054 + 1e-9)}]
}
set spare_origin [list [format %.3f $origin_x] \
    [format %.3f [expr {1.08 * floor(min($pitch_y / 2, $core_height - ($rows_up - 1) * $pitch_y) / 1.08 + 1e-9)}]]]
