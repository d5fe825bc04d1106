# Collector tail threshold ECO, netlist, parasitics and abstract

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
read_db $::env(DATABASE)

# Write the netlist without fill and taps
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "collector_eco_views: wrote $::env(NETLIST)"

# Extract the routed wires
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views_dir/collector.spef
puts "collector_eco_views: wrote $views_dir/collector.spef"

# Write the abstract, with the routing layers that the block uses taken as blocked
write_abstract_lef -bloat_occupied_layers $views_dir/collector.lef
puts "collector_eco_views: wrote $views_dir/collector.lef"
