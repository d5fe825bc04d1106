# Top ECO round, signal nets routed again

set build $::env(BUILD_DIR)
set round $::env(ECO_ROUND)
read_db $::env(ECO_OUTPUT)
source [file dirname [info script]]/setup.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
set block [ord::get_db_block]

# Take up every signal wire
# An ECO round routes only its changed nets, along incremental global routes. In run R8's first
# round (523 cells, whose session then set no layer adjustment) the router kept 5,526
# violations through all its iterations in the strip below the collectors. The routing stage's
# settings route the whole block again instead.
remove_fillers
set taken 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
puts "6_eco_reroute round $round: took up the wires of $taken nets"

# Route globally as the routing stage does
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
tee -variable messages [list global_route -congestion_report_file $build/reports/6_eco_reroute_congestion.rpt \
    -allow_congestion -verbose]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> horizontal vertical overflow]} {
    error "6_eco_reroute: global_route printed no congestion table"
}
puts "6_eco_reroute round $round: global route overflow $overflow"
if {$overflow > 0} {
    error "6_eco_reroute: global routing overflows on $overflow edges"
}

# Route in detail
set_thread_count $detail_route_threads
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
puts "6_eco_reroute round $round: detailed route violations: $violations"

# Fill the rows again and connect the supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies {VDD VSS}
report_cell_count 6_eco_reroute

write_db $::env(ECO_OUTPUT)
puts "6_eco_reroute round $round: wrote $::env(ECO_OUTPUT)"
