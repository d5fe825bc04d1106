# Top scan chains

set build $::env(BUILD_DIR)
read_db $build/4_1_global_place.odb
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains by clock, on the scan pins that the collectors leave free
set chains_by_clock [dict create clk {24 25 26} clk_reg {27}]
set chain_limit 2000
set column_width 20.0
set synchronizer_first_stage {*first_stage*}

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master_name [[$driver getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master_name]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Order flops in columns, up one column and down the next
# Columns run west to east, or east to west when asked. Tcl sorts are stable, so the second sort
# keeps the order within each column.
proc column_order {flops column_width west_to_east} {
    if {[llength $flops] == 0} {
        return {}
    }
    set west [lindex [lsort -integer -index 1 $flops] 0 1]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {($x - $west) / $column_width}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $inst $column $height]
    }
    set keyed [lsort -integer -index 2 $keyed]
    if {$west_to_east} {
        set keyed [lsort -integer -increasing -index 1 $keyed]
    } else {
        set keyed [lsort -integer -decreasing -index 1 $keyed]
    }
    return [lmap entry $keyed {lindex $entry 0}]
}

# Move a group of enable pins behind a new buffer at their centre, and return its input pin
proc buffer_group {iterms name} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

# Collect the scan flops by clock, with their placed centres
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains_by_clock $clock]} {
        error "scan_chains: [$inst getName] is clocked from '$clock', which has no chain"
    }
    set box [$inst getBBox]
    dict lappend flops_by_clock $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                           [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split each clock's flops into chains by location
# Each chain takes a slice of the die from west to east. It runs east through the south half
# of its slice and back west through the north half, so that both of its ends lie at the west
# side of the slice, towards the scan pins beside the keep-out.
set column_dbu [expr {round($column_width * $dbu)}]
set chains [dict create]
set over_limit 0
dict for {clock chain_numbers} $chains_by_clock {
    set flops [lsort -integer -index 1 [dict get $flops_by_clock $clock]]
    set flop_count [llength $flops]
    set chain_count [llength $chain_numbers]
    puts "scan_chains: $flop_count flops on $clock for $chain_count chain(s) of at most $chain_limit"
    if {$flop_count > $chain_count * $chain_limit} {
        puts "scan_chains: $clock has $flop_count flops, more than its $chain_count chain(s) can hold\
              at $chain_limit each, so every chain of $clock is over the planned length"
    }
    set index 0
    foreach chain $chain_numbers {
        set first [expr {$index * $flop_count / $chain_count}]
        set last [expr {($index + 1) * $flop_count / $chain_count - 1}]
        set slice [lsort -integer -index 2 [lrange $flops $first $last]]
        set middle [expr {[llength $slice] / 2}]
        set order [concat \
            [column_order [lrange $slice 0 [expr {$middle - 1}]] $column_dbu 1] \
            [column_order [lrange $slice $middle end] $column_dbu 0]]

        # Keep a synchronizer's first stage away from the end of the chain
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [string match $synchronizer_first_stage [[lindex $order $end] getName]]} {
            incr end -1
        }
        if {$end < [llength $order] - 1} {
            set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
        }

        if {[llength $order] > $chain_limit} {
            incr over_limit
        }
        dict set chains $chain $order
        incr index
    }
}

# Stitch each chain from its scan_in pin to the buffer of its scan_out pin
# SDFH has only the inverted output, so every link inverts and the chain's parity follows its
# length. The RTL ties these outputs low through a buffer, which now takes the last flop.
set tie_nets {}
dict for {chain order} $chains {
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$input_port getNet]
    set input_box [$input_port getBBox]
    set previous [list [$input_box xMin] [$input_box yMin]]
    set wire_length 0
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$flop getId]"]
            $output connect $net
        }
        set box [$flop getBBox]
        set wire_length [expr {$wire_length + abs([$box xMin] - [lindex $previous 0]) + abs([$box yMin] - [lindex $previous 1])}]
        set previous [list [$box xMin] [$box yMin]]
    }

    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set port_buffer ""
    foreach iterm [[$output_port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
        error "scan_chains: scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [$port_buffer findITerm A]
    lappend tie_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    set output_box [$output_port getBBox]
    set wire_length [expr {$wire_length + abs([$output_box xMin] - [lindex $previous 0]) + abs([$output_box yMin] - [lindex $previous 1])}]

    puts [format "scan_chains: chain %d: %d flops, %s to %s, about %.0f um of wire" $chain [llength $order] \
              [[lindex $order 0] getName] [[lindex $order end] getName] [expr {$wire_length / double($dbu)}]]
}

# Remove the tie cells that no longer drive anything
foreach net [lsort -unique $tie_nets] {
    set readers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr readers
        }
    }
    if {$readers > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        puts "scan_chains: removing [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# Build the scan enable tree along the chains
# Left to repair_design, the enable's 4,900 loads became a chain of about 150 buffers, 5.7 ns
# long. Each run of 24 flops along a chain, which lie close together, gets its own buffer, and
# every 16 of those buffers one more. repair_design then drives the 13 or so at the top, the
# clock gates and the collectors from the pin.
set first_level {}
dict for {chain order} $chains {
    for {set first 0} {$first < [llength $order]} {incr first 24} {
        set run [lrange $order $first [expr {$first + 23}]]
        lappend first_level [buffer_group [lmap flop $run {$flop findITerm SE}] scan_enable_${chain}_$first]
    }
}
set second_level {}
for {set first 0} {$first < [llength $first_level]} {incr first 16} {
    lappend second_level [buffer_group [lrange $first_level $first [expr {$first + 15}]] scan_enable_top_$first]
}
puts "scan_chains: scan enable tree of [llength $first_level] and [llength $second_level] buffers"

# Buffer the new chain inputs at their pins, like every other input
dict for {chain order} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set box [$port getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets "scan_in\[$chain\]"] \
        -buffer_name scan_input_${chain}_ \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

read_constraints constraints/blustery_det_func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
estimate_parasitics -placement

# Repair slew, capacitance and fanout. Free the scan enable first, because the resizer leaves
# a net under case analysis alone, and this one reaches every scan flop, collector and clock
# gate. The 20% margins cover the wires that the final legalization lengthens, because the
# resizer drops some repeaters into the keep-out and they move up to 35 um from there.
puts "scan_chains: repairing the design"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

report_worst_slack -max
report_tns
check_constraints func
if {$over_limit > 0} {
    puts "scan_chains: $over_limit chain(s) hold more than $chain_limit flops"
}

write_db $build/4_2_scan_chains.odb
puts "scan_chains: wrote $build/4_2_scan_chains.odb"
