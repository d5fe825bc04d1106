# Top timing at placement

set build $::env(BUILD_DIR)
set mode $::env(MODE)
set stage $::env(STAGE)
set report $::env(REPORT)

read_db $build/$stage.odb
source [file dirname [info script]]/setup.tcl
read_constraints constraints/blustery_det_$mode.sdc

# Free the scan enable in the shift mode. OpenSTA passes no edge through an ICG whose test
# enable is held at 1, which would leave every gated register untimed in this session. Timed
# as a signal that settles at the clock edge, the enable covers the shift paths and the
# functional ones too. Sign-off holds it at 1 and times the gated registers itself.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock clk 0 [get_ports scan_en]
    puts "report_timing: scan enable left free in this session"
}
check_constraints $mode
estimate_parasitics -placement

# Write the summary and the worst paths
puts "report_timing: writing $report"
set channel [open $report w]
puts $channel "Mode $mode, slow corner (SS, 0.63 V, 100 C), ideal clocks, placement parasitics"
puts $channel "The collectors are timed by their Liberty view, which leaves out their inner paths."
close $channel
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
puts [format "report_timing: %s WNS %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $mode \
          [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
