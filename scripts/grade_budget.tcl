# Timing budgets of a faster grade

set corners ss
source $::env(FLOW)/load.tcl
open_stage $::env(STAGE)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_values
read_spef -corner ss $::env(SPEF)
check_parasitics
set period [get_property [get_clocks clk] period]
puts [format "grade_budget: %s at %.0f ps, parasitics from %s" $::env(STAGE) $period $::env(SPEF)]

# Find the register groups
set alu_operands [get_cells {u_operand_net.g_vector[0].operand* u_operand_net.g_vector[1].operand*
    u_operand_net.g_vector[2].operand* u_operand_net.g_vector[3].operand*}]
set multiplier_operands [get_cells {u_operand_net.g_vector[4].operand* u_operand_net.g_vector[5].operand*}]
set operands [get_cells u_operand_net.g_vector*operand*]
set operations [get_cells u_decode.v*_operation*]
set entries [get_cells u_vector_regfile_*.g_entry*]
set products [get_cells -regexp {u_complex_mul\.g_lane.*_(high|low)\[.*}]
set sums [get_cells u_complex_mul.g_lane*_result*]
set programs [get_cells u_fetch.u_program_*.u_macro]
set banks [get_cells u_scratchpad.u_bank*.u_macro]
set reset_register [get_cells reset*]
set scalar_registers [get_cells u_scalar_regfile.g_register*value*]
set trigger_register [get_cells u_report_out.rpt_trigger*]
set gate_enables [get_pins -of_objects [get_cells *gate*.u_cell] -filter "lib_pin_name == ENA"]
foreach group {alu_operands multiplier_operands operands operations entries products sums programs banks reset_register
        scalar_registers trigger_register gate_enables} {
    if {![llength [set $group]]} {
        error "no cells found for $group"
    }
}

# Registers and ports that start the timing cone of a pin
proc sources {pin} {
    set names {}
    foreach start [get_fanin -to $pin -startpoints_only -trace_arcs timing] {
        if {[get_property $start is_port]} {
            lappend names [get_full_name $start]
        } else {
            lappend names [get_full_name [get_property $start instance]]
        }
    }
    return [lsort -unique $names]
}

# Stage of a cell output on a vector ALU path, from the registers that it reaches and those in its cone. The
# result select begins where two groups of operations meet. The lane broadcast selects among the lanes of one
# operand by the amount field.
proc alu_stage {pin} {
    set to_entries 0
    set to_operands 0
    foreach end [get_fanout -from $pin -endpoints_only -trace_arcs timing] {
        set name [get_full_name $end]
        incr to_entries [string match u_vector_regfile_* $name]
        incr to_operands [string match u_operand_net.g_vector* $name]
    }
    if {!$to_entries} {
        return "forwarding multiplexer"
    }
    if {!$to_operands} {
        return "write multiplexer"
    }
    set cone [sources $pin]
    if {[llength $cone] == 1} {
        return "fan-out"
    }
    set groups [dict create]
    set lanes [dict create]
    set amount 0
    foreach name $cone {
        if {[regexp {u_decode\.v\d_operation\[(\d+)\]} $name -> code]} {
            dict set groups [lindex {- move sum sum shift shift logic logic logic conjugate lane sum lane part part} $code] 1
        } elseif {[string match u_decode.v*_amount* $name]} {
            set amount 1
        } elseif {[regexp {g_vector\[(\d)\]\.operand\[(\d+)\]} $name -> reader bit]} {
            dict set lanes $reader.[expr {$bit / 32}] 1
        }
    }
    if {[dict size $groups] > 1} {
        return "result select"
    }
    set readers [lmap key [dict keys $lanes] { lindex [split $key .] 0 }]
    if {$amount && [llength $readers] > [llength [lsort -unique $readers]]} {
        return "lane broadcast"
    }
    return "adder and saturation"
}

# Stage of a cell output on a path into the scalar register file
proc scalar_stage {pin} {
    foreach end [get_fanout -from $pin -endpoints_only -trace_arcs timing] {
        if {![string match u_scalar_regfile.* [get_full_name $end]]} {
            if {[llength [sources $pin]] == 1} {
                return "fan-out"
            }
            return "scalar ALU"
        }
    }
    return "write multiplexer"
}

# Split the launch and capture clocks of a path at the clock gate on each, from the expanded clock paths. A
# gate's clock input ends the capture clock of its enable.
proc clock_split {arguments} {
    utl::teeStringBegin
    report_checks -path_delay max -format full_clock_expanded -fields {input_pins} -digits 1 {*}$arguments
    set text [utl::teeStringEnd]
    set number {(-?[\d.]+)}
    set sections {}
    set points {}
    set state idle
    foreach line [split $text \n] {
        if {[regexp "^\\s*$number\\s+$number\\s+clock clk \\(rise edge\\)" $line]} {
            set state clock
            set points {}
        } elseif {$state eq "clock" && [regexp {(input external delay|output external delay|clock uncertainty)} $line]} {
            lappend sections $points
            set state idle
        } elseif {$state eq "clock" && [regexp "^\\s*$number\\s+$number\\s+\[v^\]\\s+(\\S+)\\s+\\((\\S+)\\)" \
                $line -> delay time name cell]} {
            lappend points [list $name $cell $time]
            set pin [get_pins -quiet $name]
            if {[llength $pin] && [get_property $pin is_register_clock] && ![string match ICG* $cell]} {
                lappend sections $points
                set state idle
            }
        }
    }
    if {[llength $sections] != 2} {
        error "no launch and capture clock in the expanded report"
    }
    set lines {}
    set latencies {}
    foreach kind {launch capture} points $sections offset [list 0.0 $::period] {
        set total [expr {[lindex $points end 2] - $offset}]
        lappend latencies $total
        set gate [lsearch -all -inline -regexp -index 1 $points {^ICG}]
        if {![llength $gate]} {
            lappend lines [format "  %s clock %.1f, no clock gate" $kind $total]
            continue
        }
        set into [expr {[lindex $gate 0 2] - $offset}]
        if {[llength $gate] == 1} {
            lappend lines [format "  %s clock %.1f at the gate's clock input %s" $kind $total [lindex $gate 0 0]]
            continue
        }
        set out [expr {[lindex $gate end 2] - $offset}]
        lappend lines [format "  %s clock %.1f: %.1f to %s, %.1f through the gate, %.1f after it" $kind $total \
            $into [lindex $gate 0 0] [expr {$out - $into}] [expr {$total - $out}]]
    }
    return [list $lines {*}$latencies]
}

# Time the worst path of a set and write its terms, which add up to the period. With a classifier, the logic
# is split into stages, each ending at its last cell output.
proc budget_path {label arguments {classifier {}}} {
    utl::teeStringBegin
    report_checks -path_delay max -format full -digits 1 {*}$arguments
    set text [utl::teeStringEnd]
    set clocks {}
    set points {}
    set terms [dict create reconvergence 0.0 setup 0.0 outside 0.0]
    set number {(-?[\d.]+)}
    foreach line [split $text \n] {
        if {[regexp "^\\s*$number\\s+$number\\s+clock network delay" $line -> delay]} {
            lappend clocks $delay
        } elseif {[regexp "^\\s*$number\\s+$number\\s+(clock reconvergence pessimism|clock uncertainty|library setup time)" \
                $line -> delay time term]} {
            dict set terms [dict get {pessimism reconvergence uncertainty uncertainty time setup} [lindex $term end]] \
                [expr {abs($delay)}]
        } elseif {[regexp "^\\s*$number\\s+$number\\s+(\[v^\]\\s+)?(input|output) external delay" $line -> delay]} {
            dict set terms outside [expr {abs($delay)}]
        } elseif {[regexp "^\\s*$number\\s+$number\\s+\[v^\]\\s+(\\S+)\\s+\\((\\S+)\\)" $line -> delay time name cell]} {
            lappend points [list $name $cell $delay $time]
        } elseif {[regexp "^\\s*$number\\s+slack" $line -> slack]} {
            dict set terms slack $slack
        }
    }
    if {[llength $clocks] != 2 || [llength $points] < 2 || ![dict exists $terms slack]
        || ![dict exists $terms uncertainty]} {
        error "$label: no complete path in the timing report"
    }
    set ::last_points $points
    set ::last_classifier $classifier
    lassign $clocks launch capture
    set start [lindex $points 0]
    set last [lindex $points end]
    set from_port [expr {[lindex $start 1] eq "in"}]
    set to_port [expr {[lindex $last 1] eq "out"}]
    set first [lindex $points [expr {$from_port ? 0 : 1}]]
    set rows {}
    if {$from_port} {
        lappend rows [list "outside delay" [dict get $terms outside]]
        lappend rows [list "port driver" [lindex $first 2]]
    } else {
        lappend rows [list "clock to output" [lindex $first 2]]
    }

    # Split the logic into stages
    set stage ""
    set from [lindex $first 3]
    set count 0
    foreach point [lrange $points [expr {[lsearch -exact $points $first] + 1}] end] {
        set pin [get_pins -quiet [lindex $point 0]]
        if {![llength $pin] || [get_property $pin direction] ne "output"} {
            continue
        }
        set next [expr {$classifier eq "" ? "logic" : [$classifier $pin]}]
        if {$next ne $stage && $stage ne ""} {
            lappend rows [list $stage [expr {$previous - $from}] $count]
            set from $previous
            set count 0
        }
        set stage $next
        set previous [lindex $point 3]
        incr count
    }
    lappend rows [list [expr {$stage eq "" ? "wire" : $stage}] [expr {[lindex $last 3] - $from}] $count]

    if {$to_port} {
        lappend rows [list "outside delay" [dict get $terms outside]]
    } else {
        lappend rows [list "setup" [dict get $terms setup]]
    }
    set clock [expr {$launch - $capture - [dict get $terms reconvergence]}]
    lappend rows [list "clock" $clock]
    lappend rows [list "uncertainty" [dict get $terms uncertainty]]
    lappend rows [list "slack" [dict get $terms slack]]

    # Check that the stages, clock and uncertainty leave the slack within 1 ps, or a line was missed
    set total [tcl::mathop::+ {*}[lmap row [lrange $rows 0 end-1] { lindex $row 1 }]]
    if {abs($::period - $total - [dict get $terms slack]) > 1.0} {
        error [format "%s: the terms add up to %.1f ps, which leaves %.1f ps of slack, not %.1f" $label $total \
            [expr {$::period - $total}] [dict get $terms slack]]
    }
    set ::setup_uncertainty [dict get $terms uncertainty]

    # Split the clock at the gates, and check it against the terms
    lassign [clock_split $arguments] clock_lines split_launch split_capture
    if {abs($split_launch - $split_capture - [dict get $terms reconvergence] - $clock) > 0.2} {
        error [format "%s: the expanded clocks give %.1f ps, not %.1f" $label \
            [expr {$split_launch - $split_capture - [dict get $terms reconvergence]}] $clock]
    }
    puts [format "grade_budget: %s, slack %.1f ps" $label [dict get $terms slack]]
    set lines [list [format "%s: %s to %s" $label [lindex $start 0] [lindex $last 0]]]
    foreach row $rows {
        lassign $row name delay count
        lappend lines [format "  %-24s %7.1f%s" $name $delay [expr {$count eq "" ? "" : "  $count cells"}]]
    }
    lappend lines [format "  (clock: launch %.1f, capture %.1f, reconvergence %.1f)" $launch $capture \
        [dict get $terms reconvergence]]
    lappend lines {*}$clock_lines
    if {$from_port || $to_port} {
        set inside [expr {$::period - [dict get $terms outside] - [dict get $terms uncertainty]}]
        lappend lines [format "  inside the block: %.1f ps, %.1f ps of it used" $inside [expr {$inside - [dict get $terms slack]}]]
    }
    return [join $lines \n]
}

# Time the last path again with its cells at a lower Vt (L or SL), then put the cells back
proc vt_trial {label flavour} {
    set block [ord::get_db_block]
    set through {}
    set swapped {}
    foreach point $::last_points {
        set pin [get_pins -quiet [lindex $point 0]]
        if {![llength $pin]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            lappend through -through $pin
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set master [$inst getMaster]
        if {$inst in [lmap entry $swapped { lindex $entry 0 }]
            || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base own]
            || [lsearch {R L SL} $own] >= [lsearch {R L SL} $flavour]} {
            continue
        }
        set twin [[ord::get_db] findMaster $base$flavour]
        if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
            error "$label: [$inst getName] has no twin $base$flavour"
        }
        lappend swapped [list $inst $master]
    }
    set first [lindex $::last_points 0 0]
    set last [lindex $::last_points end 0]
    set lines [budget_path "$label, [llength $swapped] cells to ${flavour}VT" \
        [list -from $first {*}$through -to $last] $::last_classifier]
    foreach entry $swapped {
        [lindex $entry 0] swapMaster [lindex $entry 1]
    }
    return $lines
}

