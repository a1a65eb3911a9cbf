# Study candidate of the compact outline: h90_72, with the placer's cell swelling aimed at 90% of each gcell's
# routing capacity, since global route left one track over in three to five gcells after repair

source [file join $::env(ROOT) flow compact study h90_72.tcl]

# Placement
set routability_target 0.9
