# Settings of the power recovery: release 1.1's, and below them each one that the recovery changes, by stage

source [file join $::env(ROOT) flow settings.tcl]

# Clock tree
# The clock gate of each SRAM stands beside the SRAM's clock pin and drives only that pin
set macro_gate_master ICGx2_ASAP7_75t_L
