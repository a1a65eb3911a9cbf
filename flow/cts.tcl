# Clock tree

source $::env(FLOW)/load.tcl
open_stage 7_detail
read_constraints $::env(SDC_FUNC)
set_wire_values

# Estimate clock wires on M5, where the trunk runs, not at the kit's clock average
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Measure places, and find the pins and registers on a net
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}
proc median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}
proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend pins $iterm
        }
    }
    return $pins
}
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# A clock gate whose gated clock drives only an SRAM's clock pin, or nothing
proc macro_gate {inst} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set pins [input_pins $net]
    expr {[llength $pins] == 1 && [[[[lindex $pins 0] getInst] getMaster] isBlock]}
}

# Move each clock gate beside the registers that it drives. A gate of an SRAM's clock is placed beside the SRAM's
# clock pin after the tree is built.
set gate_reach 4.0
set gates 0
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [$inst getPlacementStatus] ni {PLACED SUGGESTED} || [macro_gate $inst]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [input_pins $net] {
        lassign [center [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        continue
    }
    set target [list [median $xs] [median $ys]]
    if {[distance [center [$inst getBBox]] $target] > $gate_reach} {
        set box [$inst getBBox]
        $inst setLocation [expr {[lindex $target 0] - [$box getDX] / 2}] [expr {[lindex $target 1] - [$box getDY] / 2}]
        incr moved
    }
}
puts "cts: $moved of $gates clock gates moved beside their registers"
detailed_placement

# Take the SRAM clock pins off the clock, so that the builder makes no separate macro tree. Where an SRAM's clock
# comes through a clock gate of its own, the gate's clock pin is set aside in its place and the gate stays on the
# SRAM's pin.
set sram_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq $clock_net} {
            $pin disconnect
            lappend sram_pins $pin
            continue
        }
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] \
                || ![macro_gate [$driver getInst]] || [[[$driver getInst] findITerm CLK] getNet] ne $clock_net} {
            error "[$inst getName]/clk is neither on the port's clock net nor on a clock gate of its own"
        }
        set gate_pin [[$driver getInst] findITerm CLK]
        $gate_pin disconnect
        lappend sram_pins $gate_pin
        dict set sram_gates [[$driver getInst] getName] $pin
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins set aside, [dict size $sram_gates] of them through a clock gate"

# Build the tree from the port, bounded in skew
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -max_skew $::env(CLOCK_SKEW_PS) -apply_ndr none

# Root the tree in a buffer on the clk pin in the middle of the south edge. The builder puts its own root near
# the registers' middle; the new buffer drives the one wire up to it, so every register gains the same delay.
lassign [center [$clock_port getBBox]] port_x port_y
insert_buffer -buffer_cell $root_buffer -net [$clock_net getName] -buffer_name clkbuf_pin -net_name clk_pin \
    -location [list [expr {double($port_x) / $dbu}] [expr {double(max($port_y, [[$block getCoreArea] yMin])) / $dbu + 0.5}]]
detailed_placement
set roots [input_pins $clock_net]
if {[llength $roots] != 1} {
    error "the clk port drives [llength $roots] pins, not one root buffer"
}
set root [[lindex $roots 0] getInst]
set root_reach [distance [center [$root getBBox]] [list $port_x $port_y]]
puts [format "cts: root %s (%s) %.1f um from the clk pin" [$root getName] [[$root getMaster] getName] $root_reach]
if {$root_reach > 5.0} {
    error "the tree's root is not beside the clk pin"
}

# Walk the ungated network from the port through buffers and inverters
proc clock_network {root} {
    set found {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lappend found $entry
        lassign $entry net inverted
        foreach iterm [input_pins $net] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName] -> kind]} {
                continue
            }
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV $kind]}]]
            }
        }
    }
    return $found
}
set network [clock_network $clock_net]

