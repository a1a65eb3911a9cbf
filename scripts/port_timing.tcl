# Port timing of the routed design or of its timing model

set side $::env(SIDE)
set corner $::env(VIEW_CORNER)
set top misima_sync

# Read the cell libraries, the model first on its own side so that its units lead
if {$side eq "model"} {
    read_liberty $::env(LIBERTY)
}
foreach file $::env(LIBS) {
    read_liberty $file
}

# Read the port declarations of the netlist
set ports {}
set handle [open $::env(NETLIST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line] && [llength $ports]} {
        break
    }
}
close $handle
if {![llength $ports]} {
    error "no port declarations in $::env(NETLIST)"
}

if {$side eq "flat"} {
    # Link the routed netlist
    read_verilog $::env(NETLIST)
    link_design $top
} elseif {$side eq "model"} {
    # Put the model alone into a wrapper with the same ports
    file mkdir $::env(WORK)
    set wrapper $::env(WORK)/wrapper_$corner.v
    set handle [open $wrapper w]
    puts $handle "module ${top}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $handle "  $direction $range $name;"
    }
    puts $handle "  $top u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${top}_wrapper
    if {[llength [get_cells -quiet u_block]] != 1 || [get_property [get_cells u_block] ref_name] ne $top} {
        error "the wrapper did not link to the timing model"
    }
} else {
    error "SIDE must be flat or model, not $side"
}

# Time with the views' constraints, clocks propagated
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
    read_spef $::env(SPEF)

    # Stop on a loaded net that the parasitics miss; outputs left open have no wires to extract
    set listing $::env(TABLE).annotation
    report_parasitic_annotation -report_unannotated > $listing
    set handle [open $listing]
    set missing {}
    while {[gets $handle line] >= 0} {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend missing $name
        }
    }
    close $handle
    if {[llength $missing]} {
        error "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
    }
    puts "port_timing: every loaded net has parasitics"
}

# Port drivers of the functional constraints, which the views leave out
set drivers {}
set handle [open $::env(SDC_FUNC)]
while {[gets $handle line] >= 0} {
    if {[string match "set_driving_cell *" [string trim $line]]} {
        lappend drivers $line
    }
}
close $handle
if {![llength $drivers]} {
    error "no set_driving_cell in $::env(SDC_FUNC)"
}

# Write each port's worst slack by edge, first without drivers and then with them
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set table [open $::env(TABLE) w]
puts $table "# port timing, $side side, $corner corner, slack in ps by context, port, direction and check"
foreach context {bare driven} {
    if {$context eq "driven"} {
        foreach line $drivers {
            eval $line
        }
    }
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports} {
            continue
        }
        set values {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend values [get_property $port $property]
        }
        puts $table "$context $name $direction $values"
        incr count
    }
    puts "port_timing: $side $corner $context, $count ports"
}
close $table
puts "port_timing: wrote $::env(TABLE)"
