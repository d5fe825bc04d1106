# Stage figures

# Print setup and hold slack at each corner
proc report_corner_slack {stage} {
  global corners
  foreach name $corners {
    puts [format "%s %s: WNS %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $stage $name \
      [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] [worst_slack -min -corner $name]]
  }
}

# Print the instance count with and without taps and fill
proc report_cell_count {stage} {
  set all 0
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr all
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  puts [format "%s: %d instances, %d without taps and fill, %.1f%% of them SLVT" $stage $all $logic \
    [expr {100.0 * $slvt / $logic}]]
}

# Print the insertion delay and skew at the registers at each corner
# The latencies are those that the port budgets count from, in which macros and clock gates are no
# sinks. Each is midway between the early and the late arrival.
proc report_clock_arrival {stage clock} {
  global corners
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  foreach name $corners {
    set times {}
    dict for {pin by_corner} $latencies {
      lappend times [expr {1e12 * [dict get $by_corner $name]}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%s %s: %s insertion delay %.1f ps mean, %.1f to %.1f ps, skew %.1f ps at %d registers" \
      $stage $name $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}] \
      [llength $times]]
  }
}
