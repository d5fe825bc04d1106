# Damage a copy of the top

read_db $::env(DATABASE)
set block [ord::get_db_block]

switch $::env(DAMAGE) {
  mirror_collector {
    # Mirror the third collector from the west in place
    set collectors {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "collector"} {
        lappend collectors [list $inst [[$inst getBBox] xMin]]
      }
    }
    set collector [lindex [lsort -integer -index 1 $collectors] 2 0]
    set box [$collector getBBox]
    set corner [list [$box xMin] [$box yMin]]
    $collector setPlacementStatus PLACED
    $collector setOrient MY
    $collector setLocation {*}$corner
    $collector setPlacementStatus LOCKED
    puts "[$collector getName] is now [$collector getOrient] at [$collector getLocation]"
  }
  cell_in_keepout {
    # Move the first placed logic cell into the middle of the keep-out
    set moved ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
        set moved $inst
        break
      }
    }
    if {$moved eq ""} {
      error "break_top_floorplan: no placed logic cell to move"
    }
    set die [$block getDieArea]
    $moved setLocation [expr {[$die dx] / 10}] [expr {[$die dy] / 5}]
    puts "[$moved getName] is now at [$moved getLocation]"
  }
  signal_wire_in_keepout -
  signal_patch_in_keepout -
  signal_via_in_keepout -
  supply_wire_in_keepout -
  supply_via_in_keepout -
  fill_in_keepout {
    # Add one shape inside the keep-out, or reaching into it from its east edge
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set x [expr {[$die xMin] + [$die dx] / 10}]
    set y [expr {[$die yMin] + [$die dy] / 5}]
    set keepout_east [expr {[$die xMin] + int(ceil([$die dx] / 5.0))}]
    switch $::env(DAMAGE) {
      signal_wire_in_keepout {
        # Run the centre line 4 nm east of the keep-out, so that only the wire's width reaches in
        set x [expr {$keepout_east + 4}]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create [odb::dbNet_create $block keepout_wire]]
        $encoder newPath [$tech findLayer M3] ROUTED
        $encoder addPoint $x $y
        $encoder addPoint $x [expr {$y + 2000}]
        $encoder end
      }
      signal_patch_in_keepout {
        # Start a wire outside the keep-out with a patch that reaches 50 nm into it
        set x [expr {$keepout_east + 100}]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create [odb::dbNet_create $block keepout_patch]]
        $encoder newPath [$tech findLayer M3] ROUTED
        $encoder addPoint $x $y
        $encoder addRect -150 -20 0 20
        $encoder addPoint $x [expr {$y + 2000}]
        $encoder end
      }
      signal_via_in_keepout {
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create [odb::dbNet_create $block keepout_via]]
        $encoder newPath [$tech findLayer M4] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia [$tech findVia VIA45]
        $encoder end
      }
      supply_wire_in_keepout {
        set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
        odb::dbSBox_create $strap [$tech findLayer M8] $x $y [expr {$x + 5000}] [expr {$y + 500}] STRIPE
      }
      supply_via_in_keepout {
        # Copy a via of the grid
        set model ""
        foreach strap [[$block findNet VDD] getSWires] {
          foreach box [$strap getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
              set model $box
              break
            }
          }
          if {$model ne ""} break
        }
        if {$model eq ""} {
          error "break_top_floorplan: the grid has no via to copy"
        }
        set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
        odb::dbSBox_create $strap [$model getBlockVia] $x $y STRIPE
      }
      fill_in_keepout {
        odb::dbFill_create $block 0 0 [$tech findLayer M5] $x $y [expr {$x + 1000}] [expr {$y + 1000}]
      }
    }
    puts "$::env(DAMAGE): one shape at [expr {$x / 1000.0}] um, [expr {$y / 1000.0}] um"
  }
  pos_pin_on_north_edge -
  pos_pin_in_keepout {
    # Move the first pos_ pin to the north edge, or down the west edge into the keep-out
    set moved ""
    foreach bterm [$block getBTerms] {
      if {[string match pos_* [$bterm getName]]} {
        set moved $bterm
        break
      }
    }
    set die [$block getDieArea]
    set pin [lindex [$moved getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {min([$box getDX], [$box getDY])}]
    set length [expr {max([$box getDX], [$box getDY])}]
    odb::dbBox_destroy $box
    if {$::env(DAMAGE) eq "pos_pin_on_north_edge"} {
      set x [expr {[$die xMin] + 2000}]
      odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $length}] [expr {$x + $width}] [$die yMax]
    } else {
      set y [expr {[$die yMin] + [$die dy] / 5}]
      odb::dbBox_create $pin $layer [$die xMin] $y [expr {[$die xMin] + $length}] [expr {$y + $width}]
    }
    puts "[$moved getName] is now at [expr {[[lindex [$pin getBoxes] 0] xMin] / 1000.0}] um,\
      [expr {[[lindex [$pin getBoxes] 0] yMin] / 1000.0}] um"
  }
  slvt_share {
    # Swap top logic cells for their SLVT twins until a third of them are SLVT
    set cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && ![$master isBlock]} {
        lappend cells $inst
      }
    }
    set wanted [expr {[llength $cells] / 3}]
    set swapped 0
    foreach inst $cells {
      set name [[$inst getMaster] getName]
      set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL]]
      if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
        $inst swapMaster $twin
        incr swapped
      }
      if {$swapped >= $wanted} break
    }
    puts "slvt_share: $swapped of [llength $cells] cells swapped to SLVT"
  }
  default {
    error "break_top_floorplan: unknown damage $::env(DAMAGE)"
  }
}

write_db $::env(DAMAGED_DATABASE)
