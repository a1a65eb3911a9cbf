# Port slack under one set of constraints, and those constraints as handed off

set corner [string toupper $::env(CORNER)]
set sdc [file normalize $::env(SDC)]
set root [file normalize $::env(ROOT)]

# Read the routed design at one corner
foreach file $::env(LIBS) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design misima_sync
read_spef $::env(SPEF)

# The project's constraints resolve their port budgets against the built tree, as sign-off does
set ::clock_tree_built 1

# Note every port delay and clock with the line that sets it, when they are to be written out as numbers
set delays {}
set clocks {}
if {[info exists ::env(HANDOFF)]} {
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::noted_$command
        proc ::$command {args} [format {
            lappend ::delays [list %1$s [info frame -1] $args]
            uplevel 1 [list ::noted_%1$s {*}$args]
        } $command]
    }
    rename ::create_clock ::noted_create_clock
    proc ::create_clock {args} {
        set index [lsearch -exact $args -name]
        if {$index >= 0} {
            set name [lindex $args $index+1]
        } else {
            set name [get_full_name [lindex [lindex $args end] 0]]
        }
        lappend ::clocks [list $name [info frame -1]]
        uplevel 1 [list ::noted_create_clock {*}$args]
    }
}

# Read the constraints from the repository's root, as sign-off does
set here [pwd]
cd $root
source $sdc
cd $here
set_propagated_clock [all_clocks]
puts "handoff_sdc: read [file tail $sdc] at $corner"

# Write each port's worst setup and hold slack by edge
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set table [open $::env(TABLE) w]
puts $table "# port slack in ps at $corner under [file tail $sdc]: port, direction, setup rise and fall, hold rise and fall"
set count 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [get_property $port $property]
    }
    puts $table "$name [get_property $port direction] $values"
    incr count
}
close $table
puts "handoff_sdc: wrote the slack of $count ports in $::env(TABLE)"
if {![info exists ::env(HANDOFF)]} {
    exit
}

# Take the last word of a command as written, a bracketed or braced word whole
proc last_word {text} {
    set text [string trimright $text]
    set close [string index $text end]
    if {$close ni {"]" "\}"}} {
        return [lindex [regexp -all -inline {\S+} $text] end]
    }
    set open [expr {$close eq "]" ? "\[" : "\{"}]
    set depth 0
    for {set index [expr {[string length $text] - 1}]} {$index >= 0} {incr index -1} {
        set character [string index $text $index]
        if {$character eq $close} {
            incr depth
        } elseif {$character eq $open} {
            incr depth -1
            if {$depth == 0} {
                return [string range $text $index end]
            }
        }
    }
    error "unbalanced $close in: $text"
}

# Early and late arrival of a clock's rising edge at a register clock pin
proc rising_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} [string map {. \\.} $clock]]
    if {![regexp $pattern $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    return [list $early $late]
}

# Resolve each port delay into a plain number against the clock at the port
set lines {}
set references {}
foreach delay $delays {
    lassign $delay command frame arguments
    if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $sdc} {
        error "$command is called outside the top level of [file tail $sdc]: [dict get $frame cmd]"
    }
    set line [dict get $frame line]
    if {[dict exists $lines $line]} {
        error "[file tail $sdc]:$line sets more than one port delay"
    }
    set command_text [dict get $frame cmd]
    if {[string first "\n" $command_text] >= 0} {
        error "[file tail $sdc]:$line: a port delay must stand on one line"
    }

    set clock ""
    set pin ""
    set sides {}
    set flags {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock {set clock [lindex $arguments [incr index]]}
            -reference_pin {set pin [lindex $arguments [incr index]]}
            -max - -min {lappend sides [string range $word 1 end]}
            -rise - -fall - -add_delay {lappend flags $word}
            default {
                if {[string match -* $word]} {
                    error "[file tail $sdc]:$line: $word is not handled in the handed-off constraints"
                }
                lappend positional $word
            }
        }
    }
    if {$clock eq "" || [llength $positional] != 2} {
        error "[file tail $sdc]:$line: a clock, a delay and the ports are expected"
    }
    set budget [lindex $positional 0]
    set clock_name [get_name [get_clocks $clock]]
    if {![llength $sides]} {
        set sides {max min}
    }

    set early 0.0
    set late 0.0
    if {$pin ne ""} {
        set pin_name [get_full_name $pin]
        if {![dict exists $references $clock_name $pin_name]} {
            dict set references $clock_name $pin_name [rising_arrival $pin $clock_name]
        }
        lassign [dict get $references $clock_name $pin_name] early late
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set text {}
    foreach side $sides {
        set arrival [expr {$side eq "max" ? $late : $early}]
        set value [format %.3f [expr {$budget + $sign * $arrival}]]
        lappend text [join [concat $command -clock $clock_name $flags -$side $value [list [last_word $command_text]]]]
    }
    dict set lines $line [join $text \n]
}
if {![dict size $references]} {
    error "no port delay of [file tail $sdc] counts from a reference pin"
}

