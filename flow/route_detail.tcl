# Detailed route and fill

set corners {ss ff}
source $::env(FLOW)/load.tcl
open_stage 10_route_global
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_values

set reports $build/reports
file mkdir $reports
source $::env(FLOW)/route_repair.tcl
set block [ord::get_db_block]

# Route in detail on M2 to M7, with up to three rounds of room made at markers left
set markers [route_until_clean $reports/route_drc.rpt 3]
puts "route_detail: $markers router markers left"

# Check antennas on the routed wires
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route_detail: $antennas nets break antenna rules"

# Fill the gaps in every row with fillers of each row's Vt, taps kept; no decap, whose M1 could meet the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies

# Stop on a row with a gap left
proc row_gaps {} {
    set block [ord::get_db_block]
    set by_row [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set gaps 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set used 0
        if {[dict exists $by_row [$box yMin]]} {
            foreach span [dict get $by_row [$box yMin]] {
                lassign $span x0 x1
                set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
                if {$overlap > 0} {
                    incr used $overlap
                }
            }
        }
        if {$used < [$box getDX]} {
            incr gaps
        }
    }
    return $gaps
}
set gaps [row_gaps]
puts "route_detail: [llength [$block getRows]] rows, $gaps with a gap"
if {$gaps > 0} {
    error "$gaps rows are not filled"
}

# Save the routed design before any extraction, which drops the router's patches
save_stage 11_route_detail
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells [concat $tap_master $fillers] $build/11_route_detail.v

# Time on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/11_route_detail.spef
read_spef $build/11_route_detail.spef
puts [format "route_detail: setup WNS %.1f ps, TNS %.1f ps (ss); hold WNS %.1f ps, TNS %.1f ps (ff)" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/routed_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/routed_hold.txt

if {$markers > 0} {
    error "the router left $markers markers; see $reports/route_drc.rpt"
}
if {$antennas > 0} {
    error "$antennas nets break antenna rules; see $reports/antenna.rpt"
}
