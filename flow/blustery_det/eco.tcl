# Top ECO on the routed database

set build $::env(BUILD_DIR)
read_db $build/6_route.odb
source [file dirname [info script]]/setup.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
set ::clock_tree_built 1
read_constraints constraints/blustery_det_func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]
file mkdir $build/reports

# Annotate both corners with the routed wires, extracted in a session of their own
foreach corner $corners {
    read_spef -corner $corner $build/objects/6_route.spef
}
report_corner_slack "6_eco extracted"

# Open the routed database for edits
# Every placed cell is locked, so that legalization moves only the cells that this stage adds.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Find the clk net, the collectors and the first cell of their trunk
set clock_net [[$block findBTerm clk] getNet]
set collectors {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "collector"} {
        lappend collectors $inst
    }
}
set collector_head [$block findInst collector_clock_root]
while {[[[$collector_head findITerm A] getNet] getName] ne [$clock_net getName]} {
    set collector_head [[[[$collector_head findITerm A] getNet] getFirstOutput] getInst]
}
set collector_head [$collector_head getName]
source [file dirname [info script]]/clock_balance.tcl

# Balance the two trees again on the extracted wires
# The clock tree stage balanced them on placement estimates, which put the top's register tree
# about 14% slower and the trunk about 7% faster than routing did, so the collectors arrived
# 115 ps late at SS in run T6. Stages go at the root of the earlier tree, beside the clk pin,
# where their own short nets need no parasitics. Buffers of the three flavours and two sizes
# scale differently from the slow to the fast corner, and each step keeps the one that helps the
# worse corner most. The stages scale about twice from the fast corner to the slow one, more than
# the lag does, so the fast corner is left late where setup across the collectors' pins at the
# slow corner would otherwise drop below 5 ps, and the hold misses that this leaves are mended
# below. The constraints are read
# again after each stage, since the port budgets count from the registers' mean arrival.
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set clock_y [expr {[$clock_pin_box yMax] + round(2.0 * [$block getDbUnitsPerMicron])}]
set stage_masters {}
foreach name {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R
        BUFx4f_ASAP7_75t_SL} {
    lappend stage_masters [[ord::get_db] findMaster $name]
}
set kept [list $clock_net]
foreach iterm [$clock_net getITerms] {
    lappend kept [$iterm getInst]
}
foreach object $kept {
    $object setDoNotTouch 0
}
set lags [collector_lags $collectors]
puts [format "6_eco: collector registers %.1f ps slow, %.1f ps fast after the top's, extracted" {*}$lags]
proc crossing_setup {collectors} {
    set pins [get_pins -of_objects [get_cells [lmap collector $collectors {$collector getName}]]]
    set path [lindex [find_timing_paths -path_delay max -corner slow -through $pins -group_path_count 1] 0]
    return [get_property $path slack]
}
set balance_limit 10.0
set setup_floor 5.0
set stage_count 0
set balance_nets [list $clock_net]
while {$stage_count < 8 && [worst_lag $lags] > $balance_limit} {
    set branch [expr {[lindex $lags 0] + [lindex $lags 1] > 0 ? "top" : "collector"}]
    set best ""
    foreach master $stage_masters {
        set stage [add_stage eco_clock_delay_$stage_count $branch $master $clock_x $clock_y]
        set trial [collector_lags $collectors]
        remove_stage $stage
        if {$best eq "" || [worst_lag $trial] < [worst_lag [lindex $best 1]]} {
            set best [list $master $trial]
        }
    }
    if {[worst_lag [lindex $best 1]] >= [worst_lag $lags]} {
        break
    }
    set setup_before [crossing_setup $collectors]
    set stage [add_stage eco_clock_delay_$stage_count $branch [lindex $best 0] $clock_x $clock_y]
    read_constraints constraints/blustery_det_func.sdc
    set setup_after [crossing_setup $collectors]
    if {$setup_after < min($setup_floor, $setup_before)} {
        remove_stage $stage
        read_constraints constraints/blustery_det_func.sdc
        puts [format "6_eco: a %s stage would leave setup across the collectors' pins at %.1f ps at SS, so balancing ends" \
            $branch $setup_after]
        break
    }
    lassign $best master lags
    lappend balance_nets [lindex $stage 1]
    if {$branch eq "collector"} {
        set collector_head eco_clock_delay_$stage_count
    }
    puts [format "6_eco: %s stage %s, collector registers %.1f ps slow, %.1f ps fast after the top's" \
        $branch [$master getName] {*}$lags]
    incr stage_count
}
puts [format "6_eco: %d balance stages, collector registers %.1f ps slow, %.1f ps fast after the top's" \
    $stage_count {*}$lags]
foreach object $kept {
    $object setDoNotTouch 1
}
report_corner_slack "6_eco balanced"

