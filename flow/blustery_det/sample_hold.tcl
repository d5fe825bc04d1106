# Sample input hold margin

set build $::env(BUILD_DIR)
set step $::env(SAMPLES_STEP)
read_db $::env(SAMPLES_INPUT)
source [file dirname [info script]]/setup.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
set ::clock_tree_built 1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# Annotate both corners with the wires extracted from the input
# The constraints are read after the wires, because the port budgets count from the registers'
# mean clock arrival as the constraints find it.
foreach corner $corners {
    read_spef -corner $corner $::env(SAMPLES_SPEF)
}
read_constraints constraints/blustery_det_func.sdc
report_corner_slack "6_samples $step extracted"

# Read the hold and setup slack of every sample pin of the collectors
# The pins are the timing views' endpoints. A flat analysis reads the same inputs 10 to 15 ps
# worse at the fast corner (run T11), because the port budget counts from a reference register's
# early clock arrival and gets no reconvergence credit, so the top holds them to 25 ps.
set sample_hold_margin 25.0
set sample_setup_margin 20.0
proc sample_slacks {pins} {
    set slacks {}
    foreach corner {fast slow} {
        foreach side {min max} {
            foreach path [find_timing_paths -path_delay $side -corner $corner -to $pins -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 100000] {
                dict set slacks [get_full_name [get_property $path endpoint]] $side $corner [get_property $path slack]
            }
        }
    }
    return $slacks
}
set pins [get_pins u_collector*/smp_*]
if {[llength $pins] == 0} {
    error "6_samples: no sample pins on the collectors"
}
set slacks [sample_slacks $pins]
if {[dict size $slacks] != [llength $pins]} {
    error "6_samples: [dict size $slacks] of [llength $pins] sample pins are timed"
}
proc worst {slacks pin side} {
    return [tcl::mathfunc::min {*}[dict values [dict get $slacks $pin $side]]]
}
set short {}
dict for {pin sides} $slacks {
    if {[worst $slacks $pin min] < $sample_hold_margin} {
        lappend short $pin
    }
}
set hold_values [lmap pin [dict keys $slacks] {worst $slacks $pin min}]
set setup_values [lmap pin [dict keys $slacks] {worst $slacks $pin max}]
puts [format "6_samples %s: %d sample pins, hold %.2f to %.2f ps, setup %.2f to %.2f ps, %d below %.0f ps of hold" \
    $step [dict size $slacks] [tcl::mathfunc::min {*}$hold_values] [tcl::mathfunc::max {*}$hold_values] \
    [tcl::mathfunc::min {*}$setup_values] [tcl::mathfunc::max {*}$setup_values] [llength $short] $sample_hold_margin]
foreach corner {fast slow} {
    foreach side {min max} {
        set values [lmap pin [dict keys $slacks] {dict get $slacks $pin $side $corner}]
        puts [format "6_samples %s: %s %s worst %.2f ps" $step $corner [dict get {min hold max setup} $side] \
            [tcl::mathfunc::min {*}$values]]
    }
}

# Check the result on its own extraction
# Every sample pin must reach the hold margin with its setup slack above the setup margin.
if {$step eq "check"} {
    set faults 0
    foreach pin $short {
        puts [format "6_samples: FAIL %s hold %.2f ps" $pin [worst $slacks $pin min]]
        incr faults
    }
    dict for {pin sides} $slacks {
        if {[worst $slacks $pin max] < $sample_setup_margin} {
            puts [format "6_samples: FAIL %s setup %.2f ps" $pin [worst $slacks $pin max]]
            incr faults
        }
    }
    report_corner_slack "6_samples check"
    if {$faults > 0} {
        error "6_samples: $faults sample pins miss their margins"
    }
    puts "6_samples check: every sample pin has $sample_hold_margin ps of hold and $sample_setup_margin ps of setup"
    exit 0
}

