# Collector routing

source flow/collector/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl

read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints [dict get $sdc_by_mode func]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Set the routing layers
# Clock nets stay on M4 and above, where the tree was estimated.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Route globally, and stop on overflow
# The congestion table is printed only with -verbose.
tee -variable messages [list global_route -congestion_report_file $build_dir/reports/6_route_congestion.rpt \
  -allow_congestion -verbose]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> horizontal vertical overflow]} {
  error "global_route printed no congestion table"
}
puts "Global route overflow: $overflow ($horizontal horizontal, $vertical vertical)"
if {$overflow > 0} {
  write_db $build_dir/6_route_overflow.odb
  error "global routing overflows on $overflow edges, see $build_dir/reports/6_route_congestion.rpt"
}

# Repair with global route parasitics
# The scan enable is left free for hold repair, as in the clock tree stage.
estimate_parasitics -global_routing
report_corner_slack "6_route global route"
repair_design
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# Legalize the repaired cells and route their nets again
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/6_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slack "6_route after repair"

# Repair antennas
# ASAP7's technology LEF has no antenna rules, so this normally finds nothing.
set antenna_nets [check_antennas -report_file $build_dir/reports/6_route_antenna_global.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 3
  check_placement -verbose
}

# Route in detail
set_thread_count $detail_route_threads
detailed_route -output_drc $build_dir/reports/6_route_drc.rpt -output_maze $build_dir/reports/6_route_maze.log \
  -drc_report_iter_step 5 -verbose 1
set_thread_count $thread_count
write_db $build_dir/6_1_detail_route.odb
set antenna_nets [check_antennas -report_file $build_dir/reports/6_route_antenna.rpt]
puts "Nets breaking antenna rules after detailed route: $antenna_nets"

# Count the router's violations
set violations 0
set channel [open $build_dir/reports/6_route_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $channel
puts "Detailed route violations: $violations"

# Fill every gap in the rows
# Plain fillers only, because decap cells placed after routing can break spacing to the wires. Each
# threshold voltage needs its own, since a filler must match the implant of its neighbours.
filler_placement $filler_masters
check_placement -verbose

# Connect the supplies of every cell, fill included
global_connect
check_supplies {VDD VSS}
report_cell_count 6_route

write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def
puts "Wrote $build_dir/6_route.odb and $build_dir/6_route.def"
