# Collector tail threshold ECO, detailed route

source flow/collector/settings.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/work/3_global_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Route in detail around the frozen wires
# The router keeps every worker of one quarter of the block in memory until that quarter is done, and
# each worker holds the wires of its own tiles and a 2 um margin around them. With the stock 7-tile
# workers the first pass passed 18 GB, whatever the thread count. The first three passes therefore run
# step by step on 14-tile workers, whose margins overlap less, and reroute only the nets without
# wires, as the router does on a routed block. A second pass that ripped up the frozen nets as well
# left twice as many violations. The repair passes follow as the router's own schedule has them
# (size, offset, maze passes, costs, decay, rip-up mode, guides), until no violation is left.
# A frozen pin beside a new cell can lose its access point, and the router then stops with DRT-1231.
# The nets of that pin's cell are listed for the global route, so that the next attempt routes them
# again as well.
set_thread_count $detail_route_threads
set route_passes {
  {14   0 3 8 0 8 0.95 3 1}
  {14  -4 3 8 8 8 0.95 3 1}
  {14 -10 3 8 8 8 0.95 3 1}
}
set repair_passes {
  {7  0 8  8 32 16 0.95 0 0} {7 -1 8  8 32 16 0.95 0 0} {7 -2 8  8 32 16 0.95 0 0}
  {7 -3 8  8 32 16 0.95 0 0} {7 -4 8  8 32 16 0.95 0 0} {7 -5 8  8 32 16 0.95 0 0}
  {7 -6 8  8 32 16 0.95 0 0} {7  0 8 16 32 24 0.95 0 0} {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 24 0.95 0 0} {7 -3 8 16 32 24 0.95 0 0} {7 -4 8 16 32 24 0.95 0 0}
  {7 -5 8 16 32 32 0.95 0 0} {7 -6 8 16 32 32 0.95 0 0} {7 -3 8  8 32 32 0.95 1 0}
  {7  0 8 32 32 32 0.95 0 0} {7 -1 8 32 32 32 0.95 0 0} {7 -2 8 32 32 80 0.95 0 0}
  {7 -3 8 32 32 80 0.95 0 0} {7 -4 8 32 32 80 0.95 0 0} {7 -5 8  8 32 80 0.95 2 0}
  {7 -6 8 32 32 80 0.95 0 0}
}
set messages $eco_dir/work/4_detail_route_messages.txt
proc route_in_steps {route_passes repair_passes drc_report} {
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  foreach pass $route_passes {
    drt::step_dr {*}$pass
  }
  foreach pass $repair_passes {
    if {[detailed_route_num_drvs] == 0} break
    drt::step_dr {*}$pass
  }
  drt::step_end
}
if {[catch {tee -file $messages [list route_in_steps $route_passes $repair_passes \
    $eco_dir/reports/eco_route_drc.rpt]} failure]} {
  set channel [open $messages]
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} {
    error $failure
  }
  set channel [open $eco_dir/work/3_access_nets.txt a]
  foreach {match pin} $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "no cell $inst_name for the pin $pin without access point"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts $channel [$net getName]
        puts "collector_eco_route: [$net getName] of [$inst getName] goes back to the global route"
      }
    }
  }
  close $channel
  error "detailed route stopped on [expr {[llength $pins] / 2}] pins without access point"
}
write_db $eco_dir/work/4_detail_route.odb

# Count the router's violations
set violations 0
set channel [open $eco_dir/reports/eco_route_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $channel
puts "Detailed route violations: $violations"

# Fill every gap in the rows again
filler_placement $filler_masters
check_placement -verbose

# Connect the supplies of every cell, fill included
global_connect
check_supplies {VDD VSS}
report_cell_count eco_route

write_db $eco_dir/6_route.odb
puts "collector_eco_route: wrote $eco_dir/6_route.odb"
