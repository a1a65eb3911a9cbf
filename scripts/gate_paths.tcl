# Setup and hold slack into each SRAM clock gate's enable and each SRAM's chip enable, at placement, at global route,
# or on the final design with its extracted parasitics of each corner

set corners {ss ff}
source $::env(FLOW)/load.tcl
set stage $::env(STAGE)
open_stage $stage
set routed [expr {$stage ne "7_detail"}]
if {$routed} {
    set ::clock_tree_built 1
}
read_constraints $::env(SDC_FUNC)
set_wire_values
set extracted [expr {[file exists $build/${stage}_ss.spef] && [file exists $build/${stage}_ff.spef]}]
if {$extracted} {
    read_spef -corner ss $build/${stage}_ss.spef
    read_spef -corner ff $build/${stage}_ff.spef
    set parasitics "extracted"
} elseif {$routed} {
    estimate_parasitics -global_routing
    set parasitics "global-route"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}

# Worst slack of the paths that end on one pin, in ps
proc pin_slack {pin kind corner} {
    set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner -group_path_count 1]
    if {![llength $paths]} {
        error "no timing path ends on [get_full_name $pin]"
    }
    get_property [lindex $paths 0] slack
}

# Each SRAM, the clock gate on its clock pin, and both pins' slack
set block [ord::get_db_block]
set lines {}
set gates 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "$name/clk is driven by the clk port, not by a clock gate"
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "$name/clk is driven by [$gate getName], not by a clock gate"
    }
    incr gates
    set enable [get_pins [$gate getName]/ENA]
    set chip_enable [get_pins $name/ce_in]
    lappend lines [format "%-40s gate %-44s enable setup %7.1f hold %6.1f; ce_in setup %7.1f hold %6.1f" \
        $name [$gate getName] [pin_slack $enable max ss] [pin_slack $enable min ff] \
        [pin_slack $chip_enable max ss] [pin_slack $chip_enable min ff]]
}
if {$gates != 6} {
    error "$gates SRAM clock gates found, not 6"
}

file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report "gate_paths at $stage: setup at SS, hold at FF, in ps ($parasitics parasitics)"
foreach line $lines {
    puts $report $line
}
close $report
puts [exec cat $::env(REPORT)]
