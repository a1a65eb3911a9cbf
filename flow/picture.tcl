# Picture of the placed design

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Show cells, macros, pins and the keep-out without the supply mesh
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
