# Leakage recovery of the 1.0 GHz grade

set corners {ss ff}
source $::env(FLOW)/load.tcl
open_stage 12_eco
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_values

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Read the ECO's parasitics from the extractor and rules that sign-off uses
foreach corner $corners {
    read_spef -corner $corner $build/12_eco_rcx.spef
}
check_parasitics
puts "vt: parasitics from $build/12_eco_rcx.spef"

# Keep 5 ps of setup and hold slack. On sign-off's parasitics the flow read no endpoint under 100 ps of setup
# slack more than 0.3 ps better than sign-off, and on its own extraction every such endpoint at least 6.8 ps worse.
set setup_margin 5.0
set hold_margin 5.0

# Count slew and load misses with the scan enable free, since its case analysis hides that net
proc electrical_misses {} {
    unset_case_analysis [get_ports scan_en]
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports scan_en]
    return $misses
}
set electrical_before [electrical_misses]
set slew_limit [sta::max_slew_violation_count]
set load_limit [sta::max_capacitance_violation_count]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "vt: before, setup WNS %.1f ps, hold WNS %.1f ps, %d slew or load misses" \
    $setup_before $hold_before $electrical_before]

# Keep the cells that drive the scan enable, whose slew this mode's timing cannot see
set kept [dict create]
foreach pin [get_fanout -from [get_ports scan_en] -trace_arcs all] {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        dict set kept [get_full_name [get_property $pin instance]] scan_enable
    }
}

# Keep the one-cycle loop, every cell on a path from an operand register back to an operand register
set operands [get_cells u_operand_net.*operand*]
set loop_starts {}
set loop_ends {}
foreach pin [get_pins -of_objects $operands] {
    switch [get_property $pin lib_pin_name] {
        Q - QN { lappend loop_starts $pin }
        D { lappend loop_ends $pin }
    }
}
if {![llength $loop_starts] || ![llength $loop_ends]} {
    error "no operand registers found for the one-cycle loop"
}
set reached [dict create]
foreach pin [get_fanout -from $loop_starts] {
    dict set reached [get_full_name $pin] 1
}
foreach cell $operands {
    dict set kept [get_full_name $cell] loop
}
foreach pin [get_fanin -to $loop_ends] {
    if {[get_property $pin direction] eq "output" && [dict exists $reached [get_full_name $pin]]} {
        dict set kept [get_full_name [get_property $pin instance]] loop
    }
}

# List the cells of one flavour that have a twin of the next one up with the same footprint, with their setup
# slack, and keep the cells that drive the clock tree
set db [ord::get_db]
proc candidates {from to} {
    set candidates {}
    set held [dict create]
    set matched 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[dict exists $::kept $inst_name]} {
            incr matched
            if {[string match *_ASAP7_75t_$from $name]} {
                dict incr held [dict get $::kept $inst_name]
            }
            continue
        }
        if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_$from $name]} {
            continue
        }
        set outputs [lmap pin [get_pins -of_objects [get_cells $inst_name]] {
            expr {[get_property $pin direction] eq "output" ? $pin : [continue]}
        }]
        if {[llength [concat {*}[lmap pin $outputs { get_property $pin clocks }]]]} {
            dict incr held clock
            continue
        }
        set twin [$::db findMaster [string range $name 0 end-[string length $from]]$to]
        if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
            || ![llength [get_lib_cells -quiet */[$twin getName]]] || [$inst isDoNotTouch]} {
            dict incr held other
            continue
        }
        set slack 1e30
        foreach pin $outputs {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend candidates [list $slack $inst $master $twin]
    }
    if {$matched != [dict size $::kept]} {
        error "[expr {[dict size $::kept] - $matched}] held cells are missing from the database"
    }
    puts "vt: [llength $candidates] cells to try from $from to $to, held: $held"
    return [list [lsort -real -decreasing -index 0 $candidates] $held]
}

# Set a batch of cells to one flavour
proc swap {batch column} {
    foreach entry $batch {
        if {![[lindex $entry 1] swapMaster [lindex $entry $column]]} {
            error "[[lindex $entry 1] getName] cannot take [[lindex $entry $column] getName]"
        }
    }
}

# Swap in batches, most slack first, and halve a batch that breaks a margin until the cells that break it are found
proc recover {candidates} {
    set batch_size 256
    set pending {}
    for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
        set pending [linsert $pending 0 [lrange $candidates $first [expr {$first + $batch_size - 1}]]]
    }
    set swapped 0
    set refused 0
    set checks 0
    set next_note 1000
    while {[llength $pending]} {
        set batch [lindex $pending end]
        set pending [lreplace $pending end end]
        swap $batch 3
        incr checks
        if {[worst_slack -max] >= $::setup_margin && [worst_slack -min] >= $::hold_margin
            && [sta::max_slew_violation_count] <= $::slew_limit
            && [sta::max_capacitance_violation_count] <= $::load_limit} {
            incr swapped [llength $batch]
        } elseif {[llength $batch] == 1} {
            swap $batch 2
            incr refused
        } else {
            swap $batch 2
            set half [expr {[llength $batch] / 2}]
            lappend pending [lrange $batch $half end] [lrange $batch 0 [expr {$half - 1}]]
        }
        if {$swapped + $refused >= $next_note} {
            puts [format "vt: %d swapped, %d refused, setup WNS %.1f ps" $swapped $refused [worst_slack -max]]
            incr next_note 1000
        }
    }
    return [list $swapped $refused $checks]
}

# Raise SLVT cells to LVT first, then LVT cells to RVT
set results {}
foreach {from to} {SL L L R} {
    lassign [candidates $from $to] candidates held
    if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
        puts "vt: the design starts inside a margin, so no cell is swapped"
        set candidates {}
    }
    lassign [recover $candidates] swapped refused checks
    puts [format "vt: %s to %s, %d swapped, %d refused in %d checks; setup WNS %.1f ps" \
        $from $to $swapped $refused $checks [worst_slack -max]]
    lappend results $from $to $held $swapped $refused
}
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
set electrical_after [electrical_misses]
puts [format "vt: after, setup WNS %.1f ps, hold WNS %.1f ps, %d slew or load misses" \
    $setup_after $hold_after $electrical_after]

# Write the worst paths and a summary
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/vt_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/vt_hold.txt
set summary [open $reports/vt_recovery.txt w]
puts $summary "parasitics        $build/12_eco_rcx.spef"
puts $summary "margins           setup $setup_margin ps, hold $hold_margin ps"
foreach {from to held swapped refused} $results {
    puts $summary [format "%-4s to %-4s     %d swapped, %d refused, held: %s" ${from}VT ${to}VT $swapped $refused $held]
}
puts $summary [format "setup WNS         %.1f ps before, %.1f ps after" $setup_before $setup_after]
puts $summary [format "hold WNS          %.1f ps before, %.1f ps after" $hold_before $hold_after]
puts $summary "slew, load misses $electrical_before before, $electrical_after after"
close $summary

if {$setup_after < min($setup_margin, $setup_before) || $hold_after < min($hold_margin, $hold_before)
    || $electrical_after > $electrical_before} {
    error "the recovered design breaks a margin or adds slew or load misses"
}

# Save the final design; the swap keeps every footprint, so the routing stands
check_placement -verbose
save_stage 13_vt
set fillers {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells [concat $tap_master $fillers] $build/13_vt.v
