# Study candidate: the compact outline's settings with the placer's cell swelling aimed at 80% of each gcell's
# routing capacity

source [file join $::env(ROOT) flow compact settings.tcl]
set routability_target 0.8
