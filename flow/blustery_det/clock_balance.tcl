# Clock balance between the top and the collectors

# Read the mean clock arrival at the collectors' registers, written beside their views
foreach corner {slow fast} {
    set path [string map [list _slow.lib _$corner.arrival] $::env(COLLECTOR_LIB)]
    set channel [open $path]
    set inner($corner) [string trim [read $channel]]
    close $channel
}
puts [format "clock_balance: collector registers %.1f ps slow, %.1f ps fast after their clock pin" \
    $inner(slow) $inner(fast)]

# Compare the collectors' register arrival with the top's at both corners
# The late arrival is the slow corner's and the early one the fast corner's.
proc mean_arrival {pins property} {
    set arrivals [lmap pin $pins {get_property $pin $property}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc collector_lags {collectors} {
    global inner
    set registers {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend registers $pin
        }
    }
    set clock_pins [lmap collector $collectors {sta::find_pin [$collector getName]/clk}]
    set lags {}
    foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
        lappend lags [expr {[mean_arrival $clock_pins $property] + $inner($corner) - [mean_arrival $registers $property]}]
    }
    return $lags
}
proc worst_lag {lags} {
    return [tcl::mathfunc::max {*}[lmap lag $lags {expr {abs($lag)}}]]
}

# Put a delay stage between the clk net and one branch, the top's registers or the collectors' trunk
# The collectors' branch starts at the cell named by collector_head.
proc add_stage {name branch master x y} {
    global block clock_net collector_head
    set loads {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {([[$iterm getInst] getName] eq $collector_head) == ($branch eq "collector")} {
            lappend loads $iterm
        }
    }
    set delay [odb::dbInst_create $block $master $name]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $clock_net
    [$delay findITerm Y] connect $delayed
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    return [list $delay $delayed $loads]
}
proc remove_stage {stage} {
    global clock_net
    lassign $stage delay delayed loads
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $clock_net
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
}
