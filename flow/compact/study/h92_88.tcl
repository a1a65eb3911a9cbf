# Study candidate of the compact outline: 92.88 um tall, scratchpad channels of 16.2 um, release 1.1's placement and
# global-route settings otherwise

source [file join $::env(ROOT) flow settings.tcl]

# Floorplan
set core_height 92.88
set scratch_channel 16.2
set program_channel 18.4
source [file join $::env(ROOT) flow compact outline.tcl]
set utilization 0.658
set channel_band {12.0 20.0}

# Placement
set place_density 0.72
