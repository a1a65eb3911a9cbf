# Study candidate of the two-lane derivative: 79.92 um tall, the scratchpad unflipped, release 1.1's placement and
# global-route settings

source [file join $::env(ROOT) flow settings.tcl]

# Floorplan
set core_height 79.92
set scratch_channel 14.6
set program_channel 15.12
set program_gap 4.0
set scratch_flipped 0
set row_min_width 10.0
source [file join $::env(ROOT) flow lanes2 outline.tcl]
set utilization 0.65
set channel_band {12.0 20.0}

# Placement
set place_density 0.72