# Repair setup on the extracted wires
# Port paths move with the registers' mean arrival, so the stages above can cost them a few ps.
repair_timing -setup -setup_margin 5.0
report_corner_slack "6_eco setup repaired"

# List the hold endpoints below the margin at either corner
# The scan enable is left free, so that the scan links are timed as in the shift mode. The names
# are taken first, since an edit invalidates the timer's path objects.
set eco_hold_margin 5.0
unset_case_analysis [get_ports scan_en]
set endpoints {}
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $eco_hold_margin \
            -group_path_count 5000 -endpoint_path_count 1] {
        dict set endpoints [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
    }
}
puts "6_eco: [dict size $endpoints] hold endpoints below $eco_hold_margin ps"

# Put delay cells in front of each of them, as many as the miss needs
# A delay cell adds about 30 ps at the fast corner and 80 ps at the slow one, a small buffer about
# 10 and 25. Each endpoint takes the first kind that its setup slack can carry with 10 ps to spare,
# and keeps its path when neither fits.
set delay_cells {
    {HB4xp67_ASAP7_75t_L 30.0 80.0}
    {BUFx2_ASAP7_75t_R 10.0 25.0}
}
set touched {}
set inserted 0
set index 0
dict for {endpoint slacks} $endpoints {
    set slack [tcl::mathfunc::min {*}[dict values $slacks]]
    set pin [get_pins -quiet $endpoint]
    set chosen ""
    foreach option $delay_cells {
        lassign $option cell fast_delay slow_delay
        set count 1
        foreach corner [dict keys $slacks] {
            set delay [expr {$corner eq "fast" ? $fast_delay : $slow_delay}]
            set count [expr {max($count, int(ceil(($eco_hold_margin - [dict get $slacks $corner]) / $delay)))}]
        }
        if {$pin ne "" && [get_property $pin slack_max] >= 10.0 + $count * $slow_delay} {
            set chosen [list $cell $count]
            break
        }
    }
    if {$chosen eq ""} {
        puts [format "6_eco: %s keeps its path (hold %.1f ps)" $endpoint $slack]
        continue
    }
    lassign $chosen cell count
    set load [sta::sta_to_db_pin $pin]
    set location [$load getBBox]
    for {set step 0} {$step < $count} {incr step} {
        set old_net [$load getNet]
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {[$location xMin] / 1000.0}] [expr {[$location yMin] / 1000.0}]] \
            -buffer_name hold_eco_$index -net_name hold_eco_net_$index
        if {[$load getNet] eq $old_net} {
            error "6_eco: no delay cell was inserted in front of $endpoint"
        }
        lappend touched $old_net [$load getNet]
        incr index
        incr inserted
    }
}
puts "6_eco: $inserted delay cells inserted"

# Repair the slew misses that the extracted wires show
# Only nets over a limit are touched, and their changed cells are routed again below.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
if {[regexp {VIOLATED} $slew_report]} {
    puts -nonewline $slew_report
    repair_design
}

# Legalize the new cells, and the resized ones, which may now overlap a neighbour
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Route the changed nets again
# These are the nets of every added or resized cell, the clk net with its new stages, and the nets
# of the cells beside a changed one. The router stopped on a pin of such a neighbour that it had
# left alone (DRT-1231, "does not have access point") in a trial of this stage.
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}
set touched [concat $touched $balance_nets]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    lappend changed $inst
    lappend touched {*}[signal_nets $inst]
}
set bin [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set bins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
    }
}
foreach inst $changed {
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $bin}]
    set row [expr {[$box yMin] / $bin}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {![dict exists $bins $key]} {
                continue
            }
            foreach neighbour [dict get $bins $key] {
                set other [$neighbour getBBox]
                if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach && \
                        [$other yMax] >= [$box yMin] - $reach && [$other yMin] <= [$box yMax] + $reach} {
                    lappend touched {*}[signal_nets $neighbour]
                }
            }
        }
    }
}
set touched [lsort -unique $touched]
puts "6_eco: [llength $changed] cells added or changed, [llength $touched] nets to route again"
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Route in detail
# Should the router still stop on a pin, every signal wire is taken up and routed again along the
# global routes that stand.
set_thread_count 8
if {[catch {detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1} message]} {
    puts "6_eco: detailed route stopped ($message), so every signal net is routed again"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1
}
set_thread_count 4
set violations 0
set channel [open $build/reports/6_eco_drc.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $channel
puts "6_eco: detailed route violations: $violations"

# Fill the rows again and connect the supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies {VDD VSS}
set_case_analysis 0 [get_ports scan_en]
report_cell_count 6_eco

write_db $build/6_eco.odb
puts "6_eco: wrote $build/6_eco.odb"
