# Top floorplan and scan targets

set stage $::env(STAGE)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/blustery_det/$stage.odb"}]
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
proc finish {} {
  global passed failed stage
  puts "check_top_floorplan $stage: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}
proc examples {names} {
  return [expr {[llength $names] ? ", such as [join [lrange $names 0 2] {, }]" : ""}]
}

# Targets
set target_margin 4.0
set target_gap 10.0
set target_channel_height 10.0
set target_plain_channel 12.0
set target_top_layer M7
set target_supply_layers {M8 M9}
set target_supply_pin_layer M9
set target_slvt_share 28.0
set target_sram_orientations {fakeram_256x128 {R0 MY} fakeram_256x64 R0}
set target_chain_length 2000
set target_collector_chains 6
set target_top_chains {clk 3 clk_reg 1}

# The floorplan rounds the collector pitch and the die height up to its grids, and adds rows
# until the strip reaches the keep-out's top, so sizes may exceed their formula by this much.
set grid_allowance 2.0
set margin_allowance 0.5

# Check the flow's routing layers
set routing_settings 0
set wrong_settings {}
set top_layer_number [string range $target_top_layer 1 end]
foreach script [lsort [glob -nocomplain flow/blustery_det/*.tcl]] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*set_routing_layers\s} $line]} continue
    incr routing_settings
    foreach kind {signal clock} {
      if {![regexp -- "-$kind\\s+(M\\d)-M(\\d)" $line -> bottom level]} continue
      if {$level > $top_layer_number || ($kind eq "signal" && $level != $top_layer_number)} {
        lappend wrong_settings "[file tail $script] -$kind $bottom-M$level"
      }
    }
  }
  close $file
}
judge [expr {$routing_settings > 0 && [llength $wrong_settings] == 0}] \
  "flow routes signals up to $target_top_layer ($routing_settings settings, [llength $wrong_settings] wrong[examples $wrong_settings])"

# Read the database
if {[catch {read_db $database} message]} {
  judge 0 "cannot read $database ($message)"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
proc west_to_east {insts} {
  set keyed [lmap inst $insts {list $inst [[$inst getBBox] xMin]}]
  return [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
}

# Sort the instances
set collectors {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "collector"} {
    lappend collectors $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER CORE_ANTENNACELL}} {
    lappend cells $inst
  }
}
set collectors [west_to_east $collectors]
set srams [west_to_east $srams]

# Check the collector row
judge [expr {[llength $collectors] == 4}] "four collectors ([llength $collectors] found)"
if {[llength $collectors] != 4} {
  judge 0 "the remaining checks need the row of four collectors"
  finish
}
set collector_master [[lindex $collectors 0] getMaster]
set collector_width [um [$collector_master getWidth]]
set collector_height [um [$collector_master getHeight]]
puts [format "Collector outline %.3f x %.3f um" $collector_width $collector_height]

set orientations [lmap inst $collectors {$inst getOrient}]
judge [expr {[lsort -unique $orientations] eq "R0"}] "collector orientations $orientations, all R0"
set bottoms [lsort -unique [lmap inst $collectors {[$inst getBBox] yMin}]]
judge [expr {[llength $bottoms] == 1}] "collectors in one row at y = [join [lmap bottom $bottoms {format %.3f [um $bottom]}] {, }] um"

set west_margin [um [expr {[[[lindex $collectors 0] getBBox] xMin] - [$die xMin]}]]
set east_margin [um [expr {[$die xMax] - [[[lindex $collectors end] getBBox] xMax]}]]
set north_margin [um [expr {[$die yMax] - [[[lindex $collectors 0] getBBox] yMax]}]]
foreach side {west east north} margin [list $west_margin $east_margin $north_margin] {
  judge [expr {$margin >= $target_margin && $margin <= $target_margin + $margin_allowance}] \
    [format "collector row %.3f um from the %s edge, planned %.0f um" $margin $side $target_margin]
}

set gaps {}
set gaps_ok 1
foreach west [lrange $collectors 0 end-1] east [lrange $collectors 1 end] {
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$gap < $target_gap || $gap > $target_gap + $margin_allowance} {
    set gaps_ok 0
  }
  lappend gaps [format %.3f $gap]
}
judge $gaps_ok "collector gaps $gaps um, planned [format %.0f $target_gap] um"

# Check the die size against the collector outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set planned_width [expr {4 * $collector_width + 38.0}]
set planned_height [expr {($collector_height + $target_channel_height + $target_margin) / 0.6}]
judge [expr {$die_width >= $planned_width && $die_width <= $planned_width + $grid_allowance}] \
  [format "die width %.3f um, planned 4 W_p + 38 = %.3f um" $die_width $planned_width]
judge [expr {$die_height >= $planned_height && $die_height <= $planned_height + $grid_allowance}] \
  [format "die height %.3f um, planned (H_p + 14) / 0.6 = %.3f um" $die_height $planned_height]

# Check the keep-out blockages
set keepout_x0 [$die xMin]
set keepout_y0 [$die yMin]
set keepout_x1 [expr {[$die xMin] + int(ceil([$die dx] / 5.0))}]
set keepout_y1 [expr {[$die yMin] + int(ceil(2.0 * [$die dy] / 5.0))}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
puts [format "Keep-out x < %.3f um, y < %.3f um" [um $keepout_x1] [um $keepout_y1]]
proc covers_keepout {box} {
  global keepout_x0 keepout_y0 keepout_x1 keepout_y1
  return [expr {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1}]
}

# The blockage may be larger than W/5 by 2H/5 after rounding to the grids. Its east and north
# edges then bound the SRAMs, the strip and the south pins.
set keepout_east $keepout_x1
set keepout_north $keepout_y1
set placement_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [covers_keepout $box]} {
    set placement_blockage 1
    set keepout_east [expr {max($keepout_east, [$box xMax])}]
    set keepout_north [expr {max($keepout_north, [$box yMax])}]
  }
}
judge $placement_blockage [format "hard placement blockage over the keep-out, up to x = %.3f um and y = %.3f um" \
  [um $keepout_east] [um $keepout_north]]

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers_keepout $box]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [lsearch -exact $blocked_layers [$layer getName]] < 0} {
    lappend open_layers [$layer getName]
  }
}
judge [expr {[llength $open_layers] == 0}] \
  "routing blockage over the keep-out on every layer ([llength $open_layers] open[examples $open_layers])"

# Look for cells, rows and metal in the keep-out
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout]} {
    lappend intruders [$inst getName]
  }
}
judge [expr {[llength $intruders] == 0}] "no cell in the keep-out ([llength $intruders] found[examples $intruders])"

set row_count 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    incr row_count
  }
}
judge [expr {$row_count == 0}] "no row in the keep-out ($row_count found)"

set supply_shapes 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[overlaps $box {*}$keepout]} {
        incr supply_shapes
      }
    }
  }
}

# Decode signal wires point by point. The keep-out touches the die's west and south edges, so
# a straight segment that enters it has an end point inside it.
set wire_points 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint] x y
    if {$x >= $keepout_x0 && $x < $keepout_x1 && $y >= $keepout_y0 && $y < $keepout_y1} {
      incr wire_points
    }
  }
}

set pin_shapes 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box {*}$keepout]} {
        incr pin_shapes
      }
    }
  }
}
judge [expr {$supply_shapes + $wire_points + $pin_shapes == 0}] \
  "no metal in the keep-out ($supply_shapes supply shapes, $wire_points signal wire points, $pin_shapes pin shapes)"

# Look for metal of any kind in the keep-out of the routed database
# Wires are taken shape by shape, with their width, vias and patches, because a wire whose centre
# line stays outside can still reach into the keep-out.
if {$stage eq "final"} {
  set metal [dict create "signal wire" 0 "signal via" 0 "signal patch" 0 "supply wire" 0 "supply via" 0 fill 0 pin 0]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[overlaps $shape {*}$keepout]} {
            dict incr metal [expr {[$shape isVia] ? "signal via" : "signal wire"}]
          }
        }
      }

      # Place the router's patches, which the path iterator skips, at the point before them
      # The decoder cannot return a patch's offsets in Tcl, so they are read from the wire's
      # own code, where a patch is opcode 14 followed by three operands.
      set patches {}
      set code_length [$wire length]
      for {set index 0} {$index < $code_length} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
          lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
      }
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
          if {[llength $patches] == 0} {
            error "the wire of [$net getName] has a patch whose offsets were not found"
          }
          set patches [lassign $patches offsets]
          lassign $offsets x0 y0 x1 y1
          if {$x + $x0 < $keepout_x1 && $x + $x1 > $keepout_x0 && $y + $y0 < $keepout_y1 && $y + $y1 > $keepout_y0} {
            dict incr metal "signal patch"
          }
        }
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[overlaps $box {*}$keepout]} {
          dict incr metal [expr {[$box isVia] ? "supply via" : "supply wire"}]
        }
      }
    }
  }
  foreach fill [$block getFills] {
    if {[overlaps [$fill getRect] {*}$keepout]} {
      dict incr metal fill
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[overlaps $box {*}$keepout]} {
          dict incr metal pin
        }
      }
    }
  }
  set counts [join [lmap {kind count} $metal {format "%d %s" $count $kind}] ", "]
  judge [expr {[tcl::mathop::+ {*}[dict values $metal]] == 0}] "no metal of any kind in the keep-out, on any layer ($counts)"
}

# Check the strip below the collectors
set collector_bottom [lindex $bottoms 0]
set strip_top [expr {$collector_bottom - round($target_channel_height * $dbu)}]
judge [expr {$strip_top >= $keepout_y1 && $strip_top >= $keepout_north}] \
  [format "strip %.3f um tall, at least 2H/5 = %.3f um and the keep-out blockage's %.3f um" \
    [um [expr {$strip_top - [$die yMin]}]] [um [expr {$keepout_y1 - [$die yMin]}]] [um [expr {$keepout_north - [$die yMin]}]]]

set sram_orientations [dict create fakeram_256x128 {} fakeram_256x64 {}]
set outside {}
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < $keepout_east || [$box yMax] > $strip_top || [$box yMin] < [$core yMin]} {
    lappend outside [$inst getName]
  }
  dict lappend sram_orientations [[$inst getMaster] getName] [$inst getOrient]
}
set sram_counts [dict map {master orientations} $sram_orientations {llength $orientations}]
judge [expr {[llength $srams] == 3 && [dict get $sram_counts fakeram_256x128] == 2 && [dict get $sram_counts fakeram_256x64] == 1}] \
  "two record SRAMs and one haze SRAM ($sram_counts)"
judge [expr {[llength $outside] == 0}] "SRAMs in the strip east of the keep-out ([llength $outside] outside[examples $outside])"
judge [expr {$sram_orientations eq $target_sram_orientations}] \
  "SRAM orientations from west to east $sram_orientations, planned $target_sram_orientations"

# Check the channel between the strip and the collectors
set obstacles {}
foreach inst [concat $srams $collectors] {
  if {[overlaps [$inst getBBox] [$die xMin] $strip_top [$die xMax] $collector_bottom]} {
    lappend obstacles [$inst getName]
  }
}
foreach blockage [$block getBlockages] {
  if {[overlaps [$blockage getBBox] [$die xMin] $strip_top [$die xMax] $collector_bottom]} {
    lappend obstacles blockage
  }
}
set full_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_top && [$box yMax] <= $collector_bottom && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
    incr full_rows
  }
}
judge [expr {[llength $obstacles] == 0 && $full_rows > 0}] \
  [format "channel from %.3f to %.3f um runs the whole width (%d full rows, %d obstacles%s)" \
    [um $strip_top] [um $collector_bottom] $full_rows [llength $obstacles] [examples $obstacles]]

# Measure the plain channels
# Every gap between two blocks, or between a block and the core edge, that has no other block
# in it is measured. The keep-out counts as a block. At the floorplan a gap without rows is
# plain, and after placement a gap without cells.
set blocks [list [list keep-out {*}$keepout]]
foreach inst [concat $collectors $srams] {
  set box [$inst getBBox]
  lappend blocks [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fillers {}
if {$stage eq "2_floorplan"} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend fillers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
} else {
  foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend fillers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc occupied {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$box_x0 < $x1 && $box_x1 > $x0 && $box_y0 < $y1 && $box_y1 > $y0} {
      return 1
    }
  }
  return 0
}

set plain_channels {}
foreach first $blocks {
  lassign $first name x0 y0 x1 y1
  set others [lmap entry [lsearch -all -inline -not -exact -index 0 $blocks $name] {lrange $entry 1 end}]
  set gaps [list \
    [list "$name to the west edge" x [$core xMin] $y0 $x0 $y1] \
    [list "$name to the east edge" x $x1 $y0 [$core xMax] $y1] \
    [list "$name to the south edge" y $x0 [$core yMin] $x1 $y0] \
    [list "$name to the north edge" y $x0 $y1 $x1 [$core yMax]]]
  foreach second $blocks {
    lassign $second other other_x0 other_y0 other_x1 other_y1
    if {$other_x0 >= $x1 && $other_y0 < $y1 && $other_y1 > $y0} {
      lappend gaps [list "$name to $other" x $x1 [expr {max($y0, $other_y0)}] $other_x0 [expr {min($y1, $other_y1)}]]
    }
    if {$other_y0 >= $y1 && $other_x0 < $x1 && $other_x1 > $x0} {
      lappend gaps [list "$name to $other" y [expr {max($x0, $other_x0)}] $y1 [expr {min($x1, $other_x1)}] $other_y0]
    }
  }
  foreach gap $gaps {
    lassign $gap text across gap_x0 gap_y0 gap_x1 gap_y1
    if {$gap_x1 <= $gap_x0 || $gap_y1 <= $gap_y0} continue
    if {[occupied $others $gap_x0 $gap_y0 $gap_x1 $gap_y1] || [occupied $fillers $gap_x0 $gap_y0 $gap_x1 $gap_y1]} continue
    set width [um [expr {$across eq "x" ? $gap_x1 - $gap_x0 : $gap_y1 - $gap_y0}]]
    puts [format "Plain channel %s %.3f um" $text $width]
    lappend plain_channels [list $text $width]
  }
}
set wide {}
set widest 0.0
foreach channel $plain_channels {
  lassign $channel text width
  set widest [expr {max($widest, $width)}]
  if {$width > $target_plain_channel} {
    lappend wide [format "%s %.3f um" $text $width]
  }
}
judge [expr {[llength $wide] == 0}] [format "plain channels at most %.0f um (%d found, widest %.3f um, %d wider%s)" \
  $target_plain_channel [llength $plain_channels] $widest [llength $wide] [examples $wide]]

# Find the ports and the input pins that a net reaches through buffers
proc loads_through_buffers {net} {
  set ports {}
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $ports $pins]
}

# Sort the signal pins by group and by side
set groups [dict create north {} west {} east {} south {}]
set sides [dict create]
set pin_boxes [dict create]
set unassigned {}
set unplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match smp_* $name]} {
    dict lappend groups north $name
  } elseif {[string match pos_* $name]} {
    dict lappend groups west $name
  } elseif {[regexp {^(dma_|reg_|clk_reg$|rst_reg_n$)} $name]} {
    dict lappend groups east $name
  } elseif {[regexp {^(scan_|clk$|rst_n$)} $name]} {
    dict lappend groups south $name
  } else {
    lappend unassigned $name
  }

  set box [lindex [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]] 0]
  if {$box eq ""} {
    lappend unplaced $name
    dict set sides $name none
    continue
  }
  dict set pin_boxes $name $box
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend wrong_layer $name
  }
  if {[$box yMax] >= [$die yMax]} {
    dict set sides $name north
  } elseif {[$box yMin] <= [$die yMin]} {
    dict set sides $name south
  } elseif {[$box xMin] <= [$die xMin]} {
    dict set sides $name west
  } elseif {[$box xMax] >= [$die xMax]} {
    dict set sides $name east
  } else {
    dict set sides $name inside
  }
}
judge [expr {[llength $unassigned] == 0}] "every signal pin belongs to a side ([llength $unassigned] not[examples $unassigned])"
judge [expr {[llength $unplaced] == 0}] "every signal pin is placed ([llength $unplaced] not[examples $unplaced])"
judge [expr {[llength $wrong_layer] == 0}] \
  "signal pins on $target_top_layer or below ([llength $wrong_layer] above[examples $wrong_layer])"

foreach side {north west east south} {
  set wrong {}
  foreach name [dict get $groups $side] {
    if {[dict get $sides $name] ne $side} {
      lappend wrong $name
    }
  }
  judge [expr {[llength $wrong] == 0}] \
    "[llength [dict get $groups $side]] pins on the $side edge ([llength $wrong] elsewhere[examples $wrong])"
}

# Check each group's place along its edge
set outside {}
foreach name [dict get $groups west] {
  if {![dict exists $pin_boxes $name]} continue
  set box [dict get $pin_boxes $name]
  if {[$box yMin] < $strip_top || [$box yMax] > $collector_bottom} {
    lappend outside $name
  }
}
judge [expr {[llength $outside] == 0}] "pos_ pins within the channel's height ([llength $outside] outside[examples $outside])"

set outside {}
foreach name [dict get $groups east] {
  if {![dict exists $pin_boxes $name]} continue
  if {[[dict get $pin_boxes $name] yMax] > $strip_top} {
    lappend outside $name
  }
}
judge [expr {[llength $outside] == 0}] \
  "dma_, reg_, clk_reg and rst_reg_n pins within the strip's height ([llength $outside] outside[examples $outside])"

# Allow the south group 50 um east of the keep-out, which holds its 57 pins with room to spare
set south_window 50.0
set south_last [expr {$keepout_east + round($south_window * $dbu)}]
set outside {}
foreach name [dict get $groups south] {
  if {![dict exists $pin_boxes $name]} continue
  set box [dict get $pin_boxes $name]
  if {[$box xMin] < $keepout_east || [$box xMax] > $south_last} {
    lappend outside $name
  }
}
judge [expr {[llength $outside] == 0}] \
  [format "clk, rst_n and scan_ pins within %.0f um east of the keep-out (%d outside%s)" $south_window [llength $outside] [examples $outside]]

# Check each sample pin against the collector pin that it feeds
# The floorplan puts each pin at the centre of its collector pin, so a small allowance is enough.
set alignment_allowance 0.5
set misplaced {}
set largest_offset 0
foreach name [dict get $groups north] {
  if {![dict exists $pin_boxes $name]} continue
  set box [dict get $pin_boxes $name]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set net [[$block findBTerm $name] getNet]
  set sinks [expr {$net eq "NULL" ? {} : [lindex [loads_through_buffers $net] 1]}]
  if {[llength $sinks] != 1 || [[[lindex $sinks 0] getInst] getMaster] ne $collector_master} {
    lappend misplaced $name
    continue
  }
  set collector_box [[[lindex $sinks 0] getInst] getBBox]
  set sink_box [[lindex $sinks 0] getBBox]
  set largest_offset [expr {max($largest_offset, abs($x - ([$sink_box xMin] + [$sink_box xMax]) / 2))}]
  if {$x < [$collector_box xMin] || $x > [$collector_box xMax]} {
    lappend misplaced $name
  }
}
judge [expr {[llength $misplaced] == 0 && [um $largest_offset] <= $alignment_allowance}] \
  [format "smp_ pins above the collector that they feed (%d not%s, largest offset from the collector pin %.3f um, at most %.1f um)" \
    [llength $misplaced] [examples $misplaced] [um $largest_offset] $alignment_allowance]

# Compare the collector's abstract with the collector's own database
# The sample pins line up with the abstract only, so the abstract must still hold the pins
# of the database that the collector was signed off from.
if {$stage eq "final"} {
  set collector_database [expr {[info exists ::env(COLLECTOR_DATABASE)] ? $::env(COLLECTOR_DATABASE) : "build/collector/final.odb"}]
  set collector_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $collector_db $collector_database} message]} {
    judge 0 "cannot read $collector_database ($message)"
  } else {
    set collector_block [[$collector_db getChip] getBlock]
    set collector_die [$collector_block getDieArea]
    set same_outline [expr {[$collector_block getDbUnitsPerMicron] == $dbu \
      && [$collector_die dx] == [$collector_master getWidth] && [$collector_die dy] == [$collector_master getHeight]}]
    judge $same_outline [format "collector abstract %.3f x %.3f um, database %.3f x %.3f um" \
      $collector_width $collector_height [um [$collector_die dx]] [um [$collector_die dy]]]

    set pin_count 0
    set moved {}
    set missing {}
    foreach bterm [$collector_block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      incr pin_count
      set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
      set mterm [$collector_master findMTerm [$bterm getName]]
      set shapes [expr {$mterm eq "NULL" ? {} : [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]]}]
      if {[llength $shapes] == 0 || [llength $boxes] == 0} {
        lappend missing [$bterm getName]
        continue
      }
      set database_box [list \
        [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - [$collector_die xMin]}] \
        [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - [$collector_die yMin]}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] - [$collector_die xMin]}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] - [$collector_die yMin]}]]
      set abstract_box [list \
        [tcl::mathfunc::min {*}[lmap box $shapes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $shapes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $shapes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $shapes {$box yMax}]]]
      if {$database_box ne $abstract_box} {
        lappend moved [$bterm getName]
      }
    }
    judge [expr {$pin_count > 0 && [llength $moved] + [llength $missing] == 0}] \
      "collector abstract holds the $pin_count signal pins of $collector_database where it has them\
       ([llength $moved] moved[examples $moved], [llength $missing] missing[examples $missing])"
  }
}

# Count the SLVT share of the top's own cells
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 100.0}]
judge [expr {[llength $cells] > 0 && $share <= $target_slvt_share}] \
  [format "SLVT %d of %d cells, %.1f%%, at most %.0f%%" $slvt [llength $cells] $share $target_slvt_share]

if {$stage eq "2_floorplan"} {
  finish
}

# Check the routing layers of the placed design
set signal_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set signal_layer [expr {$signal_layer eq "NULL" ? "none" : [$signal_layer getName]}]
set clock_layer [$tech findRoutingLayer [$block getMaxLayerForClock]]
set clock_layer [expr {$clock_layer eq "NULL" ? "none" : [$clock_layer getName]}]
judge [expr {$signal_layer eq $target_top_layer && $clock_layer ne "none" && [$block getMaxLayerForClock] <= $top_level}] \
  "placed design routes signals up to $signal_layer and clocks up to $clock_layer"

# Check the supply straps and pins
foreach net_name {VDD VSS} {
  set strap_layers [dict create]
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          dict incr strap_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set missing {}
  foreach layer $target_supply_layers {
    if {![dict exists $strap_layers $layer]} {
      lappend missing $layer
    }
  }
  judge [expr {[llength $missing] == 0}] "$net_name straps on [join $target_supply_layers { and }] ([llength $missing] missing[examples $missing])"

  set pin_layers [dict create]
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  judge [expr {[dict keys $pin_layers] eq $target_supply_pin_layer}] \
    "$net_name pins on $target_supply_pin_layer only (shapes by layer: $pin_layers)"
}

# Check the scan flops
# Until the top's flow has a scan stage, these results are printed as INFO and not judged.
set scan_stage [file exists flow/blustery_det/scan_chains.tcl]
if {!$scan_stage} {
  puts "The top's flow has no scan stage yet, so the scan results are not judged"
}
proc judge_scan {ok text} {
  global scan_stage
  if {$scan_stage} {
    judge $ok $text
  } else {
    puts "INFO $text"
  }
}

set plain {}
set scan_flops {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
  }
}
judge_scan [expr {[llength $plain] == 0}] \
  "every top flop is a scan flop ([llength $scan_flops] scan flops, [llength $plain] plain[examples $plain])"

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# Trace every chain from its scan_in pin
# Chain 6c + k must pass through chain k of collector c, counted from the west, and come back
# to its own scan_out pin. The top's own chains are followed from flop to flop through SI.
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend scan_inputs $chain
  }
}
set chained 0
set collector_chains 0
set chains_by_clock [dict create]
foreach chain [lsort -integer $scan_inputs] {
  set output_port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [expr {$net eq "NULL" ? {{} {}} : [loads_through_buffers $net]}] ports pins
  set into_collector 0
  foreach pin $pins {
    if {[[$pin getInst] getMaster] eq $collector_master} {
      set into_collector 1
    }
  }

  if {$into_collector} {
    set collector [lindex $collectors [expr {$chain / $target_collector_chains}]]
    set bit [expr {$chain % $target_collector_chains}]
    set broken ""
    if {[llength $pins] != 1 || [[lindex $pins 0] getInst] ne $collector \
        || [[[lindex $pins 0] getMTerm] getName] ne "scan_in\[$bit\]"} {
      set broken "does not reach scan_in\[$bit\] of this collector alone"
    } else {
      set collector_output [$collector findITerm "scan_out\[$bit\]"]
      set net [expr {$collector_output eq "NULL" ? "NULL" : [$collector_output getNet]}]
      if {$net eq "NULL" || [lsearch -exact [lindex [loads_through_buffers $net] 0] $output_port] < 0} {
        set broken "does not come back to $output_port"
      }
    }
    judge_scan [expr {$broken eq ""}] "chain $chain through [$collector getName][expr {$broken eq {} ? {} : ", $broken"}]"
    incr collector_chains
    continue
  }

  set flops {}
  set clocks [dict create]
  while 1 {
    set next {}
    foreach pin $pins {
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend next [$pin getInst]
      }
    }
    if {[lsearch -exact $ports $output_port] >= 0 || [llength $next] != 1 || [llength $flops] > [llength $scan_flops]} {
      break
    }
    set flop [lindex $next 0]
    lappend flops $flop
    dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
    set net [[$flop findITerm QN] getNet]
    lassign [expr {$net eq "NULL" ? {{} {}} : [loads_through_buffers $net]}] ports pins
  }
  set broken ""
  if {[llength $flops] == 0} {
    set broken "holds no flop"
  } elseif {[llength $next] > 1} {
    set broken "branches after [llength $flops] flops"
  } elseif {[lsearch -exact $ports $output_port] < 0} {
    set broken "does not end at $output_port"
  } elseif {[string match *first_stage* [[lindex $flops end] getName]]} {
    set broken "ends on a synchronizer's first stage"
  } elseif {[dict size $clocks] != 1} {
    set broken "mixes clocks [dict keys $clocks]"
  }
  set clock [expr {[dict size $clocks] ? [join [dict keys $clocks] +] : "no clock"}]
  dict incr chains_by_clock $clock
  judge_scan [expr {$broken eq "" && [llength $flops] <= $target_chain_length}] \
    "chain $chain: [llength $flops] flops on $clock, at most $target_chain_length[expr {$broken eq {} ? {} : ", $broken"}]"
  incr chained [llength $flops]
}
judge_scan [expr {$collector_chains == 4 * $target_collector_chains}] \
  "$collector_chains chains through the collectors, planned [expr {4 * $target_collector_chains}]"
judge_scan [expr {[lsort -stride 2 $chains_by_clock] eq [lsort -stride 2 $target_top_chains]}] \
  "top chains by clock: $chains_by_clock, planned $target_top_chains"
judge_scan [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] top scan flops are on a chain"

finish
