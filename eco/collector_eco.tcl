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

# Place the new cells by the global placer, with every frozen cell locked
# The splice leaves each new cell at the mean of the pins that it connects to. New readers of a shared
# net, such as the buffered write data, then draw the cells of all four lanes to one spot across the
# SRAM columns, which left the worst setup path 186 ps short after repair. The placer's net model
# keeps them beside the logic of their own lane. Its target density lies above the block's, so that
# the new cells stay close to the frozen ones that they serve, and the legalizer spreads them.
set new_cell_density 0.85
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_io -density $new_cell_density -initial_place_max_fanout 20
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Clock the new registers from leaf buffers of their own
# Each new register takes the nearest leaf of its own tree. Hung on that leaf itself, the new loads
# slowed the frozen leaves' edges: 31 clock pins stayed over 60 ps on placement estimates, and the
# sign-off of the first build read 77 ps at TT on 42 pins. So the new registers that share a leaf
# and a tile of 25 um get a copy of that leaf's buffer, driven from the same net and placed at their
# middle. The frozen leaves keep their frozen loads, and every register keeps its depth in the tree.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_.*?leaf_(?:\d+_)?(.+)$} [$net getName] -> root]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict lappend leaves $root [list $net {*}[[$driver getInst] getLocation]]
  }
}
set leaf_tile [expr {25 * [$block getDbUnitsPerMicron]}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $frozen_places [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set current [$clock_pin getNet]
  if {$current eq "NULL" || ![regexp {^clknet_.*?leaf_(?:\d+_)?(.+)$} [$current getName] -> root]} continue
  lassign [$inst getLocation] x y
  set nearest $current
  set nearest_distance inf
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  dict lappend groups [list [$nearest getName] [expr {$x / $leaf_tile}] [expr {$y / $leaf_tile}]] $inst
}
set new_leaves 0
set reclocked 0
dict for {key members} $groups {
  set leaf [$block findNet [lindex $key 0]]
  set driver [[$leaf getFirstOutput] getInst]
  set source "NULL"
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set source [$iterm getNet]
    }
  }
  if {$source eq "NULL"} {
    error "leaf buffer [$driver getName] has no input net"
  }
  incr new_leaves
  set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_tail_$new_leaves"]
  set net [odb::dbNet_create $block "[$leaf getName]_tail_$new_leaves"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    set clock_pin [$inst findITerm CLK]
    touch [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    incr reclocked
  }
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setOrient R0
  $buffer setPlacementStatus PLACED
  touch $source
  touch $net
}
puts "collector_eco: $reclocked new registers clocked from $new_leaves new leaf buffers"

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

# Take up every wire and route globally
# The detailed route takes up every wire as well. A net that keeps its wire here gets no estimate, so
# the repair saw the frozen paths without wire load and missed 60 ps of setup that extraction found.
# The route is not timing-driven, because slack updates during it take many minutes after the splice.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $eco_dir/reports/eco_congestion.rpt -allow_congestion -critical_nets_percentage 0

# Repair with global route parasitics
# The resizer may buffer frozen nets and resize frozen cells, which the frozen table allows.
# The scan enable is left free for hold repair, as in the routing stage.
estimate_parasitics -global_routing
report_corner_slack "eco global route"

# Split nets of more than 40 sinks
# Every wire is routed again in detail. On the extracted wires of run E2, the far pins of two frozen
# nets of 83 and 93 sinks reached 339 and 327 ps at FF against sign-off's 320 ps (the first had 301 ps
# in C8), and no net of 40 sinks or fewer passed 215 ps. The global route estimate saw none of it.
set_max_fanout 40 [current_design]
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_design

# Give the buffers that split those nets a strong drive
# On the estimates, the resizer gave four of them a BUFx2, and the 37 to 40 far sinks of each read
# 418 to 421 ps on the extracted wires of run E3.
set strong_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before_repair [$inst getName]]
      || ![regexp {^BUFx(\d+)f?(_ASAP7_75t_(?:SL|L|R))$} [[$inst getMaster] getName] -> size flavour]} continue
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL" || $size >= 6 || [llength [$output getITerms]] <= 17} continue
  $inst swapMaster [$db findMaster BUFx6f$flavour]
  incr strong_buffers
}
puts "collector_eco: $strong_buffers new buffers of more than 16 sinks sized to BUFx6f"

# Repair setup with the margin that E2 lost from this global route to extraction
# E2 read +11.1 ps here and -3.2 ps at sign-off.
set eco_setup_margin [expr {$setup_margin + 15.0}]
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# Legalize the repair and route globally again
proc route_repair {stage} {
  legalize_new_cells
  global_route -congestion_report_file $::eco_dir/reports/eco_congestion_repair.rpt -allow_congestion \
    -critical_nets_percentage 0
  estimate_parasitics -global_routing
  report_corner_slack $stage
}
route_repair "eco after repair"

# Repair setup once more on the new global route
# The first pass can end short once its changes are routed again, by 18 ps in one trial.
repair_timing -setup -setup_margin $eco_setup_margin
route_repair "eco after second repair"

# The worst register clock pin slew on the global route, over both corners
# Sign-off's limit is 60 ps at TT; the slow corner read here is the harder of the two.
set worst_clock_slew 0.0
set worst_clock_pin ""
set clock_pins_over 0
set clock_pins [all_registers -clock_pins]
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > 60.0} {
    incr clock_pins_over
  }
  if {$slew > $worst_clock_slew} {
    set worst_clock_slew $slew
    set worst_clock_pin [get_full_name $pin]
  }
}
puts [format "collector_eco: worst register clock pin slew %.1f ps at %s, %d of %d pins over 60 ps" \
  $worst_clock_slew $worst_clock_pin $clock_pins_over [llength $clock_pins]]

# Count the nets of the cells that the frozen database lacks
foreach inst [$block getInsts] {
  if {[dict exists $frozen_places [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}

# Record cells added, removed, resized and moved, and the nets that the change touched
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
set changed [dict size $touched_nets]
set channel [open $eco_dir/reports/eco_nets.txt w]
dict for {name unused} $touched_nets {
  puts $channel $name
}
close $channel
puts "collector_eco: cells added $added, removed $removed, resized $resized, moved $moved; nets changed $changed"

write_db $eco_dir/work/2_place.odb
puts "collector_eco: wrote $eco_dir/work/2_place.odb"
