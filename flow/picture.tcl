# Picture of the placed design

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Show cells, macros, pins and the keep-out without the supply mesh
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
