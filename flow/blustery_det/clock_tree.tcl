# Top clock tree

set build $::env(BUILD_DIR)
read_db $build/4_place.odb
source [file dirname [info script]]/setup.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
read_constraints constraints/blustery_det_func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_cell_count 4_place

# Estimate clock wires on the layer that carries the trunks
# The platform's clock figure of 51 ohm/um is for the thin layers.
set_wire_rc -clock -layer M5

# Take the SRAM and collector clock pins off the tree
# The builder would put them on one macro tree with the clock gates and balance the registers to
# the collectors' inner insertion delay with chains of delay buffers. The collectors get a trunk
# of their own below, and the SRAMs are hung on the register tree once it is built.
set srams {}
set collectors {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "collector"} {
        lappend collectors $inst
    } else {
        lappend srams $inst
    }
    [$inst findITerm clk] disconnect
}
puts "clock_tree: took [llength $srams] SRAM and [llength $collectors] collector clock pins off the clock net"

# Build the register trees of both clocks
# Dummy loads are left out, because with two corners loaded the builder finds no layout for the
# fast corner's cells (CTS-0118).
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -obstruction_aware -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Feed the collectors from a trunk of their own, which starts at the clk pin
# The trunk splits in the channel under the collectors, once in the middle of the row and once
# between each pair, so that the four branches have the same length. Repeaters every 60 um keep
# its delay in the cells rather than in the wires, so that it scales across the corners as the
# register tree and the collectors' own trees do. The builder itself stops on a net with only
# these four sinks (CTS-0065).
set clock_net [[$block findBTerm clk] getNet]
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set clock_y [expr {[$clock_pin_box yMax] + round(2.0 * $dbu)}]
set pin_x {}
foreach collector $collectors {
    set box [[$collector findITerm clk] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMin]
}
set pin_x [lsort -integer $pin_x]
set trunk_y [expr {$pin_y - round(4.0 * $dbu)}]
set trunk_master [[ord::get_db] findMaster $clock_buffer]
set repeater_step [expr {round(60.0 * $dbu)}]
set trunk_count 0
proc trunk_buffer {name x y input} {
    global block trunk_master
    set buffer [odb::dbInst_create $block $trunk_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $output
}

# Run a trunk wire from one point to another, first upright and then across, with repeaters
proc trunk_wire {input x0 y0 x1 y1} {
    global repeater_step trunk_count
    set net $input
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    for {set step $repeater_step} {$step < $length} {incr step $repeater_step} {
        if {$step <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $step : -$step)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($step - abs($y1 - $y0))}]
            set y $y1
        }
        set net [trunk_buffer collector_clock_repeater_$trunk_count $x $y $net]
        incr trunk_count
    }
    return $net
}
set root_net [trunk_buffer collector_clock_root $clock_x $clock_y $clock_net]
set middle_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}]
set middle_net [trunk_buffer collector_clock_middle $middle_x $trunk_y \
    [trunk_wire $root_net $clock_x $clock_y $middle_x $trunk_y]]
