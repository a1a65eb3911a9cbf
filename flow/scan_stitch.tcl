# Scan chain stitching

source $::env(FLOW)/load.tcl
open_stage 5_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {round($scan_column_width * $dbu)}]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "only $count scan flops for $scan_chains chains"
}

# Cut the flops into horizontal bands of equal count, one band a chain from the south
set flops [lsort -integer -index 2 $flops]
set length [expr {$count / $scan_chains}]
set longer [expr {$count % $scan_chains}]
set start 0
set bands {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$length + ($chain < $longer ? 1 : 0)}]
    lappend bands [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
}

# Order each band west to east in columns, up one column and down the next
proc snake_key {entry} {
    lassign $entry inst x y
    set index [expr {$x / $::column}]
    set along [expr {$index % 2 ? -$y : $y}]
    return [list $index $along]
}
proc compare_snake {a b} {
    lassign [snake_key $a] index_a along_a
    lassign [snake_key $b] index_b along_b
    if {$index_a != $index_b} {
        return [expr {$index_a < $index_b ? -1 : 1}]
    }
    return [expr {$along_a < $along_b ? -1 : ($along_a > $along_b ? 1 : 0)}]
}

# Give a flop output a net if synthesis left it open
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]]
        $iterm connect $net
    }
    return $net
}

# Take a port off its tie cell or old net
proc free_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return $bterm
    }
    $bterm disconnect
    set readers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr readers
        }
    }
    if {$readers == 0} {
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $net
    }
    return $bterm
}

# Stitch each chain from its scan_in port to its scan_out port
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lsort -command compare_snake [lindex $bands $chain]]
    set input_name "scan_in\[$chain\]"
    set input [[$block findBTerm $input_name] getNet]
    if {$input eq "NULL"} {
        set input [odb::dbNet_create $block $input_name]
        [$block findBTerm $input_name] connect $input
    }
    set previous $input
    foreach entry $band {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    [free_port "scan_out\[$chain\]"] connect $previous
    puts "scan: chain $chain holds [llength $band] flops"
}

read_constraints $::env(SDC_FUNC)
check_constrained

global_connect
save_stage 6_stitch
