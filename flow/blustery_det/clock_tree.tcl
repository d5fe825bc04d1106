# Top clock tree

set build $::env(BUILD_DIR)
read_db $build/4_place.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/columns.tcl
source [file dirname [info script]]/clock_balance.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
read_constraints constraints/blustery_det_func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_cell_count 4_place

# Take the SRAM and collector clock pins off the clock net
# The collectors are fed from the trunk's taps below, and the SRAMs hang on the built trees.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "collector"} {
        lappend srams $inst
    }
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
    }
}
set collectors [collector_columns]
set edges [column_edges $collectors]
puts "clock_tree: took [llength $srams] SRAM and [llength $collectors] collector clock pins off the clock net"

# Sort the top's clock sinks by tap and root
# A collector's boundary registers take a root of their own at its tap, wherever they stand. Every
# other register or clock gate goes to the column root of the tap whose column holds it, and the
# registers behind a clock gate follow the gate. A register that reaches two collectors stops
# the flow, since it could share a tap with only one of them.
set boundary [boundary_registers $collectors]
if {[dict exists $boundary shared]} {
    error "clock_tree: [llength [dict get $boundary shared]] registers reach more than one collector"
}
set owner {}
foreach collector $collectors column {0 1 2 3} {
    foreach inst [dict get $boundary [$collector getName]] {
        dict set owner [$inst getName] $column
    }
}
set clock_net [[$block findBTerm clk] getNet]
set root_sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[dict exists $owner [$inst getName]]} {
        dict lappend root_sinks boundary_root_[dict get $owner [$inst getName]] $iterm
    } else {
        dict lappend root_sinks column_root_[column_of [lindex [$inst getLocation] 0] $edges] $iterm
    }
}
foreach name [lsort [dict keys $root_sinks]] {
    puts "clock_tree: $name takes [llength [dict get $root_sinks $name]] clock sinks"
}

# Make the trunk's rule of twice the spacing
# The width stays the layers' own. A double-width wire on M4 or M5 meets a via in a shape that
# breaks the kit's rectangle-only rule, and one on M6 breaks its rule against an even multiple of
# the minimum width where it jogs across the preferred direction (runs T8 and its sign-off).
set rule_widths {}
set rule_spacings {}
foreach name {M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend rule_widths $name [expr {double([$layer getWidth]) / $dbu}]
    lappend rule_spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $rule_widths -spacing $rule_spacings

# Build the trunk from the clk pin to a tap under each collector's clock pin
# The trunk rises beside the pin, runs east in the channel to the middle of the row and splits
# twice, so that the four branches from the middle split on are alike. A repeater stands at most
# 150 um from the last stage. The trunk's delay is mostly in its cells, about 27 ps at SS for an
# 80 um stage against 4 ps in its wire, so fewer and longer stages shorten it.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeater_step [expr {round(150.0 * $dbu)}]
set trunk_nets {}
set trunk_count 0
proc trunk_buffer {name x y input} {
    global block trunk_master trunk_nets
    set buffer [odb::dbInst_create $block $trunk_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lappend trunk_nets $output
    return $output
}
proc trunk_wire {input x0 y0 x1 y1} {
    global repeater_step trunk_count
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set stages [expr {int(ceil(double($length) / $repeater_step))}]
    set net $input
    for {set stage 1} {$stage < $stages} {incr stage} {
        set step [expr {$length * $stage / $stages}]
        if {$step <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $step : -$step)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($step - abs($y1 - $y0))}]
            set y $y1
        }
        set net [trunk_buffer clock_trunk_repeater_$trunk_count $x $y $net]
        incr trunk_count
    }
    return $net
}
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set clock_y [expr {[$clock_pin_box yMax] + round(2.0 * $dbu)}]
set pin_x {}
foreach collector $collectors {
    set box [[$collector findITerm clk] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMin]
}
set trunk_y [expr {$pin_y - round(4.0 * $dbu)}]
set root_net [trunk_buffer clock_root $clock_x $clock_y $clock_net]
set middle_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}]
set middle_net [trunk_buffer clock_trunk_middle $middle_x $trunk_y \
    [trunk_wire $root_net $clock_x $clock_y $middle_x $trunk_y]]