set branch_nets {}
foreach side {west east} first {0 2} {
    set branch_x [expr {([lindex $pin_x $first] + [lindex $pin_x [expr {$first + 1}]]) / 2}]
    lappend branch_nets [trunk_buffer collector_clock_$side $branch_x $trunk_y \
        [trunk_wire $middle_net $middle_x $trunk_y $branch_x $trunk_y]]
}
foreach collector $collectors {
    set box [[$collector findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {$x < $middle_x ? 0 : 1}]
    set branch_x [expr {([lindex $pin_x [expr {2 * $side}]] + [lindex $pin_x [expr {2 * $side + 1}]]) / 2}]
    set leaf [trunk_wire [lindex $branch_nets $side] $branch_x $trunk_y $x $trunk_y]
    [$collector findITerm clk] connect $leaf
}
puts "clock_tree: collector trunk with $trunk_count repeaters"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach collector $collectors {
    puts [format "clock_tree: %s clock pin at %.1f ps, slow corner" [$collector getName] \
        [get_property [sta::find_pin [$collector getName]/clk] arrival_max_rise]]
}

# Read the collectors' inner arrival and the balance procedures
source [file dirname [info script]]/clock_balance.tcl

# Delay the earlier of the two trees at its root, one stage at a time
# A chain beside the clk pin moves every register of one tree together, which keeps the skew
# inside each tree as the builder left it. A stage is either a small buffer beside the last one,
# whose delay is mostly the cell's, or one 80 um away, whose delay is mostly the wire's. The two
# scale differently from the slow to the fast corner, so mixing them can balance both corners.
# Each step keeps the stage that improves the worse corner most, and the chain ends when neither
# does.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set far_step [expr {round(80.0 * $dbu)}]
set lags [collector_lags $collectors]
puts [format "clock_tree: collector registers %.1f ps slow, %.1f ps fast after the top's before balancing" {*}$lags]
set delay_count 0
set collector_head collector_clock_root
set last_x(top) $clock_x
set last_x(collector) $clock_x
set kinds {}
while {$delay_count < 30} {
    set branch [expr {[lindex $lags 0] + [lindex $lags 1] > 0 ? "top" : "collector"}]
    set best ""
    foreach kind {near far} {
        set x [expr {$kind eq "near" ? $last_x($branch) : $last_x($branch) + ($last_x($branch) == $clock_x ? $far_step : -$far_step)}]
        set stage [add_stage clock_delay_$delay_count $branch $delay_master $x $clock_y]
        estimate_parasitics -placement
        set trial [collector_lags $collectors]
        remove_stage $stage
        estimate_parasitics -placement
        if {$best eq "" || [worst_lag $trial] < [worst_lag [lindex $best 2]]} {
            set best [list $kind $x $trial]
        }
    }
    if {[worst_lag [lindex $best 2]] >= [worst_lag $lags]} {
        break
    }
    lassign $best kind x lags
    add_stage clock_delay_$delay_count $branch $delay_master $x $clock_y
    estimate_parasitics -placement
    set last_x($branch) $x
    if {$branch eq "collector"} {
        set collector_head clock_delay_$delay_count
    }
    lappend kinds "$branch $kind"
    incr delay_count
}
puts "clock_tree: root delay stages: $kinds"
puts [format "clock_tree: %d delay stages at the root, collector registers %.1f ps slow, %.1f ps fast after the top's" \
    $delay_count {*}$lags]

# Keep the repairs off the trunk and the delay stages
# Their supplies are connected first, since global_connect passes over cells kept from change.
global_connect
set fixed {}
foreach inst [$block getInsts] {
    if {[regexp {^(collector_clock_|clock_delay_)} [$inst getName]]} {
        lappend fixed [$inst getName]
    }
}
set_dont_touch [get_cells $fixed]
set_dont_touch [get_nets -of_objects [get_cells $fixed]]
puts "clock_tree: [llength $fixed] trunk and delay cells kept from repair"

# Collect the nets of the core register tree with their drivers
# The walk passes buffers and inverters only, so it stops at the clock gates, and it leaves out
# the collectors' trunk.
proc tree_nets {} {
    global block collector_head
    set nets {}
    set seen {}
    set pending [list [[$block findBTerm clk] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst getName] eq $collector_head || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [dict exists $seen [$output getName]]} {
                continue
            }
            dict set seen [$output getName] 1
            lappend nets [list $output $inst]
            lappend pending $output
        }
    }
    return $nets
}

