# Port buffers, electrical repair and detailed placement

source $::env(FLOW)/load.tcl
open_stage 6_spares
read_constraints $::env(SDC_FUNC)
set_wire_values
estimate_parasitics -placement

# Buffer the ports
buffer_ports -buffer_cell $buffer_cell

# Bound fanout here rather than in the constraints, so that scan_en, the reset and
# wide enables get buffer trees without sign-off holding the netlist to the limit.
set_max_fanout $max_fanout [current_design]
repair_design

# Repair setup under ideal clocks, before the tree
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_constrained

write_verilog -remove_cells [list $tap_master] $build/7_detail.v
save_stage 7_detail
