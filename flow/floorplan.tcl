# Floorplan

source $::env(FLOW)/load.tcl
open_stage synth
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# Measure the netlist as it will be after the scan swap
set twin_of [dict create {*}$scan_twins]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^([^_]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix] && [dict exists $twin_of $base]} {
        set master [[ord::get_db] findMaster [dict get $twin_of $base]$suffix]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Measure the starting utilization in the outline fixed at RTL freeze
set keepout_area [expr {$keepout_width * $keepout_height}]
set width $core_width
set height $core_height
set start_utilization [expr {($cell_area + $macro_area) / ($width * $height - $keepout_area)}]
puts [format "floorplan: cells %.1f um2 (scan flops), macros %.1f um2, %d macros" $cell_area $macro_area [llength $macros]]
puts [format "floorplan: core %.3f x %.3f um, %.1f um2 free of the keep-out, utilization %.2f%%" \
    $width $height [expr {$width * $height - $keepout_area}] [expr {100 * $start_utilization}]]
if {abs($start_utilization - $utilization) > $utilization_tolerance} {
    error [format "starting utilization %.2f%% is more than %.0f points from the frozen %.0f%%" \
        [expr {100 * $start_utilization}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Find the macros by master and path
proc macros_of {master} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return $found
}
proc place {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-18s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

dict for {master count} $macro_counts {
    if {[llength [macros_of $master]] != $count} {
        error "expected $count macros of $master, found [llength [macros_of $master]] of [llength $macros] macros"
    }
}

# Each macro on its site from the settings: lower-left corner in um and orientation
if {[dict size $macro_sites] != [llength $macros]} {
    error "the settings give [dict size $macro_sites] macro sites for [llength $macros] macros"
}
foreach inst $macros {
    set name [$inst getName]
    if {![dict exists $macro_sites $name]} {
        error "the settings give no site for macro $name"
    }
    lassign [dict get $macro_sites $name] x y orient
    place $inst $x $y $orient
}

# Macros along the edges, flush with them, or on the north edge within one M4 track (0.048 um) of it
proc edge_macros {edge} {
    set found {}
    set die [[ord::get_db_block] getDieArea]
    foreach inst $::macros {
        set box [$inst getBBox]
        if {($edge eq "north" && [$box yMax] > [$die yMax] - [um 0.048] && [$box yMax] <= [$die yMax]) || ($edge eq "south" && [$box yMin] == [$die yMin])
            || ($edge eq "west" && [$box xMin] == [$die xMin]) || ($edge eq "east" && [$box xMax] == [$die xMax])} {
            lappend found $inst
        }
    }
    return $found
}
proc um_of {value} { expr {$value / double($::dbu)} }
set north_macros [edge_macros north]
if {[llength $north_macros] == 0} {
    error "no macro is flush with the north edge"
}
set bank_east 0
set scratch_y $height
foreach inst $north_macros {
    set bank_east [expr {max($bank_east, [um_of [[$inst getBBox] xMax]])}]
    set scratch_y [expr {min($scratch_y, [um_of [[$inst getBBox] yMin]])}]
}
if {$bank_east > $width - $keepout_width + 1e-6} {
    error [format "the north macros end at %.2f um, past the keep-out at %.2f um" $bank_east [expr {$width - $keepout_width}]]
}

# Free span of the west edge between the macros on it, less their halos
set west_macros {}
foreach inst [edge_macros west] {
    lappend west_macros [list [um_of [[$inst getBBox] yMin]] [um_of [[$inst getBBox] yMax]]]
}
set west_spans {}
set edge_from ""
foreach span [lsort -real -index 0 $west_macros] {
    lassign $span bottom top
    lappend west_spans [list [expr {$edge_from eq "" ? 0.0 : $edge_from + $macro_halo}] [expr {$bottom - $macro_halo}]]
    set edge_from $top
}
lappend west_spans [list [expr {$edge_from eq "" ? 0.0 : $edge_from + $macro_halo}] $height]
set west_span [lindex [lsort -command {apply {{a b} {
    set wide_a [expr {[lindex $a 1] - [lindex $a 0]}]
    set wide_b [expr {[lindex $b 1] - [lindex $b 0]}]
    expr {$wide_a < $wide_b ? 1 : ($wide_a > $wide_b ? -1 : 0)}
}}} $west_spans] 0]

# Block the keep-out for cells and for M1 to M7
set keepout_x [expr {$width - $keepout_width}]
set keepout_y [expr {$height - $keepout_height}]
create_blockage -region [list $keepout_x $keepout_y $width $height]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [um $keepout_x] [um $keepout_y] [um $width] [um $height]
}

# Block the sliver between the east bank and the keep-out, where the settings ask for it
if {$bank_east < $keepout_x && $block_sliver} {
    create_blockage -region [list $bank_east $scratch_y $keepout_x $height]
}

# Trim rows out of the keep-out and the sliver, so that no rail runs there
proc trim_rows {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [um $y1] || [$box yMax] <= [um $y0] || [$box xMax] <= [um $x0] || [$box xMin] >= [um $x1]} {
            continue
        }
        set site [$row getSite]
        set name [$row getName]
        set orient [$row getOrient]
        set step [$site getWidth]
        set xmin [$box xMin]
        set xmax [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {([um $x0] - $xmin) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $xmin $y $orient HORIZONTAL $west_sites $step
        }
        set east_start [expr {$xmin + int(ceil(([um $x1] - $xmin) / double($step))) * $step}]
        set east_sites [expr {($xmax - $east_start) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
        }
    }
}
trim_rows $keepout_x $keepout_y $width $height
if {$bank_east < $keepout_x && $block_sliver} {
    trim_rows $bank_east $scratch_y $keepout_x $height
}

# Cut rows round the macros, drop short ones, and tap the rest
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Place pins along one edge in bus order, clear of the M5 straps on the south edge
proc strap_clear {x} {
    lassign [lrange $::straps 0 4] layer strap_width spacing pitch offset
    set position [expr {fmod($x - $offset, $pitch)}]
    if {$position < 0} {
        set position [expr {$position + $pitch}]
    }
    foreach start [list 0.0 [expr {$strap_width + $spacing}] $pitch] {
        if {abs($position - ($start + $strap_width / 2)) < $strap_width / 2 + 0.1} {
            return 0
        }
    }
    return 1
}
proc place_edge_pins {names side from to pitch} {
    set layer [dict get $::pin_layers $side]
    set track 0.048
    set span [expr {($to - $from)}]
    set needed [expr {([llength $names] - 1) * $pitch}]
    if {$needed > $span} {
        error [format "%d pins on the %s edge need %.2f um, only %.2f um are free" [llength $names] $side $needed $span]
    }
    set position [expr {$from + ($span - $needed) / 2}]
    foreach name $names {
        set along [expr {0.012 + round(($position - 0.012) / $track) * $track}]
        if {$side eq "south"} {
            while {![strap_clear $along]} {
                set along [expr {$along + $track}]
            }
            place_pin -pin_name $name -layer $layer -location [list $along 0] -pin_size {0.024 0.3} -force_to_die_boundary
        } elseif {$side eq "west"} {
            place_pin -pin_name $name -layer $layer -location [list 0 $along] -pin_size {0.3 0.024} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $::width $along] -pin_size {0.3 0.024} -force_to_die_boundary
        }
        set position [expr {$position + $pitch}]
    }
}
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# West stream in the widest free span of the west edge
place_edge_pins [concat in_valid in_first in_ready [bus in_data 64]] west {*}$west_span $west_pin_pitch

# East report stream below the keep-out
place_edge_pins [concat rpt_valid rpt_trigger rpt_ready [bus rpt_data 64]] east $macro_halo [expr {$keepout_y - $macro_halo}] $east_pin_pitch

# South test and clock pins, about the middle of the edge unless the settings place them
set middle [expr {$width / 2}]
if {![info exists clock_pin_x]} {
    set clock_pin_x $middle
    set scan_in_east [expr {$middle - 8}]
    set scan_out_west [expr {$middle + 8}]
}
place_edge_pins {clk rst_n} south [expr {$clock_pin_x - 1}] [expr {$clock_pin_x + 1}] $south_pin_pitch
place_edge_pins scan_en south [expr {$clock_pin_x - 4}] [expr {$clock_pin_x - 4}] $south_pin_pitch
set scan_span [expr {7 * $south_pin_pitch}]
foreach {group west east} [list scan_in [expr {$scan_in_east - $scan_span}] $scan_in_east \
        scan_out $scan_out_west [expr {$scan_out_west + $scan_span}] clk [expr {$clock_pin_x - 4}] [expr {$clock_pin_x + 1}]] {
    foreach inst [edge_macros south] {
        if {[um_of [[$inst getBBox] xMin]] - $macro_halo < $east && [um_of [[$inst getBBox] xMax]] + $macro_halo > $west} {
            error "$group pins would lie over [$inst getName]"
        }
    }
}
place_edge_pins [bus scan_in 8] south [expr {$scan_in_east - $scan_span}] $scan_in_east $south_pin_pitch
place_edge_pins [bus scan_out 8] south $scan_out_west [expr {$scan_out_west + $scan_span}] $south_pin_pitch

# Check the macros: legal places and orientations, no overlap
set core [$block getCoreArea]
set faults 0
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni $macro_orients} {
        puts "illegal macro: $name is [$inst getOrient], not one of $macro_orients"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "illegal macro: $name lies outside the core"
        incr faults
    }
    if {[$box xMax] > [um $keepout_x] && [$box yMax] > [um $keepout_y]} {
        puts "illegal macro: $name reaches into the keep-out"
        incr faults
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            puts "illegal macro: $name overlaps [$other getName]"
            incr faults
        }
    }
}
if {$faults > 0} {
    error "$faults macro faults"
}

save_stage 2_floorplan
