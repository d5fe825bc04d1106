# Clock balance between the collectors and the top's columns

# Read the mean clock arrival at the collectors' registers, written beside their views
foreach corner {slow fast} {
    set path [string map [list _slow.lib _$corner.arrival] $::env(COLLECTOR_LIB)]
    set channel [open $path]
    set inner($corner) [string trim [read $channel]]
    close $channel
}
puts [format "clock_balance: collector registers %.1f ps slow, %.1f ps fast after their clock pin" \
    $inner(slow) $inner(fast)]

# Read the mean arrival at its port registers, which the top's trees are balanced against
foreach corner {slow fast} {
    set path [string map [list _slow.lib _$corner.port_arrival] $::env(COLLECTOR_LIB)]
    set channel [open $path]
    lassign [string trim [read $channel]] port_inner($corner) port_earliest($corner) port_latest($corner)
    close $channel
}
puts [format "clock_balance: collector port registers %.1f ps slow (%.1f to %.1f), %.1f ps fast (%.1f to %.1f)" \
    $port_inner(slow) $port_earliest(slow) $port_latest(slow) $port_inner(fast) $port_earliest(fast) $port_latest(fast)]

# Walk a clock tree down from a buffer, through buffers, inverters and clock gates
# It returns the nets with their drivers, and the registers' clock pins with their depth in
# stages below the buffer.
proc clock_tree_below {start} {
    set nets {}
    set pins {}
    set pending [list [list [[$start findITerm Y] getNet] $start 1]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net driver depth
        lappend nets [list $net $driver]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set output [$inst findITerm Y]
            } elseif {[regexp {^ICG} $master]} {
                set output [$inst findITerm GCLK]
            } else {
                lappend pins [list [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] $depth]
                continue
            }
            if {[$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] $inst [expr {$depth + 1}]]
            }
        }
    }
    return [list $nets $pins]
}

proc tree_nets {roots} {
    set nets {}
    foreach root $roots {
        lappend nets {*}[lindex [clock_tree_below $root] 0]
    }
    return $nets
}

proc all_column_registers {roots} {
    set pins {}
    foreach root $roots {
        foreach entry [lindex [clock_tree_below $root] 1] {
            lappend pins [lindex $entry 0]
        }
    }
    return $pins
}

