# Study candidate of the compact outline: h88_56_padded, with the placer's cell swelling aimed at 90% of each gcell's
# routing capacity, since global route left one track over in two to four gcells after repair

source [file join $::env(ROOT) flow compact study h88_56_padded.tcl]

# Placement
set routability_target 0.9
