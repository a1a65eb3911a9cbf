# Hand-off views of misima_sync

# VIEW names a corner for its parasitics and timing model, or abstract for the netlist and the LEF's sources
set view [string tolower $::env(VIEW)]
if {$view ne "abstract"} {
    set corners [list $view]
}
source $::env(FLOW)/load.tcl
read_db $build/final.odb
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
file mkdir $views $work

if {$view eq "abstract"} {
    # Write the netlist without fill and taps, as the flow's own netlists are
    set fillers {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match FILLER* [$master getName]]} {
                lappend fillers [$master getName]
            }
        }
    }
    write_verilog -remove_cells [concat $tap_master $fillers] $views/misima_sync.v

    # Write the outline of each layer in use and the shapes as drawn
    write_abstract_lef -bloat_occupied_layers $work/outline.lef
    write_abstract_lef -bloat_factor 0 $work/drawn.lef

    # Note the keep-out for the abstract, at the die's north-east corner
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set east [expr {[$die xMax] / double($dbu)}]
    set north [expr {[$die yMax] / double($dbu)}]
    set file [open $work/keepout.txt w]
    puts $file [format "%.3f %.3f %.3f %.3f" [expr {$east - $keepout_width}] [expr {$north - $keepout_height}] $east $north]
    close $file
    puts "views: wrote the netlist in $views and the abstract's sources in $work"
} else {
    # Time without the port drivers, which the timing model would count into every arc
    read_constraints $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]

    # Hand over the final design's parasitics from the extractor and rules that sign-off uses
    set_wire_values
    file copy -force $::env(FINAL_SPEF) $views/misima_sync_$view.spef
    read_spef $views/misima_sync_$view.spef
    check_parasitics

    # Date the copy now, because it keeps the extraction's date and make would take it as out of date
    file mtime $views/misima_sync_$view.spef [clock seconds]

    # Write the timing model of this corner alone, which gets the block's area and leakage later
    write_timing_model -library_name misima_sync_$view $work/timing_model_$view.lib
    puts "views: wrote the $view parasitics in $views and the timing model in $work"
}
