# Hold repair

set corners {ss ff}
source $::env(FLOW)/load.tcl
open_stage 8_cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_values
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_buffer_area [expr {[$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]
set buffers_per_pin 5
set strip_width 6.0

# Free row area in a box, in square microns
proc free_area {x0 y0 x1 y1} {
    set rows 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx > 0 && $dy > 0} {
            set rows [expr {$rows + double($dx) * $dy}]
        }
    }
    set used 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx > 0 && $dy > 0} {
            set used [expr {$used + double($dx) * $dy}]
        }
    }
    expr {($rows - $used) / ($::dbu * $::dbu)}
}

# Measure the room beside each SRAM's pin edge against what its missing inputs need
proc sram_room {label} {
    set block [ord::get_db_block]
    set total 0
    set strip [expr {round($::strip_width * $::dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pin_x 0
        set inputs 0
        set missing 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            incr inputs
            set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slack_min] < 0} {
                incr missing
            }
        }
        set west [expr {$pin_x / max($inputs, 1) < ([$box xMin] + [$box xMax]) / 2}]
        if {$west} {
            set room [free_area [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            set room [free_area [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
        }
        set need [expr {$missing * $::buffers_per_pin * $::hold_buffer_area}]
        puts [format "hold: %s %-28s %3d of %3d inputs miss hold, %6.1f um2 free beside the pins, %6.1f um2 for %d buffers each%s" \
            $label [$inst getName] $missing $inputs $room $need $::buffers_per_pin [expr {$need > $room ? ", short of room" : ""}]]
        incr total $missing
    }
    return $total
}

# Report the hold misses at the fast corner before repair
set cells_before [llength [$block getInsts]]
puts [format "hold: before repair, hold WNS %.1f ps, TNS %.1f ps (ff); setup WNS %.1f ps (ss)" \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff] [worst_slack -max -corner ss]]
sram_room before

# Repair hold at both corners with a margin for routing and extraction
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constrained

# Report the result and the room left beside the SRAMs
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts [format "hold: after repair, %d cells added, hold WNS %.1f ps, TNS %.1f ps (ff); setup WNS %.1f ps, TNS %.1f ps (ss)" \
    $added [worst_slack -min -corner ff] [total_negative_slack -min -corner ff] \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
set sram_misses [sram_room after]

save_stage 9_hold

if {$sram_misses > 0} {
    error "$sram_misses SRAM inputs still miss hold"
}
