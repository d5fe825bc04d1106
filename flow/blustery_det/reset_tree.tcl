# Reset distribution

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give each synchronizer gate a tie cell of its own
# The synchronizers' reset inputs are tied high, and synthesis left one TIEHI for all ten of
# their gates, which stand up to 270 um apart. repair_design never buffers a net driven by
# a constant, so each gate gets its own tie cell beside it instead.
set tie_count 0
foreach inst [$block getInsts] {
    if {![string match u_reset_unit/* [$inst getName]] || ![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        continue
    }
    set tie_net [$output getNet]
    set pin_name [[$output getMTerm] getName]
    foreach iterm [$tie_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set tie [odb::dbInst_create $block [$inst getMaster] reset_tie_$tie_count]
        $tie setLocation {*}[[$iterm getInst] getLocation]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block reset_tie_net_$tie_count]
        $iterm disconnect
        $iterm connect $net
        [$tie findITerm $pin_name] connect $net
        incr tie_count
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tie_net
}
puts "reset_tree: $tie_count synchronizer gates tied high by a cell of their own"

# Build a buffer tree on a synchronized reset
# The buffers that timing-driven placement left on the net are taken out first, because their
# shape changes from run to run. The loads are cut into runs along x, each fed by a leaf buffer
# at its centre, and the leaves hang on a trunk that runs west and east from the driver along
# the loads' median y. No exception covers the reset, so it is timed and repaired as any other
# path in clk.
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set leaf_fanout 24
set leaf_span [expr {round(40.0 * $dbu)}]
set trunk_step [expr {round(80.0 * $dbu)}]

# Place a buffer with a new output net
proc reset_buffer {master name x y} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect [odb::dbNet_create $block ${name}_net]
    return $buffer
}

proc reset_tree {net prefix} {
    global block leaf_master trunk_master leaf_fanout leaf_span trunk_step

    # Climb to the first driver that is not a buffer
    while {[regexp {^BUF} [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    set root [$net getFirstOutput]

    # Collect the loads below the buffers, and remove the buffers
    set loads {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    # Cut the loads into runs along x
    set points {}
    foreach iterm $loads {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set points [lsort -integer -index 0 $points]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set trunk_y [lindex $ys [expr {[llength $ys] / 2}]]
    set runs {}
    set run {}
    foreach point $points {
        if {[llength $run] > 0 && ([llength $run] >= $leaf_fanout || [lindex $point 0] - [lindex $run 0 0] > $leaf_span)} {
            lappend runs $run
            set run {}
        }
        lappend run $point
    }
    lappend runs $run

    # Place a leaf buffer at the centre of each run, and connect the run to it
    set leaves {}
    set index 0
    foreach run $runs {
        set x [expr {[tcl::mathop::+ {*}[lmap point $run {lindex $point 0}]] / [llength $run]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $run {lindex $point 1}]] / [llength $run]}]
        set leaf [reset_buffer $leaf_master ${prefix}_leaf_$index $x $y]
        foreach point $run {
            [lindex $point 2] connect [[$leaf findITerm Y] getNet]
        }
        lappend leaves [list $x $leaf]
        incr index
    }

    # Hang the leaves on a trunk west and east of the driver
    set root_x [lindex [[$root getInst] getLocation] 0]
    set repeaters 0
    foreach side {west east} {
        set direction [expr {$side eq "west" ? -1 : 1}]
        set side_leaves {}
        foreach entry $leaves {
            if {($side eq "west") == ([lindex $entry 0] < $root_x)} {
                lappend side_leaves [list [expr {abs([lindex $entry 0] - $root_x)}] [lindex $entry 1]]
            }
        }
        set trunk $net
        set reach 0
        foreach entry [lsort -integer -index 0 $side_leaves] {
            lassign $entry distance leaf
            while {$distance - $reach > $trunk_step} {
                incr reach $trunk_step
                set repeater [reset_buffer $trunk_master ${prefix}_trunk_$repeaters \
                    [expr {$root_x + $direction * $reach}] $trunk_y]
                [$repeater findITerm A] connect $trunk
                set trunk [[$repeater findITerm Y] getNet]
                incr repeaters
            }
            [$leaf findITerm A] connect $trunk
        }
    }
    puts [format "reset_tree: %s from %s, %d loads on %d leaves and %d trunk repeaters, %d buffers removed" \
        [$net getName] [[$root getInst] getName] [llength $loads] [llength $leaves] $repeaters [llength $buffers]]
}

# Feed the top's copy and the four collector copies from the core synchronizer
reset_tree [[sta::sta_to_db_pin [get_pins {u_reset_unit/core_reset_n$_DFF_P_/D}]] getNet] reset_copy

# Feed every top register and clock gate on the core reset
reset_tree [$block findNet core_reset_n] core_reset

# Legalize the new cells
detailed_placement
