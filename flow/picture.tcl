# Picture of the placed design

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Highlight the spare clusters
set spares [select -type Inst -name spare_* -highlight 1]
puts "picture: $spares spare cells highlighted"

# Show cells, macros, pins and the keep-out without the supply mesh
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin 4.0
set area [list [expr {double([$die xMin]) / $dbu - $margin}] [expr {double([$die yMin]) / $dbu - $margin}] \
    [expr {double([$die xMax]) / $dbu + $margin}] [expr {double([$die yMax]) / $dbu + $margin}]]
save_image -area $area -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
exit
