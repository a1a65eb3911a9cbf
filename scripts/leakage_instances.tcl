# Power of every instance of a netlist at the typical corner

foreach file $::env(LIBS) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design misima_sync

# Read the functional constraints, whose case analysis sets the scan enable's state
read_sdc $::env(SDC_FUNC)

# Stop on a cell that the libraries lack
set missing {}
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq ""} {
        lappend missing [get_property $cell ref_name]
    }
}
if {[llength $missing]} {
    error "no typical Liberty for [join [lsort -unique $missing] {, }]"
}

# Write each instance's power, leakage in the third column, and the timer's own sums by group
puts "leakage_instances: [llength [get_cells *]] instances of $::env(NETLIST)"
report_power -instances [get_cells *] -digits 9 > $::env(REPORT)
report_power -digits 9 >> $::env(REPORT)
report_power -digits 6
puts "leakage_instances: wrote $::env(REPORT)"
