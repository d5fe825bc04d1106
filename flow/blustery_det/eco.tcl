# Top ECO round on the routed database

set build $::env(BUILD_DIR)
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/columns.tcl
source [file dirname [info script]]/clock_balance.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
set ::clock_tree_built 1
read_constraints constraints/blustery_det_func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]
file mkdir $build/reports
set status_file $build/6_eco_$round.status
file delete $status_file

# Annotate both corners with the wires extracted from this round's database
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
report_corner_slack "6_eco round $round extracted"

# Measure the balance on the extracted wires
# Trials below keep these parasitics, and the nets that a stage adds are a few micrometres long.
set ::balance_estimate 0
set collectors [collector_columns]
set roots {}
foreach inst [$block getInsts] {
    if {[regexp {^(clone_\d+_)?(boundary|column)_root_\d+$} [$inst getName]]} {
        lappend roots $inst
    }
}
set roots [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots]
report_root_lags "6_eco round $round extracted" $collectors $roots
set trunk_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^(clock_root|clock_trunk_|clock_tap_)} [$inst getName]]} {
        lappend trunk_nets [[$inst findITerm Y] getNet]
    }
}
report_trunk_delays "6_eco round $round extracted" $trunk_nets
foreach property {arrival_max_rise arrival_min_rise} corner {slow fast} {
    set taps [lmap collector $collectors {get_property [sta::find_pin [$collector getName]/clk] $property}]
    puts [format "6_eco round %s: collector clock pins at %.1f to %.1f ps, %s corner" $round \
        [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] $corner]
}
set worst 0.0
foreach root $roots {
    set collector [lindex $collectors [lindex [split [$root getName] _] end]]
    set worst [expr {max($worst, [worst_lag [root_lags $collector $root]])}]
}
puts [format "6_eco round %s: worst lag %.1f ps" $round $worst]

# Judge the round's input against the targets of the closed top
# The constraints are read again on the extracted wires, so that the port budgets count from the
# registers' mean clock arrival as sign-off finds it, and the scan enable is left free, so that the
# scan links are timed as in the shift mode. The input is taken as it stands, and the loop ends,
# when every root is within 20 ps of its collector, every endpoint has 5 ps of hold and 5 ps of
# setup at both corners, every collector sample pin has 25 ps of hold and 20 ps of setup, and no
# pin is over the slew limit. An edit round aims higher (10 ps of hold at an endpoint, 28 at a
# sample pin), so that the next extraction finds the input within the targets. In run T11 the
# second round's input held 6.5 ps of hold at the fast corner once the constraints were read
# again, and its third and fourth rounds only raised endpoints that already met sign-off.
set accept_lag 20.0
set accept_hold 5.0
set accept_setup 5.0
set sample_hold_target 25.0
set sample_hold_margin 28.0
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
proc worst_of {slacks pin side} {
    return [tcl::mathfunc::min {*}[dict values [dict get $slacks $pin $side]]]
}
read_constraints constraints/blustery_det_func.sdc
unset_case_analysis [get_ports scan_en]
set sample_pins [get_pins u_collector*/smp_*]
if {[llength $sample_pins] == 0} {
    error "6_eco: no sample pins on the collectors"
}
set samples [sample_slacks $sample_pins]
if {[dict size $samples] != [llength $sample_pins]} {
    error "6_eco: [dict size $samples] of [llength $sample_pins] sample pins are timed"
}
set misses {}
if {$worst > $accept_lag} {
    lappend misses [format "a tree %.1f ps off its collector" $worst]
}
foreach corner $corners {
    set hold [worst_slack -min -corner $corner]
    set setup [worst_slack -max -corner $corner]
    puts [format "6_eco round %s input, %s corner: setup %.2f ps, hold %.2f ps" $round $corner $setup $hold]
    if {$hold < $accept_hold} {
        lappend misses [format "hold %.2f ps at the %s corner" $hold $corner]
    }
    if {$setup < $accept_setup} {
        lappend misses [format "setup %.2f ps at the %s corner" $setup $corner]
    }
}
set sample_hold_values [lmap pin [dict keys $samples] {worst_of $samples $pin min}]
set sample_setup_values [lmap pin [dict keys $samples] {worst_of $samples $pin max}]
set sample_short 0
foreach value $sample_hold_values {
    if {$value < $sample_hold_target} {
        incr sample_short
    }
}
puts [format "6_eco round %s input: %d sample pins, hold %.2f to %.2f ps, setup %.2f to %.2f ps, %d below %.0f ps of hold" \
    $round [dict size $samples] [tcl::mathfunc::min {*}$sample_hold_values] [tcl::mathfunc::max {*}$sample_hold_values] \
    [tcl::mathfunc::min {*}$sample_setup_values] [tcl::mathfunc::max {*}$sample_setup_values] $sample_short \
    $sample_hold_target]
