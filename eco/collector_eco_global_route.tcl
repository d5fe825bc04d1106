# Collector tail threshold ECO, global route

source flow/collector/settings.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/work/2_place.odb
set block [ord::get_db_block]

# Set the routing layers as the routing stage did
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Read the nets to route again
# The second list holds the nets of cells whose pins the detailed router found no access to, beside
# the new cells. It is empty until a detailed route stops on one.
set names {}
foreach list_file [list $eco_dir/reports/eco_nets.txt $eco_dir/work/3_access_nets.txt] {
  if {![file exists $list_file]} continue
  set channel [open $list_file]
  foreach name [split [read $channel] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $channel
}
puts "collector_eco_global_route: [dict size $names] nets listed"

# Add the nets of the cells beside the new, resized and moved ones
# Their frozen wires end at pins next to the new ones, on the M2 tracks that the new nets need. Clock
# nets keep their wires, because rerouting them would move the tree's latencies.
set changed_cells {}
set channel [open $eco_dir/reports/eco_cells.txt]
foreach line [split [read $channel] "\n"] {
  lassign $line kind name
  if {$kind in {added resized moved}} {
    dict set changed_cells $name 1
  }
}
close $channel
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
}
set neighbours {}
dict for {row cells} $rows {
  set previous ""
  foreach cell [lsort -integer -index 0 $cells] {
    set inst [lindex $cell 1]
    if {$previous ne ""} {
      if {[dict exists $changed_cells [$inst getName]]} {
        dict set neighbours [$previous getName] $previous
      }
      if {[dict exists $changed_cells [$previous getName]]} {
        dict set neighbours [$inst getName] $inst
      }
    }
    set previous $inst
  }
}
set added 0
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $names [$net getName]]} continue
    dict set names [$net getName] 1
    incr added
  }
}
puts "collector_eco_global_route: [dict size $neighbours] cells beside the changed ones add $added nets"
puts "collector_eco_global_route: [dict size $names] nets to route again"

# Take up their wires, every other wire stays as it is
# The splice was made in the placement session, and the incremental router learns of a changed net
# only from a pin connected while it watches. Each net's first pin is therefore connected again in place.
global_route -start_incremental
set released 0
dict for {name unused} $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 0} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
}
puts "collector_eco_global_route: took up the wires of $released nets"
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco_congestion_route.rpt -allow_congestion

write_db $eco_dir/work/3_global_route.odb
puts "collector_eco_global_route: wrote $eco_dir/work/3_global_route.odb"
