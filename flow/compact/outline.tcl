# Compact outline: the sites, pin pitch and spare grid that follow from the outline's height and the macros'
# channels. A configuration sets core_height, scratch_channel and program_channel before it sources this file.

set core_width [expr {1.5 * $core_height}]

# Scratchpad along the north edge from the west corner: each bank's low half mirrored against its high half across
# one channel, and the two banks back to back, so that the row ends before the keep-out
set scratch_width 16.72
set scratch_height 21.6
set scratch_y [expr {$core_height - $scratch_height}]
set bank_width [expr {2 * $scratch_width + $scratch_channel}]
if {2 * $bank_width > $core_width - $keepout_width + 1e-6} {
    error [format "two banks of %.2f um do not fit west of the keep-out at %.2f um" $bank_width \
        [expr {$core_width - $keepout_width}]]
}

# Program memory pair in the south-west corner, facing each other across the configuration's program channel
set macro_sites [list \
    u_scratchpad.u_bank0_low.u_macro  [list 0.0 $scratch_y MY] \
    u_scratchpad.u_bank0_high.u_macro [list [expr {$scratch_width + $scratch_channel}] $scratch_y R0] \
    u_scratchpad.u_bank1_low.u_macro  [list $bank_width $scratch_y MY] \
    u_scratchpad.u_bank1_high.u_macro [list [expr {$bank_width + $scratch_width + $scratch_channel}] $scratch_y R0] \
    u_fetch.u_program_low.u_macro     [list 0.0 0.0 MY] \
    u_fetch.u_program_high.u_macro    [list [expr {16.72 + $program_channel}] 0.0 R0]]

# West pins between the program pair and the scratchpad, less both halos, at the widest pitch in whole M4 tracks
# (0.048 um) that fits the 67 pins, and never wider than release 1.1's 0.48 um
set west_span [expr {$scratch_y - $macro_halo - (42.0 + $macro_halo)}]
set west_pin_pitch [expr {min(0.48, 0.048 * floor($west_span / 66 / 0.048 + 1e-9))}]

# Spare grid at the specification's pitch, with as many columns and rows as keep every edge within half a pitch of a
# grid line, and its last column and row on the east and north edges. The east edge holds the report pins and their
# logic, and under the north edge's scratchpad and keep-out the clusters then sit as close to them as the rule allows;
# a centred grid left cells under the scratchpad up to 21.6 um from a cluster, and cells beside the program memory
# up to 12.7 um from the cluster of their dense square. Rounded down to a site (0.054 um) and a row (1.08 um).
lassign $spare_pitch pitch_x pitch_y
set columns [expr {int(ceil(($core_width - $pitch_x) / $pitch_x)) + 1}]
set rows_up [expr {int(ceil(($core_height - $pitch_y) / $pitch_y)) + 1}]
set spare_origin [list \
    [format %.3f [expr {0.054 * floor(min($pitch_x / 2, $core_width - ($columns - 1) * $pitch_x) / 0.054 + 1e-9)}]] \
    [format %.3f [expr {1.08 * floor(min($pitch_y / 2, $core_height - ($rows_up - 1) * $pitch_y) / 1.08 + 1e-9)}]]]
