# Synthesis of misima_sync

set_thread_count $::env(THREADS)

# Read the slow corner, cells first for the units, macros last
foreach file [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
    read_liberty $file
}
foreach file $::env(LEFS) {
    read_lef $file
}

# Keep to flops that have a scan twin, and leave clock gates to the source
set_dont_use $::env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Read the source list, with paths from the project's root
set sources {}
set includes {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^\+incdir\+(.+)$} $line -> folder] || [regexp {^-I\s*(.+)$} $line -> folder]} {
        lappend includes [file join $::env(ROOT) [string trimright $folder +]]
    } else {
        lappend sources [file join $::env(ROOT) $line]
    }
}
close $list
set options [list -top misima_sync -parameter LANES=$::env(LANES)]
foreach folder $includes {
    lappend options -include $folder
}
read_rtl {*}$options {*}$sources

# Keep every register of the source under its name, and in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages $::env(STAGES)
report_results
report_cell_usage > $::env(REPORT)
write_netlist $::env(NETLIST)
