# Picture of the routed layout

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Highlight the spare clusters, and apart from them the spares and nets that a change takes
set spares [select -type Inst -name spare_* -highlight 1]
puts "picture: $spares spare cells highlighted"
if {[info exists ::env(TAKEN)]} {
    foreach name [split $::env(TAKEN) ,] {
        select -type Inst -name $name -highlight 3
    }
    foreach name $::env(NETS) {
        select -type Net -name $name -highlight 4
    }
    puts "picture: [llength [split $::env(TAKEN) ,]] taken spares and [llength $::env(NETS)] nets highlighted"
}

# Show cells, macros and signal wires, the supply mesh left out so the routing shows. A picture of a part shows
# only the highlighted wires.
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2000}]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin 4.0
set area [list [expr {double([$die xMin]) / $dbu - $margin}] [expr {double([$die yMin]) / $dbu - $margin}] \
    [expr {double([$die xMax]) / $dbu + $margin}] [expr {double([$die yMax]) / $dbu + $margin}]]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(AREA)]} {
    set area $::env(AREA)
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -area $area -width $width {*}$options $::env(IMAGE)
puts "routed_picture: wrote $::env(IMAGE)"
exit
