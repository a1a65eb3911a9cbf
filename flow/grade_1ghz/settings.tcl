# Settings of the 1.0 GHz speed grade: release 1.1's, and below them each one that the grade changes, by stage

source [file join $::env(ROOT) flow settings.tcl]

# Floorplan
# The grade's scan netlist takes 5,302.4 um2 of cells and 2,498.0 um2 of SRAM in the 14,259.5 um2 free of the
# keep-out, so it starts at 54.7%, 0.5 points above release 1.1.
set utilization 0.547

# Placement
# The grade's synthesis maps more of the register files' read multiplexers to six- and seven-input gates, and release 1.1's
# density left a few M4 gcells of those multiplexers one track over at global route. One site beside each such
# gate spreads their pins for about 45 um2.
set padded_masters {AOI322xp5 OAI322xp33 AOI222xp33 OAI222xp33}
set padding_sites 1
