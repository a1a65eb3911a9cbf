# Congestion map of a placed design: a global route of its DEF with the layers and reserves of its settings, drawn
# as the router's heat map with the operand network's cells highlighted

source $::env(SETTINGS)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Route on the signal layers with the settings' reserves
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
puts "congestion_picture: reserves $route_adjustments"
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT)
set messages [utl::teeStringEnd]
set overflow ""
foreach line [split $messages \n] {
    if {[regexp {^\s*Total\s.*\s(\d+)\s*$} $line -> count]} {
        set overflow $count
    }
}
if {$overflow eq ""} {
    error "no overflow count in the global router's report"
}
puts "congestion_picture: overflow $overflow"

# Highlight the operand network over the heat map
set operand [select -type Inst -name u_operand_net.* -highlight 2]
puts "congestion_picture: $operand operand network cells highlighted"
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin 2.0
set area [list [expr {double([$die xMin]) / $dbu - $margin}] [expr {double([$die yMin]) / $dbu - $margin}] \
    [expr {double([$die xMax]) / $dbu + $margin}] [expr {double([$die yMax]) / $dbu + $margin}]]
save_image -area $area -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}] $::env(IMAGE)
puts "congestion_picture: wrote $::env(IMAGE)"
exit
