# Global route

set corners {ss ff}
source $::env(FLOW)/load.tcl
open_stage 9_hold
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_values

set reports $build/reports
file mkdir $reports

# Count the overflow that a global route leaves, from its own report
proc route_globally {args} {
    utl::teeStringBegin
    global_route -allow_congestion -verbose {*}$args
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
    return $overflow
}

# Hold back part of each layer for the detailed router, as the settings give it
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Route on M2 to M7 only, M8 and M9 belong to the grid
set overflow [route_globally -congestion_report_file $reports/congestion.rpt]
puts "route_global: overflow $overflow after the first route"

# Time on the global routes
estimate_parasitics -global_routing
set setup_wns [worst_slack -max -corner ss]
set hold_wns [worst_slack -min -corner ff]
puts [format "route_global: setup WNS %.1f ps, TNS %.1f ps (ss); hold WNS %.1f ps, TNS %.1f ps (ff)" \
    $setup_wns [total_negative_slack -max -corner ss] $hold_wns [total_negative_slack -min -corner ff]]

# Repair slew and load, the scan enable included, as its case analysis hides that net from repair
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair what the routes broke in timing
if {$setup_wns < 0 || $hold_wns < 0} {
    repair_timing -setup
    repair_timing -hold -hold_margin 10 -max_buffer_percent 20
}

# Legalize and route the changed nets again
detailed_placement
check_placement -verbose
global_connect
set overflow [route_globally -end_incremental -congestion_report_file $reports/congestion_repair.rpt]
estimate_parasitics -global_routing
puts [format "route_global: after repair setup WNS %.1f ps, TNS %.1f ps (ss); hold WNS %.1f ps, TNS %.1f ps (ff); overflow %d" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff] $overflow]

# Repair antennas on the routes
repair_antennas
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
puts "route_global: $antennas nets break antenna rules"

check_supplies
check_constrained
save_stage 10_route_global

if {$overflow > 0} {
    error "the global route leaves an overflow of $overflow; see $reports/congestion.rpt"
}
