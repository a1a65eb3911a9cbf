# Detailed routing with room made at leftover markers

# Count the router's markers in its report
proc router_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Find the cells at the router's markers: those it names, and those whose pins on its nets lie within a micron
proc marker_cells {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set cells [dict create]
    foreach marker [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $marker -> x0 y0 x1 y1]} {
            continue
        }
        foreach {source kind name} [regexp -all -inline {(inst|net):(\S+)} $marker] {
            set name [string map {\\ {}} $name]
            if {$kind eq "inst"} {
                set inst [$block findInst $name]
                if {$inst ne "NULL"} {
                    dict set cells $name $inst
                }
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set box [$iterm getBBox]
                if {[$box xMax] >= ($x0 - 1) * $dbu && [$box xMin] <= ($x1 + 1) * $dbu
                    && [$box yMax] >= ($y0 - 1) * $dbu && [$box yMin] <= ($y1 + 1) * $dbu} {
                    dict set cells [[$iterm getInst] getName] [$iterm getInst]
                }
            }
        }
    }
    dict values $cells
}

# Note each cell's master, place and orientation
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Take the wires off every signal net on a cell that is new, moved or resized since a noted state
proc unroute_changed {before} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $nets]
}

# Route in detail; where markers stay, pad the cells at them, legalize, and route their nets again
proc route_until_clean {report rounds} {
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set markers [router_markers $report]
    for {set round 1} {$markers > 0 && $round <= $rounds} {incr round} {
        set cells [lmap inst [marker_cells $report] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
        set before [cell_state]
        if {[llength $cells]} {
            set instances [get_cells [lmap inst $cells { string map {[ \\[ ] \\]} [$inst getName] }]]
            set_placement_padding -instances $instances -left [expr {$round + 1}] -right [expr {$round + 1}]
            detailed_placement
            set_placement_padding -instances $instances -left 0 -right 0
        }
        set nets [unroute_changed $before]
        puts "route: $markers markers left, round $round pads [llength $cells] cells and routes $nets nets again"
        detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
        set markers [router_markers $report]
    }
    return $markers
}
