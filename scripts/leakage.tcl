# Leakage at the typical corner

set corners tt
source $::env(FLOW)/load.tcl
open_stage $::env(STAGE)
read_constraints $::env(SDC_FUNC)

# Stop on a cell that the typical libraries lack, fill and taps aside
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set missing {}
set cells 0
dict for {master count} $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {![llength [get_lib_cells -quiet */$master]]} {
        lappend missing $master
    }
    if {![string match fakeram* $master]} {
        incr cells $count
    }
}
if {[llength $missing]} {
    error "no typical Liberty for [join $missing {, }]"
}
puts "leakage: $cells cells of [dict size $masters] masters, all in the typical libraries"

# Sum the leakage of the cells and the macros
utl::teeStringBegin
report_power -corner tt -digits 6
set text [utl::teeStringEnd]
set leakage [dict create]
foreach line [split $text \n] {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leak total]} {
        dict set leakage $group $leak
    }
}
foreach group {Total Macro} {
    if {![dict exists $leakage $group] || ![string is double -strict [dict get $leakage $group]]} {
        error "no $group leakage in the power report"
    }
}
set total [expr {[dict get $leakage Total] * 1e6}]
set macros [expr {[dict get $leakage Macro] * 1e6}]
set logic [expr {$total - $macros}]
if {$logic <= 0} {
    error "the cells' leakage is not positive"
}

# Write the figures
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report [format "leakage at TT, %s: cells %.2f uW (%d cells), SRAM macros %.2f uW, total %.2f uW" \
    $::env(STAGE) $logic $cells $macros $total]
close $report
puts [exec cat $::env(REPORT)]
