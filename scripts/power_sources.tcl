# Supply feed points at the ends of the M9 pins

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lines {}

# Put a point on each M9 pin, half its width inside each end that meets the north or south edge
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no $name pin"
    }
    set points 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set inset [expr {[$box getDX] / 2.0}]
            if {[$box yMin] <= [$die yMin]} {
                lappend lines [format "%s M9 %.3f %.3f" $name $x [expr {([$box yMin] + $inset) / $dbu}]]
                incr points
            }
            if {[$box yMax] >= [$die yMax]} {
                lappend lines [format "%s M9 %.3f %.3f" $name $x [expr {([$box yMax] - $inset) / $dbu}]]
                incr points
            }
        }
    }
    puts "power_sources: $name fed at $points points"
    if {$points == 0} {
        error "no M9 pin of $name reaches the north or south edge"
    }
}

set file [open $::env(SOURCES) w]
puts $file "# Written by scripts/power_sources.tcl from the placed design (make -C flow -f backend.mk power_sources)\n# net layer x_um y_um"
puts $file [join $lines \n]
close $file
puts "power_sources: wrote [llength $lines] points to $::env(SOURCES)"