proc mean_register_arrival {pins property} {
    set arrivals [lmap pin $pins {get_property $pin $property}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Collector port registers after a root's registers, at the slow and the fast corner
# The late arrival is the slow corner's and the early one the fast corner's.
proc root_lags {collector root} {
    global port_inner
    set pins [lmap entry [lindex [clock_tree_below $root] 1] {lindex $entry 0}]
    set clock_pin [sta::find_pin [$collector getName]/clk]
    set lags {}
    foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
        lappend lags [expr {[get_property $clock_pin $property] + $port_inner($corner) - [mean_register_arrival $pins $property]}]
    }
    return $lags
}

proc report_root_lags {stage collectors roots} {
    global port_inner
    foreach root $roots {
        set column [lindex [split [$root getName] _] end]
        set collector [lindex $collectors $column]
        lassign [clock_tree_below $root] nets pins
        set depths [lmap entry $pins {lindex $entry 1}]
        set registers [lmap entry $pins {lindex $entry 0}]
        set slow [lmap pin $registers {get_property $pin arrival_max_rise}]
        set fast [lmap pin $registers {get_property $pin arrival_min_rise}]
        set clock_pin [sta::find_pin [$collector getName]/clk]
        puts [format "%s: %s, %d registers at %d to %d stages, %.1f ps slow (%.1f to %.1f), %.1f ps fast (%.1f to %.1f);\
            collector port registers %.1f ps slow, %.1f ps fast; lag %.1f ps slow, %.1f ps fast" \
            $stage [$root getName] [llength $registers] [tcl::mathfunc::min {*}$depths] \
            [tcl::mathfunc::max {*}$depths] [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] \
            [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
            [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [tcl::mathfunc::min {*}$fast] \
            [tcl::mathfunc::max {*}$fast] [expr {[get_property $clock_pin arrival_max_rise] + $port_inner(slow)}] \
            [expr {[get_property $clock_pin arrival_min_rise] + $port_inner(fast)}] {*}[root_lags $collector $root]]
    }
}

# Print each trunk net's delay, from its driver's output to its latest load
proc report_trunk_delays {stage nets} {
    foreach net $nets {
        set driver [$net getFirstOutput]
        set from [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set delays {}
        foreach property {arrival_max_rise arrival_min_rise} {
            set latest 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set to [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    set latest [expr {max($latest, [get_property $to $property] - [get_property $from $property])}]
                }
            }
            lappend delays $latest
        }
        puts [format "trunk: %s %s %.1f ps slow, %.1f ps fast" $stage [$net getName] {*}$delays]
    }
}

# Put a BUFx12f stage in front of a root buffer
# The stages of one root stand side by side beside it, so their own nets are a few micrometres
# long.
proc add_stage {root} {
    global block
    set load [$root findITerm A]
    set input [$load getNet]
    set prefix [string map {_root_ _delay_} [$root getName]]_
    set index 0
    while {[$block findInst $prefix$index] ne "NULL"} {
        incr index
    }
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set stage [odb::dbInst_create $block $master $prefix$index]
    lassign [$root getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set row [expr {[string match boundary_* [$root getName]] ? 1 : 2}]
    $stage setLocation [expr {$x + ($index + 1) * ([$master getWidth] + $dbu)}] [expr {$y - round($row * 1.08 * $dbu)}]
    $stage setPlacementStatus PLACED
    set output [odb::dbNet_create $block $prefix${index}_net]
    $output setSigType CLOCK
    $load disconnect
    [$stage findITerm A] connect $input
    [$stage findITerm Y] connect $output
    $load connect $output
    return $stage
}

# Take out a stage
proc remove_stage {stage} {
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    return $input
}

# The stage that drives a root buffer, or NULL
proc last_stage {root} {
    set driver [[[[$root findITerm A] getNet] getFirstOutput] getInst]
    if {[string match *_delay_* [$driver getName]]} {
        return $driver
    }
    return NULL
}

# Parasitics for a trial: estimated while placing, and kept as extracted after routing, where
# the few new nets are stage-to-stage wires of a few micrometres
set ::balance_estimate 1
proc refresh_parasitics {} {
    if {$::balance_estimate} {
        estimate_parasitics -placement
    }
}

proc corrected_lags {collector root offsets} {
    return [lmap lag [root_lags $collector $root] offset $offsets {expr {$lag + $offset}}]
}

proc worst_lag {lags} {
    return [tcl::mathfunc::max {*}[lmap lag $lags {expr {abs($lag)}}]]
}

# Step a root's chain until its lag is within 10 ps at both corners or a step no longer helps
# A stage is added while the root's registers are early and taken out while they are late.
# When the two corners ask for opposite steps, the step that lowers the worse corner's lag is
# tried, and the chain stays as it is when that does not help. Changed nets are returned.
# On extracted wires, a change of a net's pins drops that net's extracted parasitics, so a trial
# would weigh its stage against nets without their wires (17 ps less lag for a root on a
# collector's tap net, R8's first round). Every net of the root's chain, from the root up to its
# tap, is therefore touched once before the trials, and each lag is then corrected by the
# difference between the extracted lags, which the caller measures before any trial, and the lags
# after the touch. The caller reads the extraction again after the trials.
proc balance_root {collector root limit {extracted {}}} {
    set changed {}
    set count 0
    set offsets {0.0 0.0}
    if {!$::balance_estimate} {
        if {$extracted eq {}} {
            set extracted [root_lags $collector $root]
        }
        set inst $root
        while 1 {
            set load [$inst findITerm A]
            set input [$load getNet]
            $load disconnect
            $load connect $input
            set driver [[$input getFirstOutput] getInst]
            if {![string match *_delay_* [$driver getName]]} {
                break
            }
            set inst $driver
        }
        set offsets [lmap before $extracted after [root_lags $collector $root] {expr {$before - $after}}]
    }
    set lags [corrected_lags $collector $root $offsets]
    while {$count < $limit && [worst_lag $lags] > 10.0} {
        set early [expr {abs([lindex $lags 0]) >= abs([lindex $lags 1]) ? [lindex $lags 0] > 0 : [lindex $lags 1] > 0}]
        if {$early} {
            set stage [add_stage $root]
            refresh_parasitics
            set trial [corrected_lags $collector $root $offsets]
            if {[worst_lag $trial] >= [worst_lag $lags]} {
                remove_stage $stage
                refresh_parasitics
                break
            }
            puts [format "clock_balance: added %s, lag %.1f ps slow, %.1f ps fast" [$stage getName] {*}$trial]
            lappend changed [[$stage findITerm A] getNet] [[$stage findITerm Y] getNet]
        } else {
            set stage [last_stage $root]
            if {$stage eq "NULL"} {
                break
            }
            set name [$stage getName]
            set input [remove_stage $stage]
            refresh_parasitics
            set trial [corrected_lags $collector $root $offsets]
            if {[worst_lag $trial] >= [worst_lag $lags]} {
                add_stage $root
                refresh_parasitics
                break
            }
            puts [format "clock_balance: took out %s, lag %.1f ps slow, %.1f ps fast" $name {*}$trial]
            lappend changed $input
        }
        set lags $trial
        incr count
    }
    return $changed
}
