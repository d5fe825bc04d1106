# Collector timing at placement

source flow/collector/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
read_constraints [dict get $sdc_by_mode $mode]

# Hold the scan enable at the scan flops rather than at the port in shift mode
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so every flop behind a clock
# gate would go untimed here. Sign-off, which reads the SDC as written, times them.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
  set_input_delay -clock clk 5000 [get_ports scan_en]
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement
check_constraints $mode

# Write the summary and the worst paths
set report $build_dir/reports/${stage}_$mode.rpt
file mkdir [file dirname $report]
puts "Writing $report"
set channel [open $report w]
puts $channel "Mode $mode, slow corner (SS, 0.63 V, 100 C), ideal clocks, placement parasitics"
close $channel
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
puts [format "%s: WNS %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $mode \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