set sections {}

# Read the SLVT cells for the trials, since the release's database holds only RVT and LVT
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Time the one-cycle loop, its write leg and the lane broadcast
lappend sections [budget_path "one-cycle loop" [list -from $alu_operands -to $operands] alu_stage]
lappend sections [vt_trial "one-cycle loop" L]
lappend sections [vt_trial "one-cycle loop" SL]
lappend sections [budget_path "loop from the operations" [list -from $operations -to $operands] alu_stage]
lappend sections [vt_trial "loop from the operations" L]
lappend sections [budget_path "write leg" [list -from $alu_operands -to $entries] alu_stage]
set write_cells {}
set held 0
foreach point [lrange $::last_points 2 end] {
    set pin [get_pins -quiet [lindex $point 0]]
    if {[llength $pin] && [get_property $pin direction] eq "output"} {
        lappend write_cells $pin
        incr held [expr {[alu_stage $pin] ne "write multiplexer"}]
    }
}
lappend sections [format "write leg: %d of its %d cells after the register reach an operand register, and the recovery holds those" \
    $held [llength $write_cells]]
lappend sections [vt_trial "write leg" L]
set lane_pins {}
foreach cell [get_fanout -from [get_pins -of_objects [get_cells u_decode.v*_amount*] -filter "direction == output"] \
        -only_cells -levels 4 -trace_arcs timing] {
    if {[get_property [get_property $cell liberty_cell] is_sequential]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[alu_stage $pin] eq "lane broadcast"} {
            lappend lane_pins $pin
        }
    }
}
puts "grade_budget: [llength $lane_pins] cell outputs of the lane broadcast"
lappend sections [budget_path "loop through the lane broadcast" [list -from $alu_operands -through $lane_pins -to $operands] \
    alu_stage]
