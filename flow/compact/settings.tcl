# Settings of the compact outline: release 1.1's, and below them each one that the compact outline changes, by stage

source [file join $::env(ROOT) flow settings.tcl]

# Floorplan
# The outline study took 90.72 x 136.08 um (Compact outline). The scan netlist's 5,229.9 um2 of cells and 2,498.0 um2
# of SRAM in the 11,145.2 um2 free of the keep-out start at 69.3%. The scratchpad's channels are 14.6 um wide.
set core_height 90.72
set scratch_channel 14.6

# The spare grid's columns fall every 19.008 um from 3.024 um, and the third one lay on the 256 x 32 program macro at
# release 1.1's 18.4 um channel, which took the clusters beside that macro away. A 15.12 um channel keeps the macro
# west of that column. Rows of 10 um and more are kept and tapped at both ends, so the 10.6 um between the halos of
# each scratchpad channel and the 11.12 um of the program channel hold cells beside the macros' pins.
set program_channel 15.12
set row_min_width 10.0
source [file join $::env(ROOT) flow compact outline.tcl]
set utilization 0.693
set channel_band {12.0 20.0}

# Placement
# The placer spreads cells to 72% of the free rows, where release 1.1's 62% is below the outline's utilization, and
# swells cells where the routes would need more than 80% of a gcell's tracks. With the placer's default of 100%, and
# with 90%, the global route left one track over in one to five gcells after repair (Compact outline).
set place_density 0.72
set routability_target 0.8