if {$sample_short > 0} {
    lappend misses "$sample_short sample pins below $sample_hold_target ps of hold"
}
if {[tcl::mathfunc::min {*}$sample_setup_values] < $sample_setup_margin} {
    lappend misses [format "sample pin setup %.2f ps" [tcl::mathfunc::min {*}$sample_setup_values]]
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [string trim [sta::redirect_string_end]]
if {$slew_report ne ""} {
    puts $slew_report
    lappend misses "pins over the slew limit"
}
read_constraints constraints/blustery_det_func.sdc
if {[llength $misses] == 0} {
    puts "6_eco round $round: the input meets every target, so the loop ends here"
    set channel [open $status_file w]
    puts $channel converged
    close $channel
    exit 0
}
puts "6_eco round $round input misses: [join $misses {; }]"
if {$round eq "check"} {
    error "6_eco: the last round's result misses its targets: [join $misses {; }]"
}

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

# Step each root's chain toward its collector
# The stages are found by trial on the extracted wires, and the next round checks them on its own
# extraction.
# The clock tree stage kept the roots, the chains and their nets from change, and the database
# refuses edits to them, so they are freed while the chains change and kept again afterwards.
set kept {}
foreach inst [$block getInsts] {
    if {[regexp {^(clock_tap_|(clone_\d+_)?(boundary|column)_(root|delay)_)} [$inst getName]]} {
        lappend kept $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend kept [$iterm getNet]
            }
        }
    }
}
set kept [lsort -unique $kept]
foreach object $kept {
    $object setDoNotTouch 0
}
set extracted_lags {}
foreach root $roots {
    set collector [lindex $collectors [lindex [split [$root getName] _] end]]
    dict set extracted_lags [$root getName] [root_lags $collector $root]
}
set balance_nets {}
foreach root $roots {
    set collector [lindex $collectors [lindex [split [$root getName] _] end]]
    lappend balance_nets {*}[balance_root $collector $root 6 [dict get $extracted_lags [$root getName]]]
}
# The trials dropped the extracted parasitics of the nets whose pins they changed, so the
# extraction is read again. That restores every chain that the trials left as it was. In a chain
# that gained or lost a stage the extraction no longer matches the pins, and a probe on R8's first
# round found such a root's registers timed about one stage (16 ps at SS) earlier than its trial
# gave, so this round's repairs see them early and the next round's extraction judges them.
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
# Connect the new stages' supplies first, since global_connect passes over cells kept from change
global_connect
foreach inst [$block getInsts] {
    if {[regexp {^(clock_tap_|(clone_\d+_)?(boundary|column)_(root|delay)_)} [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}
read_constraints constraints/blustery_det_func.sdc
report_root_lags "6_eco round $round balanced" $collectors $roots
report_corner_slack "6_eco round $round balanced"

# Repair setup on the extracted wires
# Port paths move with the registers' mean arrival, so the stages above can cost them a few ps.
repair_timing -setup -setup_margin 5.0
report_corner_slack "6_eco setup repaired"

# List the hold endpoints below the margin at either corner
# The scan enable is left free, so that the scan links are timed as in the shift mode. The names
# are taken first, since an edit invalidates the timer's path objects.
set eco_hold_margin 10.0
unset_case_analysis [get_ports scan_en]
set endpoints {}
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $eco_hold_margin \
            -group_path_count 5000 -endpoint_path_count 1] {
        dict set endpoints [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
    }
}
puts "6_eco round $round: [dict size $endpoints] hold endpoints below $eco_hold_margin ps"

# Add the collector sample pins below their own margin
# A flat analysis reads these inputs 10 to 15 ps worse at the fast corner than the top does (run
# T11), because the port budget counts from a reference register's early clock arrival and gets no
# reconvergence credit, so the top holds them to 25 ps, and an edit aims at 28.
set margins {}
set samples [sample_slacks $sample_pins]
set sample_endpoints 0
dict for {pin sides} $samples {
    if {[worst_of $samples $pin min] < $sample_hold_margin} {
        dict set endpoints $pin [dict get $sides min]
        dict set margins $pin [list $sample_hold_margin $sample_setup_margin]
        incr sample_endpoints
    }
}
puts "6_eco round $round: $sample_endpoints sample pins below $sample_hold_margin ps"

# Delay cells, with their delays at the fast and slow corners
# A delay cell adds about 30 ps at the fast corner and 80 ps at the slow one, a small buffer about
# 10 and 25.
set delay_cells {
    {HB4xp67_ASAP7_75t_L 30.0 80.0}
    {BUFx2_ASAP7_75t_R 10.0 25.0}
}

# Swap the delay cells in front of sample pins short of setup
# A sample pin keeps the delay cells that the hold of the collector view of its round asked for.
# The late change's collector asks less hold and more setup at some pins (collector 2's
# smp_data[47] kept 14.7 ps of setup behind two delay cells in run R8), so each pin below its
# setup margin has those cells swapped for small buffers, the one at the pin first, while the
# estimate leaves it its hold margin at both corners.
lassign [lindex $delay_cells 0] delay_master delay_fast delay_slow
lassign [lindex $delay_cells 1] small_master small_fast small_slow
set small [[ord::get_db] findMaster $small_master]
set swapped 0
dict for {pin sides} $samples {
    set setup [worst_of $samples $pin max]
    set hold_fast [dict get $sides min fast]
    set hold_slow [dict get $sides min slow]
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    while {$setup < $sample_setup_margin} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $delay_master} {
            break
        }
        if {$hold_fast - ($delay_fast - $small_fast) < $sample_hold_margin ||
                $hold_slow - ($delay_slow - $small_slow) < $sample_hold_margin} {
            break
        }
        set inst [$driver getInst]
        $inst swapMaster $small
        puts [format "6_eco: %s in front of %s becomes %s (setup %.1f ps, hold %.1f ps fast, %.1f ps slow)" \
            [$inst getName] $pin $small_master $setup $hold_fast $hold_slow]
        set setup [expr {$setup + $delay_slow - $small_slow}]
        set hold_fast [expr {$hold_fast - $delay_fast + $small_fast}]
        set hold_slow [expr {$hold_slow - $delay_slow + $small_slow}]
        set net [[$inst findITerm A] getNet]
        incr swapped
    }
}
puts "6_eco round $round: $swapped delay cells in front of sample pins swapped"

