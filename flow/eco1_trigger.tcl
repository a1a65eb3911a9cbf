# Engineering change 1: rpt_trigger held for two cycles

set corners {ss ff}
source $::env(FLOW)/load.tcl
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_values
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports
source $::env(FLOW)/route_repair.tcl

# Find one instance or net by name, and stop on a miss
proc find_inst {pattern} {
    set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $pattern"
    }
    return [$::block findInst [lindex $found 0]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

# Note each net's pins, to count the nets that the change rewires
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Keep the global routes open for the rewired nets
global_route -start_incremental

# Logic of release 1.1 around the trigger register
set trigger_register [find_inst {u_report_out.rpt_trigger*}]
set trigger_next [pin_net $trigger_register D]
set trigger_output [pin_net $trigger_register QN]
set scan_enable [pin_net $trigger_register SE]
set chain_next {}
foreach iterm [$trigger_output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend chain_next [$iterm getInst]
    }
}
if {[llength $chain_next] != 1} {
    error "eco: [llength $chain_next] scan inputs on [$trigger_output getName]"
}
set chain_next [lindex $chain_next 0]

# The reset condition (rst_n low or the internal reset high) is the input of the trigger's next-state gate
# whose driver reads the rst_n input buffer
set trigger_gate [[$trigger_next getFirstOutput] getInst]
set reset_input_buffer [[lindex [[[$block findBTerm rst_n] getNet] getITerms] 0] getInst]
set reset_input [pin_net $reset_input_buffer Y]
set reset_condition {}
foreach iterm [$trigger_gate getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    while {[string match BUF* [[$driver getMaster] getName]]} {
        set driver [[[pin_net $driver A] getFirstOutput] getInst]
    }
    foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] eq $reset_input} {
            lappend reset_condition $net
        }
    }
}
if {[llength $reset_condition] != 1} {
    error "eco: [llength $reset_condition] inputs of [$trigger_gate getName] carry the reset"
}
set reset_condition [lindex $reset_condition 0]
puts "eco: trigger register [$trigger_register getName], next state [$trigger_next getName] from\
    [$trigger_gate getName], reset condition [$reset_condition getName], next in chain [$chain_next getName]"

# Spares of the cluster next to the trigger register
set cluster spare_x11y01
set held_register [find_inst ${cluster}_sdfh_0]
set held_gate [find_inst ${cluster}_nor2_0]
set merge_gate [find_inst ${cluster}_nor2_1]
set merge_inverter [find_inst ${cluster}_inv_0]
set taken [list $held_register $held_gate $merge_gate $merge_inverter]

# Cut the taken spares' inputs from their ties
set tie_nets {}
foreach inst $taken {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match ${cluster}_low_* [$net getName]]} {
            $net setDoNotTouch 0
            $iterm disconnect
            if {$net ni $tie_nets} {
                lappend tie_nets $net
            }
        }
    }
}

# New nets of the change
set held_output [odb::dbNet_create $block eco1_trigger_held_n]
set held_trigger [odb::dbNet_create $block eco1_trigger_held]
set merged_n [odb::dbNet_create $block eco1_trigger_next_n]
set merged [odb::dbNet_create $block eco1_trigger_next]

# Hold the trigger's next state for one more cycle, cleared by the reset condition
[$held_register findITerm D] connect $trigger_next
[$held_register findITerm QN] connect $held_output
[$held_gate findITerm A] connect $reset_condition
[$held_gate findITerm B] connect $held_output
[$held_gate findITerm Y] connect $held_trigger

# Feed the trigger register with the next state or the held one
[$merge_gate findITerm A] connect $trigger_next
[$merge_gate findITerm B] connect $held_trigger
[$merge_gate findITerm Y] connect $merged_n
[$merge_inverter findITerm A] connect $merged_n
[$merge_inverter findITerm Y] connect $merged
[$trigger_register findITerm D] disconnect
[$trigger_register findITerm D] connect $merged

# Put the held register into the chain behind the trigger register
[$held_register findITerm SE] connect $scan_enable
[$held_register findITerm SI] connect $trigger_output
[$chain_next findITerm SI] disconnect
[$chain_next findITerm SI] connect $held_output

# Take the wires off every net that lost a pin, since they still reach it, and route those on the lower layers. A
# net that only gains pins keeps its wires and gets a branch, which the router may lay on any layer, since a layer
# range on such a net has its upper wires routed anew.
set layers M2-M4
set changed {}
set unrouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [net_pins $net]
    set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
    if {$before eq $pins} {
        continue
    }
    lappend changed $name
    set lost [lmap pin $before {expr {$pin in $pins ? [continue] : $pin}}]
    if {[llength $lost] || $before eq {}} {
        lappend unrouted $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set_net_routing -layers $layers [get_nets [lmap name $unrouted {string map {[ \\[ ] \\]} $name}]]
puts "eco: [llength $changed] nets rewired: [lsort $changed]"
puts "eco: [llength $unrouted] of them routed anew: [lsort $unrouted]"

# Hold every other net and every cell as it is
foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[$net getName] ni $changed && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}

# Route the rewired nets
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set markers [router_markers $reports/drc.rpt]
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "eco: $markers router markers, $antennas antenna faults"
check_placement -verbose

# Save the changed design, with the netlist less taps and fillers
save_stage eco1
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells [concat $tap_master $fillers] $build/eco1.v

# Time the new logic on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set endpoints [get_pins [list [$trigger_register getName]/D [$held_register getName]/D [$held_register getName]/SI \
    [$chain_next getName]/SI]]
set ports [get_ports rpt_trigger]
report_checks -path_delay max -scenes ss -through [get_pins [$held_register getName]/QN] -digits 1 \
    > $reports/setup_held.txt
report_checks -path_delay max -scenes ss -to [concat $endpoints $ports] -digits 1 > $reports/setup_trigger.txt
report_checks -path_delay min -scenes ff -to $endpoints -digits 1 > $reports/hold_trigger.txt
puts [format "eco: func setup WNS %.1f ps (ss), hold WNS %.1f ps (ff)" [worst_slack -max -corner ss] \
    [worst_slack -min -corner ff]]

if {$markers > 0 || $antennas > 0 || [llength $changed] != 10} {
    error "eco: $markers router markers, $antennas antenna faults, [llength $changed] nets rewired where the plan has 10"
}
