# Picture of the routed layout

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Show cells, macros and signal wires, the supply mesh left out so the routing shows
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2000}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
puts "routed_picture: wrote $::env(IMAGE)"