lappend sections [vt_trial "loop through the lane broadcast" L]

# Time the writes of the scalar register file
lappend sections [budget_path "scalar register write" [list -to $scalar_registers] scalar_stage]
lappend sections [vt_trial "scalar register write" L]

# Time the multiplier's three stages
lappend sections [budget_path "multiplier EX1" [list -from $multiplier_operands -to $products]]
lappend sections [vt_trial "multiplier EX1" L]
lappend sections [vt_trial "multiplier EX1" SL]
lappend sections [budget_path "multiplier EX2" [list -from $products -to $sums]]
lappend sections [vt_trial "multiplier EX2" L]
lappend sections [vt_trial "multiplier EX2" SL]
lappend sections [budget_path "multiplier EX3" [list -from $sums -to [concat $operands $entries]]]

# Time the SRAM reads and writes
lappend sections [budget_path "program memory read" [list -from $programs]]
lappend sections [vt_trial "program memory read" L]
lappend sections [vt_trial "program memory read" SL]
set program_inputs [get_pins -of_objects $programs -filter "direction == input"]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
lappend sections [budget_path "program memory inputs" [list -to $program_inputs]]
lappend sections [vt_trial "program memory inputs" L]
lappend sections [budget_path "scratchpad read" [list -from $banks]]
lappend sections [budget_path "scratchpad inputs" [list -to $bank_inputs]]

