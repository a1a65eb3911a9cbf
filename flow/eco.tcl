# Timing ECO on the routed design

set corners {ss ff}
source $::env(FLOW)/load.tcl
open_stage 11_route_detail
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_values

set reports $build/reports
file mkdir $reports
source $::env(FLOW)/route_repair.tcl
set block [ord::get_db_block]

# Read the routed design's parasitics from the extractor and rules that sign-off uses, since the router's
# own extraction reads about 9% more wire capacitance. Extracting here would drop the router's patches from the
# wires that this stage saves.
foreach corner $corners {
    read_spef -corner $corner $build/11_route_detail_rcx.spef
}
check_parasitics
puts [format "eco: before, setup WNS %.1f ps, TNS %.1f ps (ss); hold WNS %.1f ps, TNS %.1f ps (ff)" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]

# Note each net's pins before the repair
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
}
remove_fillers
set cells_before [cell_state]
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Repair setup, then hold, with the routes held open for the changed nets
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# Repair slew and load on the scan enable too. Its case analysis hides that net from repair, and sizing for area
# had left an INVxp33 driving ten enable pins at 366 ps.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize the new and resized cells around the others, which are locked meanwhile
set cells_repaired [cell_state]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_repaired $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose cells changed, or whose pins did
set unrouted [unroute_changed $cells_before]
set rewired 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
        && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
set changed 0
dict for {name state} [cell_state] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        incr changed
    }
}
puts "eco: $changed cells new, moved or resized, [expr {$unrouted + $rewired}] nets to route again"

# Route the changed nets
global_route -end_incremental -allow_congestion
set markers [route_until_clean $reports/eco_drc.rpt 3]
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $markers router markers, $antennas antenna faults"

# Fill and connect the supplies again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies
check_constrained

# Save the final design before any extraction
save_stage 12_eco
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells [concat $tap_master $fillers] $build/12_eco.v

# Time on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/12_eco.spef
read_spef $build/12_eco.spef
puts [format "eco: after, setup WNS %.1f ps, TNS %.1f ps (ss); hold WNS %.1f ps, TNS %.1f ps (ff)" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/eco_hold.txt

# Count slew and load misses with the scan enable free
unset_case_analysis [get_ports scan_en]
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [regexp -all -line {VIOLATED} [utl::teeStringEnd]]
set_case_analysis 0 [get_ports scan_en]
puts "eco: $electrical pins over their slew or load limit"

if {$markers > 0 || $antennas > 0 || $electrical > 0} {
    error "the ECO left $markers router markers, $antennas antenna faults and $electrical slew or load misses"
}
