# Settings of the two-lane derivative: release 1.1's, and below them each one that the derivative changes, by stage

source [file join $::env(ROOT) flow settings.tcl]

# Floorplan
# The outline study took 77.76 x 116.64 um (Two-lane derivative). The scan netlist's 3,035.5 um2 of cells and
# 2,457.8 um2 of SRAM in the 7,869.9 um2 free of the keep-out start at 69.8%. The scratchpad's channel is 14.6 um
# wide, the program memory's 15.12 um, and the program pair starts one pair of halos east of the scratchpad.
set core_height 77.76
set scratch_channel 14.6
set program_channel 15.12
set program_gap 4.0
set row_min_width 10.0
source [file join $::env(ROOT) flow lanes2 outline.tcl]
set utilization 0.698
set channel_band {12.0 20.0}

# Placement
# The placer spreads cells to 72% of the free rows, as on the compact outline, since release 1.1's 62% is below the
# derivative's utilization
set place_density 0.72
# The placer swells cells where the routes would need more than 80% of a gcell's tracks, as on the compact outline.
# With its default of 100%, the global route left one track over after repair at the south edge beside the program
# memory's halo.
set routability_target 0.8
