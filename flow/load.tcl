# Set-up shared by the layout stages

source $::env(FLOW)/settings.tcl
set_thread_count $::env(THREADS)
set stage_start [clock milliseconds]
set design misima_sync
set build $::env(BUILD)

# Read timing libraries by corner
if {![info exists corners]} {
    set corners ss
}
define_corners {*}$corners
foreach corner $corners {
    set files $::env(LIBS_[string toupper $corner])
    foreach file [concat $files $::env(LIBS_MACRO)] {
        read_liberty -corner $corner $file
    }
}

# Read a stage checkpoint, or the kit's views for the first stage
proc open_stage {name} {
    if {$name eq "synth"} {
        foreach lef $::env(LEFS) {
            read_lef $lef
        }
        read_verilog $::env(BUILD)/1_synth.v
        link_design $::design
    } else {
        read_db $::env(BUILD)/$name.odb
    }
}

# Read constraints, and stop on any object that they fail to find
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    set misses [regexp -all -line {^.*WARNING.*not found.*$} $messages]
    if {$misses > 0} {
        error "$misses constraint objects in $file match nothing"
    }
}

# Stop on a supply pin without a net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Note the stage's run time
proc note_runtime {name} {
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    puts [format "stage %s: %.1f s" $name $seconds]
    set file [open $::env(BUILD)/logs/runtimes.txt a]
    puts $file [format "%-14s %8.1f s" $name $seconds]
    close $file
}

# Write a checkpoint for the next stage and a DEF for other tools
proc save_stage {name} {
    write_db $::env(BUILD)/$name.odb
    write_def $::env(BUILD)/$name.def
    note_runtime $name
}

# Wire parasitics of the kit, with the via resistance that sign-off takes. The extraction takes wire
# resistance and capacitance from its rules file and only the via resistance from here.
proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    dict for {layer ohms} $::via_resistance {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Stop on a driver of a connected net without parasitics. A SPEF file of another layout leaves some, whatever
# its date, so this judges the parasitics by their content.
proc check_parasitics {} {
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set lines [split [utl::teeStringEnd] \n]
    set missing {}
    foreach line $lines {
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial] && $partial > 0} {
            error "$partial drivers are annotated in part"
        }
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] drivers of connected nets have no parasitics, such as [lindex $missing 0]"
    }
}

# Stop on an unconstrained endpoint, a missing port delay or a clocking fault
proc check_constrained {args} {
    utl::teeStringBegin
    check_setup -verbose {*}$args
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        error "the timing set-up is incomplete"
    }
}
