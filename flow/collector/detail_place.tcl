# Collector detailed placement

source flow/collector/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl

read_db $build_dir/4_2_scan_chains.odb
read_constraints [dict get $sdc_by_mode func]
source $platform_dir/setRC.tcl

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the result
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
check_constraints func
check_macros
global_connect
check_supplies {VDD VSS}

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
puts "Wrote $build_dir/4_place.odb"