# Time the SRAM inputs again with their setup derated as their access is. The constraints derate only the
# access, so this is a trial.
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]
lappend sections [budget_path "program memory inputs, setup derated" [list -to $program_inputs]]
lappend sections [budget_path "scratchpad inputs, setup derated" [list -to $bank_inputs]]
set_timing_derate -late -cell_check 1.0 [get_lib_cells */fakeram*]

# Time the clock-gate enables, each captured at its gate's clock input
lappend sections [budget_path "clock-gate enables" [list -to $gate_enables]]

# Time the ports and the reset tree
lappend sections [budget_path "west inputs" [list -from [get_ports {in_valid in_first in_data*}]]]
lappend sections [budget_path "in_ready" [list -to [get_ports in_ready]]]
lappend sections [budget_path "rpt_ready" [list -from [get_ports rpt_ready]]]
lappend sections [budget_path "east outputs" [list -to [get_ports {rpt_valid rpt_data* rpt_trigger}]]]
lappend sections [budget_path "rst_n" [list -from [get_ports rst_n]]]
lappend sections [budget_path "rst_n to the trigger register" [list -from [get_ports rst_n] -to $trigger_register]]
lappend sections [budget_path "internal reset" [list -from $reset_register]]
set reset_output [get_pins -of_objects $reset_register -filter "direction == output"]
lappend sections [format "reset fan-out: rst_n reaches %d registers, the internal reset %d" \
    [llength [get_fanout -from [get_ports rst_n] -endpoints_only -trace_arcs timing]] \
    [llength [get_fanout -from $reset_output -endpoints_only -trace_arcs timing]]]