# Open the routed database for edits
# Every placed cell is locked, so that legalization moves only the cells that this stage adds.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Put delay cells in front of each short pin
# A delay cell adds about 30 ps at the fast corner and 80 ps at the slow one, a small buffer about
# 10 and 25. Each pin takes the first kind whose count its setup slack can carry above the setup
# margin.
set delay_cells {
    {HB4xp67_ASAP7_75t_L 30.0 80.0}
    {BUFx2_ASAP7_75t_R 10.0 25.0}
}
set touched {}
set inserted 0
foreach pin_name $short {
    set hold [dict get $slacks $pin_name min]
    set setup [worst $slacks $pin_name max]
    set chosen ""
    foreach option $delay_cells {
        lassign $option cell fast_delay slow_delay
        set count 1
        dict for {corner slack} $hold {
            set delay [expr {$corner eq "fast" ? $fast_delay : $slow_delay}]
            set count [expr {max($count, int(ceil(($sample_hold_margin - $slack) / $delay)))}]
        }
        if {$setup >= $sample_setup_margin + $count * $slow_delay} {
            set chosen [list $cell $count]
            break
        }
    }
    if {$chosen eq ""} {
        error [format "6_samples: %s has hold %.2f ps and setup %.2f ps, too little for a delay cell" $pin_name \
            [worst $slacks $pin_name min] $setup]
    }
    lassign $chosen cell count
    set pin [get_pins $pin_name]
    set load [sta::sta_to_db_pin $pin]
    set location [$load getBBox]
    for {set index 0} {$index < $count} {incr index} {
        set old_net [$load getNet]
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {double([$location xMin]) / $dbu}] [expr {double([$location yMin]) / $dbu}]] \
            -buffer_name sample_hold_$inserted -net_name sample_hold_net_$inserted
        if {[$load getNet] eq $old_net} {
            error "6_samples: no delay cell was inserted in front of $pin_name"
        }
        lappend touched $old_net [$load getNet]
        incr inserted
    }
    puts [format "6_samples: %d %s in front of %s (hold %.2f ps, setup %.2f ps)" $count $cell $pin_name \
        [worst $slacks $pin_name min] $setup]
}
puts "6_samples: $inserted delay cells inserted"

# Legalize the new cells, a site free on each side as the ECO rounds keep them
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $masters_before [$inst getName]]} {
        lappend added $inst
    }
}
if {[llength $added] > 0} {
    set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Route the changed nets again, with the nets of the cells beside each new one
# A neighbour's pin lost its access point to a new cell in the ECO rounds (DRT-1231), so its nets
# are taken up too.
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}
proc cells_near {block inst reach} {
    set box [$inst getBBox]
    set near {}
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || $other eq $inst} {
            continue
        }
        set b [$other getBBox]
        if {[$b xMax] >= [$box xMin] - $reach && [$b xMin] <= [$box xMax] + $reach && \
                [$b yMax] >= [$box yMin] - $reach && [$b yMin] <= [$box yMax] + $reach} {
            lappend near $other
        }
    }
    return $near
}
foreach inst $added {
    lappend touched {*}[signal_nets $inst]
    foreach other [cells_near $block $inst [expr {$dbu / 2}]] {
        lappend touched {*}[signal_nets $other]
    }
}
set touched [lsort -unique $touched]
puts "6_samples: [llength $added] cells added, [llength $touched] nets to route again"
foreach net $touched {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Route in detail
# Should the router stop on a pin without an access point (DRT-1231), the new cells within 3 um of
# that pin's cell move two sites clear of it and the nets around them are routed again, at most
# three times. A route that still stops ends the stage.
set_thread_count $detail_route_threads
set routed 0
for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
    set route_log $build/6_samples_route_$attempt.log
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route -output_drc $build/reports/6_samples_drc.rpt -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
        set routed 1
        break
    }
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    set pins [lsort -unique [lmap {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        string map {\\ ""} $pin
    }]]
    puts "6_samples: detailed route attempt $attempt stopped ($message) on [llength $pins] pins: $pins"
    if {[llength $pins] == 0} {
        break
    }
    set again {}
    set moved {}
    foreach pin $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "6_samples: no cell for pin $pin"
        }
        lappend again {*}[signal_nets $inst]
        foreach other [cells_near $block $inst [expr {3 * $dbu}]] {
            if {$other in $added} {
                lappend moved $other
            }
        }
        foreach other [cells_near $block $inst $dbu] {
            lappend again {*}[signal_nets $other]
        }
    }
    set moved [lsort -unique $moved]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
            $inst setPlacementStatus LOCKED
        }
    }
    if {[llength $moved] > 0} {
        set_placement_padding -instances [get_cells [lmap inst $moved {$inst getName}]] -left 2 -right 2
        detailed_placement
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $moved {
        lappend again {*}[signal_nets $inst]
    }
    set again [lsort -unique $again]
    puts "6_samples: [llength $moved] added cells moved, [llength $again] nets to route again"
    global_route -start_incremental
    foreach net $again {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}
if {!$routed} {
    error "6_samples: detailed route did not complete"
}
set_thread_count 4
set violations 0
set channel [open $build/reports/6_samples_drc.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $channel
puts "6_samples: detailed route violations: $violations"
if {$violations > 0} {
    error "6_samples: the detailed route left $violations violations"
}

# Fill the rows again and connect the supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies {VDD VSS}
report_cell_count 6_samples

write_db $::env(SAMPLES_OUTPUT)
puts "6_samples: wrote $::env(SAMPLES_OUTPUT)"
