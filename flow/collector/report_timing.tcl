# Collector timing

source flow/collector/settings.tcl
set mode $::env(MODE)
set stage $::env(STAGE)

# Time placement at the slow corner with ideal clocks, and later stages at both corners on the tree
if {$stage eq "4_place"} {
  source flow/common/platform.tcl
  set corners {}
} else {
  source flow/common/corners.tcl
}
source flow/common/checks.tcl
source flow/common/figures.tcl
read_db $build_dir/$stage.odb
read_constraints [dict get $sdc_by_mode $mode]
source $platform_dir/setRC.tcl

# Estimate the wires before routing and extract them after it
# One extraction serves both corners, since the kit has a single set of rules.
if {$stage in {4_place 5_cts}} {
  if {$stage eq "5_cts"} {
    set_wire_rc -clock -layer $clock_wire_layer
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
  set parasitics "placement parasitics"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $build_dir/reports/${stage}_$mode.spef
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted parasitics"
}

# Read the constraints again against the built tree, once the wires are known
# The budgets then count from the register nearest the mean arrival, which depends on the wires.
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
  read_constraints [dict get $sdc_by_mode $mode]
}

# Hold the scan enable at the scan flops rather than at the port in shift mode
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so every flop behind a clock
# gate would go untimed here. Sign-off, which reads the SDC as written, times them.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
  set_input_delay -clock clk 5000 [get_ports scan_en]
}
check_constraints $mode

# Write the summary and the worst paths
set report $build_dir/reports/${stage}_$mode.rpt
file mkdir [file dirname $report]
puts "Writing $report"
set channel [open $report w]
if {$stage eq "4_place"} {
  puts $channel "Mode $mode, slow corner (SS, 0.63 V, 100 C), ideal clocks, $parasitics"
} else {
  puts $channel "Mode $mode, slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C) corners, propagated clocks, $parasitics"
  foreach corner $corners {
    puts $channel [format "%s: WNS %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
close $channel
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1 >> $report
}
if {$stage ne "4_place"} {
  report_clock_arrival $stage clk
  report_corner_slack "$stage $mode"
}
puts [format "%s: WNS %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $mode \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
