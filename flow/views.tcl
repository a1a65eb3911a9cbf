# Hand-off views of one corner

set corner [string tolower $::env(VIEW_CORNER)]
set corners [list $corner]
source $::env(FLOW)/load.tcl
read_db $build/final.odb

# Time without the port drivers, which the timing model would count into every arc
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires
set_wire_values
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set views $::env(VIEWS)
write_spef $views/misima_sync_$corner.spef
read_spef $views/misima_sync_$corner.spef

# Write the timing model, and the corner-free views once
write_timing_model -library_name misima_sync_$corner $views/misima_sync_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/misima_sync.lef
    write_verilog $views/misima_sync.v
}
puts "views: wrote the $corner views in $views"