# Put delay cells in front of each listed endpoint, as many as the miss needs
# Each endpoint takes the first kind that its setup slack can carry with 10 ps to spare, and keeps
# its path when neither fits.
set touched {}
set inserted 0
set index 0
dict for {endpoint slacks} $endpoints {
    set slack [tcl::mathfunc::min {*}[dict values $slacks]]
    set pin [get_pins -quiet $endpoint]
    set hold_margin $eco_hold_margin
    set setup_margin 10.0
    if {[dict exists $margins $endpoint]} {
        lassign [dict get $margins $endpoint] hold_margin setup_margin
    }
    set chosen ""
    foreach option $delay_cells {
        lassign $option cell fast_delay slow_delay
        set count 1
        foreach corner [dict keys $slacks] {
            set delay [expr {$corner eq "fast" ? $fast_delay : $slow_delay}]
            set count [expr {max($count, int(ceil(($hold_margin - [dict get $slacks $corner]) / $delay)))}]
        }
        if {$pin ne "" && [get_property $pin slack_max] >= $setup_margin + $count * $slow_delay} {
            set chosen [list $cell $count]
            break
        }
    }
    if {$chosen eq ""} {
        puts [format "6_eco: %s keeps its path (hold %.1f ps, setup %.1f ps)" $endpoint $slack \
            [expr {$pin eq "" ? 0.0 : [get_property $pin slack_max]}]]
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
# Each load pin over the limit is given a buffer halfway along the wire from its driver. A repair
# on placement estimates saw one of the eight misses of run T8's sign-off (403.6 ps on 44 fF of
# wire into u_reg_bridge/bus[0].data[5]), since the routed wire was far longer than its estimate.
# The next round checks the result on its own extraction.
# The standard cells' input pins within 10% of the library's 320 ps are buffered too, since
# rerouting the changed nets moved two more over it in run T11's second round. That search sets a
# limit of 288 ps on the design for this session only (the stage writes no constraints), and keeps
# to the cells' own pins, since the SRAMs' and the collectors' views carry limits of their own. A
# net with more than four loads in that band keeps its wire: a buffer halfway along it would drive
# them all.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line all name]} {
            set pin [get_pins -quiet $name]
            if {$pin ne "" && [get_property $pin direction] eq "input"} {
                lappend pins $pin
            }
        }
    }
    return [list $report $pins]
}
lassign [slew_violators] slew_report over_limit
set slew_loads {}
foreach pin $over_limit {
    dict lappend slew_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
set_max_transition 288 [current_design]
lassign [slew_violators] band_report in_band
set band_loads {}
foreach pin $in_band {
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $slew_loads $net_name] || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
    }
    dict lappend band_loads $net_name $pin
}
dict for {net_name loads} $band_loads {
    if {[llength $loads] > 4} {
        puts "6_eco: $net_name keeps its wire, with [llength $loads] loads between 288 and 320 ps"
        continue
    }
    puts "6_eco: $net_name has [llength $loads] loads between 288 and 320 ps"
    dict set slew_loads $net_name $loads
}
set slew_repaired [expr {[dict size $slew_loads] > 0}]
if {$slew_repaired} {
    puts -nonewline $slew_report
}
set dbu [$block getDbUnitsPerMicron]
set slew_index 0
dict for {net_name loads} $slew_loads {
    set net [get_nets $net_name]
    set driver ""
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver [sta::sta_to_db_pin $pin]
        }
    }
    if {$driver eq ""} {
        puts "6_eco: $net_name has no driving cell, so its slew is left to the next round"
        continue
    }
    set x 0.0
    set y 0.0
    foreach pin $loads {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
    }
    set count [llength $loads]
    set box [$driver getBBox]
    set x [expr {([$box xCenter] + $x / $count) / 2.0 / $dbu}]
    set y [expr {([$box yCenter] + $y / $count) / 2.0 / $dbu}]
    set old_net [$driver getNet]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -load_pins $loads -location [list $x $y] \
        -buffer_name slew_eco_${round}_$slew_index -net_name slew_eco_net_${round}_$slew_index
    set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    if {$new_net eq $old_net} {
        error "6_eco: no slew buffer was inserted on $net_name"
    }
    lappend touched $old_net $new_net
    puts [format "6_eco: buffer slew_eco_%s_%d at (%.1f, %.1f) for %d loads of %s" $round $slew_index $x $y \
        $count $net_name]
    incr slew_index
}

