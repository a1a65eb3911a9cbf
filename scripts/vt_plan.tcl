# Vt plan of a faster grade

set corners ss
source $::env(FLOW)/load.tcl
open_stage $::env(STAGE)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_values
read_spef -corner ss $::env(SPEF)
check_parasitics
set period [get_property [get_clocks clk] period]
puts [format "vt_plan: %s at %.0f ps, parasitics from %s" $::env(STAGE) $period $::env(SPEF)]

# Collect the register and port endpoints that miss setup
set failing {}
foreach group [list [all_registers -data_pins] [all_outputs]] {
    foreach pin $group {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < 0} {
            lappend failing [list [get_full_name $pin] $slack]
        }
    }
}
set failing [lsort -real -index 1 $failing]
puts "vt_plan: [llength $failing] endpoints miss setup"
if {![llength $failing]} {
    error "no endpoint misses at this period, so there is no candidate"
}

# Count each unit's missing endpoints by the instance's first level
set units [dict create]
foreach entry $failing {
    set unit [lindex [split [lindex $entry 0] ./] 0]
    dict lappend units $unit [lindex $entry 1]
}

# Take the cones of the missing endpoints, back to registers and ports
set endpoints [lmap entry $failing { lindex $entry 0 }]
set pins {}
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports $name]
    }
    lappend pins $pin
}
set cone [dict create]
set on_path [dict create]
foreach cell [get_fanin -to $pins -only_cells -trace_arcs timing] {
    if {[get_property [get_property $cell liberty_cell] is_sequential] || [string match fakeram* [get_property $cell ref_name]]} {
        continue
    }
    set name [get_full_name $cell]
    dict set cone $name [get_property $cell ref_name]
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    if {$worst < 0} {
        dict set on_path $name [get_property $cell ref_name]
    }
}

# Count the design's cells as the Vt mix check counts them: every standard cell but taps, fill and decaps
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr total
    }
}

# Count the endpoints and cells within the budget's 50 ps reserve, a wider set than the missing paths
set reserve 50.0
set near_endpoints 0
foreach group [list [all_registers -data_pins] [all_outputs]] {
    foreach pin $group {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $reserve} {
            incr near_endpoints
        }
    }
}
set near_cells 0
foreach cell [get_cells *] {
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell in {"" NULL} || [get_property $library_cell is_sequential] || [string match fakeram* [get_property $cell ref_name]]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $reserve} {
            incr near_cells
            break
        }
    }
}
puts "vt_plan: $near_endpoints endpoints and $near_cells cells under $reserve ps of slack"

# Write the endpoints, the cells of each set and a summary
set file [open $::env(CANDIDATES) w]
foreach {kind cells} [list cone $cone path $on_path] {
    dict for {name master} $cells {
        puts $file "$kind $name $master"
    }
}
close $file
set report [open $::env(REPORT) w]
puts $report [format "design %s timed at %.0f ps, SS, parasitics of the sign-off extractor" $::env(STAGE) $period]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, %d endpoints miss" [worst_slack -max] [total_negative_slack -max] [llength $failing]]
puts $report [format "cells %d; in the cones of the missing endpoints %d (%.1f%%); on a missing path %d (%.1f%%)" \
    $total [dict size $cone] [expr {100.0 * [dict size $cone] / $total}] [dict size $on_path] \
    [expr {100.0 * [dict size $on_path] / $total}]]
puts $report [format "under %.0f ps of slack: %d endpoints, %d cells on their paths (%.1f%%)" $reserve $near_endpoints \
    $near_cells [expr {100.0 * $near_cells / $total}]]
puts $report "\nmissing endpoints by unit: count, worst slack in ps"
dict for {unit slacks} $units {
    puts $report [format "  %-24s %6d %8.1f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts $report "\nworst 20 endpoints"
foreach entry [lrange $failing 0 19] {
    puts $report [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
close $report
report_checks -path_delay max -group_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $::env(PATHS)
puts "vt_plan: wrote $::env(REPORT), $::env(CANDIDATES) and $::env(PATHS)"