# Mean late arrival at the slow corner of the clock pins that a buffer drives
proc sink_arrival {buffer} {
    set arrivals {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend arrivals [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Move a buffer's input to the tree net that brings its sinks nearest a target arrival
# The nets are ranked by the arrival that they would give, guessed from their own arrival and the
# wire to the buffer, and the best few are tried and measured. The buffer stays where it is when
# no net does better. Only drivers within the reach are tried.
proc retap {buffer target candidates reach} {
    global dbu
    set input [$buffer findITerm A]
    set current [$input getNet]
    set input_arrival [get_property [sta::find_pin "[$buffer getName]/A"] arrival_max_rise]
    set best $current
    set best_error [expr {abs([sink_arrival $buffer] - $target)}]
    set wanted [expr {$input_arrival + $target - [sink_arrival $buffer]}]
    set location [$buffer getLocation]
    set ranked {}
    foreach entry $candidates {
        lassign $entry net driver
        if {$net eq $current || $driver eq $buffer} {
            continue
        }
        set driver_location [$driver getLocation]
        set distance [expr {(abs([lindex $driver_location 0] - [lindex $location 0]) + \
            abs([lindex $driver_location 1] - [lindex $location 1])) / double($dbu)}]
        if {$distance > $reach} {
            continue
        }
        set guess [expr {[get_property [sta::find_pin "[$driver getName]/Y"] arrival_max_rise] + 0.3 * $distance}]
        lappend ranked [list [expr {abs($guess - $wanted)}] $net]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
        set net [lindex $entry 1]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set error [expr {abs([sink_arrival $buffer] - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    return [expr {$best ne $current}]
}

# Mean late arrival at the top's own clk registers
proc register_arrival {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Move the leaf buffers whose registers are far from the mean
# The builder balances the long strip coarsely, and its latest leaves lie in the far corners. Only
# leaves on the ungated tree move, and only to other nets of it, so that no register changes
# its clock gate.
set leaf_limit 25.0
set candidates [tree_nets]
set registers [register_arrival]
set leaves {}
foreach entry $candidates {
    set driver [lindex $entry 1]
    set drives_registers 0
    foreach iterm [[lindex $entry 0] getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set drives_registers 1
        }
    }
    if {$drives_registers} {
        set offset [expr {[sink_arrival $driver] - $registers}]
        if {abs($offset) > $leaf_limit} {
            lappend leaves [list $offset $driver]
        }
    }
}
puts [format "clock_tree: %d leaf buffers more than %.0f ps from the mean arrival of %.1f ps" \
    [llength $leaves] $leaf_limit $registers]

# Move them, each at most 30 um
# A longer wire passed the estimate but broke the 60 ps clock slew limit at the registers once
# routed (run T5).
set moved 0
foreach entry [lsort -real -decreasing -index 0 $leaves] {
    incr moved [retap [lindex $entry 1] $registers $candidates 30.0]
}
puts "clock_tree: moved $moved leaf buffers"
report_clock_arrival "5_cts leaves moved" clk

# Hang each SRAM on the tree net that clocks it the set lead ahead of the registers
# The lead meets the SRAM's input hold at the fast corner without chains of hold buffers. A
# buffer beside the clock pin keeps the SRAM's load off the tree net.
set sram_lead 40.0
set registers [register_arrival]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set halo [expr {round(2.0 * $dbu)}]
set index 0
foreach sram $srams {
    # Place the buffer beside the clock pin, outside the SRAM's halo
    set clock_pin [$sram findITerm clk]
    set pin_box [$clock_pin getBBox]
    set sram_box [$sram getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_x - [$sram_box xMin] > [$sram_box xMax] - $pin_x} {
        set buffer_x [expr {[$sram_box xMax] + $halo}]
    } else {
        set buffer_x [expr {[$sram_box xMin] - $halo - [$buffer_master getWidth]}]
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set sram_clock [odb::dbNet_create $block sram_clock_$index]
    $sram_clock setSigType CLOCK
    [$buffer findITerm Y] connect $sram_clock
    $clock_pin connect $sram_clock
    incr index

    # Start from the tree net whose driver is nearest, which keeps a long wire off the trunk
    set nearest ""
    set nearest_distance 1e12
    foreach entry $candidates {
        set location [[lindex $entry 1] getLocation]
        set distance [expr {abs([lindex $location 0] - $buffer_x) + abs([lindex $location 1] - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest [lindex $entry 0]
            set nearest_distance $distance
        }
    }
    [$buffer findITerm A] connect $nearest

    estimate_parasitics -placement
    retap $buffer [expr {$registers - $sram_lead}] $candidates 100.0
    puts [format "clock_tree: %s on %s, lead %.1f ps" [$sram getName] [[[$buffer findITerm A] getNet] getName] \
        [expr {$registers - [sink_arrival $buffer]}]]
}
detailed_placement
estimate_parasitics -placement

# Read the constraints again against the built tree
# The budgets then count from the registers' mean arrival rather than from the clock pin.
set ::clock_tree_built 1
read_constraints constraints/blustery_det_func.sdc
estimate_parasitics -placement
report_clock_arrival 5_cts clk
report_clock_arrival 5_cts clk_reg
report_clock_latency -include_internal_latency -clock clk
report_corner_slack "5_cts before repair"

# Repair setup, then hold, at both corners
# The scan enable is left free, so that shift paths get hold repair too. The delay cells, which
# the platform bars with every other weak cell, are freed for hold repair alone, since one of them
# replaces a chain of small buffers on a scan link.
set setup_margin 10.0
set hold_margin 8.0
set cells_before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
set before_hold {}
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use {HB*_ASAP7_75t_*}
set_case_analysis 0 [get_ports scan_en]

# Legalize, and repair the hold paths that legalization moved
detailed_placement
optimize_mirroring
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use {HB*_ASAP7_75t_*}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
puts "clock_tree: timing repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Count the buffers that hold repair put between each SRAM input and its driver
set hold_buffers 0
foreach sram $srams {
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[dict exists $before_hold [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                break
            }
            incr hold_buffers
            set net [[$inst findITerm A] getNet]
        }
    }
}
puts "clock_tree: hold buffers on SRAM inputs: $hold_buffers"

# Check the result
estimate_parasitics -placement
report_cell_count 5_cts
report_clock_arrival 5_cts clk
report_clock_arrival 5_cts clk_reg
report_corner_slack 5_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_constraints func
global_connect
check_supplies {VDD VSS}

write_db $build/5_cts.odb
puts "clock_tree: wrote $build/5_cts.odb"