# Split a command as written into its words, a bracketed, braced or quoted word whole
proc command_words {text} {
    set words {}
    set word ""
    foreach piece [regexp -all -inline {\S+} $text] {
        set word [string trimleft "$word $piece"]
        if {[info complete $word]} {
            lappend words $word
            set word ""
        }
    }
    if {$word ne ""} {
        error "unbalanced command: $text"
    }
    return $words
}

# Write each clock's period as the timer has it into the line that creates the clock
set clock_lines {}
foreach clock $clocks {
    lassign $clock name frame
    if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $sdc} {
        error "create_clock is called outside the top level of [file tail $sdc]: [dict get $frame cmd]"
    }
    set line [dict get $frame line]
    set command_text [dict get $frame cmd]
    if {[dict exists $clock_lines $line] || [string first "\n" $command_text] >= 0} {
        error "[file tail $sdc]:$line: a clock must be created on one line of its own"
    }
    set words [command_words $command_text]
    set index [lsearch -exact $words -period]
    if {$index < 0 || $index + 1 >= [llength $words]} {
        error "[file tail $sdc]:$line: create_clock without -period"
    }
    set period [get_property [get_clocks $name] period]
    if {[string first . $period] >= 0} {
        set period [string trimright [string trimright $period 0] .]
    }
    dict set clock_lines $line [join [lreplace $words $index+1 $index+1 $period]]
    puts "handoff_sdc: clock $name has a period of $period"
}
if {![dict size $clock_lines]} {
    error "[file tail $sdc] creates no clock"
}

# Describe the reference arrivals where the project's constraints asked for them
set note {}
dict for {clock pins} $references {
    dict for {pin times} $pins {
        lassign [lmap time $times {format %.3f $time}] early late
        lappend note "# At $corner that is the arrival of $clock at $pin, the register nearest the mean,"
        lappend note "# $early ps early and $late ps late. Each input delay below adds it to the budget and each output"
        lappend note "# delay subtracts it, the early arrival for -min and the late one for -max, so $clock must be propagated."
    }
    lappend note "set_propagated_clock \[get_clocks $clock\]"
}

# Copy the constraints line by line, the budgets resolved and the sign-off helper left out
set handle [open $sdc]
set source_lines [split [read -nonewline $handle] \n]
close $handle
set title [string trim [lindex $source_lines 0]]
if {![string match "#*" $title]} {
    error "[file tail $sdc] does not begin with a title"
}
set relative [string map [list $root/ {}] $sdc]
set output [list "$title at $corner, as handed off" \
    "# Generated by scripts/handoff_sdc.tcl from $relative and the routed design at $corner. Do not edit."]
set dropped {}
set number 1
foreach text [lrange $source_lines 1 end] {
    incr number
    if {[dict exists $lines $number]} {
        lappend output [dict get $lines $number]
    } elseif {[dict exists $clock_lines $number]} {
        regexp {^\s*} $text indent
        lappend output $indent[dict get $clock_lines $number]
    } elseif {[regexp {^(\s*)set\s+(\w+)\s+\$(?:::)?env\((\w+)\)\s*$} $text -> indent variable name]} {
        lappend output $indent[list set $variable $::env($name)]
    } elseif {[regexp {^\s*source\s+(\S+)\s*$} $text -> file]} {
        # Leave out the helper, which lies outside the repository. A file of the project's own would have to be
        # handed off too, which is not handled.
        if {[string first $root/ [file normalize [file join $root $file]]] == 0} {
            error "[file tail $sdc]:$number sources $file, which the handed-off constraints cannot read"
        }
    } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\S+\]\s*$} $text -> variable]} {
        lappend dropped $variable
        lappend output {*}$note
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival} $text]} {
        error "[file tail $sdc]:$number: the clock arrival is asked for in a way that is not handled"
    } else {
        lappend output $text
    }
}
set result [join $output \n]
foreach variable $dropped {
    if {[regexp [format {\$\{?%s\M} $variable] $result]} {
        error "\$$variable is still used in the handed-off constraints"
    }
}
if {![llength $dropped]} {
    error "[file tail $sdc] asks for no reference arrival"
}

# Refuse any other read of the environment, which the receiving team's session will not have
set number 0
foreach text [split $result \n] {
    incr number
    if {![regexp {^\s*#} $text] && [regexp {\$\{?(?:::)?env\(|::env\M|\mglobal\s+env\M|\mgetenv\M} $text]} {
        error "line $number of the handed-off [file tail $sdc] still reads the environment: [string trim $text]"
    }
}

# Write the handed-off file
set handle [open $::env(HANDOFF) w]
puts $handle $result
close $handle
puts "handoff_sdc: wrote $::env(HANDOFF), [dict size $lines] port delays resolved"
