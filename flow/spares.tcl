# Spare cells

source $::env(FLOW)/load.tcl
open_stage 6_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

lassign $spare_pitch pitch_x pitch_y
lassign $spare_origin origin_x origin_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
set origin_x [expr {round($origin_x * $dbu)}]
set origin_y [expr {round($origin_y * $dbu)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] - $origin_x) / $pitch_x + 1}]
set rows_up [expr {([$die yMax] - $origin_y) / $pitch_y + 1}]

# Find the masters of a cluster, widest first
set masters {}
foreach {name count} $spare_cluster {
    set master [$db findMaster ${name}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
        error "no master for spare $name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend masters [list $master [string tolower [regsub {x[0-9p]+$} $name {}]]_$index]
    }
}
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$spare_vt]
for {set index 0} {$index < $spare_ties} {incr index} {
    lappend masters [list $tie_master tielo_$index]
}
set masters [lsort -command {apply {{a b} {
    expr {[[lindex $b 0] getWidth] - [[lindex $a 0] getWidth]}
}}} $masters]

# Deal the cells into rows of about equal width
set lanes [lrepeat $spare_rows {}]
set widths [lrepeat $spare_rows 0]
foreach entry $masters {
    set lane 0
    for {set index 1} {$index < $spare_rows} {incr index} {
        if {[lindex $widths $index] < [lindex $widths $lane]} {
            set lane $index
        }
    }
    lset lanes $lane [concat [lindex $lanes $lane] [list $entry]]
    lset widths $lane [expr {[lindex $widths $lane] + [[lindex $entry 0] getWidth]}]
}

# Index the rows by their bottom edge
set row_height 0
set site_width 0
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
}
set row_bottoms [lsort -integer [dict keys $row_spans]]

# Collect what a spare may not overlap: fixed cells and hard blockages
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Lay out a cluster with its middle at a point, or return nothing where a cell leaves the rows or hits an obstacle
proc cluster_places {x y} {
    set bottom [expr {$y - $::spare_rows * $::row_height / 2}]
    set bottom [expr {int(round(double($bottom) / $::row_height)) * $::row_height}]
    set places {}
    for {set lane 0} {$lane < $::spare_rows} {incr lane} {
        set row_y [expr {$bottom + $lane * $::row_height}]
        if {![dict exists $::row_spans $row_y]} {
            return {}
        }
        set width [lindex $::widths $lane]
        set left [expr {($x - $width / 2) / $::site_width * $::site_width}]
        foreach entry [lindex $::lanes $lane] {
            lassign $entry master label
            set box [list $left $row_y [expr {$left + [$master getWidth]}] [expr {$row_y + $::row_height}]]
            set orient ""
            foreach span [dict get $::row_spans $row_y] {
                lassign $span span_left span_right span_orient
                if {[lindex $box 0] >= $span_left && [lindex $box 2] <= $span_right} {
                    set orient $span_orient
                }
            }
            if {$orient eq ""} {
                return {}
            }
            foreach obstacle $::obstacles {
                if {[overlaps $box $obstacle]} {
                    return {}
                }
            }
            lappend places [list $master $label $left $row_y $orient]
            set left [lindex $box 2]
        }
    }
    return $places
}

# Search outward from the grid point in steps of four sites and one row
proc find_places {x y} {
    set step_x [expr {4 * $::site_width}]
    set reach [expr {round($::spare_search * $::dbu)}]
    set offsets {}
    for {set dx [expr {-$reach / $step_x * $step_x}]} {$dx <= $reach} {incr dx $step_x} {
        for {set dy [expr {-$reach / $::row_height * $::row_height}]} {$dy <= $reach} {incr dy $::row_height} {
            lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
        }
    }
    foreach offset [lsort -integer -index 0 $offsets] {
        lassign $offset reach dx dy
        set places [cluster_places [expr {$x + $dx}] [expr {$y + $dy}]]
        if {[llength $places]} {
            return [list $dx $dy $places]
        }
    }
    return {}
}

# Count the registers of the operand network and the multiplier in each grid square
set dense [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $spare_dense_units {
        if {[string match $pattern $name]} {
            lassign [$inst getLocation] x y
            set column [expr {int(floor(double($x - $origin_x) / $pitch_x))}]
            set row [expr {int(floor(double($y - $origin_y) / $pitch_y))}]
            dict incr dense "$column $row"
            break
        }
    }
}

# List the cluster points: every grid point, and the middle of each dense square
set points {}
for {set row 0} {$row < $rows_up} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {2 * $column}] [expr {2 * $row}] base]
    }
}
dict for {square count} $dense {
    lassign $square column row
    if {$count >= $spare_dense_registers && $column >= 0 && $row >= 0 && $column < $columns - 1 && $row < $rows_up - 1} {
        lappend points [list [expr {2 * $column + 1}] [expr {2 * $row + 1}] dense]
    }
}

# Place, tie and fix each cluster
set clock_net [[$block findBTerm clk] getNet]
set report [open $reports/spares.txt w]
puts $report "# Spare clusters of $design, generated by the spare stage (flow/spares.tcl). Places are in um: the grid point,"
puts $report "# and the point that the cluster was laid out around, or '-' where no rows were within reach."
puts $report [format "%-12s %-5s %9s %9s %9s %9s %5s" cluster kind grid_x grid_y place_x place_y cells]
set placed 0
set skipped 0
set cells 0
foreach point [lsort -index 1 -integer [lsort -index 0 -integer $points]] {
    lassign $point half_x half_y kind
    set x [expr {$origin_x + $half_x * $pitch_x / 2}]
    set y [expr {$origin_y + $half_y * $pitch_y / 2}]
    set cluster [format "spare_x%02dy%02d" $half_x $half_y]
    set found [find_places $x $y]
    if {![llength $found]} {
        puts $report [format "%-12s %-5s %9.3f %9.3f %9s %9s %5d" $cluster $kind [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] - - 0]
        incr skipped
        continue
    }
    lassign $found dx dy places

    # Create the cells in their places
    set ties {}
    set inputs {}
    foreach place $places {
        lassign $place master label left bottom orient
        set inst [odb::dbInst_create $block $master ${cluster}_$label]
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        lappend obstacles [list $left $bottom [expr {$left + [$master getWidth]}] [expr {$bottom + $row_height}]]
        if {[string match tielo_* $label]} {
            set net [odb::dbNet_create $block ${cluster}_low_[string range $label end end]]
            [$inst findITerm L] connect $net
            lappend ties $net
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$master isSequential] && ![string match ICG* [$master getName]] && [$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                lappend inputs $iterm
            }
        }
        incr cells
    }

    # Tie the inputs, shared evenly over the cluster's tie cells
    set index 0
    foreach iterm $inputs {
        $iterm connect [lindex $ties [expr {$index % [llength $ties]}]]
        incr index
    }

    # Keep every later stage off the cells; the flop stays free for the tree builder, which stops on it otherwise
    foreach net $ties {
        $net setDoNotTouch 1
    }
    foreach place $places {
        set inst [$block findInst ${cluster}_[lindex $place 1]]
        if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    puts $report [format "%-12s %-5s %9.3f %9.3f %9.3f %9.3f %5d" $cluster $kind [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [expr {double($x + $dx) / $dbu}] [expr {double($y + $dy) / $dbu}] [llength $places]]
    incr placed
}
close $report
puts "spares: $placed clusters of [llength $masters] cells placed, $skipped grid points without room, $cells cells"

# Connect the supplies; they are checked once the other cells are legal
global_connect
save_stage 6_spares
