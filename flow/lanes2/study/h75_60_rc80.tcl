# Study candidate of the two-lane derivative: 75.60 um tall, with the placer's routability aim at 80%

source [file join $::env(ROOT) flow settings.tcl]

# Floorplan
set core_height 75.60
set scratch_channel 14.6
set program_channel 15.12
set program_gap 4.0
set row_min_width 10.0
source [file join $::env(ROOT) flow lanes2 outline.tcl]
set utilization 0.745
set channel_band {12.0 20.0}

# Placement
set place_density 0.72
set routability_target 0.8
