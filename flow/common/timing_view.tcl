# Liberty view of a block at one corner

set design $::env(DESIGN)
read_db $::env(DATABASE)
source flow/blustery_det/setup.tcl

# Drop the port drivers from the constraints, because write_timing_model would count the driving
# cell into every arc and make the next level's hold look better
set source [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [file join $::env(VIEWS_DIR) ${design}_view_$corner.sdc]
set sink [open $filtered w]
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        continue
    }
    puts $sink $line
}
close $sink

# Time the routed block with its extracted wires and built tree, or the placed one with
# estimated wires and ideal clocks. The view of a routed block carries its tree's insertion
# delay, which the next level's tree balances.
if {[info exists ::env(SPEF)]} {
    set ::clock_tree_built 1
    read_constraints $filtered
    read_spef $::env(SPEF)
    set_propagated_clock [all_clocks]
} else {
    read_constraints $filtered
    estimate_parasitics -placement
    set_clock_latency -source 0 [all_clocks]
}

# Write the view of this session's corner, and the abstract of a placed block with the slow one
set role [dict get {SS slow TT typical FF fast} $corner]
set liberty [file join $::env(VIEWS_DIR) ${design}_$role.lib]
puts "timing_view: writing $liberty"
write_timing_model -library_name ${design}_$role -cell_name $design $liberty
if {$role eq "slow" && ![info exists ::env(SPEF)]} {
    puts "timing_view: writing [file join $::env(VIEWS_DIR) $design.lef]"
    write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) $design.lef]
}
