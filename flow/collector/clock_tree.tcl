# Collector clock tree

source flow/collector/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl

read_db $build_dir/4_place.odb
read_constraints [dict get $sdc_by_mode func]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
report_cell_count 4_place

# Estimate clock wires on the layer that carries the trunks
# The platform's clock figure of 51 ohm/um is for the thin layers, and it makes the builder
# insert far more buffers than the routed tree needs.
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the tree
# The builder would put them on a macro tree of their own with no relation to the lane registers.
# They are hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}
puts "Took [llength $srams] SRAM clock pins off the clock net"

# Build the tree from the clk pin
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the nets of the register tree with their drivers
# The walk starts at the clk port and follows buffers and inverters. Dummy loads have no output net.
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lappend tree_nets [list [$output getNet] $inst]
    lappend pending [$output getNet]
  }
}
puts "Register tree: [llength $tree_nets] buffered nets"

# Average the early clock arrival of each lane's registers
# The early arrival at the fast corner is the one that the SRAM input hold checks use.
set lane_arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^g_lane\\\[(\d+)\\\]} [$inst getName] -> lane]} {
    dict lappend lane_arrivals $lane [get_property $pin arrival_min_rise]
  }
}

# Hang each SRAM on the tree net that clocks it the set lead ahead of its lane registers
# A buffer beside the clock pin keeps the SRAM's 25 fF off the tree net. The nets are ranked by a
# guess of the buffer and wire delay, and the best few are tried and measured.
set buffer_master [[ord::get_db] findMaster $map_clock_buffer]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach sram $srams {
  regexp {^g_lane\\\[(\d+)\\\]} [$sram getName] -> lane
  set arrivals [dict get $lane_arrivals $lane]
  set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$registers - $map_clock_lead}]

  # Place the buffer in the channel beside the clock pin
  set clock_pin [$sram findITerm clk]
  set pin_box [$clock_pin getBBox]
  set sram_box [$sram getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$sram_box xMin] > [$sram_box xMax] - $pin_x} {
    set buffer_x [expr {[$sram_box xMax] + $halo}]
  } else {
    set buffer_x [expr {[$sram_box xMin] - $halo - [$buffer_master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master map_clock_buffer_$lane]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set map_clock [odb::dbNet_create $block map_clock_$lane]
  $map_clock setSigType CLOCK
  [$buffer findITerm Y] connect $map_clock
  $clock_pin connect $map_clock

  # Rank the tree nets by the guessed arrival at the SRAM
  set ranked {}
  foreach entry $tree_nets {
    lassign $entry net driver
    set location [$driver getLocation]
    set distance [expr {(abs([lindex $location 0] - $buffer_x) + abs([lindex $location 1] - $pin_y)) / double($dbu)}]
    set driven [get_property [sta::find_pin "[$driver getName]/Y"] arrival_min_rise]
    set guess [expr {$driven + $map_clock_delay + $map_clock_wire_delay * $distance}]
    lappend ranked [list [expr {abs($guess - $target)}] $net]
  }
  set ranked [lsort -real -index 0 $ranked]

  # Try the best few and keep the one nearest the target
  set best ""
  set best_error 1e9
  foreach entry [lrange $ranked 0 [expr {$map_clock_tries - 1}]] {
    set net [lindex $entry 1]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [get_property [sta::find_pin "[$sram getName]/clk"] arrival_min_rise]
    puts [format "Lane %d SRAM on %s: lead %.1f ps" $lane [$net getName] [expr {$registers - $arrival}]]
    if {abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  puts [format "Lane %d SRAM hung on %s, %.1f ps from the target lead" $lane [$best getName] $best_error]
}
estimate_parasitics -placement

# Read the constraints again against the built tree
# The budgets then count from the registers' mean arrival rather than from the clock pin.
set ::clock_tree_built 1
read_constraints [dict get $sdc_by_mode func]
estimate_parasitics -placement
report_clock_arrival 5_cts clk
report_corner_slack "5_cts before repair"

# Sort the hold endpoints that need repair by kind
file mkdir $build_dir/reports
set hold_report $build_dir/reports/5_cts_hold_before_repair.rpt
report_checks -path_delay min -slack_max $hold_margin -group_path_count 100000 -format end > $hold_report
set channel [open $hold_report]
set kinds {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)/(\S+) \(} $line -> instance pin]} {
    dict incr kinds [expr {[string match *u_ram $instance] ? "SRAM" : $pin}]
  }
}
close $channel
puts "Hold endpoints below the margin before repair, by pin: $kinds"

# Repair setup, then hold, at both corners
# The scan enable is left free, so that shift paths get hold repair too. The delay cells, which the
# platform bars with every other weak cell, are freed for hold repair alone, since one of them
# replaces a chain of small buffers on a scan link.
unset_case_analysis [get_ports scan_en]
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# Legalize, and repair the hold paths that legalization moved
detailed_placement
optimize_mirroring
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
puts "Timing repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Count the buffers that hold repair put between each SRAM input and its driver
set hold_buffers 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[dict exists $before_hold [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
      incr hold_buffers
      set net [[$inst findITerm A] getNet]
    }
  }
}
puts "Hold buffers on SRAM inputs: $hold_buffers"

# Check the result
estimate_parasitics -placement
report_cell_count 5_cts
report_clock_arrival 5_cts clk
report_corner_slack 5_cts
check_constraints func
global_connect
check_supplies {VDD VSS}

write_db $build_dir/5_cts.odb
puts "Wrote $build_dir/5_cts.odb"
