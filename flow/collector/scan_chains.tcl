# Collector scan chains

source flow/collector/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl

read_db $build_dir/4_1_global_place.odb
set block [ord::get_db_block]

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
puts "$flop_count scan flops"

# Cut the block into one vertical slice a chain, west to east
# Chains 0 to 2 then start and end at the west pin group, 3 to 5 at the east one.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set slice [lrange $flops $first $last]

  # Run north through the west half of the slice and back south through the east half
  set middle [expr {[llength $slice] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $slice 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $slice $middle end]]]
  set order [lmap entry $order {lindex $entry 0}]

  # Keep a synchronizer's first stage away from the end of the chain
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match $synchronizer_first_stage [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
  }
  if {[llength $order] > $scan_chain_limit} {
    error "chain $chain holds [llength $order] flops, more than $scan_chain_limit"
  }
  lappend chains $order
}

# Stitch each chain from its scan_in pin to its scan_out pin
# SDFH has only the inverted output, so every link inverts and the chain's parity follows its length.
set chain 0
foreach order $chains {
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $input_net
    set output [$flop findITerm QN]
    set input_net [$output getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block "scan_link_[$flop getId]"]
      $output connect $input_net
    }
  }

  # Drive the scan output from the last flop, and remove its tie cell if nothing else reads it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$port getNet]
  $port disconnect
  $port connect $input_net
  set readers [llength [$tied_net getBTerms]]
  foreach iterm [$tied_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    }
  }
  if {$readers == 0} {
    foreach iterm [$tied_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied_net
  }
  puts [format "Chain %d: %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}

read_constraints [dict get $sdc_by_mode func]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Repair slew, capacitance and fanout
# Under case analysis the scan enable counts as a constant, and repair_design would leave its net to
# every scan flop unbuffered. The case is lifted for the repair and set again after it.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

report_design_area
report_worst_slack -max
report_tns
check_constraints func

write_db $build_dir/4_2_scan_chains.odb
puts "Wrote $build_dir/4_2_scan_chains.odb"
