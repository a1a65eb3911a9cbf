# Global placement

source $::env(FLOW)/load.tcl
open_stage 4_scan
read_constraints $::env(SDC_FUNC)
set_wire_values

# Place for timing, and for routability where set
set options [list -timing_driven -density $place_density]
if {$routability_driven} {
    lappend options -routability_driven
}
global_placement {*}$options

# Check all but the scan inputs, which are open until stitching
check_constrained -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks

save_stage 5_global