# End the loop once a round has nothing to change
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
if {[llength $balance_nets] == 0 && $resized == 0 && !$slew_repaired} {
    puts "6_eco round $round: nothing to change"
    set channel [open $status_file w]
    puts $channel converged
    close $channel
    exit 0
}

# Legalize with padding on the given cells
# The padding is set on the database instances, since get_cells does not find a cell that
# insert_buffer has put inside an arrayed module (a name such as queue\[0\].u_haze_queue/...).
# A cell within the placer's search reach of the core's west or east edge gets no padding on
# that side: the detailed placer of this OpenROAD build stops with signal 11 (in
# PlacementDRC::checkPadding) when a cell with left padding is searched for up to the core's west
# edge, as a delay cell at a position input beside that edge was in run R8's first round, and
# the same cell legalized without left padding.
proc legalize {cells padding} {
    global block
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set reach [expr {500 * [$site getWidth]}]
    foreach inst $cells {
        set box [$inst getBBox]
        set left [expr {[$box xMin] - [$core xMin] < $reach ? 0 : $padding}]
        set right [expr {[$core xMax] - [$box xMax] < $reach ? 0 : $padding}]
        if {$left != $padding || $right != $padding} {
            puts [format "6_eco: %s at %.3f um is legalized with padding %d on the left, %d on the right" \
                [$inst getName] [expr {[$box xMin] / 1000.0}] $left $right]
        }
        dpl::set_padding_inst $inst $left $right
    }
    detailed_placement
    puts "6_eco: legalized [llength $cells] cells"
}

