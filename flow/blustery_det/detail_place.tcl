# Top detailed placement

set build $::env(BUILD_DIR)
read_db $build/4_2_scan_chains.odb
source [file dirname [info script]]/setup.tcl
source flow/common/checks.tcl
read_constraints constraints/blustery_det_func.sdc

set block [ord::get_db_block]

# Legalize
puts "detail_place: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Collect the nets that a net reaches through buffers
proc buffer_tree {net} {
    set tree {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        lappend tree $current
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $tree
}

# Check that the scan enable reaches every scan flop, clock gate and collector
set reached [dict create]
foreach net [buffer_tree [[$block findBTerm scan_en] getNet]] {
    foreach iterm [$net getITerms] {
        dict set reached [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
}
set enables [dict create SDFH* SE ICG* SE collector scan_en]
set enable_counts [dict create]
set missing {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    dict for {pattern pin} $enables {
        if {![string match $pattern $master_name]} {
            continue
        }
        dict incr enable_counts $pattern
        if {![dict exists $reached [$inst getName]/$pin]} {
            lappend missing [$inst getName]/$pin
        }
    }
}
if {[llength $missing] > 0} {
    error "detail_place: scan_en does not reach [llength $missing] enable pins, such as [lrange $missing 0 4]"
}
puts "detail_place: scan_en reaches [dict get $enable_counts SDFH*] scan flops,\
      [dict get $enable_counts ICG*] clock gates and [dict get $enable_counts collector] collectors"

# Trace the top's chains from their scan_in pins, and skip those that enter a collector
set chained 0
foreach port [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
        continue
    }
    set net [[$block findBTerm $port] getNet]
    set into_collector 0
    foreach tree_net [buffer_tree $net] {
        foreach iterm [$tree_net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set into_collector 1
            }
        }
    }
    if {$into_collector} {
        continue
    }

    set flops {}
    while 1 {
        set next {}
        set reaches_output 0
        foreach tree_net [buffer_tree $net] {
            foreach iterm [$tree_net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend next [$iterm getInst]
                }
            }
            foreach term [$tree_net getBTerms] {
                if {[$term getName] eq "scan_out\[$chain\]"} {
                    set reaches_output 1
                }
            }
        }
        if {[llength $next] != 1 || $reaches_output || [llength $flops] > [dict get $enable_counts SDFH*]} {
            break
        }
        lappend flops [lindex $next 0]
        set net [[[lindex $flops end] findITerm QN] getNet]
    }
    if {!$reaches_output || [llength $next] > 0 || [llength $flops] == 0} {
        error "detail_place: chain $chain is broken after [llength $flops] flops"
    }
    if {[string match *first_stage* [[lindex $flops end] getName]]} {
        error "detail_place: chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    puts "detail_place: chain $chain holds [llength $flops] flops from $port to scan_out\[$chain\]"
    incr chained [llength $flops]
}
if {$chained != [dict get $enable_counts SDFH*]} {
    error "detail_place: $chained of [dict get $enable_counts SDFH*] scan flops are on a chain"
}

# Count the cells by flavour
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    switch -glob [$master getName] {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        default { dict incr counts other }
    }
}
puts "detail_place: $cells cells, flavours $counts"
set slvt_share [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0.0}]
puts [format "detail_place: SLVT share %.1f%% of cells, limit 28%%" $slvt_share]

# Check the result
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_constraints func
check_macros

write_db $build/4_place.odb
write_def $build/4_place.def
puts "detail_place: wrote $build/4_place.odb"