set tap_nets {}
foreach side {west east} first {0 2} {
    set branch_x [expr {([lindex $pin_x $first] + [lindex $pin_x [expr {$first + 1}]]) / 2}]
    set branch_net [trunk_buffer clock_trunk_$side $branch_x $trunk_y \
        [trunk_wire $middle_net $middle_x $trunk_y $branch_x $trunk_y]]
    foreach column [list $first [expr {$first + 1}]] {
        set x [lindex $pin_x $column]
        lappend tap_nets [trunk_buffer clock_tap_$column $x $trunk_y \
            [trunk_wire $branch_net $branch_x $trunk_y $x $trunk_y]]
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock_tree: trunk of [llength $trunk_nets] nets with $trunk_count repeaters, rule clock_trunk"

# Feed each collector and its two root buffers from the tap
# The boundary root stands just west of the tap and the column root just east, one row lower.
set roots {}
foreach collector $collectors tap_net $tap_nets column {0 1 2 3} {
    [$collector findITerm clk] connect $tap_net
    lassign [[[$tap_net getFirstOutput] getInst] getLocation] x y
    foreach kind {boundary column} offset {-1 1} row {0 1} {
        set root [odb::dbInst_create $block $trunk_master ${kind}_root_$column]
        $root setLocation [expr {$x + $offset * ([$trunk_master getWidth] + round(1.0 * $dbu))}] \
            [expr {$y - round($row * 1.08 * $dbu)}]
        $root setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${kind}_clock_$column]
        $net setSigType CLOCK
        [$root findITerm A] connect $tap_net
        [$root findITerm Y] connect $net
        if {[dict exists $root_sinks ${kind}_root_$column]} {
            foreach iterm [dict get $root_sinks ${kind}_root_$column] {
                $iterm disconnect
                $iterm connect $net
            }
            lappend roots $root
        } else {
            puts "clock_tree: ${kind}_root_$column has no sinks and is left out"
            odb::dbInst_destroy $root
            odb::dbNet_destroy $net
        }
    }
}

# Build each root's tree
# Each root is given a clock of its own while the builder runs, so that it makes one tree a root,
# with the gated trees behind its clock gates, as it does in the collector. The design's clocks
# are read again once the trees stand.
delete_clock [get_clocks clk]
foreach root $roots {
    create_clock -name [$root getName] -period 1.0 [get_pins [$root getName]/Y]
}
# Build on M5's wire model with sink clustering, as the collector does. With the platform's clock
# wire model, nearly three times as resistive, the registers of a trial on T8's placement spread
# over 72 ps at SS, against 62 ps with these two settings.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
foreach root $roots {
    delete_clock [get_clocks [$root getName]]
}

# Take the builder's copies of a root as roots of their own
# The builder copies a root whose sinks lie in clusters far apart and hangs the copy on the root's
# input, ahead of the balance stages. In run R8 a copy of column_root_0 drove the 33 position
# input registers at the core's west edge 178 ps ahead of the mean port register arrival at SS,
# against the port skew limit of 50 ps. Each copy is balanced against its collector as a root is.
foreach inst [$block getInsts] {
    if {[regexp {^clone_\d+_(boundary|column)_root_\d+$} [$inst getName]]} {
        lappend roots $inst
        puts "clock_tree: [$inst getName] is balanced as a root"
    }
}
set ::clock_tree_built 1
read_constraints constraints/blustery_det_func.sdc
set_propagated_clock [all_clocks]

# Mend the leaf nets whose registers see a slow clock edge
# The builder sets its branch points by geometry, and moves one that falls in the keep-out or on
# an SRAM to the nearest free place. In run T9 four leaf buffers of column 0 stood 80 um west of
# their registers above the keep-out, and some leaves gathered registers 100 um apart, so their
# long leaf wires broke the clock pin slew limit at TT. A leaf whose worst register slew on
# estimates passes the limit is cut into parts of at most the given span, each part gets a copy
# of the leaf buffer on the same driver, so that every register keeps its depth, and each buffer
# stands at the point of its part's bounding box nearest the driver. A leaf whose buffer stands
# more than the given reach from a register is mended too, since the estimate missed the routed
# leaf wires beside the record SRAMs by up to 20 ps. Other leaves stay as built, since moving
# every buffer to its sinks spread the registers' arrivals by another 20 ps in a trial.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_points {points limit} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $limit || [llength $points] < 2} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_points [lrange $sorted $half end] $limit]]
}

