# Floorplan and scan check

# Read the settings of the grade under check, release 1.1's unless SETTINGS names a grade's own
if {[info exists ::env(SETTINGS)]} {
    source $::env(SETTINGS)
} else {
    source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
}

# Take the starting utilization and its band from the grade's plan, 54% within 1.5 points at 900 MHz
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 0.54}]
set band [expr {[info exists ::env(UTILIZATION_BAND)] ? $::env(UTILIZATION_BAND) : 0.015}]

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} {
    puts "ok   $message"
}
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        fail $message
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}

# Flow settings against the targets
check {abs($utilization - $target) < 1e-6} [format "starting utilization is set to %.1f%%" [expr {100 * $target}]]
check {abs($aspect_ratio - 1.5) < 1e-6} "aspect ratio is set to 1.5"
check {abs($core_width / $core_height - 1.5) < 1e-3} "frozen outline is 1.5 times as wide as tall"
check {$keepout_width == 40.0 && $keepout_height == 30.0} "keep-out is set to 40 x 30 um"
check {$scan_chains == 8} "eight scan chains are set"
proc layer_number {name} {
    regexp {^M(\d)$} $name -> number
    return $number
}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    check {[layer_number $low] >= 1 && [layer_number $high] <= 7} "$kind routing stays on M1 to M7 ($range)"
}

# Area of a cell, with flops counted as their scan twins
set twin_of [dict create {*}$scan_twins]
proc cell_area {master} {
    if {[regexp {^([^_]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix] && [dict exists $::twin_of $base]} {
        set master [[ord::get_db] findMaster [dict get $::twin_of $base]$suffix]
    }
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Starting utilization of the floorplan, before any buffer was added
read_def $::env(START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
        set area [expr {$area + [cell_area [$inst getMaster]]}]
    }
}
set start [expr {$area / ($width * $height - $keepout_width * $keepout_height)}]
check {abs($start - $target) < $band} [format "starting utilization %.1f%% is within %.1f points of %.1f%%" \
    [expr {100 * $start}] [expr {100 * $band}] [expr {100 * $target}]]

# The placed design
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
puts [format "die %.3f x %.3f um" $width $height]
check {abs($width / $height - 1.5) < 0.01} [format "outline ratio %.3f is 1.5" [expr {$width / $height}]]

proc um {value} { expr {round($value * $::dbu)} }
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < [um $x1] && [$box xMax] > [um $x0] && [$box yMin] < [um $y1] && [$box yMax] > [um $y0]}
}
proc covers {box x0 y0 x1 y1} {
    expr {[$box xMin] <= [um $x0] && [$box xMax] >= [um $x1] && [$box yMin] <= [um $y0] && [$box yMax] >= [um $y1]}
}

# Every cell placed
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
check {$unplaced == 0} "every instance is placed ($unplaced not)"

# Keep-out: no cell, no row, blocked for cells and for M1 to M7
set keepout [list [expr {$width - $keepout_width}] [expr {$height - $keepout_height}] $width $height]
set inside 0
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
        incr inside
    }
}
check {$inside == 0} "no instance in the keep-out ($inside found)"
set rows 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} {
        incr rows
    }
}
check {$rows == 0} "no row in the keep-out ($rows found)"
set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$keepout]} {
        set blocked 1
    }
}
check {$blocked} "a placement blockage covers the keep-out"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set blocked 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer && [covers [$obstruction getBBox] {*}$keepout]} {
            set blocked 1
        }
    }
    check {$blocked} "$layer is blocked over the keep-out"
}
set wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set layers [list [[$shape getBlockVia] getBottomLayer] [[$shape getBlockVia] getTopLayer]]
            } else {
                set layers [list [$shape getTechLayer]]
            }
            foreach layer $layers {
                if {[layer_number [$layer getName]] <= 7 && [overlaps $shape {*}$keepout]} {
                    incr wires
                }
            }
        }
    }
}
check {$wires == 0} "no supply wire on M1 to M7 in the keep-out ($wires found)"

# Rows: none shorter than the tap rule allows
set short 0
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < [um $row_min_width]} {
        incr short
    }
}
check {$short == 0} "no row is shorter than $row_min_width um ($short found)"

