# Study candidate of the compact outline: 88.56 um tall, scratchpad channels of 12.96 um, release 1.1's placement and
# global-route settings otherwise

source [file join $::env(ROOT) flow settings.tcl]

# Floorplan
set core_height 88.56
set scratch_channel 12.96
set program_channel 18.4
source [file join $::env(ROOT) flow compact outline.tcl]
set utilization 0.732
set channel_band {12.0 20.0}

# Placement
set place_density 0.72
