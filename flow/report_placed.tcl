# Timing and size after placement

set corners {ss ff}
source $::env(FLOW)/load.tcl
open_stage 7_detail
read_constraints $::env(SDC_FUNC)
set_wire_values
estimate_parasitics -placement
check_constrained

set reports $build/reports
file mkdir $reports

# Setup at the slow corner, hold at the fast one, clocks still ideal
set setup_wns [worst_slack -max -corner ss]
set setup_tns [total_negative_slack -max -corner ss]
set hold_wns [worst_slack -min -corner ff]
set hold_tns [total_negative_slack -min -corner ff]

# Count cells, flavours and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set taps 0
set flops 0
set lvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_master} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match SDFH* [$master getName]]} {
            incr flops
        }
        if {[string match *_L [$master getName]]} {
            incr lvt
        }
    }
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $keepout_width * $keepout_height}]
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $free_area}]

# Estimate routing congestion
utl::teeStringBegin
global_route -allow_congestion -verbose
set routing [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $routing -> horizontal vertical overflow]} {
    error "global routing printed no congestion total"
}

# Write the summary and the worst paths
set summary [open $reports/placed.txt w]
puts $summary [format "setup WNS (ss)        %10.1f ps" $setup_wns]
puts $summary [format "setup TNS (ss)        %10.1f ps" $setup_tns]
puts $summary [format "hold WNS (ff)         %10.1f ps" $hold_wns]
puts $summary [format "hold TNS (ff)         %10.1f ps" $hold_tns]
puts $summary [format "cells                 %10d" $cells]
puts $summary [format "scan flops            %10d" $flops]
puts $summary [format "LVT cells             %9.1f%%" [expr {100.0 * $lvt / $cells}]]
puts $summary [format "tap cells             %10d" $taps]
puts $summary [format "cell area             %10.1f um2" $cell_area]
puts $summary [format "utilization           %9.1f%% of the core less the keep-out" $utilization]
puts $summary [format "global route overflow %10d" $overflow]
close $summary
puts [exec cat $reports/placed.txt]

report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_worst10.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/hold_worst10.txt
note_runtime report
