# Late clock at one SRAM

set corners ss
source $::env(FLOW)/load.tcl
open_stage $::env(STAGE)
set_wire_values
source $::env(FLOW)/route_repair.tcl
set block [ord::get_db_block]

set macro_name $::env(FAULT_SRAM)
# The cell put in front of the pin: a buffer by default, a delay cell where the pin's own driver is a clock gate,
# whose delay falls by about as much as the buffer adds once it drives the buffer alone
set extra_master [[ord::get_db] findMaster $::env(FAULT_CLOCK_MASTER)]
if {$extra_master eq "NULL"} {
    error "fault: no master $::env(FAULT_CLOCK_MASTER)"
}

# Find the SRAM's clock pin and its buffer
set macro [$block findInst $macro_name]
if {$macro eq "NULL"} {
    error "fault: no instance $macro_name"
}
set clock_pin [$macro findITerm clk]
set clock_net [$clock_pin getNet]
set driver [$clock_net getFirstOutput]
if {$driver eq "NULL"} {
    error "fault: $macro_name/clk has no driver"
}
set driver_cell [$driver getInst]
lassign [$driver_cell getLocation] x y
puts "fault: $macro_name/clk is on [$clock_net getName], driven by [$driver_cell getName] at ($x $y)"

# Put a second buffer between the SRAM's clock buffer and its pin, with the routes of the touched nets open
remove_fillers
set cells_before [cell_state]
global_route -start_incremental
$clock_pin disconnect
set cell [odb::dbInst_create $block $extra_master fault_clock_buffer]
$cell setLocation $x $y
$cell setPlacementStatus PLACED
[$cell findITerm A] connect $clock_net
set delayed_net [odb::dbNet_create $block fault_clock_net]
$delayed_net setSigType CLOCK
[$cell findITerm Y] connect $delayed_net
$clock_pin connect $delayed_net
odb::dbWire_destroy [$clock_net getWire]
puts "fault: [$extra_master getName] put in front of $macro_name/clk"

# Legalize the new cell around the others, which are locked meanwhile
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
unroute_changed $cells_before

# Route the touched nets, then fill and connect the supplies again
global_route -end_incremental -allow_congestion
set markers [route_until_clean $build/reports/fault_sram_clock_drc.rpt 3]
puts "fault: $markers router markers"
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

write_db $build/$::env(STAGE).odb
puts "fault: wrote $build/$::env(STAGE).odb"