proc place_at_sinks {buffer points} {
    lassign [pin_center [[[$buffer findITerm A] getNet] getFirstOutput]] driver_x driver_y
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x [expr {min(max($driver_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set y [expr {min(max($driver_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

proc mend_leaf_slews {roots limit reach span} {
    global block dbu
    set mended 0
    set added 0
    foreach entry [tree_nets $roots] {
        lassign $entry net buffer
        if {![regexp {^clkbuf_} [$buffer getName]]} {
            continue
        }
        lassign [pin_center [$buffer findITerm Y]] buffer_x buffer_y
        set points {}
        set worst 0.0
        set farthest 0
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^clkbuf_} [[$iterm getInst] getName]]} {
                set leaf 0
                break
            }
            lassign [pin_center $iterm] x y
            lappend points [list $x $y $iterm]
            set farthest [expr {max($farthest, abs($x - $buffer_x) + abs($y - $buffer_y))}]
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {!$leaf || ($worst <= $limit && $farthest <= round($reach * $dbu))} {
            continue
        }
        set parts [split_points $points [expr {round($span * $dbu)}]]
        lassign [$buffer getLocation] old_x old_y
        place_at_sinks $buffer [lindex $parts 0]
        lassign [$buffer getLocation] new_x new_y
        set input [[$buffer findITerm A] getNet]
        set index 0
        foreach part [lrange $parts 1 end] {
            incr index
            set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_part_$index]
            $copy setPlacementStatus PLACED
            set output [odb::dbNet_create $block [$net getName]_part_$index]
            $output setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $output
            foreach point $part {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $output
            }
            place_at_sinks $copy $part
            incr added
        }
        incr mended
        puts [format "clock_tree: %s at %.1f ps and %.1f um, %d registers in %d parts, buffer moved %.1f um" \
            [$net getName] $worst [expr {double($farthest) / $dbu}] [llength $points] [llength $parts] \
            [expr {double(abs($new_x - $old_x) + abs($new_y - $old_y)) / $dbu}]]
    }
    puts "clock_tree: mended $mended leaf nets with $added added buffers"
}

# Print the worst clock pin slew at the registers of the trees, over the loaded corners
proc report_register_clock_slew {stage roots limit} {
    set pins [all_column_registers $roots]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "%s: worst register clock pin slew %.1f ps at %s, %d of %d pins over %.0f ps" \
        $stage $worst $worst_pin $over [llength $pins] $limit]
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_register_clock_slew "5_cts built" $roots 45.0
mend_leaf_slews $roots 45.0 50.0 30.0
detailed_placement
estimate_parasitics -placement
report_register_clock_slew "5_cts leaves mended" $roots 45.0

# Estimate the trunk on M6, which carries its runs
set_wire_rc -clock -layer M6
estimate_parasitics -placement
report_trunk_delays "5_cts placement estimate on M6" $trunk_nets

# Estimate the trees on M5, as the collector does
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_root_lags "5_cts built" $collectors $roots

# Bring each root's registers to the collector's port registers with stages in front of it
foreach root $roots {
    balance_root [lindex $collectors [lindex [split [$root getName] _] end]] $root 24
}
report_root_lags "5_cts balanced" $collectors $roots

# Keep the repairs off the trunk, the taps and the balance stages
global_connect
set fixed {}
foreach inst [$block getInsts] {
    if {[regexp {^(clock_root|clock_trunk_|clock_tap_|(clone_\d+_)?(boundary|column)_(root|delay)_)} [$inst getName]]} {
        lappend fixed [$inst getName]
    }
}
set_dont_touch [get_cells $fixed]
set_dont_touch [get_nets -of_objects [get_cells $fixed]]
puts "clock_tree: [llength $fixed] trunk, tap and balance cells kept from repair"

# Hang each SRAM on a buffer beside its clock pin, fed from a tree net that passes near it
# The SRAM must lead the registers by 40 ps at the fast corner, so that the flops that drive its
# inputs meet its 55 ps hold without hold buffers. Where no net within 30 um is early enough, a
# chain of BUFx4f with at most 30 um between stages brings an earlier net, since a longer wire
# broke the 60 ps clock slew limit in run T7. The few nets whose guess comes nearest are built
# and measured, and the best one is kept.
set sram_lead 40.0
set sram_reach [expr {round(30.0 * $dbu)}]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set halo [expr {round(2.0 * $dbu)}]
set candidates [tree_nets $roots]
set registers [mean_register_arrival [all_column_registers $roots] arrival_min_rise]
proc sram_feed {name net from_x from_y x y} {
    global block buffer_master sram_reach
    set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set stages [expr {max(1, int(ceil(double($length) / $sram_reach)))}]
    set created {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $buffer_master ${name}_$stage]
        set step [expr {$length * $stage / $stages}]
        if {$step <= abs($x - $from_x)} {
            set stage_x [expr {$from_x + ($x > $from_x ? $step : -$step)}]
            set stage_y $from_y
        } else {
            set stage_x $x
            set stage_y [expr {$from_y + ($y > $from_y ? 1 : -1) * ($step - abs($x - $from_x))}]
        }
        $buffer setLocation $stage_x $stage_y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_${stage}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        lappend created $buffer
        set net $output
    }
    return [list $created $net]
}
proc remove_feed {created} {
    foreach buffer [lreverse $created] {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}
set index 0
foreach sram $srams {
    set clock_pin [$sram findITerm clk]
    set pin_box [$clock_pin getBBox]
    set sram_box [$sram getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$x - [$sram_box xMin] > [$sram_box xMax] - $x} {
        set buffer_x [expr {[$sram_box xMax] + $halo}]
    } else {
        set buffer_x [expr {[$sram_box xMin] - $halo - [$buffer_master getWidth]}]
    }

    # Rank the tree nets by a guess of the lead through a chain from their nearest pin
    set ranked {}
    foreach entry $candidates {
        lassign $entry net driver
        if {[$net isDoNotTouch]} {
            continue
        }
        set nearest {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            set distance [expr {abs($pin_x - $buffer_x) + abs($pin_y - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $pin_x $pin_y]
            }
        }
        set stages [expr {max(1, int(ceil(double([lindex $nearest 0]) / $sram_reach)))}]
        set driver_pin [sta::find_pin "[$driver getName]/[expr {[regexp ^ICG [[$driver getMaster] getName]] ? "GCLK" : "Y"}]"]
        set guess [expr {$registers - [get_property $driver_pin arrival_min_rise] - 14.0 * $stages - 12.0}]
        lappend ranked [list [expr {abs($guess - $sram_lead - 5.0)}] $net {*}[lrange $nearest 1 2]]
    }

    # Build the best few, and keep the one whose lead at the fast corner comes nearest
    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
        lassign $entry guess net from_x from_y
        lassign [sram_feed sram_feed_$index $net $from_x $from_y $buffer_x $y] created feed
        $clock_pin connect $feed
        estimate_parasitics -placement
        set pin [get_pins [$sram getName]/clk]
        set lead [expr {$registers - [get_property $pin arrival_min_rise]}]
        $clock_pin disconnect
        remove_feed $created
        if {$best eq "" || ($lead >= $sram_lead) > ([lindex $best 1] >= $sram_lead) || \
                (($lead >= $sram_lead) == ([lindex $best 1] >= $sram_lead) && \
                 abs($lead - $sram_lead) < abs([lindex $best 1] - $sram_lead))} {
            set best [list $net $lead $from_x $from_y]
        }
    }
    if {$best eq ""} {
        error "clock_tree: no tree net found for [$sram getName]"
    }
    lassign $best net lead from_x from_y
    lassign [sram_feed sram_feed_$index $net $from_x $from_y $buffer_x $y] created feed
    $clock_pin connect $feed
    estimate_parasitics -placement
    set pin [get_pins [$sram getName]/clk]
    puts [format "clock_tree: %s on %s through %d buffers, lead %.1f ps fast, %.1f ps slow" [$sram getName] \
        [$net getName] [llength $created] [expr {$registers - [get_property $pin arrival_min_rise]}] \
        [expr {[mean_register_arrival [all_column_registers $roots] arrival_max_rise] - [get_property $pin arrival_max_rise]}]]
    incr index
}
detailed_placement
estimate_parasitics -placement

# Distribute the synchronized resets
source [file dirname [info script]]/reset_tree.tcl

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
report_register_clock_slew 5_cts $roots 45.0
report_corner_slack 5_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_constraints func
global_connect
check_supplies {VDD VSS}

write_db $build/5_cts.odb
puts "clock_tree: wrote $build/5_cts.odb"
