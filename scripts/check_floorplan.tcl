# Collector floorplan and scan targets

source flow/collector/settings.tcl
set stage $::env(STAGE)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/$stage.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "Checking $database"

set passed 0
set failed 0
proc judge {ok text} {
  global passed failed
  if {$ok} {
    puts "PASS $text"
    incr passed
  } else {
    puts "FAIL $text"
    incr failed
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Targets of the specification
set target_utilization 53.0
set target_height 124.0
set target_halo 2.0
set target_top_layer M6
set target_slvt_share 28.0
set target_channel_density 65.0
set target_chain_count 6
set target_chain_length 2000
set target_orientations {MY R0 MY R0}

# Flow settings
judge [expr {abs($utilization * 100 - $target_utilization) < 1e-6}] "flow utilization setting is $target_utilization%"
judge [expr {abs($block_height - $target_height) < 1e-6}] "flow block height setting is $target_height um"
judge [expr {abs($macro_halo - $target_halo) < 1e-6}] "flow SRAM halo setting is $target_halo um"
judge [expr {$max_routing_layer eq $target_top_layer && $supply_pin_layer eq $target_top_layer}] \
  "flow routing and supply pins end on $target_top_layer"
judge [expr {$scan_chain_count == $target_chain_count && $scan_chain_limit <= $target_chain_length}] \
  "flow stitches $target_chain_count chains of at most $target_chain_length flops"

# Sort instances
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    lappend cells $inst
  }
}

# Utilization as (cells + SRAMs) over the core, at the floorplan
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$stage eq "2_floorplan"} {
  set area 0.0
  foreach inst [concat $cells $srams] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set used [expr {100.0 * $area / $core_area}]
  judge [expr {abs($used - $target_utilization) <= 1.0}] [format "utilization %.2f%% within a point of %.0f%%" $used $target_utilization]
}

# Block height
judge [expr {abs([um [$die dy]] - $target_height) < 0.001}] [format "block height %.3f um" [um [$die dy]]]

# SRAM row, west to east, lanes in name order
set by_x {}
foreach inst $srams {
  lappend by_x [list $inst [[$inst getBBox] xMin]]
}
set by_x [lmap entry [lsort -integer -index 1 $by_x] {lindex $entry 0}]
set by_name [lsort -dictionary [lmap inst $srams {$inst getName}]]
judge [expr {[llength $srams] == 4}] "four SRAMs"
judge [expr {[lmap inst $by_x {$inst getName}] eq $by_name}] "SRAMs stand in lane order from west to east"
set orientations [lmap inst $by_x {$inst getOrient}]
judge [expr {$orientations eq $target_orientations}] "SRAM orientations $orientations, planned $target_orientations"
set bottoms [lsort -unique [lmap inst $by_x {[$inst getBBox] yMin}]]
judge [expr {[llength $bottoms] == 1}] "SRAMs in one row"
if {[llength $srams] == 4} {
  lassign $by_x sram0 sram1 sram2 sram3
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  judge [expr {[[$sram0 getBBox] xMin] == [$core xMin] && [[$sram3 getBBox] xMax] == [$core xMax]}] \
    "outer SRAMs flush with the west and east core edges"
  judge [expr {[[$sram1 getBBox] xMax] == [[$sram2 getBBox] xMin] && abs([[$sram1 getBBox] xMax] - $centre) <= [$block getDbUnitsPerMicron] * 0.054}] \
    "middle SRAMs back to back at the centre line"
  set west_channel [list [expr {[[$sram0 getBBox] xMax] + $target_halo * $dbu}] [expr {[[$sram1 getBBox] xMin] - $target_halo * $dbu}]]
  set east_channel [list [expr {[[$sram2 getBBox] xMax] + $target_halo * $dbu}] [expr {[[$sram3 getBBox] xMin] - $target_halo * $dbu}]]
  puts [format "Channels %.2f um and %.2f um wide" \
    [um [expr {[lindex $west_channel 1] - [lindex $west_channel 0]}]] [um [expr {[lindex $east_channel 1] - [lindex $east_channel 0]}]]]
}

