# Collector views for the top

read_db $::env(COLLECTOR_ODB)
source [file dirname [info script]]/setup.tcl

# Drop the port drivers from the collector constraints, because write_timing_model
# would count the driving cell into every arc and make the top's hold look better
set source [open $::env(COLLECTOR_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [file join $::env(VIEWS_DIR) collector_views_$corner.sdc]
set sink [open $filtered w]
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        continue
    }
    puts $sink $line
}
close $sink
read_constraints $filtered

# Time the placed block with estimated wires and ideal clocks
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Write the Liberty view of this session's corner, and the abstract with the slow one
set role [dict get {SS slow TT typical FF fast} $corner]
set liberty [file join $::env(VIEWS_DIR) collector_$role.lib]
puts "collector_views: writing $liberty"
write_timing_model -library_name collector_$role -cell_name collector $liberty
if {$role eq "slow"} {
    puts "collector_views: writing [file join $::env(VIEWS_DIR) collector.lef]"
    write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) collector.lef]
}