# Macros in their places: orientation, edges, channels
proc macros_of {master {pattern *}} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
proc x0 {inst} { expr {[[$inst getBBox] xMin] / double($::dbu)} }
proc x1 {inst} { expr {[[$inst getBBox] xMax] / double($::dbu)} }
proc y0 {inst} { expr {[[$inst getBBox] yMin] / double($::dbu)} }
proc y1 {inst} { expr {[[$inst getBBox] yMax] / double($::dbu)} }
proc near {a b} { expr {abs($a - $b) < 0.01} }

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        check {[$inst getOrient] in $macro_orients} \
            "[$inst getName] is [$inst getOrient], [join $macro_orients { or }] keeps its pin edge upright"
        check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] is fixed"
    }
}
set planned 0
dict for {master count} $macro_counts {
    incr planned $count
}
set count_words {4 four 6 six}
check {[llength $macros] == $planned} "[dict get $count_words $planned] macros ([llength $macros])"

if {$scratch_plan eq "halves"} {
    # Four half-bank macros, each bank's halves facing a channel, and the program pair in the south-west corner
    set scratch [macros_of fakeram7_128x64]
    check {[llength $scratch] == 4} "four scratchpad macros"
    set banks {}
    foreach inst $scratch {
        set name [$inst getName]
        if {![regexp {bank[_]?(\d)} $name -> bank] || ![regexp {(low|high)} $name -> half]} {
            fail "cannot tell bank and half of $name"
            continue
        }
        dict set banks $bank $half $inst
        check {[near [y1 $inst] $height]} "$name is flush with the north edge"
        check {[x1 $inst] <= [lindex $keepout 0] + 0.001} "$name lies west of the keep-out"
        set wanted [expr {$half eq "low" ? "MY" : "R0"}]
        check {[$inst getOrient] eq $wanted} "$name ($half half) is $wanted"
    }
    set bank_east 0
    dict for {bank halves} $banks {
        if {![dict exists $halves low] || ![dict exists $halves high]} {
            fail "bank $bank lacks a half"
            continue
        }
        set low [dict get $halves low]
        set high [dict get $halves high]
        set channel [expr {[x0 $high] - [x1 $low]}]
        check {$channel >= [lindex $channel_band 0] && $channel <= [lindex $channel_band 1]} \
            [format "bank %s halves face a %.2f um channel" $bank $channel]
        set bank_east [expr {max($bank_east, [x1 $high])}]
    }
    check {[dict exists $banks 0 low] && [near [x0 [dict get $banks 0 low]] 0]} "bank 0 is flush with the west edge"

    set program_low [lindex [macros_of fakeram_256x64 u_fetch.*] 0]
    set program_high [lindex [macros_of fakeram7_256x32 u_fetch.*] 0]
    check {[$program_low getOrient] eq "MY" && [near [x0 $program_low] 0] && [near [y0 $program_low] 0]} \
        "program memory bits 63:0 is MY in the south-west corner"
    set channel [expr {[x0 $program_high] - [x1 $program_low]}]
    check {[$program_high getOrient] eq "R0" && [near [y0 $program_high] 0] && $channel >= [lindex $channel_band 0]
        && $channel <= [lindex $channel_band 1]} \
        [format "program memory bits 95:64 is R0 and faces a %.2f um channel" $channel]
} else {
    # Two whole-bank macros facing one channel in the north-west corner, flipped about x, and the program pair on
    # the south edge east of them
    set scratch {}
    foreach inst $macros {
        if {[string match u_scratchpad.* [$inst getName]]} {
            lappend scratch $inst
        }
    }
    check {[llength $scratch] == 2} "two scratchpad macros ([llength $scratch])"
    set banks {}
    foreach inst $scratch {
        set name [$inst getName]
        if {![regexp {bank(\d)} $name -> bank]} {
            fail "cannot tell the bank of $name"
            continue
        }
        dict set banks $bank $inst
        check {[y1 $inst] <= $height + 0.001 && [y1 $inst] > $height - 0.048} \
            "$name lies within one M4 track of the north edge"
        check {[x1 $inst] <= [lindex $keepout 0] + 0.001} "$name lies west of the keep-out"
        set wanted [lindex [expr {[info exists scratch_orients] ? $scratch_orients : {R180 MX}}] $bank]
        check {[$inst getOrient] eq $wanted} "$name (bank $bank) is $wanted, its pins facing the channel"
    }
    set bank_east 0
    if {[dict exists $banks 0] && [dict exists $banks 1]} {
        set channel [expr {[x0 [dict get $banks 1]] - [x1 [dict get $banks 0]]}]
        check {$channel >= [lindex $channel_band 0] && $channel <= [lindex $channel_band 1]} \
            [format "the two banks face a %.2f um channel" $channel]
        check {[near [x0 [dict get $banks 0]] 0]} "bank 0 is flush with the west edge"
        set bank_east [x1 [dict get $banks 1]]
    } else {
        fail "a bank has no macro"
    }

    set program_low [lindex [macros_of fakeram_256x64 u_fetch.*] 0]
    set program_high [lindex [macros_of fakeram7_256x32 u_fetch.*] 0]
    if {$program_low eq "" || $program_high eq ""} {
        fail "a program macro is missing"
    } else {
        set channel [expr {[x0 $program_high] - [x1 $program_low]}]
        check {[$program_low getOrient] eq "MY" && [near [y0 $program_low] 0]
            && [x0 $program_low] >= $bank_east + 2 * $macro_halo - 0.001} \
            [format "program memory bits 63:0 is MY on the south edge, %.2f um east of the scratchpad" \
                [expr {[x0 $program_low] - $bank_east}]]
        check {[$program_high getOrient] eq "R0" && [near [y0 $program_high] 0] && $channel >= [lindex $channel_band 0]
            && $channel <= [lindex $channel_band 1]} \
            [format "program memory bits 95:64 is R0 and faces a %.2f um channel" $channel]
    }
}