# Halos free of rows and cells
set halo [expr {round($target_halo * $dbu)}]
set intruders 0
foreach sram $srams {
  set box [$sram getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr intruders
    }
  }
  foreach inst $cells {
    if {![$inst isPlaced]} continue
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "no row or cell within $target_halo um of an SRAM ($intruders found)"

# Pin sides and layers
set wrong_side {}
set wrong_layer {}
set wrong_channel {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $target_top_layer] getRoutingLevel]} {
        lappend wrong_layer $name
      }
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set side [expr {[$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "other")}]
      set wanted [expr {[string match smp_* $name] ? "north" : "south"}]
      if {$side ne $wanted} {
        lappend wrong_side $name
      }

      # Lane ports above or below their own channel
      if {[info exists west_channel] && [regexp {^(smp_data|det_excess|haze_data)\[(\d+)\]$} $name -> bus bit]} {
        set lane [expr {$bit / 16}]
      } elseif {[info exists west_channel] && [regexp {^(smp_valid|det_flag|haze_updated)\[(\d+)\]$} $name -> bus lane]} {
      } else {
        continue
      }
      lassign [expr {$lane < 2 ? $west_channel : $east_channel}] start end
      if {$x < $start || $x > $end} {
        lappend wrong_channel $name
      }
    }
  }
}
judge [expr {[llength $wrong_side] == 0}] "smp_ pins on the north edge, all others on the south ([llength $wrong_side] wrong)"

# Port groups of the final database
if {$stage eq "final"} {
  set ungrouped {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![regexp {^(smp_|bin_|det_|haze_|cfg_|scan_)|^(clk|rst_n)$} [$bterm getName]]} {
      lappend ungrouped [$bterm getName]
    }
  }
  judge [expr {[llength $ungrouped] == 0}] \
    "every signal pin in the smp_, bin_, det_, haze_, cfg_, scan_, clk or rst_n group ([llength $ungrouped] not[expr {[llength $ungrouped] ? ": [join [lrange $ungrouped 0 2] {, }]" : ""}])"
}
judge [expr {[llength $wrong_channel] == 0}] "lane pins within their channel ([llength $wrong_channel] outside)"
judge [expr {[llength $wrong_layer] == 0}] "pins on $target_top_layer or below ([llength $wrong_layer] above)"
foreach name $clock_ports {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
  judge [expr {$offset <= 2.0}] [format "%s %.2f um from the middle of the south edge" $name $offset]
}

# SLVT share of the cells
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
judge [expr {$share <= $target_slvt_share}] [format "SLVT %d of %d cells, %.1f%%, at most %.0f%%" $slvt [llength $cells] $share $target_slvt_share]

if {$stage eq "2_floorplan"} {
  puts "check_floorplan: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Supply pins, once the grid is built
set supply_layers [lsort -unique [lmap pin [concat [[$block findBTerm VDD] getBPins] [[$block findBTerm VSS] getBPins]] {
  [[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
judge [expr {$supply_layers eq $target_top_layer}] "supply pins on $supply_layers"

# Channel density after placement, beside the SRAMs
foreach channel_name {west east} span [list $west_channel $east_channel] {
  lassign $span x0 x1
  set y0 [[lindex $by_x 0] getBBox]
  set y1 [$y0 yMax]
  set y0 [$y0 yMin]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  set density [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]
  judge [expr {$density <= $target_channel_density}] [format "%s channel density %.1f%%, at most %.0f%%" $channel_name $density $target_channel_density]
}

# Every flop a scan flop
set plain {}
foreach inst $cells {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
judge [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $plain] are not)"

# Trace each chain through buffers and inverters
source scripts/scan_trace.tcl

set scan_flop_count 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flop_count
  }
}
set chained 0
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  incr chain_count
  set broken ""
  lassign [trace_chain $block $chain $scan_flop_count] length first last flops
  if {[llength $flops] > 1} {
    set broken "branches after [expr {$last eq {} ? {the port} : [$last getName]}]"
  } elseif {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
    set broken "does not end at scan_out\[$chain\]"
  } elseif {[string match $synchronizer_first_stage [$last getName]]} {
    set broken "ends on a synchronizer's first stage"
  }
  judge [expr {$broken eq "" && $length <= $target_chain_length}] [string trim "chain $chain: $length flops $broken"]
  incr chained $length
}
judge [expr {$chain_count == $target_chain_count}] "$chain_count chains, planned $target_chain_count"
judge [expr {$chained == $scan_flop_count}] "$chained of $scan_flop_count scan flops are on a chain"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