# Find the trunk, the nets that drive further clock cells
set trunk {}
foreach entry $network {
    set net [lindex $entry 0]
    foreach iterm [input_pins $net] {
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            lappend trunk $net
            break
        }
    }
}
puts "cts: [llength $network] ungated clock nets, [llength $trunk] in the trunk"

# Latency of the clock's rising edge at a pin, midway between early and late
proc latency {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Measure the registers' mean latency on the new tree
estimate_parasitics -placement
set total 0.0
set count 0
foreach inst [$block getInsts] {
    if {[is_register $inst] && ![[$inst getMaster] isBlock]} {
        set total [expr {$total + [latency [get_pins [$inst getName]/CLK]]}]
        incr count
    }
}
set target [expr {$total / $count}]
puts [format "cts: %d registers, mean latency %.1f ps" $count $target]

# Clock each SRAM from a buffer beside its pin, fed from the ungated net that brings it nearest the registers'
# mean latency. A leaf of the register tree is too far off and too loaded for these pins. Each micron of the
# buffer's input wire is priced as a quarter picosecond of error, to keep long spurs off the trunk.
# An SRAM behind a clock gate of its own has that gate beside its pin in place of the buffer, resized to the
# settings' gate cell, and the gate's clock pin is fed in the same way.
set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_trials 12
set sram_wire_price 0.25
set index 0
foreach pin $sram_pins {
    set gated [string match ICG* [[[$pin getInst] getMaster] getName]]
    if {$gated} {
        set buffer [$pin getInst]
        set pin [dict get $sram_gates [$buffer getName]]
        if {[info exists ::macro_gate_master] && $::macro_gate_master ne ""} {
            $buffer swapMaster [[ord::get_db] findMaster $::macro_gate_master]
        }
    }
    set inst [$pin getInst]
    set macro [$inst getBBox]
    lassign [center [$pin getBBox]] pin_x pin_y
    set step [expr {round(3.0 * $dbu)}]
    set width [expr {$gated ? [[$buffer getMaster] getWidth] : [$sram_buffer getWidth]}]
    set buffer_x [expr {$pin_x < ([$macro xMin] + [$macro xMax]) / 2 ? [$macro xMin] - $step - $width : [$macro xMax] + $step}]
    if {$gated} {
        $buffer setLocation $buffer_x $pin_y
        set input [$buffer findITerm CLK]
        puts [format "cts: %s beside %s/clk" [$buffer getName] [$inst getName]]
    } else {
        set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
        $buffer setLocation $buffer_x $pin_y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_sram_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin connect $net
        set input [$buffer findITerm A]
    }
    incr index

    set candidates {}
    foreach entry $network {
        set source [lindex $entry 0]
        foreach iterm [$source getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                lappend candidates [list $source [distance [center [[$iterm getInst] getBBox]] [list $pin_x $pin_y]]]
            }
        }
    }
    set best ""
    set best_score 1e9
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$sram_trials - 1}]] {
        set source [lindex $candidate 0]
        $input connect $source
        estimate_parasitics -placement
        set error [expr {abs([latency [get_pins [$inst getName]/clk]] - $target)}]
        set score [expr {$error + $sram_wire_price * [lindex $candidate 1]}]
        if {$score < $best_score} {
            set best $source
            set best_error $error
            set best_score $score
        }
        $input disconnect
    }
    if {$best eq ""} {
        error "no ungated clock net for [$inst getName]/clk"
    }
    $input connect $best
    set reach [distance [center [[$best getFirstOutput] getBBox]] [list $pin_x $pin_y]]
    puts [format "cts: %s/clk on %s through %s, %.1f um away, %.1f ps from the registers' mean" \
        [$inst getName] [$best getName] [$buffer getName] $reach $best_error]
}
detailed_placement

# Give the trunk double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Time the port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew -digits 1
puts [format "cts: setup before repair WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

# Repair setup against the tree and legalize
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constrained
puts [format "cts: setup after repair WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

save_stage 8_cts
