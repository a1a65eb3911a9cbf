# Scan flop swap

source $::env(FLOW)/load.tcl
open_stage 3_pdn

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set twin_of [dict create {*}$scan_twins]

# Swap each flop for its scan twin under the same name, scan input left for stitching
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^([^_]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base suffix] && [dict exists $twin_of $base]} {
        lappend flops [list $inst [dict get $twin_of $base]$suffix]
    }
}
foreach entry $flops {
    lassign $entry inst twin_name
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
}
puts "scan: [llength $flops] flops swapped for scan flops"

# Stop if any register is left without a scan twin
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        puts "scan: [$inst getName] ([$master getName]) has no scan twin"
        incr plain
    }
}
if {$plain > 0} {
    error "$plain registers cannot join a scan chain"
}

global_connect
check_supplies

save_stage 4_scan