# Legalize the new cells, and the resized ones, which may now overlap a neighbour
# The new cells keep a site free on each side, because one that abutted a locked flop left the
# router no access point on that flop's scan enable pin (DRT-1231) in run T8.
set moved_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        lappend moved_cells $inst
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
        lappend moved_cells $inst
    }
}
legalize $moved_cells 1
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
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Route in detail
# The router can stop on a pin that has no access point (DRT-1231). Its log is kept, each pin
# that it names is read from it, and the cells that this stage added or changed within 3 um of
# that pin's cell are listed and moved two sites clear of it; the wires of every net on those
# cells and on the cells within 1 um are taken up, and the route runs again, at most three times.
# Should it still stop, every signal wire is taken up, routed globally and routed again. Along the
# global routes of before, the router was left with 249 violations in run T8.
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
set_thread_count $detail_route_threads
set routed 0
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set route_log $build/6_eco_${round}_route_$attempt.log
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
        set routed 1
        break
    }
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    set pins [lsort -unique [lmap {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set pin
    }]]
    puts "6_eco: detailed route attempt $attempt stopped ($message) on [llength $pins] pins: $pins"
    if {[llength $pins] == 0} {
        break
    }
    set dbu [$block getDbUnitsPerMicron]
    set again {}
    set moved {}
    foreach pin $pins {
        # Look the cell up by the router's name, whose brackets keep their escapes as in odb
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "6_eco: no cell for pin $pin"
        }
        lappend again {*}[signal_nets $inst]
        foreach other [cells_near $block $inst [expr {3 * $dbu}]] {
            set name [$other getName]
            set new [expr {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$other getMaster] getName]}]
            lassign [$other getLocation] x y
            puts [format "6_eco:   beside %s: %s %s at (%.3f, %.3f)%s" [$inst getName] $name \
                [[$other getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                [expr {$new ? ", added or changed here" : ""}]]
            if {$new && [$other getPlacementStatus] ne "FIRM"} {
                lappend moved $other
            }
        }
        foreach other [cells_near $block $inst [expr {1 * $dbu}]] {
            lappend again {*}[signal_nets $other]
        }
    }
    set moved [lsort -unique $moved]
    if {[llength $moved] > 0} {
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
                $inst setPlacementStatus LOCKED
            }
        }
        legalize $moved 2
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
        foreach inst $moved {
            lappend again {*}[signal_nets $inst]
        }
    }
    set again [lsort -unique $again]
    puts "6_eco: [llength $moved] added cells moved, [llength $again] nets to route again"
    global_route -start_incremental
    foreach net $again {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}
if {!$routed} {
    puts "6_eco: detailed route did not complete, so every signal net is routed again"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -allow_congestion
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

write_db $::env(ECO_OUTPUT)
set channel [open $status_file w]
puts $channel changed
close $channel
puts "6_eco round $round: wrote $::env(ECO_OUTPUT)"
