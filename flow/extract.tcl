# Extraction of a routed design for timing

source $::env(FLOW)/settings.tcl
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Set the resistance of one cut on each via layer, which the technology LEF leaves out
dict for {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules, which hold one model for every corner
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF)"