# Take the clock penalty of each endpoint's worst setup path: launch clock less capture clock less the common
# part's credit. Ports count from the mean arrival and are left out.
set penalties {}
set gate_penalties {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_property [get_property $end startpoint] is_port] || [$end is_output_delay]} {
        continue
    }
    set entry [list [expr {[$end clk_skew] * 1e12 - $::setup_uncertainty}] [expr {[$end slack] * 1e12}] \
        [get_full_name [get_property $end endpoint]] [expr {[$end target_clk_delay] * 1e12}]]
    if {[get_property $end endpoint] in $gate_enables} {
        lappend gate_penalties $entry
    } else {
        lappend penalties $entry
    }
}
if {![llength $penalties] || ![llength $gate_penalties]} {
    error "no register or clock-gate endpoint for the clock penalty"
}
set penalties [lsort -real -index 0 $penalties]
set count [llength $penalties]
set lines [list "clock penalty of each endpoint's worst setup path"]
lappend lines [format "  %d register and SRAM endpoints: median %.1f, 99%% under %.1f, largest %.1f ps at %s" $count \
    [lindex $penalties [expr {$count / 2}] 0] [lindex $penalties [expr {int(0.99 * $count)}] 0] \
    [lindex $penalties end 0] [lindex $penalties end 2]]
foreach bound {40 45} {
    set over 0
    set least 1e30
    foreach entry $penalties {
        if {[lindex $entry 0] > $bound} {
            incr over
            set least [expr {min($least, [lindex $entry 1])}]
        }
    }
    lappend lines [format "  over %d ps: %d endpoints, the least slack among them %s" $bound $over \
        [expr {$over ? [format "%.1f ps" $least] : "none"}]]
}
set near {}
foreach entry $penalties {
    if {[lindex $entry 1] < 100.0} {
        lappend near $entry
    }
}
set near [lsort -real -index 0 $near]
lappend lines [format "  %d endpoints under 100 ps of slack: largest penalty %.1f ps at %s" [llength $near] \
    [lindex $near end 0] [lindex $near end 2]]
set gate_clocks [lsort -real [lmap entry $gate_penalties { lindex $entry 3 }]]
set gate_penalties [lsort -real -index 0 $gate_penalties]
set worst_gate [lindex [lsort -real -index 1 $gate_penalties] 0]
lappend lines [format "  %d clock-gate enables from registers: gate clock inputs at %.1f to %.1f ps, penalty %.1f to %.1f ps, worst slack %.1f ps at %s" \
    [llength $gate_penalties] [lindex $gate_clocks 0] [lindex $gate_clocks end] [lindex $gate_penalties 0 0] \
    [lindex $gate_penalties end 0] [lindex $worst_gate 1] [lindex $worst_gate 2]]
lappend sections [join $lines \n]
puts "grade_budget: clock penalty of $count endpoints and [llength $gate_penalties] clock-gate enables"

# Write the report
set report [open $::env(REPORT) w]
puts $report [format "design %s timed at %.0f ps, SS, parasitics from %s" $::env(STAGE) $period [file tail $::env(SPEF)]]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
foreach section $sections {
    puts $report "\n$section"
}
close $report
puts "grade_budget: wrote $::env(REPORT)"
