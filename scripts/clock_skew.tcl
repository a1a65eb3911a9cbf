# Clock skew and insertion delay at one corner

set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW)/load.tcl
open_stage $::env(STAGE)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_values

# Extract the routed wires and propagate the clock
puts "skew: extracting the routed wires for the $corner corner"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$::env(STAGE)_$corner.spef
read_spef $build/$::env(STAGE)_$corner.spef
set_propagated_clock [all_clocks]
set limit $::env(CLOCK_SKEW_PS)

# Late latency of the rising clock edge at a pin, in ps, or nothing where the clock does not reach it
proc latency {pin} {
    with_output_to_variable text { report_arrival -scene $::corner -digits 3 $pin }
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

# Collect the registers' clock pins, clock gates and SRAMs apart
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [get_pins [$inst getName]/clk]
    }
}
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {![string match ICG* $cell] && ![string match fakeram* $cell]} {
        lappend registers $pin
    }
}
puts "skew: [llength $registers] register clock pins, [llength $sram_pins] SRAM clock pins at $corner"

# Measure every register's latency
set times {}
set unclocked 0
set count 0
foreach pin $registers {
    set time [latency $pin]
    if {$time eq ""} {
        incr unclocked
        continue
    }
    lappend times $time
    if {[incr count] % 2000 == 0} {
        puts "skew: $count registers measured"
    }
}
if {![llength $times]} {
    error "no register has a propagated clock at $corner"
}
set times [lsort -real $times]
set earliest [lindex $times 0]
set latest [lindex $times end]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set skew [expr {$latest - $earliest}]

# Compare each SRAM clock pin with the registers' mean
set faults {}
set lines {}
foreach pin $sram_pins {
    set time [latency $pin]
    if {$time eq ""} {
        lappend faults "[get_full_name $pin] is not clocked"
        continue
    }
    set offset [expr {$time - $mean}]
    lappend lines [format "  %-40s %7.1f ps, %+6.1f ps from the registers' mean" [get_full_name $pin] $time $offset]
    if {abs($offset) > $limit} {
        lappend faults [format "%s is %.1f ps from the mean" [get_full_name $pin] $offset]
    }
}
if {$unclocked > 0} {
    lappend faults "$unclocked register clock pins are not clocked"
}
if {$skew > $limit} {
    lappend faults [format "skew %.1f ps is over %d ps" $skew $limit]
}

# Write the corner's figures
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (limit %d ps)" \
    $corner [llength $times] $earliest $latest $mean $skew $limit]
foreach line $lines {
    puts $report $line
}
puts $report "  result: [expr {[llength $faults] ? [join $faults {; }] : {PASS}}]"
close $report
puts [exec cat $::env(REPORT)]
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

if {[llength $faults]} {
    error "clock check failed at $corner: [join $faults {; }]"
}
