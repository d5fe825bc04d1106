# Collector tail threshold ECO, detailed route

source flow/collector/settings.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/work/3_global_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Route in detail
set_thread_count $detail_route_threads
detailed_route -output_drc $eco_dir/reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $eco_dir/work/4_detail_route.odb

# Count the router's violations
set violations 0
set channel [open $eco_dir/reports/eco_route_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $channel
puts "Detailed route violations: $violations"

# Fill every gap in the rows again
filler_placement $filler_masters
check_placement -verbose

# Connect the supplies of every cell, fill included
global_connect
check_supplies {VDD VSS}
report_cell_count eco_route

write_db $eco_dir/6_route.odb
puts "collector_eco_route: wrote $eco_dir/6_route.odb"