# Every macro on the site that the settings plan for it
set off_site 0
foreach inst $macros {
    set name [$inst getName]
    if {![dict exists $macro_sites $name]} {
        puts "  $name has no planned site"
        incr off_site
        continue
    }
    lassign [dict get $macro_sites $name] x y orient
    if {![near [x0 $inst] $x] || ![near [y0 $inst] $y] || [$inst getOrient] ne $orient} {
        puts [format "  %s is %s at %.3f %.3f, planned %s at %.3f %.3f" $name [$inst getOrient] [x0 $inst] [y0 $inst] \
            $orient $x $y]
        incr off_site
    }
}
check {$off_site == 0 && [dict size $macro_sites] == [llength $macros]} \
    "[llength $macros] macros on their planned sites ($off_site off)"

foreach inst $macros {
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] [x0 $inst] [y0 $inst] [x1 $inst] [y1 $inst]]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}

# The sliver between the east bank and the keep-out, where the settings block it
if {$block_sliver && [dict exists $banks 0 low]} {
    set sliver [list $bank_east [y0 [dict get $banks 0 low]] [lindex $keepout 0] $height]
    set blocked 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$sliver]} {
            set blocked 1
        }
    }
    check {[lindex $sliver 2] - [lindex $sliver 0] < 0.01 || $blocked} "the sliver beside the keep-out is blocked for cells"
}

