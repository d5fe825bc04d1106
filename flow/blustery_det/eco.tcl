# Top hold repair on the routed database

set build $::env(BUILD_DIR)
read_db $build/6_route.odb
source [file dirname [info script]]/setup.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
set ::clock_tree_built 1
read_constraints constraints/blustery_det_func.sdc
set block [ord::get_db_block]
file mkdir $build/reports

# Annotate both corners with the routed wires, extracted in a session of their own
foreach corner $corners {
    read_spef -corner $corner $build/objects/6_route.spef
}
report_corner_slack "6_eco extracted"

# List the hold endpoints below the margin at the fast corner
# The scan enable is left free, so that the scan links are timed as in the shift mode. The names
# are taken first, since an edit invalidates the timer's path objects.
set eco_hold_margin 4.0
unset_case_analysis [get_ports scan_en]
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin -group_path_count 5000 \
        -endpoint_path_count 1] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts "6_eco: [llength $endpoints] hold endpoints below $eco_hold_margin ps"

# Put delay cells in front of each of them, as many as the miss needs
# Every other cell is locked, so that legalization moves none of the routed cells. A delay cell
# adds about 30 ps at the fast corner and up to 80 ps at the slow one, so an endpoint keeps its
# path when its setup slack could not take them with 20 ps to spare.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set delay_cell HB4xp67_ASAP7_75t_L
set delay_step 30.0
set slow_delay 80.0
set touched {}
set inserted 0
set index 0
foreach entry $endpoints {
    lassign $entry endpoint slack
    set pin [get_pins -quiet $endpoint]
    set count [expr {int(ceil(($eco_hold_margin - $slack) / $delay_step))}]
    if {$pin eq "" || [get_property $pin slack_max] < 20.0 + $count * $slow_delay} {
        puts [format "6_eco: %s keeps its path (hold %.1f ps)" $endpoint $slack]
        continue
    }
    set load [sta::sta_to_db_pin $pin]
    set location [$load getBBox]
    for {set step 0} {$step < $count} {incr step} {
        set old_net [$load getNet]
        insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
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
puts "6_eco: $inserted delay cells ($delay_cell) inserted"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Route the changed nets again
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_thread_count 8
detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1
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
