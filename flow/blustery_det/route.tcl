# Top routing

set build $::env(BUILD_DIR)
read_db $build/5_cts.odb
source [file dirname [info script]]/setup.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
set ::clock_tree_built 1
read_constraints constraints/blustery_det_func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]
file mkdir $build/reports

# Set the routing layers
# Signals stay on M7 and below, clock nets on M4 and above, where the tree was estimated.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally, and stop on overflow
# The congestion table is printed only with -verbose.
tee -variable messages [list global_route -congestion_report_file $build/reports/6_route_congestion.rpt \
    -allow_congestion -verbose]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> horizontal vertical overflow]} {
    error "route: global_route printed no congestion table"
}
puts "route: global route overflow $overflow ($horizontal horizontal, $vertical vertical)"
if {$overflow > 0} {
    write_db $build/6_route_overflow.odb
    error "route: global routing overflows on $overflow edges, see $build/reports/6_route_congestion.rpt"
}

# Repair with global route parasitics
# The scan enable and the delay cells are left free for hold repair, as in the clock tree stage.
# Slew and capacitance keep a 20% margin, since routing lengthened nets that were just under the
# limits at global route in run T7.
set setup_margin 10.0
set hold_margin 8.0
estimate_parasitics -global_routing
report_corner_slack "6_route global route"
repair_design -slew_margin 20 -cap_margin 20
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use {HB*_ASAP7_75t_*}
set_case_analysis 0 [get_ports scan_en]

# Legalize the repaired cells and route their nets again
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/6_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slack "6_route after repair"

# Route in detail
set_thread_count $detail_route_threads
detailed_route -output_drc $build/reports/6_route_drc.rpt -output_maze $build/reports/6_route_maze.log \
    -drc_report_iter_step 5 -verbose 1
set_thread_count 4
write_db $build/6_1_detail_route.odb
set antenna_nets [check_antennas -report_file $build/reports/6_route_antenna.rpt]
puts "route: nets breaking antenna rules after detailed route: $antenna_nets"

# Count the router's violations
set violations 0
set channel [open $build/reports/6_route_drc.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $channel
puts "route: detailed route violations: $violations"

# Fill every gap in the rows
# Plain fillers only, because decap cells placed after routing can break spacing to the wires. Each
# threshold voltage needs its own, since a filler must match the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Connect the supplies of every cell, fill included
global_connect
check_supplies {VDD VSS}
report_cell_count 6_route

write_db $build/6_route.odb
puts "route: wrote $build/6_route.odb"