# Pins on their sides and layers, in bus order
proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
            return [list [[$box getTechLayer] getName] $x $y]
        }
    }
    return {}
}
proc side_of {x y} {
    if {$x < 0.5} { return west }
    if {$x > $::width - 0.5} { return east }
    if {$y < 0.5} { return south }
    if {$y > $::height - 0.5} { return north }
    return inside
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set clock_x [expr {[info exists clock_pin_x] ? $clock_pin_x : $width / 2}]
set misplaced 0
foreach name $ports {
    set place [pin_place $name]
    if {$place eq ""} {
        fail "$name has no pin"
        continue
    }
    lassign $place layer x y
    switch -glob -- $name {
        in_* { set wanted {west M4} }
        rpt_* { set wanted {east M4} }
        default { set wanted {south M5} }
    }
    if {[list [side_of $x $y] $layer] ne $wanted} {
        puts "  $name is on the [side_of $x $y] edge on $layer"
        incr misplaced
    }
    if {[string match scan_in* $name] && $x >= $width / 2} {
        puts "  $name is not in the west half"
        incr misplaced
    }
    if {[string match scan_out* $name] && $x <= $width / 2} {
        puts "  $name is not in the east half"
        incr misplaced
    }
    if {$name in {clk rst_n} && abs($x - $clock_x) > 0.05 * $width} {
        puts [format "  %s is not within 5%% of the width of %.2f um on the south edge" $name $clock_x]
        incr misplaced
    }
}
check {$misplaced == 0} "[llength $ports] pins on their sides and layers ($misplaced misplaced)"

# No west or east pin beside a macro on its edge, within the macro's halo
set blocked_pins 0
foreach name $ports {
    set place [pin_place $name]
    if {$place eq ""} {
        continue
    }
    lassign $place layer x y
    set side [side_of $x $y]
    if {$side ni {west east}} {
        continue
    }
    foreach inst $macros {
        set on_edge [expr {$side eq "west" ? [near [x0 $inst] 0] : [near [x1 $inst] $width]}]
        if {$on_edge && $y > [y0 $inst] - $macro_halo && $y < [y1 $inst] + $macro_halo} {
            puts "  $name lies beside [$inst getName] on the $side edge"
            incr blocked_pins
        }
    }
}
check {$blocked_pins == 0} "no west or east pin lies beside a macro on its edge ($blocked_pins do)"
foreach {bus along} {in_data 2 rpt_data 2 scan_in 1 scan_out 1} {
    set positions {}
    for {set bit 0} {[pin_place "$bus\[$bit\]"] ne ""} {incr bit} {
        lappend positions [lindex [pin_place "$bus\[$bit\]"] $along]
    }
    check {[llength $positions] > 0 && $positions eq [lsort -real -increasing $positions]} "$bus pins are in bus order"
}

# Scan chains, traced through buffers from scan_in to scan_out
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
proc next_scan_input {net depth} {
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {$depth < 8 && [regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [next_scan_input [$output getNet] [expr {$depth + 1}]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}
proc reaches_port {net name depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    if {$depth >= 8} {
        return 0
    }
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr flops
        }
    }
}
set lengths {}
set visited [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while {[set input [next_scan_input $net 0]] ne ""} {
        set inst [$input getInst]
        if {[dict exists $visited [$inst getName]]} {
            fail "chain $chain runs into [$inst getName] a second time"
            break
        }
        dict set visited [$inst getName] $chain
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    lappend lengths $length
    check {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]" 0]} "chain $chain runs from scan_in\[$chain\] through $length flops to scan_out\[$chain\]"
}
if {[llength $lengths] == $scan_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check {$spread <= 1} "chain lengths differ by at most one ($lengths)"
}
set spares_on_chains [llength [lsearch -all -glob [dict keys $visited] spare_*]]
if {![info exists ::env(TAKEN_SPARES)] || $::env(TAKEN_SPARES) eq ""} {
    check {[dict size $visited] == $flops && $spares_on_chains == 0} \
        "every one of $flops scan flops is in a chain ([dict size $visited]), and none of $spare_flops spare flops ($spares_on_chains)"
} else {
    # Read the taken spares, a file of one name a line or names separated by commas
    set taken_list $::env(TAKEN_SPARES)
    if {[file isfile $taken_list]} {
        set handle [open $taken_list]
        set taken_list [regsub -all -line {#.*$} [read $handle] {}]
        close $handle
    }
    set taken_flops {}
    foreach name [split [string map {, " "} $taken_list]] {
        if {$name eq ""} {
            continue
        }
        set inst [$block findInst $name]
        if {![string match spare_* $name] || $inst eq "NULL"} {
            fail "taken cell $name is not a spare of the design"
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend taken_flops $name
        }
    }

    # Count the flops on the chains by kind
    set scan_on_chains [expr {[dict size $visited] - $spares_on_chains}]
    set taken_on_chains 0
    foreach name $taken_flops {
        if {[dict exists $visited $name]} {
            incr taken_on_chains
            pass "taken spare flop $name is in chain [dict get $visited $name]"
        }
    }
    set untaken_on_chains [expr {$spares_on_chains - $taken_on_chains}]
    set untaken_flops [expr {$spare_flops - [llength $taken_flops]}]
    check {$scan_on_chains == $flops && $untaken_on_chains == 0} \
        "every one of $flops scan flops is in a chain ($scan_on_chains), and none of $untaken_flops untaken spare flops ($untaken_on_chains)"
    check {$taken_on_chains == [llength $taken_flops]} \
        "every one of [llength $taken_flops] taken spare flops is in a chain ($taken_on_chains)"
}

if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
