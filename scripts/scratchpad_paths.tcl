# Scratchpad macro paths at placement

set corners {ss ff}
source $::env(FLOW)/load.tcl
open_stage 7_detail
read_constraints $::env(SDC_FUNC)
set_wire_values
estimate_parasitics -placement

# Worst setup slack at SS into each group of the banks' input pins, and out of their read data
set macros u_scratchpad.g_whole.u_bank*.u_macro
foreach group {ce_in we_in addr_in* wd_in*} {
    set path [find_timing_paths -to [get_pins $macros/$group] -sort_by_slack -group_path_count 1]
    puts [format "scratchpad_paths: to %-8s %7.1f ps" $group [get_property $path slack]]
}
set path [find_timing_paths -from [get_pins $macros/rd_out*] -sort_by_slack -group_path_count 1]
puts [format "scratchpad_paths: from rd_out  %7.1f ps" [get_property $path slack]]
