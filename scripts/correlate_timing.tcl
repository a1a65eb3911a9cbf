# Flow timing against sign-off's

set corners {ss ff}
source $::env(FLOW)/load.tcl

# Check the inputs
set signoff $::env(SIGNOFF_RUN)
set out $::env(OUT)
set count [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : 200}]
set own [expr {[info exists ::env(FLOW_PARASITICS)] ? $::env(FLOW_PARASITICS) : ""}]
set inputs [list $::env(DEF)]
foreach corner {SS FF} {
    lappend inputs $signoff/parasitics/$corner.spef $signoff/timing/func/$corner/sta.tsv
    if {$own ne ""} {
        lappend inputs $own/$corner.spef
    }
}
foreach file $inputs {
    if {![file readable $file]} {
        error "correlate: missing input $file"
    }
}
file mkdir $out

# Read the routed design as the ECO stage sets it up
puts "correlate: reading $::env(DEF)"
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_values

# Read sign-off's slack of each endpoint, in ps
proc signoff_slacks {file side} {
    set slacks [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
            continue
        }
        set value [lindex $fields 4]
        if {[llength $fields] < 6 || ![string is double -strict $value]} {
            error "correlate: unparsed slack line in $file: $line"
        }
        set endpoint [string map {\\ {}} [lindex $fields 5]]
        set value [expr {$value * 1000.0}]
        if {![dict exists $slacks $endpoint] || $value < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $value
        }
    }
    close $handle
    if {![dict size $slacks]} {
        error "correlate: no $side slacks in $file"
    }
    return $slacks
}

# Report the flow's slack of each endpoint at one corner, in ps
proc flow_slacks {side corner file} {
    report_checks -path_delay $side -scenes $corner -group_path_count 10000000 -format end -digits 3 > $file
    set slacks [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+) .* (-?[\d.]+) \((MET|VIOLATED)\)$} $line -> endpoint value]} {
            continue
        }
        set endpoint [string map {\\ {}} $endpoint]
        if {![dict exists $slacks $endpoint] || $value < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $value
        }
    }
    close $handle
    return $slacks
}

# Compare the worst endpoints by sign-off's slack, flow minus sign-off
proc compare {label reference measured count} {
    set worst [lrange [lsort -real -stride 2 -index 1 $reference] 0 [expr {2 * $count - 1}]]
    set differences {}
    set missing {}
    foreach {endpoint value} $worst {
        if {[dict exists $measured $endpoint]} {
            lappend differences [expr {[dict get $measured $endpoint] - $value}]
        } else {
            lappend missing $endpoint
        }
    }
    if {[llength $missing]} {
        error "correlate: $label: [llength $missing] endpoints are not timed by the flow, such as [lindex $missing 0]"
    }
    set number [llength $differences]
    set mean [expr {[tcl::mathop::+ {*}$differences] / $number}]
    set sum 0.0
    foreach difference $differences {
        set sum [expr {$sum + ($difference - $mean) ** 2}]
    }
    set flow_worst [tcl::mathfunc::min {*}[dict values $measured]]
    format "%-34s %5d %8.2f %8.2f %8.2f %8.2f %10.2f %10.2f" $label $number $mean [expr {sqrt($sum / $number)}] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] [lindex $worst 1] $flow_worst
}

set reference_setup [signoff_slacks $signoff/timing/func/SS/sta.tsv max]
set reference_hold [signoff_slacks $signoff/timing/func/FF/sta.tsv min]
puts "correlate: [dict size $reference_setup] setup and [dict size $reference_hold] hold endpoints from sign-off"
set rows {}

# Time the flow's own parasitics, extracted here as the ECO stage does unless files are given
if {$own eq ""} {
    puts "correlate: extracting the routed wires"
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/flow.spef
    read_spef $out/flow.spef
    set source "own extraction"
} else {
    read_spef -corner ss $own/SS.spef
    read_spef -corner ff $own/FF.spef
    set source "parasitics of $own"
}
check_parasitics
puts "correlate: timing the flow's $source"
lappend rows [compare "flow, setup at SS" $reference_setup [flow_slacks max ss $out/flow_setup_ss.txt] $count]
lappend rows [compare "flow, hold at FF" $reference_hold [flow_slacks min ff $out/flow_hold_ff.txt] $count]

# Time sign-off's parasitics in the same session, which leaves the timer's own part of the difference
puts "correlate: timing sign-off's parasitics"
read_spef -corner ss $signoff/parasitics/SS.spef
read_spef -corner ff $signoff/parasitics/FF.spef
check_parasitics
lappend rows [compare "sign-off parasitics, setup at SS" $reference_setup \
    [flow_slacks max ss $out/signoff_setup_ss.txt] $count]
lappend rows [compare "sign-off parasitics, hold at FF" $reference_hold \
    [flow_slacks min ff $out/signoff_hold_ff.txt] $count]

# Write the table
set report [open $out/timing.txt w]
puts $report "Flow minus sign-off slack over the $count worst endpoints of sign-off, in ps. Flow parasitics: $source."
puts $report ""
puts $report [format "%-34s %5s %8s %8s %8s %8s %10s %10s" case count mean spread lowest highest \
    "sign-off" flow]
foreach row $rows {
    puts $report $row
}
puts $report ""
puts $report "Spread is the standard deviation. The last two columns give each side's worst slack over all endpoints."
close $report
puts [exec cat $out/timing.txt]
