# Collector tail threshold ECO, placement and routing

source flow/collector/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/work/0_flat.odb
set ::clock_tree_built 1
read_constraints [dict get $sdc_by_mode func]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $eco_dir/reports

# Note where every frozen cell stands
set frozen_places [dict create]
foreach inst [$block getInsts] {
  dict set frozen_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Set the routing layers as the routing stage did
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Take out the fill
remove_fillers

# Replay the splice
# Each edit names the nets that it changes, so that their wires can be taken up afterwards.
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}
proc eco_cell {name master} {
  odb::dbInst_create $::block [$::db findMaster $master] $name
}
proc eco_net {name} {
  odb::dbNet_create $::block $name
}
proc eco_connect {inst pin net} {
  set net [$::block findNet $net]
  [[$::block findInst $inst] findITerm $pin] connect $net
  touch $net
}
proc eco_disconnect {inst pin} {
  set iterm [[$::block findInst $inst] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}
proc eco_remove {name} {
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
proc eco_remove_net {name} {
  dict unset ::touched_nets $name
  odb::dbNet_destroy [$::block findNet $name]
}
proc eco_place {name x y} {
  set inst [$::block findInst $name]
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}
source $eco_dir/work/1_splice_edits.tcl
puts "collector_eco: replayed the splice, [dict size $touched_nets] nets touched"

# Legalize the cells that the frozen database lacks, and those that were resized
# Frozen cells are locked while the legalizer runs and released after it, so that only new cells move.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::frozen_places $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $::frozen_places $name] 3] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new_cells

# Take up the wires of the touched nets and route globally
# The whole block is routed globally, without timing-driven net order. An incremental route, and a
# timing-driven one, spent many minutes in slack updates after the splice, where a full route takes
# seconds. Untouched nets keep their detailed wires.
proc release_wires {} {
  set count 0
  dict for {name unused} $::touched_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "collector_eco: took up the wires of $count nets"
}
release_wires
global_route -congestion_report_file $eco_dir/reports/eco_congestion.rpt -allow_congestion -critical_nets_percentage 0

# Keep the resizer off the frozen logic
# Only nets that the ECO touched may be buffered, and only cells on them resized. The frozen cells on
# those nets stay free, because the resizer must be able to put a buffer in front of their pins.
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_places [$inst getName]]} continue
  set free 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $touched_nets [[$iterm getNet] getName]]} {
      set free 1
      break
    }
  }
  $inst setDoNotTouch [expr {!$free}]
}

# Repair with global route parasitics
# The scan enable is left free for hold repair, as in the routing stage.
estimate_parasitics -global_routing
report_corner_slack "eco global route"
repair_design
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# Count the nets that repair added or changed
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    dict set touched_nets [$net getName] 1
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Legalize the repair and route its nets again
legalize_new_cells
release_wires
global_route -congestion_report_file $eco_dir/reports/eco_congestion_repair.rpt -allow_congestion \
  -critical_nets_percentage 0
estimate_parasitics -global_routing
report_corner_slack "eco after repair"

# Record cells added, removed, resized and moved, and the nets routed again
set added 0
set resized 0
set moved 0
set now [dict create]
set channel [open $eco_dir/reports/eco_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set now $name 1
  if {[string match FILLER* $master]} continue
  if {![dict exists $frozen_places $name]} {
    puts $channel "added $name $master"
    incr added
    continue
  }
  lassign [dict get $frozen_places $name] x y orient frozen_master
  if {$master ne $frozen_master} {
    puts $channel "resized $name $frozen_master $master"
    incr resized
  }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
    puts $channel "moved $name $x $y $new_x $new_y"
    incr moved
  }
}
set removed 0
dict for {name place} $frozen_places {
  if {![dict exists $now $name] && ![string match FILLER* [lindex $place 3]]} {
    puts $channel "removed $name [lindex $place 3]"
    incr removed
  }
}
close $channel
set rerouted [dict size $touched_nets]
set channel [open $eco_dir/reports/eco_nets.txt w]
dict for {name unused} $touched_nets {
  puts $channel $name
}
close $channel
puts "collector_eco: cells added $added, removed $removed, resized $resized, moved $moved; nets rerouted $rerouted"

write_db $eco_dir/work/2_place.odb
puts "collector_eco: wrote $eco_dir/work/2_place.odb"
