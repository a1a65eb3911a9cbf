# Global placement

source $::env(FLOW)/load.tcl
open_stage 4_scan
read_constraints $::env(SDC_FUNC)
set_wire_values

# Pad the pin-dense gates of the register files' read multiplexers
foreach master $padded_masters {
    set_placement_padding -masters [lmap vt {R L SL} { string cat ${master}_ASAP7_75t_ $vt }] -right $padding_sites
}

# Place for timing, and for routability where set
set options [list -timing_driven -density $place_density]
if {$routability_driven} {
    lappend options -routability_driven
    if {$routability_target ne ""} {
        lappend options -routability_target_rc_metric $routability_target
    }
}
global_placement {*}$options

# Check all but the scan inputs, which are open until stitching
check_constrained -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks

save_stage 5_global
