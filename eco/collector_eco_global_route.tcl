# Collector tail threshold ECO, global route

source flow/collector/settings.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/work/2_place.odb
set block [ord::get_db_block]

# Set the routing layers as the routing stage did
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Take up every wire, the clock's too
# Routed among the frozen wires, the changed nets found no room beside the new cells, and the detailed
# router stalled at about 4,000 violations. With the clock wires alone kept, it still stalled at about
# 110, most of them shorts between those wires and new cells or their nets. The whole block is
# therefore routed again, with every cell where it stands.
set released 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr released
}
puts "collector_eco_global_route: took up the wires of $released nets"

# Route globally, and stop on overflow
# The congestion table is printed only with -verbose.
tee -variable messages [list global_route -congestion_report_file $eco_dir/reports/eco_congestion_route.rpt \
  -allow_congestion -verbose]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> horizontal vertical overflow]} {
  error "global_route printed no congestion table"
}
puts "Global route overflow: $overflow ($horizontal horizontal, $vertical vertical)"
if {$overflow > 0} {
  error "global routing overflows on $overflow edges, see $eco_dir/reports/eco_congestion_route.rpt"
}

write_db $eco_dir/work/3_global_route.odb
puts "collector_eco_global_route: wrote $eco_dir/work/3_global_route.odb"
