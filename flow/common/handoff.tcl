# Hand-off netlist, parasitics, abstract and constraints

set design $::env(DESIGN)
set out_dir $::env(HANDOFF_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
read_db $::env(DATABASE)

# Write the netlist without the cells that have no logic
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $out_dir/$design.v
puts "handoff: wrote $out_dir/$design.v"

# Extract the routed wires
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
puts "handoff: wrote $out_dir/$design.spef"

# Write the abstract, with the routing layers that the block uses taken as blocked
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
puts "handoff: wrote $out_dir/$design.lef"
